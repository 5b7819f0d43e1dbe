{
  "top": "cce_slice",
  "files": [
    "rtl/cce_slice_pkg.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_sram_1r1w.sv",
    "rtl/cce_event_queue.sv",
    "rtl/cce_state_memory.sv",
    "rtl/cce_timestamp_ring.sv",
    "rtl/cce_secded_decoder.sv",
    "rtl/cce_secded_encoder.sv",
    "rtl/cce_reciprocal_table.sv",
    "rtl/cce_profile_table.sv",
    "rtl/cce_window_arithmetic.sv",
    "rtl/cce_merge.sv",
    "rtl/cce_config_port.sv",
    "rtl/cce_picker_first.sv",
    "rtl/cce_picker_queue.sv",
    "rtl/cce_grant_picker.sv",
    "rtl/cce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cce_tb",
    "files": [
      "rtl/cce_access_port.sv",
      "rtl/cce_apb_slave.sv",
      "rtl/cce_command_sequencer.sv",
      "rtl/cce_port_counters.sv",
      "rtl/cce_profile_store.sv",
      "rtl/cce_register_file.sv",
      "rtl/cce_reset_sync.sv",
      "rtl/cce_sync.sv",
      "rtl/cce_time_base.sv",
      "rtl/cce_top.sv",
      "tb/cce_model_pkg.sv",
      "tb/cce_tb_traffic_pkg.sv",
      "tb/cce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=connections",
      "+test=profiles",
      "+test=ring_edge",
      "+test=review",
      "+test=config",
      "+test=stride",
      "+test=resets",
      "+test=workload",
      "+test=errors",
      "+test=reconnect",
      "+test=cases",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/cce_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cce_slice.cfg.tcl",
    "sdc": [
      "constraints/cce_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
