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
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cce_slice.cfg.tcl", "sdc": ["constraints/cce_slice_func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
