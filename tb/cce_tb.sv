// Top-level testbench

`timescale 1ns/1ps

`ifndef CCE_TOP
`define CCE_TOP cce_top
`endif

module cce_tb;

  import cce_model_pkg::*;
  import cce_tb_traffic_pkg::*;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] ADDR_TIME = 12'h014;
  localparam bit [11:0] ADDR_CMD = 12'h020;
  localparam bit [11:0] ADDR_CMD_DATA0 = 12'h024;
  localparam bit [11:0] ADDR_CMD_DATA1 = 12'h028;
  localparam bit [11:0] ADDR_RESULT = 12'h030;
  localparam bit [11:0] ADDR_PROF_TARGET = 12'h050;
  localparam bit [11:0] ADDR_PROF_GAINS = 12'h054;
  localparam bit [11:0] ADDR_PROF_FLOOR = 12'h058;
  localparam bit [11:0] ADDR_PROF_CEILING = 12'h05C;
  localparam bit [11:0] ADDR_PROF_COMMIT = 12'h060;
  localparam bit [11:0] ADDR_COUNT = 12'h100;
  localparam bit [11:0] ADDR_PROFILE = 12'h200;
  localparam bit [31:0] ID_VALUE = 32'h0CCE_0100;

  localparam int INIT_CYCLES = 128;
  // Sandfly-CCE specification, section Resets: accesses set up at the first 5 apb_clk edges after rst_n may be refused
  localparam int APB_RESET_EDGES = 5;

  // clocks and resets
  real  period_ns;
  real  apb_half_ns = 5.0;
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  // APB
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         apb_irq;

  // event and grant ports
  logic [PORTS-1:0] ev_valid;
  logic [63:0]      ev_data [PORTS];
  wire  [PORTS-1:0] ev_ready;
  wire  [PORTS-1:0] gr_valid;
  wire  [31:0]      gr_data [PORTS];
  logic [PORTS-1:0] gr_ready;
  logic             scan_en;
  logic [34:0]      scan_in;
  wire  [34:0]      scan_out;

  `CCE_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .ev0_valid  (ev_valid[0]),
    .ev0_data   (ev_data[0]),
    .ev0_ready  (ev_ready[0]),
    .ev1_valid  (ev_valid[1]),
    .ev1_data   (ev_data[1]),
    .ev1_ready  (ev_ready[1]),
    .ev2_valid  (ev_valid[2]),
    .ev2_data   (ev_data[2]),
    .ev2_ready  (ev_ready[2]),
    .ev3_valid  (ev_valid[3]),
    .ev3_data   (ev_data[3]),
    .ev3_ready  (ev_ready[3]),
    .ev4_valid  (ev_valid[4]),
    .ev4_data   (ev_data[4]),
    .ev4_ready  (ev_ready[4]),
    .ev5_valid  (ev_valid[5]),
    .ev5_data   (ev_data[5]),
    .ev5_ready  (ev_ready[5]),
    .ev6_valid  (ev_valid[6]),
    .ev6_data   (ev_data[6]),
    .ev6_ready  (ev_ready[6]),
    .ev7_valid  (ev_valid[7]),
    .ev7_data   (ev_data[7]),
    .ev7_ready  (ev_ready[7]),
    .gr0_valid  (gr_valid[0]),
    .gr0_data   (gr_data[0]),
    .gr0_ready  (gr_ready[0]),
    .gr1_valid  (gr_valid[1]),
    .gr1_data   (gr_data[1]),
    .gr1_ready  (gr_ready[1]),
    .gr2_valid  (gr_valid[2]),
    .gr2_data   (gr_data[2]),
    .gr2_ready  (gr_ready[2]),
    .gr3_valid  (gr_valid[3]),
    .gr3_data   (gr_data[3]),
    .gr3_ready  (gr_ready[3]),
    .gr4_valid  (gr_valid[4]),
    .gr4_data   (gr_data[4]),
    .gr4_ready  (gr_ready[4]),
    .gr5_valid  (gr_valid[5]),
    .gr5_data   (gr_data[5]),
    .gr5_ready  (gr_ready[5]),
    .gr6_valid  (gr_valid[6]),
    .gr6_data   (gr_data[6]),
    .gr6_ready  (gr_ready[6]),
    .gr7_valid  (gr_valid[7]),
    .gr7_data   (gr_data[7]),
    .gr7_ready  (gr_ready[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // models
  cce_time_model     timebase;
  cce_slice_model    model [PORTS];
  cce_port_scheduler scheduler [PORTS];
  profile_t          top_profile [PROFILES];
  profile_t          staged;

  longint    cycle;
  int        seed;
  string     test_name;
  bit        port_live [PORTS];
  bit        reset_window [PORTS];
  longint    live_cycle [PORTS];
  int        reset_edges;
  longint    core_release_cycle;
  bit        command_open [PORTS];
  bit        command_seen [PORTS];
  bit [3:0]  command_op [PORTS];
  int        command_connection [PORTS];
  bit [103:0] command_data [PORTS];
  bit        commit_open;
  bit [31:0] data0_cache;
  bit [31:0] data1_cache;
  bit [31:0] result_beats [5];
  bit        data_cache_valid;
  real       watchdog_ns;
  bit        apb_lock;
  bit        command_lock;
  int        trace_port;
  bit        ready_before [PORTS];
  bit        hold_rose [PORTS];
  longint    ready_rise [PORTS];
  int        core_apb_edges;
  int        apb_setup_edge;
  int        apb_boundary_hits;

  // clocks
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(3.1);
    forever begin
      #(apb_half_ns);
      apb_clk = !apb_clk;
    end
  end

  // watchdog, set by each run to about twice its length
  initial begin
    watchdog_ns = 200000.0;
    #(1.0);
    while ($realtime < watchdog_ns) begin
      #(500.0);
    end
    fail("watchdog", $sformatf("run %s still going at %0t", test_name, $time));
    finish_run();
  end

  // monitor: ports, model and scoreboard at every clk edge
  always @(posedge clk) begin
    bit        expected_valid;
    bit [31:0] expected_data;
    event_t    ev;
    if (!rst_n) begin
      reset_edges++;
      for (int p = 0; p < PORTS; p++) begin
        port_live[p] = 1'b0;
        reset_window[p] = 1'b1;
        ready_before[p] = 1'b0;
        if (ev_valid[p] && ev_ready[p]) begin
          scheduler[p].accepted(cycle, ev_data[p]);
        end
      end
      // A register whose asynchronous reset net starts low sees no falling edge in simulation and is reset only by
      // the first clk edge, so the start state is not judged at that edge.
      if (cycle > 0) begin
        check(ev_ready == '0 && gr_valid == '0, "reset_ports",
              $sformatf("ports 7 to 0: ev_ready %b gr_valid %b at clk edge %0d with rst_n low (ev_valid %b gr_ready %b)",
                        ev_ready, gr_valid, reset_edges, ev_valid, gr_ready));
      end
    end else begin
      if (reset_edges > 0) begin
        core_release_cycle = cycle;
        timebase.start_epoch(-(cycle + 3));
      end
      reset_edges = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (reset_window[p]) begin
          if (ev_ready[p]) begin
            reset_window[p] = 1'b0;
            check(cycle - core_release_cycle >= INIT_CYCLES && cycle - core_release_cycle <= INIT_CYCLES + 24,
                  "reset_init", $sformatf("port %0d: ev_ready rose %0d cycles after rst_n", p, cycle - core_release_cycle));
            model[p].reset();
            model[p].trace = p == trace_port;
            port_live[p] = 1'b1;
            live_cycle[p] = cycle;
          end else begin
            check(!gr_valid[p], "reset_ports", $sformatf("port %0d: gr_valid during initialisation", p));
          end
        end
        if (ev_ready[p] && !ready_before[p]) begin
          ready_rise[p] = cycle;
        end

        // check ev_ready held through the command
        if (port_live[p] && command_open[p] && command_seen[p]) begin
          if (ev_ready[p] && !ready_before[p]) begin
            hold_rose[p] = 1'b1;
          end else if (!ev_ready[p] && ready_before[p] && hold_rose[p]) begin
            fail("command_hold", $sformatf("port %0d cycle %0d: ev_ready rose and fell again during one command", p, cycle));
          end
        end
        ready_before[p] = ev_ready[p];
        if (port_live[p]) begin
          if (ev_valid[p] && ev_ready[p]) begin
            ev = ev_data[p];
            void'(model[p].accept_event(ev, cycle));
            scheduler[p].accepted(cycle, ev);
          end
          if (command_open[p] && !command_seen[p] && !ev_ready[p]) begin
            command_seen[p] = 1'b1;
            hold_rose[p] = 1'b0;
            model[p].accept_command(command_op[p], command_connection[p], command_data[p], cycle);
          end
          if (!ev_ready[p] && !command_open[p] && !commit_open) begin
            fail("ev_ready", $sformatf("port %0d: ev_ready low in cycle %0d with no command", p, cycle));
          end
          model[p].step(cycle, gr_ready[p], expected_valid, expected_data);
          if (gr_valid[p] != expected_valid || (expected_valid && gr_data[p] != expected_data)) begin
            fail("grant_stream", $sformatf("port %0d cycle %0d: expected valid %0b connection %0d sequence %0d, seen valid %0b connection %0d sequence %0d",
                                           p, cycle, expected_valid, expected_data[31:23], expected_data[22:0], gr_valid[p],
                                           gr_data[p][31:23], gr_data[p][22:0]));
          end
          if (gr_valid[p] && gr_ready[p]) begin
            scheduler[p].granted(cycle, gr_data[p]);
          end
        end
      end
    end
    cycle++;
  end

  // count apb_clk edges since rst_n rose
  always @(posedge apb_clk) begin
    core_apb_edges <= rst_n ? core_apb_edges + 1 : 0;
  end

  // drivers: events and gr_ready change between edges
  always @(negedge clk) begin
    event_t ev;
    for (int p = 0; p < PORTS; p++) begin
      if (scheduler[p].present(cycle, ev)) begin
        ev_valid[p] <= 1'b1;
        ev_data[p] <= ev;
      end else begin
        ev_valid[p] <= 1'b0;
        ev_data[p] <= {scheduler[p].random.next(), scheduler[p].random.next()};
      end
      gr_ready[p] <= scheduler[p].ready(cycle);
    end
  end

  // run control

  task automatic finish_run();
    $display("checks %0d, failures %0d", check_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_live();
    int waited;
    bit all_live;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all_live = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        all_live &= port_live[p];
      end
    end while (!all_live && waited < 2000);
    check(all_live, "reset_init", "slices never raised ev_ready");
  endtask

  // APB master; an APB reset abandons the access
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    completed = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    while (apb_lock) begin
      @(posedge apb_clk);
    end
    apb_lock = 1'b1;
    @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= addr;
    apb_wdata <= wdata;
    @(posedge apb_clk);
    apb_setup_edge = rst_n ? core_apb_edges + 1 : 0;
    if (apb_rst_n) begin
      apb_enable <= 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          break;
        end
        if (apb_ready) begin
          completed = 1'b1;
          slverr = apb_slverr;
          rdata = apb_rdata;
          break;
        end
        waited++;
        if (waited > 300) begin
          fail("apb_timeout", $sformatf("access to %03h never completed", addr));
          break;
        end
      end
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_lock = 1'b0;
  endtask

  // one command or profile commit at a time across parallel sequences
  task automatic lock_command();
    while (command_lock) begin
      @(posedge clk);
    end
    command_lock = 1'b1;
  endtask

  task automatic unlock_command();
    command_lock = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    bit completed;
    apb_access(1'b0, addr, '0, data, slverr, completed);
    check(completed && !slverr, "apb_access", $sformatf("read of %03h: completed %0b slverr %0b", addr, completed, slverr));
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] ignored;
    bit slverr;
    bit completed;
    apb_access(1'b1, addr, data, ignored, slverr, completed);
    check(completed && !slverr, "apb_access", $sformatf("write of %03h: completed %0b slverr %0b", addr, completed, slverr));
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] expected, input string name);
    bit [31:0] data;
    reg_read(addr, data);
    check(data == expected, name, $sformatf("register %03h: expected %08h, seen %08h", addr, expected, data));
  endtask

  task automatic wait_not_busy(input string name, output bit [31:0] status_value);
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status_value);
      polls++;
    end while (status_value[0] && polls < 100);
    check(!status_value[0], name, "STATUS stayed busy");
  endtask

  // Return when an access started now has its setup phase at apb_clk edge `edge_number` after rst_n rose, or at once
  // when that edge has passed.
  task automatic wait_setup_edge(input int edge_number);
    @(negedge apb_clk);
    while (rst_n && core_apb_edges < edge_number - 2) begin
      @(negedge apb_clk);
    end
  endtask

  // Access a register right after a reset. An access whose setup phase lies within APB_RESET_EDGES edges after rst_n
  // rose may be refused after a core reset. It is then repeated with its setup phase at the first edge after the
  // window, where it must complete normally. The edge counted is the one at which the bench presents the setup phase,
  // and the slave takes the access there or later.
  task automatic first_access_after_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                          input bit core_reset, input string name, input string where,
                                          output bit [31:0] rdata);
    bit slverr;
    bit completed;
    int first_edge;
    apb_access(write, addr, wdata, rdata, slverr, completed);
    first_edge = apb_setup_edge;
    check(completed, name, $sformatf("%s: access to %03h never completed", where, addr));
    if (completed && slverr && !core_reset) begin
      fail(name, $sformatf("%s: access to %03h refused after an APB reset alone", where, addr));
    end else if (completed && slverr) begin
      check(first_edge <= APB_RESET_EDGES, name,
            $sformatf("%s: access to %03h refused with its setup phase at apb_clk edge %0d after rst_n rose, outside the first %0d",
                      where, addr, first_edge, APB_RESET_EDGES));
    end
    if (completed && slverr) begin
      wait_setup_edge(APB_RESET_EDGES + 1);
      apb_access(write, addr, wdata, rdata, slverr, completed);
      check(completed && !slverr, name,
            $sformatf("%s: access to %03h repeated with its setup phase at apb_clk edge %0d after rst_n rose: completed %0b slverr %0b",
                      where, addr, apb_setup_edge, completed, slverr));
      apb_boundary_hits += (apb_setup_edge == APB_RESET_EDGES + 1) ? 1 : 0;
      $display("%s: refused with its setup phase at apb_clk edge %0d after rst_n rose, repeated at edge %0d with slverr %0b",
               where, first_edge, apb_setup_edge, slverr);
    end
  endtask

  // configuration

  function automatic profile_t make_profile(int target, int step, int gain, int max_cut, longint unsigned floor_value,
                                            longint unsigned ceiling_value);
    profile_t value;
    value = '0;
    value.target = 23'(target);
    value.step = 8'(step);
    value.gain = 8'(gain);
    value.max_cut = 8'(max_cut);
    value.floor = 28'(floor_value);
    value.ceiling = 28'(ceiling_value);
    return value;
  endfunction

  function automatic longint unsigned packets(int whole);
    return longint'(whole) << 16;
  endfunction

  // With reuse set, staging registers that already hold the value are skipped.
  task automatic commit_profile(input int index, input profile_t value, input string name, input bit reuse = 1'b0);
    bit [31:0] status_value;
    bit valid;
    valid = profile_valid(value);
    lock_command();
    if (!reuse || value.target != staged.target) begin
      reg_write(ADDR_PROF_TARGET, {9'd0, value.target});
    end
    if (!reuse || {value.max_cut, value.gain, value.step} != {staged.max_cut, staged.gain, staged.step}) begin
      reg_write(ADDR_PROF_GAINS, {8'd0, value.max_cut, value.gain, value.step});
    end
    if (!reuse || value.floor != staged.floor) begin
      reg_write(ADDR_PROF_FLOOR, {4'd0, value.floor});
    end
    if (!reuse || value.ceiling != staged.ceiling) begin
      reg_write(ADDR_PROF_CEILING, {4'd0, value.ceiling});
    end
    staged = value;
    if (valid) begin
      commit_open = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        model[p].begin_profile(index, value);
      end
    end
    reg_write(ADDR_PROF_COMMIT, 32'(index));
    wait_not_busy(name, status_value);
    check(status_value[2:1] == (valid ? STATUS_DONE : STATUS_REFUSED), name,
          $sformatf("profile %0d commit status %0d", index, status_value[2:1]));
    if (valid) begin
      top_profile[index] = value;
      for (int p = 0; p < PORTS; p++) begin
        model[p].end_profile();
      end
      commit_open = 1'b0;
    end
    unlock_command();
  endtask

  task automatic check_profile_registers(input int index, input string name);
    expect_read(ADDR_PROFILE + 12'(16 * index), {9'd0, top_profile[index].target}, name);
    expect_read(ADDR_PROFILE + 12'(16 * index + 4),
                {8'd0, top_profile[index].max_cut, top_profile[index].gain, top_profile[index].step}, name);
    expect_read(ADDR_PROFILE + 12'(16 * index + 8), {4'd0, top_profile[index].floor}, name);
    expect_read(ADDR_PROFILE + 12'(16 * index + 12), {4'd0, top_profile[index].ceiling}, name);
  endtask

  // one command through CMD, compared with the model
  task automatic run_command(input int port, input bit [3:0] op, input int conn, input bit [31:0] data0,
                             input bit [31:0] data1, input bit read_results, input string name,
                             output bit [1:0] status, input bit [4:0] read_beats = 5'b11111);
    bit [31:0] status_value;
    bit [31:0] beats [5];
    bit top_refuses;
    bit pipeline_command;
    int waited;
    top_refuses = !(op inside {OP_SETUP, OP_TEARDOWN, OP_RELEASE, OP_QUERY, OP_INJECT, OP_PORT});
    if (op == OP_SETUP) begin
      top_refuses = data0[27:0] < 28'h001_0000 || data0[27:0] > 28'hFFF_0000 || data0[31:28] != 0 ||
                    !profile_valid(top_profile[data1[3:0]]);
    end
    pipeline_command = !top_refuses && op != OP_PORT && conn < CONNECTIONS;
    lock_command();

    if (op inside {OP_SETUP, OP_INJECT, OP_PORT} && (!data_cache_valid || data0 != data0_cache)) begin
      reg_write(ADDR_CMD_DATA0, data0);
      data0_cache = data0;
    end
    if (op == OP_SETUP && (!data_cache_valid || data1 != data1_cache)) begin
      reg_write(ADDR_CMD_DATA1, data1);
      data1_cache = data1;
    end
    data_cache_valid = 1'b1;

    command_op[port] = op;
    command_connection[port] = conn;
    command_data[port] = (op == OP_SETUP) ? {72'd0, data1[3:0], data0[27:0]} : {72'd0, data0};
    command_seen[port] = 1'b0;
    command_open[port] = 1'b1;
    reg_write(ADDR_CMD, {7'd0, 9'(conn), 9'd0, 3'(port), op});
    wait_not_busy(name, status_value);
    status = status_value[2:1];

    if (top_refuses) begin
      check(status == STATUS_REFUSED, name, $sformatf("port %0d command %0d: status %0d, expected refused at once", port, op, status));
    end else begin
      if (!command_seen[port]) begin
        check(!pipeline_command, "command_drain",
              $sformatf("port %0d command %0d connection %0d: ev_ready never fell", port, op, conn));
        model[port].accept_command(op, conn, command_data[port], cycle);
      end
      waited = 0;
      while (!model[port].response_ready && waited < 64) begin
        @(posedge clk);
        waited++;
      end
      check(status == model[port].response_status, name,
            $sformatf("port %0d command %0d connection %0d: status %0d, model %0d", port, op, conn, status,
                      model[port].response_status));
      if (read_results) begin
        for (int i = 0; i < 5; i++) begin
          beats[i] = '0;
          if (read_beats[i]) begin
            reg_read(ADDR_RESULT + 12'(4 * i), beats[i]);
          end
        end
        model[port].check_response(beats, name, read_beats);
        result_beats = beats;
      end
    end
    command_open[port] = 1'b0;
    unlock_command();
  endtask

  // Issue a command without polling STATUS or reading the response, for long series whose effect shows in the
  // grants. A CMD write that still finds the previous command busy gets apb_slverr and is repeated.
  task automatic quick_command(input int port, input bit [3:0] op, input int conn, input bit [31:0] data0,
                               input bit [31:0] data1, input bit [1:0] expected_status, input string name);
    bit [31:0] ignored;
    bit slverr;
    bit completed;
    int tries;
    int waited;
    lock_command();
    if (op inside {OP_SETUP, OP_INJECT, OP_PORT} && (!data_cache_valid || data0 != data0_cache)) begin
      reg_write(ADDR_CMD_DATA0, data0);
      data0_cache = data0;
    end
    if (op == OP_SETUP && (!data_cache_valid || data1 != data1_cache)) begin
      reg_write(ADDR_CMD_DATA1, data1);
      data1_cache = data1;
    end
    data_cache_valid = 1'b1;

    command_op[port] = op;
    command_connection[port] = conn;
    command_data[port] = (op == OP_SETUP) ? {72'd0, data1[3:0], data0[27:0]} : {72'd0, data0};
    command_seen[port] = 1'b0;
    command_open[port] = 1'b1;
    tries = 0;
    do begin
      apb_access(1'b1, ADDR_CMD, {7'd0, 9'(conn), 9'd0, 3'(port), op}, ignored, slverr, completed);
      tries++;
    end while (completed && slverr && tries < 8);
    check(completed && !slverr, name, $sformatf("port %0d command %0d: CMD write failed %0d times", port, op, tries));

    // wait for stage D and ev_ready
    waited = 0;
    while (!(command_seen[port] && model[port].response_ready && ev_ready[port]) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(command_seen[port] && model[port].response_ready, "command_drain",
          $sformatf("port %0d command %0d connection %0d: never reached the slice", port, op, conn));
    check(model[port].response_status == expected_status, name,
          $sformatf("port %0d command %0d connection %0d: model status %0d", port, op, conn, model[port].response_status));
    command_open[port] = 1'b0;
    unlock_command();
  endtask

  task automatic wait_command_seen(input int port);
    int waited;
    waited = 0;
    while (!(command_open[port] && command_seen[port]) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic setup(input int port, input int conn, input int profile_index, input longint unsigned window,
                       input bit read_results, input string name);
    bit [1:0] status;
    run_command(port, OP_SETUP, conn, 32'(window), 32'(profile_index), read_results, name, status);
    check(status == STATUS_DONE, name, $sformatf("port %0d connection %0d: setup status %0d", port, conn, status));
  endtask

  task automatic query(input int port, input int conn, input string name);
    bit [1:0] status;
    run_command(port, OP_QUERY, conn, '0, '0, 1'b1, name, status);
  endtask

  task automatic command(input int port, input bit [3:0] op, input int conn, input bit [31:0] data0, input string name,
                         input bit [1:0] expected_status);
    bit [1:0] status;
    run_command(port, op, conn, data0, '0, 1'b1, name, status);
    check(status == expected_status, name, $sformatf("port %0d command %0d connection %0d: status %0d, expected %0d",
                                                     port, op, conn, status, expected_status));
  endtask

  // traffic control

  task automatic stop_port(input int p);
    int waited;
    for (int i = 0; i < CONNECTIONS; i++) begin
      if (scheduler[p].managed[i] && scheduler[p].active[i]) begin
        scheduler[p].stop(i, cycle);
      end
    end
    waited = 0;
    while ((!scheduler[p].quiet() || model[p].busy()) && waited < 20000) begin
      scheduler[p].flush(cycle);
      @(posedge clk);
      waited++;
    end
    check(scheduler[p].quiet(), "traffic_drain", $sformatf("port %0d never went quiet", p));
  endtask

  task automatic stop_all();
    int waited;
    bit all_quiet;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < CONNECTIONS; i++) begin
        if (scheduler[p].managed[i] && scheduler[p].active[i]) begin
          scheduler[p].stop(i, cycle);
        end
      end
    end
    waited = 0;
    do begin
      all_quiet = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        scheduler[p].flush(cycle);
        all_quiet &= scheduler[p].quiet() && !model[p].busy();
      end
      @(posedge clk);
      waited++;
    end while (!all_quiet && waited < 20000);
    check(all_quiet, "traffic_drain", "ports never went quiet");
    wait_cycles(16);
  endtask

  task automatic wait_port_quiet(input int p);
    int waited;
    waited = 0;
    while ((!scheduler[p].quiet() || model[p].busy()) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(!model[p].busy(), "traffic_drain", $sformatf("port %0d never went quiet", p));
  endtask

  // counters of one port, with grants held so that the grant counter stands still
  task automatic check_counters(input int p, input string name);
    bit [31:0] value;
    int saved_mode;
    saved_mode = scheduler[p].ready_mode;
    scheduler[p].ready_mode = READY_LOW;
    wait_port_quiet(p);
    wait_cycles(24);
    for (int k = 0; k < 8; k++) begin
      reg_read(ADDR_COUNT + 12'(32 * p + 4 * k), value);
      check(value == model[p].count[k][31:0], name,
            $sformatf("port %0d counter %0d: expected %0d, seen %0d", p, k, model[p].count[k][31:0], value));
    end
    scheduler[p].ready_mode = saved_mode;
  endtask

  task automatic check_all_counters(input string name);
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p, name);
    end
  endtask

  // wait until the picker can no longer grant a connection
  task automatic wait_not_eligible(input int p, input int conn);
    int waited;
    waited = 0;
    while ((model[p].backlog[conn] || model[p].eligible[conn]) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);
    check(!model[p].backlog[conn], "traffic_drain", $sformatf("port %0d connection %0d still backlogged", p, conn));
  endtask

  // push one event and wait until the port takes it; returns the cycle
  task automatic send_event(input int p, input event_t ev, output longint at);
    int waited;
    longint earlier;
    earlier = scheduler[p].accepted_total;
    scheduler[p].push(ev);
    waited = 0;
    while (scheduler[p].accepted_total == earlier && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(scheduler[p].accepted_total > earlier, "event_accept", $sformatf("port %0d never took an event", p));
    at = scheduler[p].last_accept_cycle;
  endtask

  // Both resets fall just after time zero, so that the asynchronous reset sees an edge from any start state.
  task automatic start_up(input real core_low_ns, input real apb_low_ns);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(0.2);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(core_low_ns);
        rst_n = 1'b1;
      end
      begin
        #(apb_low_ns);
        apb_rst_n = 1'b1;
      end
    join
    wait_live();
    expect_read(ADDR_ID, ID_VALUE, "register_id");
  endtask

  // common set-up

  function automatic profile_t standard_profile(int index);
    case (index)
      0: return make_profile(800, 48, 96, 96, packets(4), packets(120));
      1: return make_profile(950, 64, 128, 128, packets(8), packets(110));
      2: return make_profile(700, 32, 160, 64, packets(2), packets(100));
      default: return make_profile(1100, 80, 64, 160, packets(6), packets(128));
    endcase
  endfunction

  task automatic standard_profiles();
    for (int i = 0; i < 4; i++) begin
      commit_profile(i, standard_profile(i), "profile_commit");
    end
  endtask

  function automatic int traffic_connection(int p, int j);
    case (j)
      0: return 16 * p + 3;
      1: return 16 * p + 9;
      default: return 200 + 3 * p;
    endcase
  endfunction

  task automatic setup_traffic(input int p, input int connections, input bit read_results);
    for (int j = 0; j < connections; j++) begin
      setup(p, traffic_connection(p, j), (p + j) % 4, packets(40 + 8 * j), read_results && j == 0, "setup");
    end
  endtask

  task automatic start_traffic(input int p, input int connections);
    for (int j = 0; j < connections; j++) begin
      scheduler[p].manage(traffic_connection(p, j), 1, 8, 200 + 20 * p, 560 + 80 * j, j == 1);
      scheduler[p].start(traffic_connection(p, j), cycle);
    end
    scheduler[p].filler = FILL_BACKLOG;
  endtask

  task automatic query_traffic(input int p, input int connections, input string name);
    for (int j = 0; j < connections; j++) begin
      query(p, traffic_connection(p, j), name);
    end
  endtask

  // workload: every port at one event a cycle

  task automatic test_workload();
    longint start_cycle;
    longint accepted_start [PORTS];
    real rate;
    real lowest;
    int conn;

    start_up(100.0, 100.0);
    standard_profiles();
    for (int p = 0; p < PORTS; p++) begin
      setup_traffic(p, 3, p == 0);
    end
    $display("workload: %0d connections set up at %0t", 3 * PORTS, $time);
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 3);
    end

    wait_cycles(400);
    start_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      accepted_start[p] = scheduler[p].accepted_total;
    end
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    wait_cycles(2000);

    // take one connection a port off the backlog in bits 21:20 of its next send or acknowledgment
    for (int p = 0; p < PORTS; p++) begin
      conn = traffic_connection(p, 2);
      scheduler[p].active[conn] = 1'b0;
      scheduler[p].mark_backlog(conn, 1'b0);
    end
    wait_cycles(1500);
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].start(traffic_connection(p, 2), cycle);
    end
    wait_cycles(2500);

    lowest = 2.0;
    for (int p = 0; p < PORTS; p++) begin
      rate = real'(scheduler[p].accepted_total - accepted_start[p]) / real'(cycle - start_cycle);
      $display("workload: port %0d took %0.4f events a cycle, %0d grants", p, rate, scheduler[p].granted_total);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE events_per_cycle %0.4f", lowest);
    check(lowest >= 1.0, "throughput", $sformatf("lowest port took %0.4f events a cycle", lowest));

    stop_all();
    for (int p = 0; p < PORTS; p++) begin
      query_traffic(p, 3, "window_query");
    end
    check_all_counters("counters");
  endtask

  // each reset alone in mid-traffic

  // A reserve connection on each port is backlogged and never sends, so that it keeps grants coming.
  function automatic int reserve_connection(int p);
    return 16 * p + 12;
  endfunction

  // Fill every port's grant queue with gr_ready low, raise gr_ready, and pull rst_n low `phase` of a clk period after
  // the next edge. At the first edge with rst_n low every port must offer an event and hold a grant.
  task automatic reset_in_traffic(input real phase);
    int offered;
    for (int p = 0; p < PORTS; p++) begin
      quick_command(p, OP_SETUP, reserve_connection(p), 32'(packets(8)), 32'd0, STATUS_DONE, "setup");
    end
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].ready_mode = READY_LOW;
      scheduler[p].push(make_event(KIND_BACKLOG, reserve_connection(p), '0, 0));
    end
    wait_cycles(16);
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].ready_mode = READY_HIGH;
    end
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    $display("resets: rst_n asserted in mid-traffic, %0d%% of a clk period after an edge, at %0t", int'(100.0 * phase),
             $time);

    // check the ports at the first edge
    @(posedge clk);
    offered = 0;
    for (int p = 0; p < PORTS; p++) begin
      offered += ev_valid[p] && gr_ready[p] && model[p].output_queue.size() > 0;
    end
    check(offered == PORTS, "reset_traffic", $sformatf("%0d of %0d ports offered an event and held a grant at the first edge with rst_n low",
                                                       offered, PORTS));

    // Keep the traffic for a few more edges in reset, then forget it.
    wait_cycles(3);
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].reset_traffic();
      scheduler[p].ready_mode = READY_HIGH;
    end
    for (int i = 0; i < PROFILES; i++) begin
      top_profile[i] = '0;
    end
    data_cache_valid = 1'b0;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit slverr;
    bit completed;
    int waited;
    real phases [4] = '{0.05, 0.63, 0.95, 0.37};

    start_up(100.0, 100.0);
    standard_profiles();
    for (int p = 0; p < PORTS; p++) begin
      setup_traffic(p, 2, 1'b0);
      start_traffic(p, 2);
    end
    wait_cycles(1500);

    // Reset the core at four phases of clk. The first three resets are followed by a short restart with one traffic
    // connection a port, and the last one by the checks below.
    foreach (phases[i]) begin
      reset_in_traffic(phases[i]);
      if (i < 3) begin
        #(45.0);
        rst_n = 1'b1;
        wait_live();
        commit_profile(0, standard_profile(0), "profile_commit");
        for (int p = 0; p < PORTS; p++) begin
          quick_command(p, OP_SETUP, traffic_connection(p, 0), 32'(packets(40)), 32'd0, STATUS_DONE, "setup");
          start_traffic(p, 1);
        end
        wait_cycles(300);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p].accepts.delete();
      scheduler[p].log_accepts = 1'b1;
      scheduler[p].push(make_event(KIND_SEND, 5 + p, 23'(p), 0));
    end

    // an access while rst_n is low fails
    #(60.0);
    apb_access(1'b0, ADDR_ID, '0, value, slverr, completed);
    check(completed && slverr, "apb_during_reset", $sformatf("read in core reset: completed %0b slverr %0b", completed, slverr));
    apb_access(1'b1, ADDR_IRQ_ENABLE, 32'h7, value, slverr, completed);
    check(completed && slverr, "apb_during_reset", $sformatf("write in core reset: completed %0b slverr %0b", completed, slverr));
    #(73.3);
    rst_n = 1'b1;

    // first cycle after the reset: a command, which waits for the slices, and a second one while it is busy
    first_access_after_reset(1'b1, ADDR_CMD, {7'd0, 9'd0, 9'd0, 3'd0, OP_QUERY}, 1'b1, "command_after_reset",
                             "first CMD write after rst_n", value);
    check(apb_boundary_hits == 1, "command_after_reset",
          $sformatf("apb_clk edge %0d after rst_n not exercised: the CMD write was not refused and repeated there",
                    APB_RESET_EDGES + 1));
    command_op[0] = OP_QUERY;
    command_connection[0] = 0;
    command_data[0] = '0;
    command_seen[0] = 1'b0;
    command_open[0] = 1'b1;
    apb_access(1'b1, ADDR_CMD, {7'd0, 9'd1, 9'd0, 3'd1, OP_QUERY}, value, slverr, completed);
    check(completed && slverr, "command_busy", $sformatf("CMD write while busy: completed %0b slverr %0b", completed, slverr));
    wait_not_busy("command_after_reset", value);
    check(command_seen[0], "command_drain", "port 0 ev_ready never fell for the query");
    waited = 0;
    while (!model[0].response_ready && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    check(value[2:1] == STATUS_DONE, "command_after_reset", $sformatf("status %0d", value[2:1]));
    begin
      bit [31:0] beats [5];
      for (int i = 0; i < 5; i++) begin
        reg_read(ADDR_RESULT + 12'(4 * i), beats[i]);
      end
      model[0].check_response(beats, "command_after_reset");
    end
    command_open[0] = 1'b0;

    wait_live();
    for (int p = 0; p < PORTS; p++) begin
      check(scheduler[p].accepts.size() > 0 && scheduler[p].accepts[0].cycle == live_cycle[p], "reset_first_event",
            $sformatf("port %0d: first event after rst_n not taken in the first cycle of ev_ready", p));
      scheduler[p].log_accepts = 1'b0;
    end
    expect_read(ADDR_PROFILE, 32'd0, "reset_profiles");
    expect_read(ADDR_PROFILE + 12'h0FC, 32'd0, "reset_profiles");
    check_all_counters("reset_counters");

    // Restart traffic after the core reset. No port has granted yet, so acknowledgments of the 512 sequences
    // below 0 are all in range, and the emptied ring must give none of them a sample.
    standard_profiles();
    for (int p = 0; p < PORTS; p++) begin
      setup_traffic(p, 2, p == 0);
      for (int j = 0; j < 2; j++) begin
        for (int slot = 0; slot < RING_ENTRIES; slot++) begin
          scheduler[p].push(make_event(KIND_ACK, traffic_connection(p, j), 23'h7F_FE00 + 23'(slot), 1));
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_quiet(p);
      check(model[p].count[STAT_NO_SAMPLE] == 2 * RING_ENTRIES, "reset_ring_empty",
            $sformatf("port %0d: model found %0d of %0d acknowledgments without a sample", p,
                      model[p].count[STAT_NO_SAMPLE], 2 * RING_ENTRIES));
    end
    for (int p = 0; p < PORTS; p++) begin
      start_traffic(p, 2);
    end
    wait_cycles(1200);

    // APB reset while polling a command, events keep flowing
    $display("resets: apb_rst_n asserted in mid-traffic at %0t", $time);
    lock_command();
    command_op[3] = OP_QUERY;
    command_connection[3] = traffic_connection(3, 0);
    command_data[3] = '0;
    command_seen[3] = 1'b0;
    command_open[3] = 1'b1;
    reg_write(ADDR_CMD, {7'd0, 9'(traffic_connection(3, 0)), 9'd0, 3'd3, OP_QUERY});
    fork
      apb_access(1'b0, ADDR_STATUS, '0, value, slverr, completed);
      begin
        repeat (2) @(posedge apb_clk);
        #(1.7);
        apb_rst_n = 1'b0;
        #(43.0);
        apb_rst_n = 1'b1;
      end
    join
    check(!completed, "apb_reset_abandons", "access completed across an APB reset");
    wait_not_busy("query_across_apb_reset", value);
    check(command_seen[3], "command_drain", "port 3 ev_ready never fell for the query");
    begin
      bit [31:0] beats [5];
      for (int i = 0; i < 5; i++) begin
        reg_read(ADDR_RESULT + 12'(4 * i), beats[i]);
      end
      model[3].check_response(beats, "query_across_apb_reset");
    end
    command_open[3] = 1'b0;
    unlock_command();
    wait_cycles(600);

    stop_all();
    for (int p = 0; p < PORTS; p++) begin
      query_traffic(p, 2, "window_query");
    end
    check_all_counters("counters");
  endtask

  // minimum resets in every apb_clk cycle of one access

  task automatic test_reset_sweep();
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] previous;
    bit slverr;
    bit completed;
    bit core_reset;
    bit apb_reset;
    int length;
    longint started;

    // the first reset starts from whatever state the simulator chose
    start_up(40.0, 40.0);
    reg_write(ADDR_PROF_TARGET, 32'h1234);
    previous = 32'h1234;

    // length of one access in apb_clk cycles
    started = cycle;
    reg_read(ADDR_PROF_TARGET, value);
    length = int'((cycle - started) * longint'(period_ns * 1000.0) / 10000) + 1;
    check(value == previous, "register_readback", $sformatf("staging target %08h, expected %08h", value, previous));
    $display("reset_sweep: one access takes about %0d apb_clk cycles", length);

    for (int variant = 0; variant < 3; variant++) begin
      core_reset = variant != 1;
      apb_reset = variant != 0;
      for (int k = 0; k <= length + 1; k++) begin
        written = {8'd0, 4'(variant), 8'(k), 12'h5A5};
        @(posedge apb_clk);
        fork
          apb_access(1'b1, ADDR_PROF_TARGET, written, value, slverr, completed);
          begin
            repeat (k + 1) @(posedge apb_clk);
            #(2.3 + 0.7 * real'(k % 4));
            if (core_reset) begin
              rst_n = 1'b0;
            end
            if (apb_reset) begin
              apb_rst_n = 1'b0;
            end
            #(40.0);
            rst_n = 1'b1;
            apb_rst_n = 1'b1;
          end
        join
        if (core_reset) begin
          for (int p = 0; p < PORTS; p++) begin
            scheduler[p].reset_traffic();
            scheduler[p].push(make_event(KIND_BACKLOG, p, '0, 0));
          end
          for (int i = 0; i < PROFILES; i++) begin
            top_profile[i] = '0;
          end
          data_cache_valid = 1'b0;
        end
        if (!apb_reset) begin
          check(completed, "reset_sweep_access", $sformatf("variant %0d cycle %0d: access hung across the core reset", variant, k));
        end

        // access in the first cycle after the reset ends
        first_access_after_reset(1'b0, ADDR_ID, '0, core_reset, "reset_sweep_first_access",
                                 $sformatf("variant %0d cycle %0d", variant, k), value);
        check(value == ID_VALUE, "reset_sweep_first_access", $sformatf("variant %0d cycle %0d: ID %08h", variant, k, value));

        // the interrupted write took effect or not, and nothing else
        reg_read(ADDR_PROF_TARGET, value);
        if (!core_reset) begin
          check(value == previous || value == written, "reset_sweep_register",
                $sformatf("variant %0d cycle %0d: staging target %08h, expected %08h or %08h", variant, k, value, previous, written));
        end
        previous = value;
        if (core_reset) begin
          wait_live();
          expect_read(ADDR_PROFILE, 32'd0, "reset_sweep_profiles");
          expect_read(ADDR_IRQ_STATUS, 32'd0, "reset_sweep_irq");
        end
        if (k == length / 2 || k == 0) begin
          query(k % PORTS, k, "reset_sweep_query");
          check_counters(k % PORTS, "reset_sweep_counters");
        end
      end
      $display("reset_sweep: variant %0d (core %0b, apb %0b) done at %0t, %0d first accesses refused and repeated at apb_clk edge %0d so far",
               variant, core_reset, apb_reset, $time, apb_boundary_hits, APB_RESET_EDGES + 1);
    end
    check(apb_boundary_hits > 0, "reset_sweep_first_access",
          $sformatf("apb_clk edge %0d after rst_n not exercised: no first access was refused and repeated there",
                    APB_RESET_EDGES + 1));
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p, "reset_sweep_counters");
    end
  endtask
  // error paths

  // take `total` grants of a connection that the scheduler does not manage
  task automatic collect_grants(input int p, input int conn, input int total, output bit [22:0] sequences [$]);
    int waited;
    int index;
    waited = 0;
    index = scheduler[p].grants.size();
    sequences.delete();
    while (sequences.size() < total && waited < 4000) begin
      @(posedge clk);
      waited++;
      while (index < scheduler[p].grants.size()) begin
        if (scheduler[p].grants[index].connection == conn) begin
          sequences.push_back(scheduler[p].grants[index].sequence_number);
        end
        index++;
      end
    end
    check(sequences.size() == total, "grant_collect", $sformatf("port %0d connection %0d: %0d of %0d grants", p, conn,
                                                               sequences.size(), total));
  endtask

  task automatic errors_formats();
    longint at;
    event_t ev;
    int dropped;
    setup(0, 10, 0, packets(8), 1'b1, "setup");

    // A slice of 512 takes every 9-bit connection, so there connection 511 is opened and its acknowledgment counts.
    dropped = 8;
    if (511 < CONNECTIONS) begin
      setup(0, 511, 0, packets(8), 1'b0, "setup");
      dropped--;
    end

    // Read another connection's state last, so that a dropped event that wrote back would show.
    setup(0, 11, 1, packets(5), 1'b0, "setup");
    ev = make_event(KIND_SEND, 10, 23'd5, 0);
    ev.reserved = 20'h00001;
    scheduler[0].push(ev);
    ev = make_event(KIND_ACK, 10, 23'd5, 1);
    ev.reserved = 20'h80000;
    scheduler[0].push(ev);
    ev = make_event(KIND_BACKLOG, 10, '0, 0);
    ev.backlog_valid = 1'b1;
    ev.backlog = 1'b1;
    scheduler[0].push(ev);
    ev = make_event(KIND_IDLE, 10, '0, 0);
    ev.backlog = 1'b1;
    scheduler[0].push(ev);
    scheduler[0].push(make_event(KIND_SEND, 256, 23'd7, 0));
    scheduler[0].push(make_event(KIND_ACK, 511, 23'd7, 1));
    scheduler[0].push(make_event(KIND_BACKLOG, 200, '0, 0));
    send_event(0, make_event(KIND_SEND, 201, 23'd9, 0), at);
    wait_cycles(20);
    check(model[0].count[STAT_DROPPED] == dropped, "drop_formats",
          $sformatf("model dropped %0d of %0d", model[0].count[STAT_DROPPED], dropped));
    query(0, 10, "drop_no_effect");
    if (511 < CONNECTIONS) begin
      query(0, 511, "high_connection");
    end
    check_counters(0, "drop_counters");
  endtask

  // a dropped send must leave the ring entry of an earlier send alone
  task automatic errors_dropped_send();
    bit [22:0] sequences [$];
    event_t ev;
    longint at;
    setup(1, 20, 12, packets(4), 1'b0, "setup");
    send_event(1, make_event(KIND_BACKLOG, 20, '0, 0), at);
    collect_grants(1, 20, 4, sequences);
    send_event(1, make_event(KIND_IDLE, 20, '0, 0), at);
    send_event(1, make_event(KIND_SEND, 20, sequences[0], 0), at);
    wait_cycles(400);
    ev = make_event(KIND_SEND, 20, sequences[0], 0);
    ev.reserved = 20'h00400;
    send_event(1, ev, at);
    wait_cycles(400);
    send_event(1, make_event(KIND_ACK, 20, sequences[0], 1), at);
    send_event(1, make_event(KIND_IDLE, 20, '0, 3), at);
    wait_cycles(20);
    check(model[1].count[STAT_CUTS] == 1, "drop_ring", "model expected the round trip of the first send to cut");
    query(1, 20, "drop_ring");
    check_counters(1, "drop_counters");
  endtask

  task automatic errors_single();
    longint at;
    int bits [3] = '{17, 123, 127};
    setup(2, 30, 0, packets(10), 1'b0, "setup");
    foreach (bits[i]) begin
      command(2, OP_INJECT, 30, 32'(bits[i]), "inject", STATUS_DONE);
      send_event(2, make_event(KIND_IDLE, 30, '0, 0), at);
      wait_cycles(12);
    end
    command(2, OP_INJECT, 30, 32'd40, "inject", STATUS_DONE);
    query(2, 30, "corrected_by_query");
    query(2, 30, "corrected_written_back");
    check(model[2].count[STAT_CORRECTED] == 4, "corrected_count", "model expected four corrected errors");
    check_counters(2, "error_counters");
  endtask

  // double error with a grant pending, then release
  task automatic errors_double();
    bit [22:0] sequences [$];
    longint at;
    setup(3, 40, 0, packets(4), 1'b0, "setup");
    send_event(3, make_event(KIND_BACKLOG, 40, '0, 0), at);
    collect_grants(3, 40, 4, sequences);
    command(3, OP_INJECT, 40, 32'(5 | (64 << 7) | (1 << 14)), "inject", STATUS_DONE);

    // a release of another connection in between must not hide the error from the next event
    command(3, OP_RELEASE, 45, 0, "release_free", STATUS_DONE);
    send_event(3, make_event(KIND_SEND, 40, sequences[0], 0), at);
    wait_cycles(16);
    check(model[3].count[STAT_UNCORRECTABLE] == 1, "uncorrectable", "model expected one uncorrectable error");
    query(3, 40, "uncorrectable_closes");
    command(3, OP_SETUP, 40, 0, "setup_after_uncorrectable", STATUS_REFUSED);
    command(3, OP_RELEASE, 40, 0, "release_uncorrectable", STATUS_DONE);
    query(3, 40, "release_uncorrectable");
    setup(3, 40, 0, packets(4), 1'b1, "setup_after_release");

    // a command that meets a double error is dropped, except a release
    setup(3, 46, 0, packets(4), 1'b0, "setup");
    setup(3, 47, 0, packets(4), 1'b0, "setup");
    command(3, OP_INJECT, 46, 32'(9 | (100 << 7) | (1 << 14)), "inject", STATUS_DONE);
    command(3, OP_INJECT, 47, 32'(120 | (33 << 7) | (1 << 14)), "inject", STATUS_DONE);
    command(3, OP_QUERY, 46, 0, "command_uncorrectable", STATUS_UNCORRECTABLE);
    query(3, 46, "command_uncorrectable");
    command(3, OP_RELEASE, 47, 0, "release_uncorrectable_word", STATUS_DONE);
    query(3, 47, "release_uncorrectable_word");
    check(model[3].count[STAT_UNCORRECTABLE] == 2, "command_uncorrectable", "model expected two uncorrectable errors");
    check_counters(3, "error_counters");
  endtask

  // Connections from CONNECTIONS up are refused. A slice of 512 has none, and the same commands must be done.
  function automatic bit [1:0] range_status(int conn);
    return (conn < CONNECTIONS) ? STATUS_DONE : STATUS_REFUSED;
  endfunction

  function automatic string range_check(int conn);
    return (conn < CONNECTIONS) ? "high_connection" : "bad_connection";
  endfunction

  // refusals and a connection whose acknowledgments never come
  task automatic errors_commands();
    bit [22:0] sequences [$];
    bit [1:0] status;
    longint at;
    setup(4, 50, 0, packets(8), 1'b0, "setup");
    setup(4, 52, 0, packets(8), 1'b0, "setup");
    run_command(4, OP_SETUP, 50, 32'(packets(8)), 32'd0, 1'b1, "setup_busy", status);
    check(status == STATUS_REFUSED, "setup_busy", $sformatf("status %0d", status));
    command(4, OP_TEARDOWN, 51, 0, "teardown_free", STATUS_REFUSED);
    command(4, 4'd0, 50, 0, "bad_code", STATUS_REFUSED);
    command(4, 4'd9, 50, 0, "bad_code", STATUS_REFUSED);
    command(4, OP_PROFILE, 50, 0, "bad_code", STATUS_REFUSED);
    if (300 < CONNECTIONS) begin
      setup(4, 300, 0, packets(8), 1'b0, "setup");
    end
    command(4, OP_QUERY, 256, 0, range_check(256), range_status(256));
    command(4, OP_TEARDOWN, 300, 0, range_check(300), range_status(300));
    command(4, OP_RELEASE, 511, 0, range_check(511), range_status(511));

    send_event(4, make_event(KIND_BACKLOG, 50, '0, 0), at);
    collect_grants(4, 50, 3, sequences);
    send_event(4, make_event(KIND_IDLE, 50, '0, 0), at);
    foreach (sequences[i]) begin
      send_event(4, make_event(KIND_SEND, 50, sequences[i], 0), at);
    end
    wait_cycles(30);
    send_event(4, make_event(KIND_IDLE, 50, '0, 8), at);
    wait_cycles(16);
    command(4, OP_TEARDOWN, 50, 0, "teardown_stuck", STATUS_DONE);
    command(4, OP_SETUP, 50, 0, "setup_stuck", STATUS_REFUSED);
    run_command(4, OP_SETUP, 50, 32'(packets(8)), 32'd0, 1'b1, "setup_stuck", status);
    check(status == STATUS_REFUSED, "setup_stuck", $sformatf("status %0d", status));
    command(4, OP_RELEASE, 50, 0, "release_stuck", STATUS_DONE);

    // events right after a release must not be taken for one
    send_event(4, make_event(KIND_BACKLOG, 52, '0, 0), at);
    collect_grants(4, 52, 2, sequences);
    send_event(4, make_event(KIND_IDLE, 52, '0, 0), at);
    send_event(4, make_event(KIND_SEND, 52, sequences[0], 0), at);
    send_event(4, make_event(KIND_ACK, 52, sequences[0], 1), at);
    send_event(4, make_event(KIND_SEND, 50, sequences[1], 0), at);
    send_event(4, make_event(KIND_IDLE, 52, '0, 8), at);
    wait_cycles(16);
    query(4, 52, "events_after_release");
    query(4, 50, "release_stuck");
    run_command(4, OP_SETUP, 50, 32'(packets(8)), 32'd0, 1'b1, "setup_after_release", status);
    check(status == STATUS_DONE, "setup_after_release", $sformatf("status %0d", status));
    check_counters(4, "error_counters");
  endtask

  task automatic errors_registers();
    bit [31:0] value;
    bit slverr;
    bit completed;
    bit [11:0] unlisted [6] = '{12'h018, 12'h02C, 12'h044, 12'h064, 12'h300, 12'hFFC};
    foreach (unlisted[i]) begin
      apb_access(1'b0, unlisted[i], '0, value, slverr, completed);
      check(completed && slverr, "unlisted_address", $sformatf("read of %03h: slverr %0b", unlisted[i], slverr));
      apb_access(1'b1, unlisted[i], 32'hFFFF_FFFF, value, slverr, completed);
      check(completed && slverr, "unlisted_address", $sformatf("write of %03h: slverr %0b", unlisted[i], slverr));
    end
    reg_write(ADDR_ID, 32'h1234_5678);
    expect_read(ADDR_ID, ID_VALUE, "read_only");
    reg_write(ADDR_PROFILE, 32'h1234);
    check_profile_registers(0, "read_only");
    expect_read(ADDR_CONTROL, 32'd0, "control_reads_zero");
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    expect_read(ADDR_IRQ_ENABLE, 32'h5, "irq_enable");
    reg_write(ADDR_IRQ_ENABLE, 32'h7);
  endtask

  // register aliases
  task automatic errors_aliases();
    bit [11:0] writable [12] = '{ADDR_CONTROL, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_TIME, ADDR_CMD, ADDR_CMD_DATA0,
                                 ADDR_CMD_DATA1, ADDR_PROF_TARGET, ADDR_PROF_GAINS, ADDR_PROF_FLOOR, ADDR_PROF_CEILING,
                                 ADDR_PROF_COMMIT};
    bit [11:0] neighbour;
    bit [31:0] command_before;
    bit [31:0] time_before;
    bit [31:0] value;
    bit slverr;
    bit completed;
    longint earlier;
    longint elapsed;

    // set known values
    query(5, 1, "query");
    reg_write(ADDR_CMD_DATA0, 32'h1234_5678);
    reg_write(ADDR_CMD_DATA1, 32'h9);
    data0_cache = 32'h1234_5678;
    data1_cache = 32'h9;
    data_cache_valid = 1'b1;
    reg_read(ADDR_CMD, command_before);
    reg_read(ADDR_TIME, time_before);
    earlier = cycle;

    // write one address bit away
    for (int i = 0; i < 12; i++) begin
      for (int b = 2; b < 8; b++) begin
        neighbour = writable[i] ^ 12'(1 << b);
        if (!(neighbour inside {writable})) begin
          apb_access(1'b1, neighbour, 32'hFFFF_FFFF, value, slverr, completed);
        end
      end
    end
    for (int b = 8; b < 12; b++) begin
      apb_access(1'b1, ADDR_CMD_DATA1 ^ 12'(1 << b), 32'hFFFF_FFFF, value, slverr, completed);
    end

    // read everything back
    expect_read(ADDR_CMD, command_before, "register_alias");
    expect_read(ADDR_CMD_DATA0, 32'h1234_5678, "register_alias");
    expect_read(ADDR_CMD_DATA1, 32'h9, "register_alias");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, "register_alias");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "register_alias");
    expect_read(ADDR_STATUS, {28'd0, 1'b1, STATUS_DONE, 1'b0}, "register_alias");
    expect_read(ADDR_PROF_TARGET, {9'd0, staged.target}, "register_alias");
    expect_read(ADDR_PROF_GAINS, {8'd0, staged.max_cut, staged.gain, staged.step}, "register_alias");
    expect_read(ADDR_PROF_FLOOR, {4'd0, staged.floor}, "register_alias");
    expect_read(ADDR_PROF_CEILING, {4'd0, staged.ceiling}, "register_alias");
    elapsed = cycle - earlier;
    reg_read(ADDR_TIME, value);
    value = (value - time_before) & 32'h7F_FFFF;
    check(value >= 32'(elapsed - 100) && value <= 32'(elapsed + 100), "register_alias",
          $sformatf("TIME moved by %0d in %0d cycles", value, elapsed));
    reg_read(ADDR_COUNT + 12'(32 * 1 + 4 * STAT_DROPPED), value);
    check(value == model[1].count[STAT_DROPPED][31:0], "register_alias", $sformatf("port 1 drop counter %0d", value));
    reg_write(ADDR_IRQ_STATUS, 32'h1);
  endtask

  task automatic test_errors();
    bit [31:0] value;
    start_up(100.0, 100.0);
    standard_profiles();
    commit_profile(12, make_profile(600, 32, 128, 128, packets(1), packets(64)), "profile_commit");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "irq_status");
    errors_registers();
    reg_write(ADDR_IRQ_STATUS, 32'h7);
    wait_cycles(40);
    check(!apb_irq, "irq_clear", "apb_irq high after IRQ_STATUS was cleared");
    fork
      errors_formats();
      errors_dropped_send();
      errors_single();
      errors_double();
      errors_commands();
    join

    // interrupts: command done, uncorrectable and corrected errors
    expect_read(ADDR_IRQ_STATUS, 32'h7, "irq_status");
    expect_read(ADDR_IRQ_ENABLE, 32'h7, "irq_enable");
    wait_cycles(40);
    check(apb_irq, "irq_line", "apb_irq low with IRQ_STATUS and IRQ_ENABLE set");
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    wait_cycles(40);
    check(!apb_irq, "irq_line", "apb_irq high with the enabled bit cleared");
    expect_read(ADDR_IRQ_STATUS, 32'h3, "irq_write_one_clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    wait_cycles(40);
    check(apb_irq, "irq_line", "apb_irq low with the uncorrectable bit enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    wait_cycles(40);
    check(!apb_irq, "irq_line", "apb_irq high after clearing");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "irq_write_one_clear");

    // command done alone, from a completed command and from a refused commit
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    query(5, 0, "query");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "irq_command_done");
    wait_cycles(40);
    check(apb_irq, "irq_line", "apb_irq low after a command with its enable set");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    wait_cycles(40);
    check(!apb_irq, "irq_line", "apb_irq high after clearing command done");
    commit_profile(13, make_profile(500, 16, 16, 16, packets(30), packets(20)), "profile_order_refused");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "irq_commit_refused");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    errors_aliases();

    // counters clear
    reg_write(ADDR_CONTROL, 32'h1);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) begin
        model[p].count[k] = 0;
      end
    end
    check_counters(3, "counter_clear");
    reg_read(ADDR_STATUS, value);
    check(value[3], "status_ready", "STATUS bit 3 low with every slice ready");
  endtask

  // configuration during full-rate traffic

  // setup, then an event on the new connection in the first cycle that ev_ready is high again
  task automatic setup_then_event(input int p, input int conn, input int profile_index);
    bit [1:0] status;
    longint first_ready;
    scheduler[p].accepts.delete();
    scheduler[p].log_accepts = 1'b1;
    scheduler[p].manage(conn, 1, 6, 300, 500, 1'b0);
    fork
      run_command(p, OP_SETUP, conn, 32'(packets(20)), 32'(profile_index), 1'b1, "setup_in_traffic", status);
      begin
        wait_command_seen(p);
        scheduler[p].push_first(make_event(KIND_BACKLOG, conn, '0, 0));
        scheduler[p].active[conn] = 1'b1;
      end
    join
    first_ready = ready_rise[p];
    check(status == STATUS_DONE, "setup_in_traffic", $sformatf("port %0d connection %0d: status %0d", p, conn, status));
    begin
      bit found;
      found = 1'b0;
      foreach (scheduler[p].accepts[i]) begin
        if (scheduler[p].accepts[i].ev.kind == KIND_BACKLOG && int'(scheduler[p].accepts[i].ev.connection) == conn && !found) begin
          found = 1'b1;
          check(scheduler[p].accepts[i].cycle == first_ready, "setup_next_cycle",
                $sformatf("port %0d: event taken in cycle %0d, ev_ready rose in cycle %0d", p, scheduler[p].accepts[i].cycle,
                          first_ready));
        end
      end
      check(found, "setup_next_cycle", $sformatf("port %0d: event on the new connection never taken", p));
    end
    scheduler[p].log_accepts = 1'b0;
  endtask

  // a backlogged connection blocked on headroom gets a grant at most 11 cycles after an acknowledgment
  task automatic ack_to_grant(input int p, input int conn, input bit after_command);
    bit [22:0] sequences [$];
    bit [22:0] fresh;
    longint at;
    longint granted_at;
    int granted_connection;
    bit [1:0] status;

    // fill the window of 4 packets
    send_event(p, make_event(KIND_BACKLOG, conn, '0, 0), at);
    collect_grants(p, conn, 4, sequences);
    foreach (sequences[i]) begin
      send_event(p, make_event(KIND_SEND, conn, sequences[i], 0), at);
    end
    wait_cycles(30);
    check(scheduler[p].grants_of(conn, at) == 0, "ack_to_grant", $sformatf("port %0d: grant with no headroom", p));

    // The acknowledgment names a sequence far from the counter, so it gives no sample and the window stays put.
    if (after_command) begin
      fork
        run_command(p, OP_QUERY, conn, '0, '0, 1'b1, "ack_to_grant_query", status);
        begin
          wait_command_seen(p);
          send_event(p, make_event(KIND_ACK, conn, sequences[0] ^ 23'h40_0000, 1), at);
        end
      join
    end else begin
      send_event(p, make_event(KIND_ACK, conn, sequences[0] ^ 23'h40_0000, 1), at);
      wait_cycles(16);
    end
    granted_connection = -1;
    granted_at = -1;
    foreach (scheduler[p].grants[i]) begin
      if (scheduler[p].grants[i].cycle > at && granted_at < 0) begin
        granted_connection = scheduler[p].grants[i].connection;
        fresh = scheduler[p].grants[i].sequence_number;
        granted_at = scheduler[p].grants[i].cycle;
      end
    end
    check(granted_connection == conn && granted_at - at <= 11, "ack_to_grant",
          $sformatf("port %0d: acknowledgment in cycle %0d, grant to %0d in cycle %0d", p, at, granted_connection, granted_at));

    // empty the window again
    send_event(p, make_event(KIND_IDLE, conn, '0, 0), at);
    send_event(p, make_event(KIND_SEND, conn, fresh, 0), at);
    for (int i = 1; i < 4; i++) begin
      send_event(p, make_event(KIND_ACK, conn, sequences[i] ^ 23'h40_0000, 1), at);
    end
    send_event(p, make_event(KIND_ACK, conn, fresh ^ 23'h40_0000, 1), at);
    wait_cycles(16);
    send_event(p, make_event(KIND_IDLE, conn, '0, 8), at);
  endtask

  task automatic test_config();
    bit [31:0] value;
    longint earlier;
    int conn;
    start_up(100.0, 100.0);
    standard_profiles();
    for (int p = 0; p < 7; p++) begin
      setup_traffic(p, 3, 1'b0);
      start_traffic(p, 3);
    end
    setup(7, 77, 0, packets(4), 1'b1, "setup");
    wait_cycles(800);

    // queries of busy connections
    for (int p = 0; p < 4; p++) begin
      query(p, traffic_connection(p, p % 3), "query_in_traffic");
    end

    // setups with an event right behind them
    for (int p = 0; p < 4; p++) begin
      setup_then_event(p, 100 + p, p % 4);
    end

    // back-to-back commands on one port
    for (int i = 0; i < 5; i++) begin
      setup(2, 150 + i, 1, packets(10), 1'b1, "setup_burst");
    end
    query(2, traffic_connection(2, 0), "query_in_traffic");

    // teardown with packets in flight, then setup again
    conn = traffic_connection(1, 1);
    scheduler[1].stop(conn, cycle);
    wait_not_eligible(1, conn);
    command(1, OP_TEARDOWN, conn, 0, "teardown_in_traffic", STATUS_DONE);
    query(1, conn, "teardown_in_traffic");

    // commit of an unused profile and a time read
    commit_profile(9, make_profile(1000, 16, 32, 32, packets(1), packets(2000)), "profile_in_traffic");
    check_profile_registers(9, "profile_in_traffic");
    earlier = cycle;
    reg_read(ADDR_TIME, value);
    if (timebase.known(timebase.epoch)) begin
      check(value[22:0] >= timebase.value(earlier - 40, timebase.epoch) && value[22:0] <= timebase.value(cycle + 40, timebase.epoch),
            "time_read", $sformatf("TIME %0d outside %0d to %0d", value[22:0], timebase.value(earlier, timebase.epoch),
                                   timebase.value(cycle, timebase.epoch)));
    end

    // picker response on a quiet port
    ack_to_grant(7, 77, 1'b0);
    ack_to_grant(7, 77, 1'b1);

    // repeat in the last group of a wider picker
    if (CONNECTIONS > 256) begin
      setup(7, CONNECTIONS - 1, 0, packets(4), 1'b1, "setup");
      ack_to_grant(7, CONNECTIONS - 1, 1'b0);
      ack_to_grant(7, CONNECTIONS - 1, 1'b1);
    end

    wait_cycles(400);
    stop_all();
    for (int p = 0; p < 7; p++) begin
      query_traffic(p, 3, "window_query");
    end
    for (int p = 0; p < 4; p++) begin
      query(p, 100 + p, "window_query");
    end
    query(7, 77, "window_query");
    if (CONNECTIONS > 256) begin
      query(7, CONNECTIONS - 1, "window_query");
    end
    setup(1, traffic_connection(1, 1), 2, packets(30), 1'b1, "setup_after_drain");
    check_all_counters("counters");
  endtask
  // design-review findings

  // R1 and R5: a lone connection with a large window
  task automatic review_lone_connection();
    int first;
    longint start_at;
    int every_cycle;
    setup(0, 10, 4, packets(1000), 1'b1, "setup");
    scheduler[0].manage(10, 3, 3, 280, 300, 1'b0);
    scheduler[0].start(10, cycle);
    first = scheduler[0].grants.size();
    wait_cycles(260);
    check(scheduler[0].grants.size() > first + 200, "r1_line_rate", "lone connection not granted");
    start_at = scheduler[0].grants[first + 10].cycle;
    every_cycle = 1;
    for (int i = first + 10; i < first + 210; i++) begin
      if (scheduler[0].grants[i].cycle != start_at + (i - first - 10)) begin
        every_cycle = 0;
      end
    end
    check(every_cycle == 1, "r1_line_rate", "lone connection with room not granted in every cycle");
    wait_cycles(1200);
    stop_port(0);
    query(0, 10, "r5_window_growth");
    $display("review: R1 and R5 done, window %0d/65536 packets after %0d acknowledgments", model[0].connection[10].window,
             model[0].count[STAT_ACKS]);
  endtask

  // R2: grants only to backlogged connections; idle returns pending grants
  task automatic review_idle_connections();
    longint since;
    longint at;
    int other;
    for (int conn = 20; conn < 28; conn++) begin
      setup(1, conn, 0, packets(8), conn == 20, "setup");
    end
    scheduler[1].manage(20, 1, 4, 300, 400, 1'b0);
    scheduler[1].manage(21, 1, 4, 300, 400, 1'b0);
    since = cycle;
    scheduler[1].start(20, cycle);
    scheduler[1].start(21, cycle);
    wait_cycles(700);
    other = 0;
    foreach (scheduler[1].grants[i]) begin
      if (scheduler[1].grants[i].cycle >= since && !(scheduler[1].grants[i].connection inside {20, 21})) begin
        other++;
      end
    end
    check(other == 0, "r2_backlogged_only", $sformatf("%0d grants to connections without backlog", other));
    send_event(1, make_event(KIND_BACKLOG, 22, '0, 0), at);
    wait_cycles(40);
    send_event(1, make_event(KIND_IDLE, 22, '0, 0), at);
    wait_cycles(16);
    send_event(1, make_event(KIND_IDLE, 22, '0, scheduler[1].granted_count[22]), at);
    stop_port(1);
    for (int conn = 20; conn < 24; conn++) begin
      query(1, conn, "r2_pending_returned");
      check(model[1].pending[conn] == 0, "r2_pending_returned", $sformatf("model pending %0d", model[1].pending[conn]));
    end
  endtask

  // R15: profile rewrites under traffic, each event with the whole old or the whole new profile
  task automatic review_profile_rewrite();
    profile_t first_profile;
    profile_t second_profile;
    first_profile = make_profile(600, 40, 100, 80, packets(130), packets(250));
    second_profile = make_profile(350, 100, 180, 120, packets(140), packets(240));
    setup(1, 30, 6, packets(180), 1'b1, "setup");
    scheduler[1].ready_mode = READY_SPARSE;
    scheduler[1].sparse_period = 16;
    for (int round = 0; round < 2; round++) begin
      scheduler[1].manage(30, 1, 3, 250, 750, 1'b0);
      scheduler[1].start(30, cycle);
      wait_cycles(900);
      commit_profile(6, (round == 0) ? second_profile : first_profile, "r15_profile_rewrite");
      wait_cycles(300);
      stop_port(1);
      query(1, 30, "r15_whole_profile");
    end
    scheduler[1].ready_mode = READY_HIGH;
  endtask

  // R3: more packets outstanding than the ring holds
  task automatic review_ring_overrun();
    setup(2, 30, 5, packets(1500), 1'b1, "setup");
    scheduler[2].manage(30, 1, 2, 900, 1000, 1'b0);
    scheduler[2].start(30, cycle);
    wait_cycles(2400);
    stop_port(2);
    query(2, 30, "r3_ring_overrun");
    check(model[2].count[STAT_NO_SAMPLE] > 100 && model[2].count[STAT_NO_SAMPLE] < model[2].count[STAT_ACKS],
          "r3_ring_overrun", $sformatf("model: %0d of %0d acknowledgments without a sample", model[2].count[STAT_NO_SAMPLE],
                                       model[2].count[STAT_ACKS]));
    check_counters(2, "r3_counters");
  endtask

  // R16: one long round trip on a quiet port
  task automatic review_long_round_trip(input int wait_length);
    bit [22:0] sequences [$];
    longint at;
    longint cuts;
    setup(2, 33, 7, packets(50), 1'b1, "setup");
    send_event(2, make_event(KIND_BACKLOG, 33, '0, 0), at);
    collect_grants(2, 33, 8, sequences);
    send_event(2, make_event(KIND_IDLE, 33, '0, 0), at);
    wait_cycles(16);
    send_event(2, make_event(KIND_SEND, 33, sequences[0], 0), at);
    send_event(2, make_event(KIND_IDLE, 33, '0, scheduler[2].granted_count[33] - 1), at);
    cuts = model[2].count[STAT_CUTS];
    wait_cycles(wait_length);
    send_event(2, make_event(KIND_ACK, 33, sequences[0], 1), at);
    wait_cycles(16);
    check(model[2].count[STAT_CUTS] == cuts + 1, "r16_long_round_trip", "model expected the long round trip to cut");
    query(2, 33, "r16_long_round_trip");
  endtask

  // R7: gr_ready toggling, every sequence granted once
  task automatic review_ready_toggle();
    int first;
    int errors;
    setup(4, 50, 0, packets(200), 1'b1, "setup");
    setup(4, 51, 0, packets(200), 1'b0, "setup");
    scheduler[4].ready_mode = READY_TOGGLE;
    scheduler[4].manage(50, 1, 3, 300, 500, 1'b0);
    scheduler[4].manage(51, 1, 3, 300, 500, 1'b1);
    first = scheduler[4].grants.size();
    scheduler[4].start(50, cycle);
    scheduler[4].start(51, cycle);
    wait_cycles(1400);
    stop_port(4);
    errors = 0;
    for (int i = first + 1; i < scheduler[4].grants.size(); i++) begin
      if (scheduler[4].grants[i].sequence_number != scheduler[4].grants[i - 1].sequence_number + 23'd1) begin
        errors++;
      end
    end
    check(scheduler[4].grants.size() - first > 300 && errors == 0, "r7_ready_toggle",
          $sformatf("%0d grants, %0d out of sequence", scheduler[4].grants.size() - first, errors));
    scheduler[4].ready_mode = READY_HIGH;
    query(4, 50, "window_query");
    query(4, 51, "window_query");
  endtask

  // R10: teardown with packets in flight
  task automatic review_teardown();
    bit [22:0] sequences [$];
    bit [1:0] status;
    longint at;
    setup(5, 60, 0, packets(10), 1'b1, "setup");
    send_event(5, make_event(KIND_BACKLOG, 60, '0, 0), at);
    collect_grants(5, 60, 10, sequences);
    send_event(5, make_event(KIND_IDLE, 60, '0, 0), at);
    foreach (sequences[i]) begin
      send_event(5, make_event(KIND_SEND, 60, sequences[i], 0), at);
    end
    command(5, OP_TEARDOWN, 60, 0, "r10_teardown", STATUS_DONE);
    query(5, 60, "r10_teardown");
    run_command(5, OP_SETUP, 60, 32'(packets(16)), 32'd0, 1'b1, "r10_setup_refused", status);
    check(status == STATUS_REFUSED, "r10_setup_refused", $sformatf("setup with packets in flight: status %0d", status));
    for (int i = 0; i < 9; i++) begin
      send_event(5, make_event(KIND_ACK, 60, sequences[i], 1), at);
    end
    run_command(5, OP_SETUP, 60, 32'(packets(16)), 32'd0, 1'b1, "r10_setup_refused", status);
    check(status == STATUS_REFUSED, "r10_setup_refused", $sformatf("setup with one packet out: status %0d", status));
    send_event(5, make_event(KIND_ACK, 60, sequences[9], 1), at);
    wait_cycles(16);
    query(5, 60, "r10_drained");
    setup(5, 60, 0, packets(16), 1'b1, "r10_setup_after_drain");
  endtask

  // R11: floor and ceiling at their extremes
  task automatic review_extremes();
    bit [22:0] sequences [$];
    longint at;
    setup(6, 70, 8, 64'hFFF_0000, 1'b1, "setup");
    setup(6, 71, 8, 64'h1_0000, 1'b1, "setup");
    send_event(6, make_event(KIND_BACKLOG, 70, '0, 0), at);
    collect_grants(6, 70, 2, sequences);
    send_event(6, make_event(KIND_IDLE, 70, '0, 0), at);
    send_event(6, make_event(KIND_SEND, 70, sequences[0], 0), at);
    send_event(6, make_event(KIND_SEND, 70, sequences[1], 0), at);
    wait_cycles(100);
    send_event(6, make_event(KIND_ACK, 70, sequences[0], 255), at);
    send_event(6, make_event(KIND_ACK, 70, sequences[1], 255), at);
    send_event(6, make_event(KIND_BACKLOG, 71, '0, 0), at);
    collect_grants(6, 71, 1, sequences);
    send_event(6, make_event(KIND_SEND, 71, sequences[0], 0), at);
    wait_cycles(700);
    send_event(6, make_event(KIND_ACK, 71, sequences[0], 1), at);
    send_event(6, make_event(KIND_IDLE, 71, '0, 0), at);
    wait_cycles(20);
    send_event(6, make_event(KIND_IDLE, 70, '0, 63), at);
    wait_cycles(20);
    check(model[6].connection[70].window == 64'hFFF_0000, "r11_ceiling", "model window left the ceiling");
    check(model[6].connection[71].window == 64'h1_0000, "r11_floor", "model window left the floor");
    query(6, 70, "r11_ceiling");
    query(6, 71, "r11_floor");
  endtask

  // R14: round-robin order in one group
  task automatic review_round_robin();
    int members [5] = '{80, 81, 83, 90, 200};
    int first;
    int errors;
    int position;
    for (int i = 0; i < 5; i++) begin
      setup(7, members[i], 3, packets(300), i == 0, "setup");
      scheduler[7].manage(members[i], 1, 2, 400, 600, 1'b0);
    end
    for (int i = 0; i < 5; i++) begin
      scheduler[7].start(members[i], cycle);
    end
    first = scheduler[7].grants.size();
    wait_cycles(900);
    errors = 0;
    for (int i = first + 10; i < first + 60; i++) begin
      position = 0;
      for (int m = 0; m < 5; m++) begin
        if (members[m] == scheduler[7].grants[i - 1].connection) begin
          position = m;
        end
      end
      if (scheduler[7].grants[i].connection != members[(position + 1) % 5]) begin
        errors++;
      end
    end
    check(errors == 0, "r14_round_robin", $sformatf("%0d grants out of round-robin order", errors));
    stop_port(7);
    for (int i = 0; i < 5; i++) begin
      query(7, members[i], "window_query");
    end
  endtask

  task automatic review_profiles();
    standard_profiles();
    commit_profile(4, make_profile(3000, 128, 64, 64, packets(1), packets(2000)), "profile_commit");
    commit_profile(5, make_profile(100000, 16, 64, 64, packets(1), packets(2000)), "profile_commit");
    commit_profile(6, make_profile(600, 40, 100, 80, packets(130), packets(250)), "profile_commit");
    commit_profile(7, make_profile(15000, 16, 200, 200, packets(1), packets(100)), "profile_commit");
    commit_profile(8, make_profile(500, 255, 255, 255, 64'h1_0000, 64'hFFF_0000), "profile_commit");
    for (int i = 4; i < 9; i++) begin
      check_profile_registers(i, "profile_registers");
    end
  endtask

  task automatic test_review();
    int long_wait;
    long_wait = 20000;
    void'($value$plusargs("long_rtt=%d", long_wait));
    start_up(100.0, 100.0);
    review_profiles();
    fork
      review_lone_connection();
      begin
        review_idle_connections();
        review_profile_rewrite();
      end
      begin
        review_ring_overrun();
        review_long_round_trip(long_wait);
      end
      review_ready_toggle();
      review_teardown();
      review_extremes();
      review_round_robin();
    join
    stop_all();
    check_all_counters("counters");
  endtask

  // R4: a cut, a quiet spell longer than half the time base range, then congestion
  task automatic test_review_time();
    bit [22:0] sequences [$];
    bit [22:0] fresh [$];
    bit [31:0] value;
    bit [31:0] loaded;
    longint at;
    longint earlier;
    longint cuts;
    start_up(100.0, 100.0);
    commit_profile(9, make_profile(200, 32, 128, 128, packets(1), packets(100)), "profile_commit");
    setup(3, 40, 9, packets(20), 1'b1, "setup");
    setup(3, 41, 9, packets(20), 1'b1, "setup");

    // connection 40 cuts and drains, 41 cuts and keeps one packet out
    send_event(3, make_event(KIND_BACKLOG, 40, '0, 0), at);
    send_event(3, make_event(KIND_BACKLOG, 41, '0, 0), at);
    collect_grants(3, 40, 4, sequences);
    collect_grants(3, 41, 2, fresh);
    send_event(3, make_event(KIND_IDLE, 40, '0, 0), at);
    send_event(3, make_event(KIND_IDLE, 41, '0, 0), at);
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      send_event(3, make_event(KIND_SEND, 40, sequences[i], 0), at);
    end
    send_event(3, make_event(KIND_SEND, 41, fresh[0], 0), at);
    send_event(3, make_event(KIND_SEND, 41, fresh[1], 0), at);
    send_event(3, make_event(KIND_IDLE, 40, '0, 20), at);
    send_event(3, make_event(KIND_IDLE, 41, '0, 20), at);
    wait_cycles(400);
    for (int i = 0; i < 4; i++) begin
      send_event(3, make_event(KIND_ACK, 40, sequences[i], 1), at);
    end
    send_event(3, make_event(KIND_ACK, 41, fresh[0], 1), at);
    wait_cycles(20);
    check(model[3].count[STAT_CUTS] == 2, "r4_first_cut", $sformatf("model made %0d cuts", model[3].count[STAT_CUTS]));
    check(!model[3].connection[40].cut_pending && model[3].connection[41].cut_pending, "r4_first_cut",
          "model cut pending bits not as planned");
    query(3, 40, "r4_first_cut");
    query(3, 41, "r4_first_cut");

    // load the time base 5/8 of its range ahead
    earlier = cycle;
    loaded = 32'(timebase.value(cycle, timebase.epoch) + 23'h50_0000);
    reg_write(ADDR_TIME, loaded);
    timebase.start_epoch(longint'(loaded) - (earlier + cycle) / 2);
    reg_read(ADDR_TIME, value);
    check(((value - loaded) & 32'h7F_FFFF) < 32'd400, "time_load", $sformatf("TIME %0d after loading %0d", value, loaded));

    // congestion after the quiet spell: the first sample above target cuts
    cuts = model[3].count[STAT_CUTS];
    send_event(3, make_event(KIND_BACKLOG, 40, '0, 0), at);
    send_event(3, make_event(KIND_BACKLOG, 41, '0, 0), at);
    collect_grants(3, 40, 2, sequences);
    collect_grants(3, 41, 2, fresh);
    send_event(3, make_event(KIND_IDLE, 40, '0, 0), at);
    send_event(3, make_event(KIND_IDLE, 41, '0, 0), at);
    wait_cycles(20);
    send_event(3, make_event(KIND_SEND, 40, sequences[0], 0), at);
    send_event(3, make_event(KIND_SEND, 41, fresh[0], 0), at);
    send_event(3, make_event(KIND_IDLE, 40, '0, 40), at);
    send_event(3, make_event(KIND_IDLE, 41, '0, 40), at);
    wait_cycles(400);
    send_event(3, make_event(KIND_ACK, 40, sequences[0], 1), at);
    send_event(3, make_event(KIND_ACK, 41, fresh[0], 1), at);
    wait_cycles(20);
    check(model[3].count[STAT_CUTS] == cuts + 2, "r4_cut_after_quiet", "model expected both connections to cut");
    query(3, 40, "r4_cut_after_quiet");
    query(3, 41, "r4_cut_after_quiet");
    check_counters(3, "counters");
  endtask

  // further cases

  // (a) 1,024 packets outstanding with sample strides of 1 and 2
  task automatic stride_phase(output longint acks, output longint unsampled);
    longint acks_before;
    longint unsampled_before;
    longint at;
    bit [22:0] oldest;
    int waited;

    // grants at half rate leave room for one acknowledgment a cycle, so the window stays full
    acks_before = model[0].count[STAT_ACKS];
    unsampled_before = model[0].count[STAT_NO_SAMPLE];
    oldest = model[0].next_sequence;
    scheduler[0].ready_mode = READY_TOGGLE;
    scheduler[0].start(100, cycle);
    wait_cycles(2900);
    acks = model[0].count[STAT_ACKS] - acks_before;
    unsampled = model[0].count[STAT_NO_SAMPLE] - unsampled_before;

    // Drain with cumulative acknowledgments of the oldest sequence, whose entry a later packet holds.
    scheduler[0].stop(100, cycle);
    scheduler[0].cancel_acks(100);
    wait_cycles(40);
    waited = 0;
    while (model[0].connection[100].in_flight > 0 && waited < 20) begin
      send_event(0, make_event(KIND_ACK, 100, oldest, 255), at);
      wait_cycles(12);
      waited++;
    end
    wait_port_quiet(0);
    scheduler[0].ready_mode = READY_HIGH;
  endtask

  task automatic case_stride();
    longint acks;
    longint unsampled;
    setup(0, 100, 10, packets(1024), 1'b1, "setup");
    scheduler[0].manage(100, 1, 2, 2200, 2200, 1'b0);
    stride_phase(acks, unsampled);
    check(acks > 300 && unsampled == acks, "stride_one_no_samples",
          $sformatf("model: %0d of %0d acknowledgments without a sample", unsampled, acks));
    query(0, 100, "stride_one_no_samples");
    check_counters(0, "stride_counters");

    command(0, OP_PORT, 0, 32'd1, "port_control", STATUS_DONE);
    stride_phase(acks, unsampled);
    check(acks - unsampled > 100 && model[0].count[STAT_CUTS] > 0, "stride_two_samples",
          $sformatf("model: %0d sampled acknowledgments, %0d cuts", acks - unsampled, model[0].count[STAT_CUTS]));
    query(0, 100, "stride_two_samples");
    check_counters(0, "stride_counters");
  endtask

  // (b) headroom 1: one grant until the send; pending never wraps
  task automatic case_headroom();
    bit [22:0] sequences [$];
    longint at;
    longint since;
    setup(1, 110, 0, packets(1), 1'b1, "setup");
    since = cycle;
    send_event(1, make_event(KIND_BACKLOG, 110, '0, 0), at);
    wait_cycles(60);
    check(scheduler[1].grants_of(110, since) == 1, "headroom_one", $sformatf("%0d grants", scheduler[1].grants_of(110, since)));
    send_event(1, make_event(KIND_SEND, 110, scheduler[1].grants[scheduler[1].grants.size() - 1].sequence_number, 0), at);
    wait_cycles(60);
    check(scheduler[1].grants_of(110, since) == 1, "headroom_one", "grant with the window full");
    send_event(1, make_event(KIND_ACK, 110, scheduler[1].grants[scheduler[1].grants.size() - 1].sequence_number, 1), at);
    wait_cycles(20);
    check(scheduler[1].grants_of(110, since) >= 2, "headroom_one", "no grant after the acknowledgment");
    send_event(1, make_event(KIND_IDLE, 110, '0, 1), at);

    setup(1, 111, 0, packets(90), 1'b1, "setup");
    since = cycle;
    send_event(1, make_event(KIND_BACKLOG, 111, '0, 0), at);
    wait_cycles(150);
    check(scheduler[1].grants_of(111, since) == 63, "pending_no_wrap",
          $sformatf("%0d grants with no send", scheduler[1].grants_of(111, since)));
    query(1, 111, "pending_no_wrap");
    send_event(1, make_event(KIND_IDLE, 111, '0, 63), at);
    wait_cycles(20);
    query(1, 111, "pending_no_wrap");
  endtask

  // (c) backlog carried in bits 21:20 of sends and acknowledgments
  task automatic case_backlog_bits();
    bit [22:0] sequences [$];
    event_t ev;
    longint at;
    longint since;
    setup(2, 120, 4, packets(40), 1'b1, "setup");
    ev = make_event(KIND_ACK, 120, '0, 0);
    ev.backlog_valid = 1'b1;
    ev.backlog = 1'b1;
    send_event(2, ev, at);
    collect_grants(2, 120, 3, sequences);
    ev = make_event(KIND_SEND, 120, sequences[0], 0);
    ev.backlog_valid = 1'b1;
    ev.backlog = 1'b0;
    send_event(2, ev, at);
    wait_cycles(12);
    since = cycle;
    wait_cycles(60);
    check(scheduler[2].grants_of(120, since) == 0, "backlog_bits", "grants after a send cleared the backlog");
    query(2, 120, "backlog_bits");
    ev = make_event(KIND_ACK, 120, sequences[0], 1);
    ev.backlog_valid = 1'b1;
    ev.backlog = 1'b1;
    send_event(2, ev, at);
    wait_cycles(30);
    check(scheduler[2].grants_of(120, since) > 0, "backlog_bits", "no grants after an acknowledgment set the backlog");
    send_event(2, make_event(KIND_IDLE, 120, '0, 0), at);
    wait_cycles(16);
    send_event(2, make_event(KIND_IDLE, 120, '0, 63), at);
    query(2, 120, "backlog_bits");
  endtask

  // (e) sends reported 40 cycles after their grants
  task automatic case_late_sends();
    int first;
    longint start_at;
    real rate;
    setup(4, 140, 4, packets(1000), 1'b1, "setup");
    scheduler[4].manage(140, 40, 40, 300, 320, 1'b0);
    scheduler[4].start(140, cycle);
    wait_cycles(800);
    first = scheduler[4].grants.size();
    start_at = cycle;
    wait_cycles(2000);
    rate = real'(scheduler[4].grants.size() - first) / real'(cycle - start_at);
    $display("cases: connection with late sends granted %0.4f a cycle", rate);
    check(rate >= 0.488, "late_sends_line_rate", $sformatf("%0.4f grants a cycle", rate));
    stop_port(4);
    query(4, 140, "late_sends_line_rate");
  endtask

  // (f) refused profiles and initial windows
  task automatic case_refusals();
    bit [1:0] status;
    commit_profile(11, make_profile(500, 16, 16, 16, packets(1), 64'hFFF_0001), "profile_ceiling_refused");
    commit_profile(11, make_profile(500, 16, 16, 16, 64'hFFFF, packets(10)), "profile_floor_refused");
    commit_profile(11, make_profile(500, 16, 16, 16, packets(20), packets(10)), "profile_order_refused");
    check_profile_registers(11, "profile_refused_unchanged");
    run_command(5, OP_SETUP, 150, 32'hFFF_0001, 32'd0, 1'b1, "setup_window_refused", status);
    run_command(5, OP_SETUP, 150, 32'h0_FFFF, 32'd0, 1'b1, "setup_window_refused", status);
    run_command(5, OP_SETUP, 150, 32'(packets(10)), 32'd11, 1'b1, "setup_profile_refused", status);
    run_command(5, OP_SETUP, 150, 32'hFFF_0000, 32'd0, 1'b1, "setup_window_top", status);
    check(status == STATUS_DONE, "setup_window_top", "setup of 4095.0 refused");
    query(5, 150, "setup_window_top");
  endtask

  task automatic test_cases();
    start_up(100.0, 100.0);
    standard_profiles();
    commit_profile(4, make_profile(3000, 64, 64, 64, packets(1), packets(2000)), "profile_commit");
    commit_profile(10, make_profile(300, 16, 128, 128, packets(1), packets(1024)), "profile_commit");
    fork
      case_stride();
      case_headroom();
      case_backlog_bits();
      case_late_sends();
      case_refusals();
    join
    stop_all();
    check_all_counters("counters");
  endtask

  // every connection on every port

  // wait for full windows
  task automatic wait_windows_full(input int p, input int first, input int last);
    int waited;
    bit room;
    wait_port_quiet(p);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      room = 1'b0;
      for (int conn = first; conn <= last; conn++) begin
        if (model[p].eligible[conn] ||
            (model[p].open[conn] && model[p].backlog[conn] && model[p].pending[conn] < model[p].headroom[conn])) begin
          room = 1'b1;
        end
      end
    end while (room && waited < 40000);
    check(!room, "spread_windows_full", $sformatf("port %0d: grants still due after %0d cycles", p, waited));
    wait_cycles(4);
  endtask

  // Each port takes the top 32 connections of its share through teardown and setup again, so that the last
  // connection of the slice is among them at every size.
  function automatic int spread_first(int p);
    return (CONNECTIONS / PORTS) * (p + 1) - 32;
  endfunction

  task automatic spread_port(input int p);
    int first;
    int injected;
    first = spread_first(p);
    injected = (first + 40) % CONNECTIONS;
    wait_windows_full(p, 0, CONNECTIONS - 1);
    $display("connections: port %0d has every connection at pending 63 at %0t", p, $time);

    // Close one connection and interleave its events with a send and an acknowledgment of every other
    // connection, each pair freeing one grant. The cleared open bit that a closing connection's event writes
    // must reach no other connection.
    quick_command(p, OP_TEARDOWN, injected, '0, '0, STATUS_DONE, "spread_teardown");
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      if (conn != injected) begin
        scheduler[p].push(make_event(KIND_BACKLOG, injected, '0, 0));
        scheduler[p].push(make_event(KIND_SEND, conn, 23'(conn), 0));
        scheduler[p].push(make_event(KIND_ACK, conn, 23'(conn) ^ 23'h40_0000, 1));
      end
    end
    wait_port_quiet(p);

    // Open it again, which must leave every other backlog set, and free one more grant of each.
    scheduler[p].push(make_event(KIND_IDLE, injected, '0, 63));
    wait_port_quiet(p);
    quick_command(p, OP_SETUP, injected, 32'(packets(64)), 32'd1, STATUS_DONE, "spread_setup");
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      if (conn != injected) begin
        scheduler[p].push(make_event(KIND_SEND, conn, 23'(conn), 0));
        scheduler[p].push(make_event(KIND_ACK, conn, 23'(conn) ^ 23'h40_0000, 1));
      end
    end
    wait_port_quiet(p);
    $display("connections: port %0d closed and opened connection %0d beside full windows at %0t", p, injected, $time);

    // repeat the backlog
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
    end
    wait_windows_full(p, 0, CONNECTIONS - 1);

    // return grants with counts 0 to 255
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].push(make_event(KIND_IDLE, conn, '0, (37 * conn + 11 * p) % 256));
    end

    // run traffic with gr_ready toggling and malformed fillers
    scheduler[p].ready_mode = READY_TOGGLE;
    scheduler[p].filler = FILL_INVALID;
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].manage(conn, 1, 6, 60, 400, conn % 2 == 1);
      scheduler[p].start(conn, cycle);
    end
    wait_cycles(1000);

    // drop every seventh backlog
    for (int conn = p; conn < CONNECTIONS; conn += 7) begin
      scheduler[p].active[conn] = 1'b0;
      scheduler[p].mark_backlog(conn, 1'b0);
    end

    // refuse a setup of an open connection
    quick_command(p, OP_SETUP, first + 5, 32'(packets(8)), 32'd1, STATUS_REFUSED, "spread_setup_refused");
    wait_cycles(600);
    for (int conn = p; conn < CONNECTIONS; conn += 7) begin
      scheduler[p].start(conn, cycle);
    end
    wait_cycles(600);
    scheduler[p].filler = FILL_NONE;
    stop_port(p);
    scheduler[p].ready_mode = READY_HIGH;

    // return every grant left
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].push(make_event(KIND_IDLE, conn, '0, 255));
    end
    wait_port_quiet(p);

    // inject single errors
    for (int position = p; position < 128; position += PORTS) begin
      quick_command(p, OP_INJECT, injected, 32'(position), '0, STATUS_DONE, "spread_inject");
      scheduler[p].push(make_event(KIND_IDLE, injected, '0, 0));
      wait_port_quiet(p);
    end
    query(p, injected, "spread_inject");

    // drop events, close by a double error
    begin
      event_t ev;
      bit [1:0] status;
      ev = make_event(KIND_BACKLOG, injected, '0, 0);
      ev.backlog_valid = 1'b1;
      scheduler[p].push(ev);
      ev = make_event(KIND_IDLE, injected, '0, 1);
      ev.backlog = 1'b1;
      scheduler[p].push(ev);

      // Beyond a slice of 256 these two are dropped. A larger slice applies them, so there the send is
      // acknowledged here and not by the scheduler, which would hold an odd connection's acknowledgment back.
      if (256 + 31 * p < CONNECTIONS) begin
        scheduler[p].managed[256 + 31 * p] = 1'b0;
      end
      scheduler[p].push(make_event(KIND_SEND, 256 + 31 * p, 23'(p), 0));
      scheduler[p].push(make_event(KIND_ACK, 511 - p, 23'(p), 1));
      if (256 + 31 * p < CONNECTIONS) begin
        scheduler[p].push(make_event(KIND_ACK, 256 + 31 * p, 23'(p), 1));
      end
      quick_command(p, OP_INJECT, injected, 32'(p | (100 << 7) | (1 << 14)), '0, STATUS_DONE, "spread_inject");
      scheduler[p].push(make_event(KIND_SEND, injected, 23'(p), 0));
      wait_port_quiet(p);
      query(p, injected, "spread_uncorrectable");
      quick_command(p, OP_RELEASE, injected, '0, '0, STATUS_DONE, "spread_release");
      scheduler[p].push(make_event(KIND_BACKLOG, injected, '0, 0));
      quick_command(p, OP_SETUP, injected, 32'(packets(64)), 32'd1, STATUS_DONE, "spread_setup");

      // set a sample stride
      run_command(p, OP_PORT, 0, 32'(p % 4), '0, 1'b0, "spread_stride", status);
    end

    // fill 32 windows, tear down or release
    for (int conn = first; conn < first + 32; conn++) begin
      scheduler[p].managed[conn] = 1'b0;
      scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
    end
    wait_windows_full(p, first, first + 31);
    for (int conn = first; conn < first + 32; conn++) begin
      quick_command(p, (conn == first + 7) ? OP_RELEASE : OP_TEARDOWN, conn, '0, '0, STATUS_DONE, "spread_teardown");
    end

    // Free one grant that only an open connection could use, then set the backlog again for the setup to clear.
    for (int conn = first; conn < first + 32; conn++) begin
      if (conn != first + 7) begin
        scheduler[p].push(make_event(KIND_SEND, conn, 23'(conn), 0));
        scheduler[p].push(make_event(KIND_ACK, conn, 23'(conn), 1));
        scheduler[p].push(make_event(KIND_IDLE, conn, '0, 63));
        scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
      end
    end
    wait_port_quiet(p);
    wait_cycles(40);
    for (int conn = first; conn < first + 32; conn++) begin
      quick_command(p, OP_SETUP, conn, 32'(packets(3)), 32'd2, STATUS_DONE, "spread_setup_again");
    end
    $display("connections: port %0d set up 32 connections again at %0t", p, $time);

    // run windows of three to five packets
    for (int conn = first; conn < first + 32; conn++) begin
      scheduler[p].manage(conn, 1, 4, 40, 120, conn % 3 == 0);
      scheduler[p].start(conn, cycle);
    end
    wait_cycles(800);
    scheduler[p].ready_mode = READY_SPARSE;
    scheduler[p].sparse_period = 3;
    wait_cycles(400);
    scheduler[p].ready_mode = READY_HIGH;
    wait_cycles(800);
    stop_port(p);
  endtask

  task automatic test_connections();
    int climb;
    start_up(100.0, 100.0);
    commit_profile(1, make_profile(100000, 16, 64, 64, packets(64), packets(100)), "profile_commit");
    commit_profile(2, make_profile(100000, 32, 64, 64, packets(1), packets(5)), "profile_commit");

    // Set up windows of 64 packets, so headroom is 63. The grants get no sends, so every pending count climbs
    // to 63 while the other connections are set up.
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      for (int p = 0; p < PORTS; p++) begin
        quick_command(p, OP_SETUP, conn, 32'(packets(64)), 32'd1, STATUS_DONE, "spread_setup");
        scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));

        // The connection climbs alone, by a grant a cycle, so a repeated backlog event reaches stage W in a
        // cycle that grants its own connection. Time two of them near complementary pending counts.
        climb = 8 + (7 * conn + 3 * p) % 48;
        scheduler[p].schedule(cycle + climb + 3, make_event(KIND_BACKLOG, conn, '0, 0));
        scheduler[p].schedule(cycle + 66 - climb, make_event(KIND_BACKLOG, conn, '0, 0));
      end
    end
    $display("connections: every connection set up on every port at %0t", $time);
    fork
      spread_port(0);
      spread_port(1);
      spread_port(2);
      spread_port(3);
      spread_port(4);
      spread_port(5);
      spread_port(6);
      spread_port(7);
    join
    for (int p = 0; p < PORTS; p++) begin
      query(p, spread_first(p) + 9, "window_query");
    end
    check_all_counters("counters");
  endtask

  // setup of a closing connection with the backlog set

  // Two bits of the stored word inverted, which no correction can mend.
  localparam bit [31:0] RECONNECT_DOUBLE_ERROR = 32'(5 | (64 << 7) | (1 << 14));

  // Close every connection of a port by a double error, which takes one command where a setup and a teardown
  // take two. The first backlog event meets the error and closes the connection. The second sets the backlog
  // bit of the closing connection.
  task automatic reconnect_close_by_error(input int p);
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      quick_command(p, OP_INJECT, conn, RECONNECT_DOUBLE_ERROR, '0, STATUS_DONE, "reconnect_inject");
    end
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
    end
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
    end
  endtask

  task automatic test_reconnect();
    bit [22:0] granted_sequence [CONNECTIONS];
    int granted_before [PORTS][CONNECTIONS];
    int grants_before [PORTS];
    int first_granted;
    longint setup_done;
    int index;
    start_up(100.0, 100.0);
    commit_profile(1, make_profile(100000, 16, 64, 64, packets(1), packets(8)), "profile_commit");

    // Open every connection of port 0 with a window of one packet and set its backlog. Each takes one grant
    // and is then full, so that no teardown meets an eligible connection.
    index = scheduler[0].grants.size();
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      quick_command(0, OP_SETUP, conn, 32'(packets(1)), 32'd1, STATUS_DONE, "reconnect_setup");
      scheduler[0].push(make_event(KIND_BACKLOG, conn, '0, 0));
    end
    wait_windows_full(0, 0, CONNECTIONS - 1);
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      check(scheduler[0].granted_count[conn] == 1, "reconnect_first_grant",
            $sformatf("connection %0d: %0d grants for a window of one packet", conn, scheduler[0].granted_count[conn]));
    end
    while (index < scheduler[0].grants.size()) begin
      granted_sequence[scheduler[0].grants[index].connection] = scheduler[0].grants[index].sequence_number;
      index++;
    end
    $display("reconnect: %0d connections open, backlogged and full at %0t", CONNECTIONS, $time);

    // tear down with the backlog set
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      quick_command(0, OP_TEARDOWN, conn, '0, '0, STATUS_DONE, "reconnect_teardown");
    end

    // Return the grant by its send and acknowledgment, which carry no backlog update, so the backlog stays set.
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[0].push(make_event(KIND_SEND, conn, granted_sequence[conn], 0));
      scheduler[0].push(make_event(KIND_ACK, conn, granted_sequence[conn], 1));
    end

    // close the other ports' connections with the backlog set
    for (int p = 1; p < PORTS; p++) begin
      reconnect_close_by_error(p);
      $display("reconnect: port %0d closed by double errors at %0t", p, $time);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_port_quiet(p);
    end
    wait_cycles(16);
    for (int p = 0; p < PORTS; p++) begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        check(model[p].connection[conn].state == STATE_CLOSING && model[p].backlog[conn] &&
              model[p].pending[conn] == 0, "reconnect_closing",
              $sformatf("port %0d connection %0d: state %0d backlog %0b pending %0d before the second setup", p, conn,
                        model[p].connection[conn].state, model[p].backlog[conn], model[p].pending[conn]));
      end
    end
    $display("reconnect: %0d connections of %0d ports closing with the backlog set at %0t", CONNECTIONS, PORTS, $time);

    // set up again, with no backlog event
    for (int p = 0; p < PORTS; p++) begin
      grants_before[p] = scheduler[p].grants.size();
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        quick_command(p, OP_SETUP, conn, 32'(packets(2)), 32'd1, STATUS_DONE, "reconnect_setup_again");
      end
    end
    setup_done = cycle;
    query(0, 0, "reconnect_query");
    query(0, CONNECTIONS - 1, "reconnect_query");
    query(PORTS - 1, CONNECTIONS - 1, "reconnect_query");
    wait_cycles(64);
    for (int p = 0; p < PORTS; p++) begin
      first_granted = -1;
      if (scheduler[p].grants.size() > grants_before[p]) begin
        first_granted = int'(scheduler[p].grants[grants_before[p]].connection);
      end
      check(scheduler[p].grants.size() == grants_before[p], "setup_clears_backlog",
            $sformatf("port %0d: %0d grants after the second setups and before any backlog event, the first to connection %0d",
                      p, scheduler[p].grants.size() - grants_before[p], first_granted));
    end
    $display("reconnect: no grant on any port in the %0d cycles after the last setup", cycle - setup_done);

    // a new backlog event brings the new window's two grants
    for (int p = 0; p < PORTS; p++) begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        granted_before[p][conn] = scheduler[p].granted_count[conn];
        scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_windows_full(p, 0, CONNECTIONS - 1);
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        check(scheduler[p].granted_count[conn] - granted_before[p][conn] == 2, "backlog_after_setup",
              $sformatf("port %0d connection %0d: %0d grants after the backlog event, expected 2", p, conn,
                        scheduler[p].granted_count[conn] - granted_before[p][conn]));
      end
    end
    $display("reconnect: every connection granted its window after the backlog event at %0t", $time);
    check_all_counters("counters");
  endtask

  // every profile row and round trip

  // No port grants in this run, so the sequences just below 0 stay within the last 512 granted.
  bit [22:0] spare_sequence [PORTS];
  bit        slot_taken [longint];

  function automatic bit [22:0] take_sequence(int p);
    spare_sequence[p] = spare_sequence[p] - 23'd1;
    return spare_sequence[p] + 23'd1;
  endfunction

  // reserve two event slots of a port
  function automatic longint reserve_pair(int p, longint from, int distance);
    longint t;
    t = from;
    while (slot_taken.exists(PORTS * t + p) || slot_taken.exists(PORTS * (t + distance) + p)) begin
      t++;
    end
    slot_taken[PORTS * t + p] = 1'b1;
    slot_taken[PORTS * (t + distance) + p] = 1'b1;
    return t;
  endfunction

  // send and acknowledge `rtt` cycles apart
  task automatic round_trip(input int p, input int conn, input int rtt, input int count);
    bit [22:0] sequence_number;
    longint start;
    sequence_number = take_sequence(p);
    start = reserve_pair(p, cycle + 8, rtt);
    scheduler[p].schedule(start, make_event(KIND_SEND, conn, sequence_number, 0));
    scheduler[p].schedule(start + rtt, make_event(KIND_ACK, conn, sequence_number, count));
    while (cycle <= start + rtt + 1) begin
      @(posedge clk);
    end
  endtask

  // Rows 0 to 14 take complementary values in the two rounds. Row 15 carries the long round trips and keeps its
  // gain below its maximum cut, so that every cut depends on the round trip.
  function automatic profile_t row_profile(int index, int round);
    int targets [15] = '{1, 2, 3, 4, 5, 6, 7, 8, 40, 72, 136, 264, 520, 100, 200};
    if (index == 15) begin
      return (round == 0) ? make_profile(1018, 'h3C, 'h2D, 'hF0, 'h0C3_C3C3, 'h7C3_C3C3)
                          : make_profile(965, 'hC3, 'h32, 'hCF, 'h13C_3C3C, 'hB3C_3C3C);
    end
    if (round == 0) begin
      return make_profile(targets[index], 'hA5, 'hAA, 'h55, 'h0A5_A5A5, 'h5A5_A5A5);
    end
    return make_profile('h3FF & ~targets[index], 'h5A, 'h55, 'hAA, 'h75A_5A5A, 'hA5A_5A5A);
  endfunction

  // chain connections
  function automatic int chain_connection(int round, bit high, int index);
    return 64 * round + 32 * int'(!high) + index;
  endfunction

  // A low chain starts at 1.0, is clamped to the floor and grows by the step. A high chain starts at 4095.0, is
  // clamped to the ceiling, cut at and below the maximum cut, then takes round trips of target + 1 and target.
  task automatic profile_chain(input int p, input int round, input bit high, input int index);
    int conn;
    int target;
    conn = chain_connection(round, high, index);
    target = int'(row_profile(index, round).target);
    round_trip(p, conn, 1, 1);
    if (!high) begin
      round_trip(p, conn, 1, 32);
    end else begin
      if (round == 0 && index < 15) begin
        round_trip(p, conn, 4 * target, 1);
        round_trip(p, conn, (3 * target + 1) / 2, 1);
      end else begin
        round_trip(p, conn, 3 * target / 2, 1);
        round_trip(p, conn, 6 * target / 5, 1);
      end
      round_trip(p, conn, target + 1, 1);
      round_trip(p, conn, target, 4);
    end
  endtask

  // Acknowledge behind two sends of one slot on port 0 (target 1), so that only the youngest entry is right.
  task automatic forward_cases();
    bit [22:0] sequence_number;
    longint start;
    quick_command(0, OP_SETUP, 230, 32'(packets(1000)), 32'd0, STATUS_DONE, "forward_setup");
    quick_command(0, OP_SETUP, 231, 32'(packets(1000)), 32'd0, STATUS_DONE, "forward_setup");
    for (int variant = 0; variant < 2; variant++) begin
      sequence_number = take_sequence(0);
      start = reserve_pair(0, cycle + 8, 1);
      void'(reserve_pair(0, start + 1, 1));
      scheduler[0].schedule(start, make_event(KIND_SEND, 230, sequence_number, 0));
      scheduler[0].schedule(start + 1, make_event(KIND_SEND, (variant == 0) ? 230 : 231, sequence_number, 0));
      scheduler[0].schedule(start + 2, make_event(KIND_ACK, 230, sequence_number, 1));
      while (cycle <= start + 3) begin
        @(posedge clk);
      end
    end
    round_trip(0, 230, 4, 1);
    query(0, 230, "forward_youngest");
    query(0, 231, "forward_youngest");
  endtask

  task automatic chains_on_port(input int p, input int round);
    for (int i = 0; i < PROFILES; i++) begin
      automatic int index = i;
      fork
        profile_chain(p, round, 1'b1, index);
      join_none
    end
    fork
      profile_chain(p, round, 1'b0, p);
      profile_chain(p, round, 1'b0, p + PORTS);
    join
    wait fork;
  endtask

  task automatic profile_round(input int round);
    bit [1:0] status;

    // commit every row
    for (int i = 0; i < 15; i++) begin
      commit_profile(i, row_profile(i, round), "profile_commit", 1'b1);
    end
    if (round == 1) begin
      commit_profile(15, row_profile(15, round), "profile_rewrite", 1'b1);
    end

    // set up a high chain on every port and a low chain on the row's own port
    for (int i = 0; i < PROFILES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        quick_command(p, OP_SETUP, chain_connection(round, 1'b1, i), 32'hFFF_0000, 32'(i), STATUS_DONE,
                      "profile_setup");
      end
    end
    for (int i = 0; i < PROFILES; i++) begin
      quick_command(i % PORTS, OP_SETUP, chain_connection(round, 1'b0, i), 32'(packets(1)), 32'(i), STATUS_DONE,
                    "profile_setup");
    end
    $display("profiles: round %0d set up at %0t", round, $time);

    // run the chains
    fork
      chains_on_port(0, round);
      chains_on_port(1, round);
      chains_on_port(2, round);
      chains_on_port(3, round);
      chains_on_port(4, round);
      chains_on_port(5, round);
      chains_on_port(6, round);
      chains_on_port(7, round);
    join
    if (round == 0) begin
      forward_cases();
    end

    // query, in full on the row's own port
    for (int i = 0; i < PROFILES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        run_command(p, OP_QUERY, chain_connection(round, 1'b1, i), '0, '0, 1'b1, "profile_query", status,
                    (p == i % PORTS) ? 5'b10011 : 5'b00010);
      end
      run_command(i % PORTS, OP_QUERY, chain_connection(round, 1'b0, i), '0, '0, 1'b1, "profile_query", status,
                  5'b10011);
    end

    // read the profile registers back
    for (int i = 0; i < PROFILES; i++) begin
      check_profile_registers(i, "profile_registers");
    end
    $display("profiles: round %0d checked at %0t", round, $time);
  endtask

  // Commit a target of 2^k to every row for k = 10 to 22, and take a round trip of 2 cycles on every row of every
  // port. A target bit stuck at 0 turns the increase into a cut, which the cut counters show.
  task automatic target_bits();
    profile_t value;
    for (int k = 10; k < 23; k++) begin
      for (int i = 0; i < PROFILES; i++) begin
        value = row_profile(i, 1);
        value.target = 23'(1 << k);
        commit_profile(i, value, "profile_target_bit", 1'b1);
      end
      fork
        target_round_trips(0);
        target_round_trips(1);
        target_round_trips(2);
        target_round_trips(3);
        target_round_trips(4);
        target_round_trips(5);
        target_round_trips(6);
        target_round_trips(7);
      join
    end
  endtask

  task automatic target_round_trips(input int p);
    for (int i = 0; i < PROFILES; i++) begin
      automatic int index = i;
      fork
        round_trip(p, chain_connection(1, 1'b1, index), 2, 1);
      join_none
    end
    wait fork;
  endtask

  // Run one long round trip on profile 15 through both rounds of commits. A second packet is acknowledged just
  // after the cut, before the next cut is due.
  task automatic long_round_trip(input int j, input int length);
    bit [22:0] first;
    bit [22:0] second;
    longint start;
    longint later;
    int p;
    int conn;
    p = (3 * j) % PORTS;
    conn = 200 + j;
    first = take_sequence(p);
    second = take_sequence(p);
    start = reserve_pair(p, cycle + 2, length);
    later = reserve_pair(p, start + 10, length + 30);
    scheduler[p].schedule(start, make_event(KIND_SEND, conn, first, 0));
    scheduler[p].schedule(later, make_event(KIND_SEND, conn, second, 0));
    scheduler[p].schedule(start + length, make_event(KIND_ACK, conn, first, 1));
    scheduler[p].schedule(later + length + 30, make_event(KIND_ACK, conn, second, 1));
    while (cycle <= later + length + 32) begin
      @(posedge clk);
    end
  endtask

  task automatic test_profiles();
    int lengths [5] = '{1200, 2500, 4700, 9100, 17800};
    start_up(100.0, 100.0);
    slot_taken.delete();
    for (int p = 0; p < PORTS; p++) begin
      spare_sequence[p] = 23'h7F_FFFF;
    end

    // commit profile 15 first
    commit_profile(15, row_profile(15, 0), "profile_commit");
    for (int j = 0; j < 5; j++) begin
      quick_command((3 * j) % PORTS, OP_SETUP, 200 + j, 32'(packets(1500)), 32'd15, STATUS_DONE, "long_setup");
    end

    // run the long round trips beside both rounds
    fork
      begin
        fork
          long_round_trip(0, lengths[0]);
          long_round_trip(1, lengths[1]);
          long_round_trip(2, lengths[2]);
          long_round_trip(3, lengths[3]);
          long_round_trip(4, lengths[4]);
        join
        $display("profiles: long round trips done at %0t", $time);
      end
      begin
        profile_round(0);
        profile_round(1);
      end
    join
    target_bits();
    $display("profiles: target bits done at %0t", $time);

    // query the long round trips
    for (int j = 0; j < 5; j++) begin
      query((3 * j) % PORTS, 200 + j, "long_round_trip");
    end
    check_all_counters("counters");
  endtask

  // sampling of connections granted in turn

  localparam int STRIDE_PROFILE = 12;
  localparam int STRIDE_STEP = 1;
  localparam int FREE_WINDOW = 64;
  localparam int HELD_WINDOW = 4;

  // Take the coverage case on port 7 before its groups, so that its first grant carries sequence 0.
  localparam int COVERAGE_PORT = 7;

  int  stride_connection [PORTS];
  int  ports_done;
  int  coverage_packets;
  real share_lowest [3][2];
  real share_highest [3][2];

  // bounds of share x 2^k, tight only for free windows and N = 2^k x 2^j
  function automatic void share_bounds(int size_class, bit held, output real low, output real high);
    if (size_class == 0 && !held) begin
      low = 0.85;
      high = 1.15;
    end else begin
      low = 0.3;
      high = 2.1;
    end
  endfunction

  // A window that only grows, by one acknowledged packet a sample, tells how many samples its connection took.
  function automatic int samples_in_window(longint unsigned start, longint unsigned seen);
    longint unsigned window;
    longint unsigned grown;
    int total;
    window = start;
    total = 0;
    while (window < seen && total < 4096) begin
      grown = window + window_increase(window, STRIDE_STEP, 1);
      if (grown > seen && grown - seen > seen - window) begin
        break;
      end
      window = grown;
      total++;
    end
    return total;
  endfunction

  task automatic stride_group(input int p, input int stride, input int size, input bit held);
    int first;
    int length;
    int window;
    int size_class;
    int samples;
    int index;
    int acks [];
    real share;
    real low;
    real high;
    real lowest;
    real highest;
    longint granted_before;
    longint start_cycle;
    real rate;
    bit [1:0] status;

    first = stride_connection[p];
    stride_connection[p] += size;
    length = 32 << stride;
    window = held ? HELD_WINDOW : FREE_WINDOW;
    size_class = (size % 2 == 1) ? 2 : ((size >> stride) % 3 == 0) ? 1 : 0;
    share_bounds(size_class, held, low, high);

    // change the stride with nothing outstanding
    if (model[p].stride != stride) begin
      run_command(p, OP_PORT, 0, 32'(stride), '0, 1'b0, "stride_port", status);
    end

    // release connections left open
    for (int i = 0; i < size; i++) begin
      if (model[p].connection[first + i].state != STATE_FREE) begin
        quick_command(p, OP_RELEASE, first + i, '0, '0, STATUS_DONE, "stride_release");
      end
    end

    // open the connections and set their backlog while gr_ready is low
    for (int i = 0; i < size; i++) begin
      quick_command(p, OP_SETUP, first + i, 32'(packets(window)), 32'(STRIDE_PROFILE), STATUS_DONE, "stride_setup");
    end
    scheduler[p].ready_mode = READY_LOW;
    for (int i = 0; i < size; i++) begin
      if (held) begin
        scheduler[p].manage(first + i, 1, 2, 9 * size, 12 * size, 1'b0);
      end else begin
        scheduler[p].manage(first + i, 1, 2, 20, 40, 1'b0);
      end
      scheduler[p].start(first + i, cycle);
    end
    wait_cycles(size + 16);

    // Grant at half rate when the windows are free, so that the sends and acknowledgments fit the event port.
    scheduler[p].accepts.delete();
    scheduler[p].log_accepts = 1'b1;
    granted_before = scheduler[p].granted_total;
    start_cycle = cycle;
    scheduler[p].ready_mode = held ? READY_HIGH : READY_TOGGLE;
    while (scheduler[p].granted_total - granted_before < size * length) begin
      @(posedge clk);
    end
    rate = real'(scheduler[p].granted_total - granted_before) / real'(cycle - start_cycle);
    check(!held || rate < 0.48, "held_grants", $sformatf("port %0d: %0.3f grants a cycle with windows of %0d packets", p,
                                                         rate, window));
    stop_port(p);
    scheduler[p].ready_mode = READY_HIGH;
    scheduler[p].log_accepts = 1'b0;

    // count the acknowledgments of each connection
    acks = new[size];
    foreach (scheduler[p].accepts[i]) begin
      index = int'(scheduler[p].accepts[i].ev.connection) - first;
      if (scheduler[p].accepts[i].ev.kind == KIND_ACK && index >= 0 && index < size) begin
        acks[index] = acks[index] + 1;
      end
    end

    // read each window back and judge its connection's share of samples
    lowest = 100.0;
    highest = 0.0;
    for (int i = 0; i < size; i++) begin
      run_command(p, OP_QUERY, first + i, '0, '0, 1'b1, "window_query", status, 5'b00010);
      samples = samples_in_window(packets(window), longint'(result_beats[1][27:0]));
      share = (acks[i] > 0) ? real'(samples) * real'(1 << stride) / real'(acks[i]) : 0.0;
      if (samples == 0) begin
        fail("sample_share", $sformatf("port %0d stride %0d: connection %0d got no samples in %0d acknowledgments", p,
                                       1 << stride, first + i, acks[i]));
      end else begin
        check(share >= low && share <= high, "sample_share",
              $sformatf("port %0d stride %0d: connection %0d took %0d samples in %0d acknowledgments, share x %0d = %0.2f outside %0.2f to %0.2f",
                        p, 1 << stride, first + i, samples, acks[i], 1 << stride, share, low, high));
      end
      lowest = (share < lowest) ? share : lowest;
      highest = (share > highest) ? share : highest;
    end
    share_lowest[size_class][held] = (lowest < share_lowest[size_class][held]) ? lowest : share_lowest[size_class][held];
    share_highest[size_class][held] = (highest > share_highest[size_class][held]) ? highest : share_highest[size_class][held];
    $display("stride: port %0d stride %0d, %0d connections, windows %s, %0.3f grants a cycle: share x %0d from %0.2f to %0.2f at %0t",
             p, 1 << stride, size, held ? "held" : "free", rate, 1 << stride, lowest, highest, $time);
    check_counters(p, "counters");
  endtask

  // Hold `total` packets outstanding, spread evenly over every connection of a fresh port, at the smallest stride
  // whose ring covers them, and require samples for every connection. Each window starts 1/65,536 of a packet above
  // one packet less than its share, so that it rounds up to the share and a few samples do not raise it.
  task automatic ring_coverage(input int p, input int total);
    int window;
    int stride;
    int delay;
    int acked;
    int outstanding;
    int peak;
    int index;
    int samples;
    int missed;
    int acks [CONNECTIONS];
    longint unsigned start_window;
    longint granted_before;
    longint acks_before;
    longint unsampled_before;
    longint sampled;
    longint start_cycle;
    real rate;
    real share;
    real low;
    real high;
    real lowest;
    real highest;
    bit [1:0] status;

    window = total / CONNECTIONS;
    stride = 0;
    while (stride < 3 && (RING_ENTRIES << stride) < total) begin
      stride++;
    end
    if (window < 2 || window * CONNECTIONS != total || (RING_ENTRIES << stride) < total) begin
      fail("ring_coverage", $sformatf("%0d packets cannot be spread evenly over %0d connections within the ring", total,
                                      CONNECTIONS));
      return;
    end
    start_window = packets(window - 1) + 1;
    delay = 2 * total + 200;

    // open every connection at the stride
    run_command(p, OP_PORT, 0, 32'(stride), '0, 1'b0, "stride_port", status);
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      quick_command(p, OP_SETUP, conn, 32'(start_window), 32'(STRIDE_PROFILE), STATUS_DONE, "coverage_setup");
    end
    $display("stride: port %0d opened %0d connections with windows of %0d packets at stride %0d at %0t", p, CONNECTIONS,
             window, 1 << stride, $time);

    // The round trip is fixed and the grants run at half rate, so the picker keeps a strict rotation and the
    // windows are full before the first acknowledgment returns.
    scheduler[p].ready_mode = READY_LOW;
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].manage(conn, 1, 1, delay, delay, 1'b0);
      scheduler[p].start(conn, cycle);
    end
    wait_cycles(CONNECTIONS + 16);
    scheduler[p].accepts.delete();
    scheduler[p].log_accepts = 1'b1;
    granted_before = scheduler[p].granted_total;
    acks_before = model[p].count[STAT_ACKS];
    unsampled_before = model[p].count[STAT_NO_SAMPLE];
    start_cycle = cycle;
    scheduler[p].ready_mode = READY_TOGGLE;

    // grant three windows a connection
    index = 0;
    acked = 0;
    peak = 0;
    while (scheduler[p].granted_total - granted_before < 3 * total) begin
      @(posedge clk);
      while (index < scheduler[p].accepts.size()) begin
        if (scheduler[p].accepts[index].ev.kind == KIND_ACK) begin
          acked += int'(scheduler[p].accepts[index].ev.count);
        end
        index++;
      end
      outstanding = int'(scheduler[p].granted_total - granted_before) - acked;
      if (outstanding > peak) begin
        peak = outstanding;
        if (peak == total) begin
          $display("stride: port %0d holds %0d packets outstanding at %0t", p, peak, $time);
        end
      end
    end
    rate = real'(scheduler[p].granted_total - granted_before) / real'(cycle - start_cycle);
    check(peak == total, "ring_coverage", $sformatf("port %0d: at most %0d of %0d packets outstanding", p, peak, total));

    // Drain the last window with one acknowledgment a connection of a sequence far from the counter, which gives
    // no sample. Its own acknowledgments would come after the grants stop, when even a ring too small covers them.
    // A send already on the port when the connections stop still brings an acknowledgment, so cancel them twice.
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].stop(conn, cycle);
      scheduler[p].cancel_acks(conn);
    end
    while (scheduler[p].directed.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);
    scheduler[p].log_accepts = 1'b0;
    sampled = model[p].count[STAT_ACKS] - model[p].count[STAT_NO_SAMPLE] - (acks_before - unsampled_before);
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].cancel_acks(conn);
      scheduler[p].push(make_event(KIND_ACK, conn, model[p].next_sequence + 23'h40_0000, 255));
    end
    stop_port(p);
    scheduler[p].ready_mode = READY_HIGH;

    // count the acknowledgments of each connection
    foreach (acks[conn]) begin
      acks[conn] = 0;
    end
    foreach (scheduler[p].accepts[i]) begin
      if (scheduler[p].accepts[i].ev.kind == KIND_ACK && int'(scheduler[p].accepts[i].ev.connection) < CONNECTIONS) begin
        acks[scheduler[p].accepts[i].ev.connection]++;
      end
    end

    // read every window back
    share_bounds(0, 1'b0, low, high);
    lowest = 100.0;
    highest = 0.0;
    missed = 0;
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      run_command(p, OP_QUERY, conn, '0, '0, 1'b1, "window_query", status, 5'b00010);
      samples = samples_in_window(start_window, longint'(result_beats[1][27:0]));
      share = (acks[conn] > 0) ? real'(samples) * real'(1 << stride) / real'(acks[conn]) : 0.0;
      if (samples == 0) begin
        missed++;
        fail("ring_coverage", $sformatf("port %0d stride %0d, %0d packets outstanding: connection %0d got no samples in %0d acknowledgments",
                                        p, 1 << stride, total, conn, acks[conn]));
      end else begin
        check(share >= low && share <= high, "ring_coverage",
              $sformatf("port %0d stride %0d: connection %0d took %0d samples in %0d acknowledgments, share x %0d = %0.2f outside %0.2f to %0.2f",
                        p, 1 << stride, conn, samples, acks[conn], 1 << stride, share, low, high));
      end
      lowest = (share < lowest) ? share : lowest;
      highest = (share > highest) ? share : highest;
    end
    $display("stride: port %0d stride %0d, %0d connections, %0d packets outstanding, %0.3f grants a cycle: share x %0d from %0.2f to %0.2f, %0d connections without a sample, %0d samples at %0t",
             p, 1 << stride, CONNECTIONS, peak, rate, 1 << stride, lowest, highest, missed, sampled, $time);
    check_counters(p, "counters");
  endtask

  // Start every port with free windows, because under held grants a sampling fault fills the log with grant_stream
  // failures before any share is judged. Keep one call site for the group and one for the port, because the
  // compiler copies a task at every call.
  task automatic stride_port(input int p);
    int strides [$];
    int sizes [$];
    bit held [$];
    stride_connection[p] = 1 + 29 * p;
    if (p == COVERAGE_PORT && coverage_packets > 0) begin
      ring_coverage(p, coverage_packets);
    end
    case (p)
      0: begin
        strides = '{3, 1};
        sizes = '{24, 2};
        held = '{1'b0, 1'b1};
      end
      1: begin
        strides = '{1, 3};
        sizes = '{2, 24};
        held = '{1'b0, 1'b1};
      end
      2: begin
        strides = '{1, 1, 3, 1, 1};
        sizes = '{4, 6, 16, 4, 6};
        held = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
      end
      3: begin
        strides = '{3, 2, 1};
        sizes = '{16, 8, 13};
        held = '{1'b0, 1'b0, 1'b1};
      end
      4: begin
        strides = '{1, 3, 2};
        sizes = '{13, 13, 12};
        held = '{1'b0, 1'b1, 1'b1};
      end
      5: begin
        strides = '{3, 2, 2, 2};
        sizes = '{13, 4, 13, 4};
        held = '{1'b0, 1'b0, 1'b1, 1'b1};
      end
      6: begin
        strides = '{3, 3, 2};
        sizes = '{8, 8, 8};
        held = '{1'b0, 1'b1, 1'b1};
      end
      default: begin
        strides = '{2, 2};
        sizes = '{13, 12};
        held = '{1'b0, 1'b0};
      end
    endcase
    foreach (strides[i]) begin
      stride_group(p, strides[i], sizes[i], held[i]);
    end
  endtask

  task automatic test_stride();
    string names [3] = '{"2^k x 2^j", "2^k x 3", "odd"};
    start_up(100.0, 100.0);
    commit_profile(STRIDE_PROFILE, make_profile(100000, STRIDE_STEP, 64, 64, packets(1), packets(120)), "profile_commit");
    for (int c = 0; c < 3; c++) begin
      for (int h = 0; h < 2; h++) begin
        share_lowest[c][h] = 100.0;
        share_highest[c][h] = 0.0;
      end
    end
    ports_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          stride_port(port);
          ports_done++;
        end
      join_none
    end
    wait (ports_done == PORTS);
    for (int c = 0; c < 3; c++) begin
      $display("stride: N = %s, share x 2^k from %0.2f to %0.2f with free windows, %0.2f to %0.2f with held grants",
               names[c], share_lowest[c][0], share_highest[c][0], share_lowest[c][1], share_highest[c][1]);
    end
  endtask

  // ring entries at the edge of the sampled range

  // Profile k serves stride 2^k. Its gain is 0, so that a cut changes no window but is counted and sets the cut
  // pending, while any increase of a whole window raises the headroom: a sample that reads a short round trip shows
  // as an extra grant.
  localparam int EDGE_SHARE_STRIDE = 2;
  localparam int EDGE_SHARE_TOTAL = 2048;
  localparam int EDGE_CHECKS = 32;
  localparam int EDGE_BURN = 63;
  localparam bit [22:0] EDGE_FAR = 23'h40_0000;

  int edge_ports_done;
  int edge_cases;
  int edge_acks;
  int edge_samples;
  int edge_cuts;
  int edge_broken;

  // Strings are built by functions only, because the simulator keeps string locals of a waiting task in one copy
  // for every caller.
  function automatic string edge_name(int stride, int size, int total);
    if (size == 1) begin
      return $sformatf("stride %0d, 1 connection, age %0d", 1 << stride, total - 1);
    end
    return $sformatf("stride %0d, %0d connections, age %0d", 1 << stride, size, total - 1);
  endfunction

  function automatic string edge_share_name();
    return $sformatf("stride %0d, %0d connections in turn, age %0d", 1 << EDGE_SHARE_STRIDE, CONNECTIONS,
                     EDGE_SHARE_TOTAL - 1);
  endfunction

  function automatic int edge_target(int stride);
    return 256 << stride;
  endfunction

  task automatic edge_counter(input int p, input int index, output bit [31:0] value);
    reg_read(ADDR_COUNT + 12'(32 * p + 4 * index), value);
  endtask

  // wait, sending grants at once, until the record holds the given counts
  task automatic edge_wait(input int p, input edge_record record, input int grants, input int sends, input int acks,
                           input int limit, output bit reached);
    int waited;
    waited = 0;
    record.take(scheduler[p]);
    while (!(record.grants >= grants && record.sends >= sends && record.acks >= acks) && waited < limit) begin
      @(posedge clk);
      record.take(scheduler[p]);
      waited++;
    end
    reached = record.grants >= grants && record.sends >= sends && record.acks >= acks;
  endtask

  // Move the port's sequence counter to `target` with grants that are returned unused, 63 at a time. Some cases
  // start where a carry into the higher digits moves the sampled place of the group 512 ahead.
  task automatic edge_advance(input int p, input int conn, input int target);
    int next;
    int remaining;
    int chunk;
    int index;
    int waited;
    int opened;
    next = (scheduler[p].grants.size() == 0) ? 0 : int'(scheduler[p].grants[scheduler[p].grants.size() - 1].sequence_number) + 1;
    remaining = target - next;
    if (remaining <= 0) begin
      return;
    end
    opened = 0;
    while (remaining > 0) begin
      chunk = (remaining >= EDGE_BURN) ? EDGE_BURN : remaining;
      if (chunk != opened) begin
        conn += (opened == 0) ? 0 : 1;
        setup(p, conn, 0, packets(chunk), 1'b0, "edge_setup");
        opened = chunk;
      end
      index = scheduler[p].grants.size();
      scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
      waited = 0;
      while (scheduler[p].grants.size() < index + chunk && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      scheduler[p].push(make_event(KIND_IDLE, conn, '0, chunk));
      remaining -= chunk;
    end
    wait_port_quiet(p);
    wait_cycles(16);
    next = (scheduler[p].grants.size() == 0) ? 0 : int'(scheduler[p].grants[scheduler[p].grants.size() - 1].sequence_number) + 1;
    check(next >= target, "ring_edge", $sformatf("port %0d: sequence counter at %0d, not moved to %0d", p, next, target));
    $display("ring_edge: port %0d moved its sequence counter to %0d at %0t", p, next, $time);
  endtask

  // Acknowledge the oldest packet, wait for the grant it frees and send that at once. With every owed grant made
  // the age of the acknowledgment is exact.
  task automatic edge_step(input int p, input edge_record record, output bit [22:0] acked, output int age,
                           output longint ack_d, output int freed);
    bit reached;
    int grants_before;
    acked = record.outstanding.pop_front();
    age = int'(23'(record.last_granted - acked));
    grants_before = record.grants;
    scheduler[p].push(make_event(KIND_ACK, record.first + record.owner[acked], acked, 1));
    edge_wait(p, record, grants_before + 1, grants_before + 1, record.acks + 1, 200, reached);
    ack_d = record.ack_stage_d;
    freed = record.grants - grants_before;
  endtask

  // release the backlog and drain with acknowledgments far from the counter, which give no sample
  task automatic edge_drain(input int p, input edge_record record);
    bit reached;
    int count;
    for (int i = 0; i < record.size; i++) begin
      scheduler[p].push(make_event(KIND_IDLE, record.first + i, '0, 0));
    end
    while (scheduler[p].directed.size() > 0) begin
      @(posedge clk);
      record.take(scheduler[p]);
    end
    wait_cycles(16);
    edge_wait(p, record, 0, record.grants, 0, 200, reached);
    for (int i = 0; i < record.size; i++) begin
      while (record.in_flight[i] > 0) begin
        count = (record.in_flight[i] > 255) ? 255 : record.in_flight[i];
        scheduler[p].push(make_event(KIND_ACK, record.first + i, record.last_granted + EDGE_FAR, count));
        edge_wait(p, record, 0, 0, record.acks + 1, 200, reached);
        check(reached, "ring_edge", $sformatf("port %0d connection %0d: drain acknowledgment never taken", p, record.first + i));
        if (!reached) begin
          break;
        end
      end
    end
    wait_port_quiet(p);
    scheduler[p].log_accepts = 1'b0;
    scheduler[p].accepts.delete();
    check_counters(p, "counters");
  endtask

  // One case: connections of windows w0, w1 and w2 granted in turn and sent at once, then the oldest packet
  // acknowledged one at a time, so that every acknowledgment has the age w0 + w1 + w2 - 1. Every sample is judged
  // by the round trip of its own sequence from the sends that the scheduler reported.
  task automatic edge_case(input int p, input int first, input int stride, input int w0, input int w1, input int w2,
                           input int start);
    edge_record record;
    int windows [3];
    int size;
    int total;
    int bound;
    int target;
    int age;
    int freed;
    int index;
    int checked;
    int sampled_total;
    int cuts_total;
    bit reached;
    bit broken;
    bit expect_sample;
    bit expect_cut;
    bit seen_sample;
    bit seen_cut;
    bit due;
    bit pending [3];
    bit cut_made [3];
    longint cut_at [3];
    bit [22:0] cut_sequence [3];
    bit suspect [3];
    bit [22:0] suspect_sequence [3];
    bit [22:0] suspect_writer [3];
    longint suspect_cycles [3];
    bit [22:0] acked;
    bit [22:0] first_sequence;
    longint ack_d;
    longint rtt;
    bit [31:0] unsampled;
    bit [31:0] cuts;
    bit [31:0] value;
    bit [1:0] status;

    windows = '{w0, w1, w2};
    size = (w2 > 0) ? 3 : (w1 > 0) ? 2 : 1;
    total = w0 + w1 + w2;
    bound = RING_ENTRIES << stride;
    target = edge_target(stride);

    // start, stride and connections
    edge_advance(p, first + 20, start);
    run_command(p, OP_PORT, 0, 32'(stride), '0, 1'b0, "edge_port", status);
    for (int i = 0; i < size; i++) begin
      setup(p, first + i, stride, packets(windows[i]), 1'b0, "edge_setup");
      pending[i] = 1'b0;
      cut_made[i] = 1'b0;
      cut_at[i] = 0;
      cut_sequence[i] = '0;
      suspect[i] = 1'b0;
    end

    // fill every window
    scheduler[p].ready_mode = READY_HIGH;
    scheduler[p].accepts.delete();
    scheduler[p].log_accepts = 1'b1;
    record = new(stride, first, size, scheduler[p]);
    for (int i = 0; i < size; i++) begin
      scheduler[p].push(make_event(KIND_BACKLOG, first + i, '0, 0));
    end
    edge_wait(p, record, total, total, 0, 4 * total + 400, reached);
    wait_cycles(24);
    record.take(scheduler[p]);
    first_sequence = (record.outstanding.size() > 0) ? record.outstanding[0] : '0;
    broken = !reached || record.grants != total || record.stray != 0;
    check(!broken, "ring_edge", $sformatf("%s: port %0d took %0d grants and %0d sends for windows of %0d packets in all, %0d grants to other connections",
                                          edge_name(stride, size, total), p, record.grants, record.sends, total,
                                          record.stray));
    edge_counter(p, STAT_NO_SAMPLE, unsampled);
    edge_counter(p, STAT_CUTS, cuts);

    // judge each acknowledgment
    checked = 0;
    sampled_total = 0;
    cuts_total = 0;
    for (int a = 0; a < EDGE_CHECKS && !broken; a++) begin
      if (record.outstanding.size() != total) begin
        fail("ring_edge", $sformatf("%s: %0d packets outstanding before acknowledgment %0d, expected %0d",
                                    edge_name(stride, size, total), record.outstanding.size(), a, total));
        broken = 1'b1;
        break;
      end
      edge_step(p, record, acked, age, ack_d, freed);
      index = record.owner[acked];
      expect_sample = sequence_sampled(acked, stride) && age < bound;
      rtt = ack_d - record.sent[acked];
      edge_counter(p, STAT_NO_SAMPLE, value);
      seen_sample = value == unsampled;
      unsampled = value;
      seen_cut = 1'b0;
      if (seen_sample || expect_sample) begin
        edge_counter(p, STAT_CUTS, value);
        seen_cut = value != cuts;
        cuts = value;
      end
      record.take(scheduler[p]);
      freed = record.grants - (total + a);
      checked++;

      // expected update from the sequence's own round trip
      due = 1'b0;
      expect_cut = 1'b0;
      if (expect_sample) begin
        sampled_total++;
        check(rtt > target, "ring_edge", $sformatf("%s: sequence %0d: round trip of %0d cycles not above the target %0d",
                                                   edge_name(stride, size, total), acked, rtt, target));
        due = cut_made[index] && ack_d - cut_at[index] >= rtt;
        expect_cut = rtt > target && (!pending[index] || due);
      end

      if (seen_sample != expect_sample) begin
        if (expect_sample) begin
          fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d at age %0d: expected a sample of its own round trip of %0d cycles, seen none%s",
                                      edge_name(stride, size, total), acked, first + index, age, rtt,
                                      record.slot_note(acked)));
        end else begin
          fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d at age %0d: expected no sample, seen one%s",
                                      edge_name(stride, size, total), acked, first + index, age, record.slot_note(acked)));
        end
        broken = 1'b1;
      end else if (seen_cut != expect_cut) begin
        if (expect_cut) begin
          fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d at age %0d: expected a cut for its own round trip of %0d cycles above the target %0d, seen none, so the sample read at most %0d cycles%s",
                                      edge_name(stride, size, total), acked, first + index, age, rtt, target, target,
                                      record.slot_note(acked)));
        end else if (suspect[index]) begin
          fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d at age %0d: expected no cut for its own round trip of %0d cycles, %0d cycles after the cut at sequence %0d, seen a cut, so the sample of sequence %0d cleared the cut pending with a shorter round trip (its slot last written by sequence %0d, %0d cycles before its acknowledgment)",
                                      edge_name(stride, size, total), acked, first + index, age, rtt, ack_d - cut_at[index],
                                      cut_sequence[index], suspect_sequence[index], suspect_writer[index],
                                      suspect_cycles[index]));
        end else begin
          fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d at age %0d: expected no cut for its own round trip of %0d cycles, %0d cycles after the cut at sequence %0d, seen a cut, so a sample since then read a round trip shorter than its own",
                                      edge_name(stride, size, total), acked, first + index, age, rtt, ack_d - cut_at[index],
                                      cut_sequence[index]));
        end
        broken = 1'b1;
      end else if (freed != 1) begin
        if (expect_sample) begin
          fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d at age %0d: %0d grants after the acknowledgment, expected 1, so the window grew on a round trip of at most %0d cycles instead of its own %0d%s",
                                      edge_name(stride, size, total), acked, first + index, age, freed, target, rtt,
                                      record.slot_note(acked)));
        end else begin
          fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d at age %0d: %0d grants after an acknowledgment without a sample, expected 1%s",
                                      edge_name(stride, size, total), acked, first + index, age, freed,
                                      record.slot_note(acked)));
        end
        broken = 1'b1;
      end
      if (expect_sample && record.ack_overwritten) begin
        suspect[index] = 1'b1;
        suspect_sequence[index] = acked;
        suspect_writer[index] = record.ack_writer;
        suspect_cycles[index] = ack_d - record.ack_written;
      end
      if (expect_sample) begin
        pending[index] = expect_cut || (pending[index] && !due && record.in_flight[index] != 0);
      end else begin
        pending[index] = pending[index] && record.in_flight[index] != 0;
      end
      if (expect_cut) begin
        cuts_total++;
        suspect[index] = 1'b0;
        cut_made[index] = 1'b1;
        cut_at[index] = ack_d;
        cut_sequence[index] = acked;
      end
    end

    // read each connection back: window, cut pending and the time of the last cut
    for (int i = 0; i < size; i++) begin
      run_command(p, OP_QUERY, first + i, '0, '0, 1'b1, "window_query", status, 5'b10011);
      if (!broken) begin
        check(result_beats[1][27:0] == 28'(packets(windows[i])), "ring_edge",
              $sformatf("%s: connection %0d: window %07h, expected %07h", edge_name(stride, size, total), first + i,
                        result_beats[1][27:0], 28'(packets(windows[i]))));
        check(result_beats[0][19] == pending[i] &&
              (!cut_made[i] || result_beats[4][22:0] == timebase.value(cut_at[i], timebase.epoch)), "ring_edge",
              $sformatf("%s: connection %0d: expected cut pending %0b and the last cut at sequence %0d (time %0d), seen cut pending %0b and last cut %0d",
                        edge_name(stride, size, total), first + i, pending[i], cut_sequence[i], timebase.value(cut_at[i], timebase.epoch),
                        result_beats[0][19], result_beats[4][22:0]));
      end
    end
    edge_drain(p, record);

    edge_cases++;
    edge_acks += checked;
    edge_samples += sampled_total;
    edge_cuts += cuts_total;
    edge_broken += broken;
    if (broken) begin
      $display("ring_edge: port %0d %s: stopped at the first failure after sequences %0d to %0d at %0t", p,
               edge_name(stride, size, total), first_sequence, first_sequence + 23'(checked) - 23'd1, $time);
    end else begin
      $display("ring_edge: port %0d %s: sequences %0d to %0d acknowledged, %0d samples judged by their own round trips, %0d cuts at %0t",
               p, edge_name(stride, size, total), first_sequence, first_sequence + 23'(checked) - 23'd1, sampled_total,
               cuts_total, $time);
    end
  endtask

  // Every connection of the port in turn with 2,048 packets outstanding at stride 4, and every acknowledgment at
  // age 2,047. A connection cuts at its first sample and not again in the turn, because every packet it
  // acknowledges was sent before that cut, so the cut counter counts the connections that took a sample.
  task automatic edge_share(input int p);
    edge_record record;
    int window;
    int age;
    int freed;
    int sampled;
    int expected_total;
    int expected [CONNECTIONS];
    int acks [CONNECTIONS];
    bit reached;
    bit broken;
    bit [22:0] acked;
    longint ack_d;
    bit [31:0] unsampled;
    bit [31:0] cuts;
    bit [31:0] value;
    bit [1:0] status;

    window = EDGE_SHARE_TOTAL / CONNECTIONS;
    run_command(p, OP_PORT, 0, 32'(EDGE_SHARE_STRIDE), '0, 1'b0, "edge_port", status);
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      quick_command(p, OP_SETUP, conn, 32'(packets(window)), 32'(EDGE_SHARE_STRIDE), STATUS_DONE, "edge_setup");
      expected[conn] = 0;
      acks[conn] = 0;
    end

    // set every backlog first, so that the picker grants the connections in strict rotation
    scheduler[p].ready_mode = READY_LOW;
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
    end
    while (scheduler[p].directed.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(16);
    scheduler[p].accepts.delete();
    scheduler[p].log_accepts = 1'b1;
    record = new(EDGE_SHARE_STRIDE, 0, CONNECTIONS, scheduler[p]);
    scheduler[p].ready_mode = READY_HIGH;
    edge_wait(p, record, EDGE_SHARE_TOTAL, EDGE_SHARE_TOTAL, 0, 4 * EDGE_SHARE_TOTAL + 400, reached);
    wait_cycles(24);
    record.take(scheduler[p]);
    broken = !reached || record.grants != EDGE_SHARE_TOTAL;
    check(!broken, "ring_edge", $sformatf("%s: port %0d took %0d grants and %0d sends for %0d packets", edge_share_name(), p,
                                          record.grants, record.sends, EDGE_SHARE_TOTAL));
    edge_counter(p, STAT_NO_SAMPLE, unsampled);
    edge_counter(p, STAT_CUTS, cuts);
    $display("ring_edge: port %0d granted %0d packets to %0d connections in turn at %0t", p, record.grants, CONNECTIONS,
             $time);

    // acknowledge one full turn of the ring
    expected_total = 0;
    for (int a = 0; a < EDGE_SHARE_TOTAL && !broken; a++) begin
      edge_step(p, record, acked, age, ack_d, freed);
      acks[record.owner[acked]]++;
      if (sequence_sampled(acked, EDGE_SHARE_STRIDE)) begin
        expected[record.owner[acked]]++;
        expected_total++;
        check(ack_d - record.sent[acked] > edge_target(EDGE_SHARE_STRIDE), "ring_edge",
              $sformatf("%s: sequence %0d: round trip of %0d cycles not above the target %0d", edge_share_name(), acked,
                        ack_d - record.sent[acked], edge_target(EDGE_SHARE_STRIDE)));
      end
      if (age != EDGE_SHARE_TOTAL - 1 || freed != 1 || record.outstanding.size() != EDGE_SHARE_TOTAL) begin
        fail("ring_edge", $sformatf("%s: sequence %0d of connection %0d: age %0d and %0d grants after it, expected age %0d and 1 grant%s",
                                    edge_share_name(), acked, record.owner[acked], age, freed, EDGE_SHARE_TOTAL - 1,
                                    record.slot_note(acked)));
        broken = 1'b1;
      end
    end

    // every sampled sequence gives a sample, and every connection cuts once
    sampled = 0;
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      sampled += (expected[conn] > 0);
    end
    edge_counter(p, STAT_NO_SAMPLE, value);
    check(broken || value - unsampled == 32'(EDGE_SHARE_TOTAL - expected_total), "ring_edge",
          $sformatf("%s: %0d acknowledgments without a sample, expected %0d", edge_share_name(), value - unsampled,
                    EDGE_SHARE_TOTAL - expected_total));
    edge_counter(p, STAT_CUTS, value);
    check(broken || (value - cuts == 32'(sampled) && sampled == CONNECTIONS), "ring_edge",
          $sformatf("%s: %0d connections cut, so %0d took a sample, expected %0d of %0d", edge_share_name(), value - cuts,
                    value - cuts, sampled, CONNECTIONS));

    // name the connections without a sample from their cut pending bits
    if (!broken && value - cuts != 32'(sampled)) begin
      for (int conn = 0; conn < CONNECTIONS; conn++) begin
        run_command(p, OP_QUERY, conn, '0, '0, 1'b1, "window_query", status, 5'b10001);
        check(result_beats[0][19] == (expected[conn] > 0), "ring_edge",
              $sformatf("%s: connection %0d: cut pending %0b after %0d acknowledgments with %0d sampled sequences",
                        edge_share_name(), conn, result_beats[0][19], acks[conn], expected[conn]));
      end
    end
    edge_drain(p, record);
    edge_cases++;
    edge_acks += EDGE_SHARE_TOTAL;
    edge_samples += expected_total;
    edge_cuts += sampled;
    edge_broken += broken;
    $display("ring_edge: port %0d %s: %0d acknowledgments, %0d samples, %0d of %0d connections sampled at %0t", p,
             edge_share_name(), EDGE_SHARE_TOTAL, expected_total, sampled, CONNECTIONS, $time);
  endtask

  // In a late-send case a connection sends a sequence only after the sequence 512 x 2^k later, which shares its slot,
  // has been granted and sent. The newer packet's acknowledgment must take its own round trip of about 1,000 cycles,
  // above the target, and cut the window. A stamp of the late send would read a few cycles and raise the window, and
  // an entry of another connection would give no sample. An acknowledgment 2 cycles after the late send meets it
  // in the ring's forwarding path, and one 10 cycles after it reads the SRAM.
  localparam int LATE_PROFILE = 4;
  localparam int LATE_TARGET = 400;
  localparam int LATE_WINDOW = 63;
  localparam int LATE_DELAY = 1000;
  localparam int LATE_NEWER = 10;
  localparam int LATE_BULK = 20;
  localparam int LATE_SINGLE = 30;

  int late_cases;

  function automatic string late_name(int stride, bit own, int gap);
    string sender;
    sender = "other connection";
    if (own) begin
      sender = "same connection";
    end
    return $sformatf("late send, stride %0d, %s, acknowledgment %0d cycles after it", 1 << stride, sender, gap);
  endfunction

  function automatic bit [22:0] next_grant_sequence(int p);
    int size;
    size = scheduler[p].grants.size();
    return (size == 0) ? '0 : scheduler[p].grants[size - 1].sequence_number + 23'd1;
  endfunction

  // cycle in which the port took the latest event equal to `ev`, or -1
  function automatic longint late_accept_cycle(int p, event_t ev);
    for (int i = scheduler[p].accepts.size() - 1; i >= 0; i--) begin
      if (scheduler[p].accepts[i].ev == ev) begin
        return scheduler[p].accepts[i].cycle;
      end
    end
    return -1;
  endfunction

  task automatic late_wait_grants(input int p, input int total, output bit reached);
    int waited;
    waited = 0;
    while (scheduler[p].grants.size() < total && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    reached = scheduler[p].grants.size() >= total;
  endtask

  // Move the sequence counter to `target` with grants to the bulk and single connections, then hand them all back
  // with idle events. The bulk connection stops at 63 pending grants and the single one at 1, and each idle event
  // with its count lets the bulk connection take exactly that many more, so the counter stops exactly at `target`.
  // `kept` grants of the bulk connection stay pending.
  task automatic late_advance(input int p, input bit [22:0] target, input int kept, input int stride, input bit own,
                              input int gap, output bit reached);
    int remaining;
    int batch;
    int expected;
    int start;
    bit stray;

    start = scheduler[p].grants.size();
    remaining = int'(23'(target - next_grant_sequence(p))) - (LATE_WINDOW - kept) - 1;
    check(remaining >= 0, "ring_late_send", $sformatf("%s: port %0d cannot move its sequence counter from %0d to %0d exactly",
                                                      late_name(stride, own, gap), p, next_grant_sequence(p), target));
    reached = remaining >= 0;
    expected = start + LATE_WINDOW - kept + 1;
    if (reached) begin
      scheduler[p].push(make_event(KIND_BACKLOG, LATE_BULK, '0, 0));
      scheduler[p].push(make_event(KIND_BACKLOG, LATE_SINGLE, '0, 0));
      late_wait_grants(p, expected, reached);
    end
    while (reached && remaining > 0) begin
      batch = (remaining > LATE_WINDOW) ? LATE_WINDOW : remaining;
      scheduler[p].push(make_event(KIND_IDLE, LATE_BULK, '0, batch));
      scheduler[p].push(make_event(KIND_BACKLOG, LATE_BULK, '0, 0));
      expected += batch;
      remaining -= batch;
      late_wait_grants(p, expected, reached);
    end

    // hand the grants back and check that no other grant came
    scheduler[p].push(make_event(KIND_IDLE, LATE_BULK, '0, LATE_WINDOW - kept));
    scheduler[p].push(make_event(KIND_IDLE, LATE_SINGLE, '0, 1));
    wait_port_quiet(p);
    wait_cycles(16);
    stray = 1'b0;
    for (int i = start; i < scheduler[p].grants.size(); i++) begin
      stray |= !(scheduler[p].grants[i].connection inside {LATE_BULK, LATE_SINGLE});
    end
    reached = reached && !stray && scheduler[p].grants.size() == expected && next_grant_sequence(p) == target;
    check(reached, "ring_late_send", $sformatf("%s: port %0d took %0d grants to reach sequence %0d, expected %0d grants to connections %0d and %0d only, next sequence %0d",
                                               late_name(stride, own, gap), p, scheduler[p].grants.size() - start, target,
                                               expected - start, LATE_BULK, LATE_SINGLE, next_grant_sequence(p)));
  endtask

  // Backlog a connection and take the backlog back one event later. The picker sees it eligible for one cycle, which
  // gives it exactly one grant.
  task automatic late_grant(input int p, input int conn, input bit [22:0] expected_sequence, input int stride,
                            input bit own, input int gap, output bit reached);
    int index;
    index = scheduler[p].grants.size();
    scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
    scheduler[p].push(make_event(KIND_IDLE, conn, '0, 0));
    late_wait_grants(p, index + 1, reached);
    wait_port_quiet(p);
    wait_cycles(16);
    reached = scheduler[p].grants.size() == index + 1 && scheduler[p].grants[index].connection == conn &&
              scheduler[p].grants[index].sequence_number == expected_sequence;
    check(reached, "ring_late_send", $sformatf("%s: port %0d: expected one grant to connection %0d with sequence %0d, took %0d grants",
                                               late_name(stride, own, gap), p, conn, expected_sequence,
                                               scheduler[p].grants.size() - index));
  endtask

  task automatic late_counters(input int p, output bit [31:0] unsampled, output bit [31:0] cuts);
    bit [31:0] values [2];
    foreach (values[i]) begin
      edge_counter(p, (i == 0) ? STAT_NO_SAMPLE : STAT_CUTS, values[i]);
    end
    unsampled = values[0];
    cuts = values[1];
  endtask

  // One case at stride 2^k. The late sender keeps the grant of the older sequence while the counter runs on by
  // 512 x 2^k to the newer one, which goes to the newer connection and is sent first. Each task has one call site,
  // because the compiler copies a task at every call.
  task automatic late_send_case(input int p, input int stride, input bit own, input int gap);
    int bound;
    int late_connection;
    int kept;
    bit reached;
    bit seen_sample;
    bit seen_cut;
    bit [22:0] older;
    bit [22:0] newer;
    bit [22:0] targets [2];
    int grantees [2];
    event_t newer_send;
    event_t late_send;
    event_t newer_ack;
    event_t late_ack;
    longint sent_at;
    longint late_at;
    longint ack_at;
    longint rtt;
    longint unsigned expected_window;
    bit [27:0] window_seen;
    bit [31:0] unsampled;
    bit [31:0] cuts;
    bit [31:0] unsampled_after;
    bit [31:0] cuts_after;
    bit [1:0] status;
    int late_connections [3] = '{LATE_NEWER, LATE_BULK, LATE_SINGLE};
    int late_windows [3] = '{LATE_WINDOW, LATE_WINDOW, 1};

    bound = RING_ENTRIES << stride;
    late_connection = own ? LATE_NEWER : LATE_BULK;
    kept = own ? 0 : 1;

    // stride and connections
    run_command(p, OP_PORT, 0, 32'(stride), '0, 1'b0, "edge_port", status);
    foreach (late_connections[i]) begin
      setup(p, late_connections[i], LATE_PROFILE, packets(late_windows[i]), 1'b0, "late_setup");
    end
    scheduler[p].ready_mode = READY_HIGH;
    scheduler[p].accepts.delete();
    scheduler[p].log_accepts = 1'b1;

    // two sampled sequences 512 x 2^k apart, in one slot
    older = next_grant_sequence(p) + 23'd64;
    while (!sequence_sampled(older, stride)) begin
      older++;
    end
    newer = older + 23'(bound);
    check(sequence_sampled(older, stride) && sequence_sampled(newer, stride) &&
          ((older >> stride) & 23'd511) == ((newer >> stride) & 23'd511), "ring_late_send",
          $sformatf("%s: sequences %0d and %0d are not both sampled in one slot", late_name(stride, own, gap), older, newer));

    // older sequence to the late sender, which keeps it, then the counter on to the newer sequence
    targets = '{older, newer};
    grantees = '{late_connection, LATE_NEWER};
    reached = 1'b1;
    for (int step = 0; step < 2 && reached; step++) begin
      late_advance(p, targets[step], (step == 0) ? 0 : kept, stride, own, gap, reached);
      if (reached) begin
        late_grant(p, grantees[step], targets[step], stride, own, gap, reached);
      end
    end

    // send the newer sequence, the older one late, then acknowledge the newer one
    if (reached) begin
      late_counters(p, unsampled, cuts);
      newer_send = make_event(KIND_SEND, LATE_NEWER, newer, 0);
      late_send = make_event(KIND_SEND, late_connection, older, 0);
      newer_ack = make_event(KIND_ACK, LATE_NEWER, newer, 1);
      scheduler[p].push(newer_send);
      wait_port_quiet(p);
      sent_at = late_accept_cycle(p, newer_send);
      scheduler[p].schedule(sent_at + LATE_DELAY, late_send);
      scheduler[p].schedule(sent_at + LATE_DELAY + gap, newer_ack);
      wait_port_quiet(p);
      wait_cycles(16);
      late_at = late_accept_cycle(p, late_send);
      ack_at = late_accept_cycle(p, newer_ack);
      reached = sent_at >= 0 && late_at > sent_at && ack_at > late_at;
      check(reached, "ring_late_send", $sformatf("%s: port %0d never took the three events", late_name(stride, own, gap), p));
    end

    // judge the acknowledgment by the newer packet's own round trip
    if (reached) begin
      rtt = ack_at - sent_at;
      check(rtt > LATE_TARGET, "ring_late_send", $sformatf("%s: round trip of %0d cycles not above the target %0d",
                                                           late_name(stride, own, gap), rtt, LATE_TARGET));
      late_counters(p, unsampled_after, cuts_after);
      seen_sample = unsampled_after == unsampled;
      seen_cut = cuts_after != cuts;
      check(seen_sample, "ring_late_send",
            $sformatf("%s: sequence %0d of connection %0d: expected a sample of its own round trip of %0d cycles, seen none (connection %0d sent sequence %0d of slot %0d %0d cycles before the acknowledgment)",
                      late_name(stride, own, gap), newer, LATE_NEWER, rtt, late_connection, older, (older >> stride) & 23'd511,
                      ack_at - late_at));
      check(!seen_sample || seen_cut, "ring_late_send",
            $sformatf("%s: sequence %0d of connection %0d: expected a cut for its own round trip of %0d cycles above the target %0d, seen none, so the sample read at most %0d cycles (connection %0d sent sequence %0d of slot %0d %0d cycles before the acknowledgment)",
                      late_name(stride, own, gap), newer, LATE_NEWER, rtt, LATE_TARGET, LATE_TARGET, late_connection, older,
                      (older >> stride) & 23'd511, ack_at - late_at));

      // window, cut pending and last cut from the same round trip
      expected_window = clamp_window(packets(LATE_WINDOW) - window_cut(packets(LATE_WINDOW), rtt, top_profile[LATE_PROFILE]),
                                     top_profile[LATE_PROFILE]);
      run_command(p, OP_QUERY, LATE_NEWER, '0, '0, 1'b1, "window_query", status, 5'b10011);
      window_seen = result_beats[1][27:0];
      check(result_beats[1][27:0] == 28'(expected_window) && result_beats[0][19] &&
            result_beats[4][22:0] == timebase.value(ack_at + 1, timebase.epoch), "ring_late_send",
            $sformatf("%s: connection %0d: window %07h cut pending %0b last cut %0d, expected window %07h cut pending 1 last cut %0d from its own round trip of %0d cycles",
                      late_name(stride, own, gap), LATE_NEWER, result_beats[1][27:0], result_beats[0][19], result_beats[4][22:0],
                      28'(expected_window), timebase.value(ack_at + 1, timebase.epoch), rtt));

      // The late packet's own acknowledgment is out of range.
      late_ack = make_event(KIND_ACK, late_connection, older, 1);
      scheduler[p].push(late_ack);
      wait_port_quiet(p);
      wait_cycles(16);
      unsampled = unsampled_after;
      cuts = cuts_after;
      late_counters(p, unsampled_after, cuts_after);
      check(unsampled_after == unsampled + 32'd1 && cuts_after == cuts, "ring_late_send",
            $sformatf("%s: sequence %0d of connection %0d at age %0d: expected no sample, counted %0d acknowledgments without one and %0d cuts",
                      late_name(stride, own, gap), older, late_connection, bound, unsampled_after - unsampled, cuts_after - cuts));
      $display("ring_edge: port %0d %s: sequences %0d and %0d in slot %0d, round trip %0d cycles, window %07h at %0t", p,
               late_name(stride, own, gap), older, newer, (older >> stride) & 23'd511, rtt, window_seen, $time);
    end
    scheduler[p].log_accepts = 1'b0;
    scheduler[p].accepts.delete();
    check_counters(p, "counters");

    // close the connections, so that the next case can set them up again
    foreach (late_connections[i]) begin
      run_command(p, OP_TEARDOWN, late_connections[i], '0, '0, 1'b0, "late_teardown", status);
      check(status == STATUS_DONE, "late_teardown", $sformatf("port %0d connection %0d: teardown status %0d", p,
                                                              late_connections[i], status));
    end
    late_cases++;
  endtask

  // Each port takes its cases in order, and the sequence counter runs on from case to case. Some cases first move it
  // to a start where groups 512 apart place their samples differently.
  task automatic edge_port(input int p);
    int late_strides [$];
    bit late_own [$];
    int late_gaps [$];
    int strides [$];
    int first [$];
    int second [$];
    int third [$];
    int starts [$];
    case (p)
      0: begin
        strides = '{1, 1, 1};
        first = '{1024, 1025, 342};
        second = '{0, 0, 341};
        third = '{0, 0, 341};
        starts = '{0, 0, 2560};
      end
      1: begin
        strides = '{2, 2};
        first = '{2048, 2046};
        second = '{0, 0};
        third = '{0, 0};
        starts = '{0, 3072};
      end
      2: begin
        strides = '{2, 2};
        first = '{1024, 683};
        second = '{1024, 683};
        third = '{0, 682};
        starts = '{0, 3072};
      end
      3: begin
        strides = '{0, 0, 2};
        first = '{512, 513, 2049};
        second = '{0, 0, 0};
        third = '{0, 0, 0};
        starts = '{0, 0, 0};
      end
      4: begin
        strides = '{3, 3};
        first = '{2048, 4095};
        second = '{2048, 0};
        third = '{0, 0};
        starts = '{0, 6144};
      end
      5: begin
        strides = '{3};
        first = '{4090};
        second = '{0};
        third = '{0};
        starts = '{14336};
      end
      6: begin
        strides = '{3, 3};
        first = '{1366, 1366};
        second = '{1365, 1366};
        third = '{1365, 1365};
        starts = '{0, 0};
      end
      default: begin
      end
    endcase
    foreach (strides[i]) begin
      edge_case(p, 32 + 24 * p + 4 * i, strides[i], first[i], second[i], third[i], starts[i]);
    end

    // late sends, on the ports that finish their cases first
    case (p)
      0: begin
        late_strides = '{1};
        late_own = '{1'b1};
        late_gaps = '{10};
      end
      1: begin
        late_strides = '{3, 1};
        late_own = '{1'b1, 1'b1};
        late_gaps = '{10, 2};
      end
      2: begin
        late_strides = '{3};
        late_own = '{1'b0};
        late_gaps = '{10};
      end
      3: begin
        late_strides = '{2};
        late_own = '{1'b0};
        late_gaps = '{10};
      end
      4: begin
        late_strides = '{1};
        late_own = '{1'b0};
        late_gaps = '{10};
      end
      5: begin
        late_strides = '{0, 0};
        late_own = '{1'b1, 1'b0};
        late_gaps = '{10, 10};
      end
      6: begin
        late_strides = '{2, 0};
        late_own = '{1'b1, 1'b0};
        late_gaps = '{10, 2};
      end
      default: begin
      end
    endcase
    foreach (late_strides[i]) begin
      late_send_case(p, late_strides[i], late_own[i], late_gaps[i]);
    end
    if (p == PORTS - 1) begin
      edge_share(p);
    end
  endtask

  task automatic test_ring_edge();
    start_up(100.0, 100.0);
    for (int k = 0; k < 4; k++) begin
      commit_profile(k, make_profile(edge_target(k), 16, 0, 0, packets(1), packets(4095)), "profile_commit");
    end
    commit_profile(LATE_PROFILE, make_profile(LATE_TARGET, 64, 200, 200, packets(1), packets(4095)), "profile_commit");
    late_cases = 0;
    edge_ports_done = 0;
    edge_cases = 0;
    edge_acks = 0;
    edge_samples = 0;
    edge_cuts = 0;
    edge_broken = 0;
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          edge_port(port);
          edge_ports_done++;
        end
      join_none
    end
    wait (edge_ports_done == PORTS);
    $display("ring_edge: %0d cases, %0d acknowledgments at exact ages, %0d samples judged, %0d cuts, %0d cases stopped by a failure",
             edge_cases, edge_acks, edge_samples, edge_cuts, edge_broken);
    $display("ring_edge: %0d late send cases", late_cases);
    check(late_cases == 10, "ring_late_send", $sformatf("%0d late send cases run, expected 10", late_cases));
  endtask

  // test selection
  initial begin
    timebase = new();
    for (int p = 0; p < PORTS; p++) begin
      model[p] = new(p, timebase);
      scheduler[p] = new(p, 1);
      port_live[p] = 1'b0;
      reset_window[p] = 1'b1;
      command_open[p] = 1'b0;
      command_seen[p] = 1'b0;
    end
    for (int i = 0; i < PROFILES; i++) begin
      top_profile[i] = '0;
    end
    cycle = 0;
    reset_edges = 0;
    core_apb_edges = 0;
    apb_setup_edge = 0;
    apb_boundary_hits = 0;
    core_release_cycle = 0;
    commit_open = 1'b0;
    data_cache_valid = 1'b0;
    apb_lock = 1'b0;
    command_lock = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      ready_before[p] = 1'b0;
      hold_rose[p] = 1'b0;
      ready_rise[p] = 0;
    end
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    ev_valid = '0;
    gr_ready = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int p = 0; p < PORTS; p++) begin
      ev_data[p] = '0;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_port = -1;
    void'($value$plusargs("trace=%d", trace_port));
    for (int p = 0; p < PORTS; p++) begin
      scheduler[p] = new(p, seed);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        watchdog_ns = 70000.0;
        test_workload();
      end
      "resets": begin
        watchdog_ns = 70000.0;
        test_resets();
      end
      "reset_sweep": begin
        watchdog_ns = 50000.0;
        test_reset_sweep();
      end
      "errors": begin
        watchdog_ns = 50000.0;
        test_errors();
      end
      "config": begin
        watchdog_ns = 80000.0;
        test_config();
      end
      // The review's time case runs after the others from a fresh reset, within the bench's
      // limit of twelve runs.
      "review": begin
        watchdog_ns = 130000.0;
        test_review();
        test_review_time();
      end
      "review_time": begin
        watchdog_ns = 20000.0;
        test_review_time();
      end
      "cases": begin
        watchdog_ns = 50000.0;
        test_cases();
      end
      // Clock APB at 2.9 ns in the two runs of thousands of commands. The crossing is a full handshake, so
      // only the latency of an access changes.
      "connections": begin
        apb_half_ns = 1.45;
        watchdog_ns = 300000.0;
        test_connections();
      end
      "reconnect": begin
        apb_half_ns = 1.45;
        watchdog_ns = 1000.0 * real'(CONNECTIONS);
        test_reconnect();
      end
      "profiles": begin
        apb_half_ns = 1.45;
        watchdog_ns = 150000.0;
        test_profiles();
      end
      "stride": begin
        apb_half_ns = 1.45;
        coverage_packets = 0;
        void'($value$plusargs("outstanding=%d", coverage_packets));
        watchdog_ns = 80000.0 + 80.0 * real'(coverage_packets);
        test_stride();
      end
      "ring_edge": begin
        apb_half_ns = 1.45;
        watchdog_ns = 150000.0;
        test_ring_edge();
      end
      default: fail("test_select", $sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
