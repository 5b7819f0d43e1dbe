// Control outputs after reset, from X

`timescale 1ns/1ps

// Level under test
`ifndef CCE_TOP
`define CCE_TOP cce_top
`endif

module xprop_tb;

  // Both resets at the specification's minimum length
  localparam realtime RESET_LENGTH = 40ns;
  localparam int INIT_CYCLES = 200;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire apb_irq;
  wire [7:0] ev_ready;
  wire [7:0] gr_valid;
  logic checking = 1'b0;
  int checks = 0;
  int errors = 0;

  always #0.625ns clk = ~clk;
  always #5ns apb_clk = ~apb_clk;

  `CCE_TOP dut (
    .clk, .rst_n, .apb_clk, .apb_rst_n,
    .apb_sel, .apb_enable, .apb_write, .apb_addr, .apb_wdata, .apb_rdata, .apb_ready, .apb_slverr, .apb_irq,
    .ev0_valid(1'b0), .ev0_data('0), .ev0_ready(ev_ready[0]), .gr0_valid(gr_valid[0]), .gr0_data(), .gr0_ready(1'b0),
    .ev1_valid(1'b0), .ev1_data('0), .ev1_ready(ev_ready[1]), .gr1_valid(gr_valid[1]), .gr1_data(), .gr1_ready(1'b0),
    .ev2_valid(1'b0), .ev2_data('0), .ev2_ready(ev_ready[2]), .gr2_valid(gr_valid[2]), .gr2_data(), .gr2_ready(1'b0),
    .ev3_valid(1'b0), .ev3_data('0), .ev3_ready(ev_ready[3]), .gr3_valid(gr_valid[3]), .gr3_data(), .gr3_ready(1'b0),
    .ev4_valid(1'b0), .ev4_data('0), .ev4_ready(ev_ready[4]), .gr4_valid(gr_valid[4]), .gr4_data(), .gr4_ready(1'b0),
    .ev5_valid(1'b0), .ev5_data('0), .ev5_ready(ev_ready[5]), .gr5_valid(gr_valid[5]), .gr5_data(), .gr5_ready(1'b0),
    .ev6_valid(1'b0), .ev6_data('0), .ev6_ready(ev_ready[6]), .gr6_valid(gr_valid[6]), .gr6_data(), .gr6_ready(1'b0),
    .ev7_valid(1'b0), .ev7_data('0), .ev7_ready(ev_ready[7]), .gr7_valid(gr_valid[7]), .gr7_data(), .gr7_ready(1'b0),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );

  // The slices' handshakes with the top, seen inside it
  wire [7:0] cfg_ready = {dut.u_slice7.cfg_ready, dut.u_slice6.cfg_ready, dut.u_slice5.cfg_ready,
                          dut.u_slice4.cfg_ready, dut.u_slice3.cfg_ready, dut.u_slice2.cfg_ready,
                          dut.u_slice1.cfg_ready, dut.u_slice0.cfg_ready};
  wire [7:0] rsp_valid = {dut.u_slice7.rsp_valid, dut.u_slice6.rsp_valid, dut.u_slice5.rsp_valid,
                          dut.u_slice4.rsp_valid, dut.u_slice3.rsp_valid, dut.u_slice2.rsp_valid,
                          dut.u_slice1.rsp_valid, dut.u_slice0.rsp_valid};

  task automatic check(string name, logic [7:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) $display("%t: %s is %b", $realtime, name, value);
    end
  endtask

  // Check the core side at every clk edge and the APB side at every apb_clk edge
  always @(posedge clk) begin
    if (checking) begin
      check("evP_ready", ev_ready);
      check("grP_valid", gr_valid);
      check("cfg_ready", cfg_ready);
      check("rsp_valid", rsp_valid);
    end
  end

  always @(posedge apb_clk) begin
    if (checking) begin
      check("apb_ready", 8'(apb_ready));
      check("apb_slverr", 8'(apb_slverr));
      check("apb_irq", 8'(apb_irq));
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold both resets, or skip them to see the check fail
    if ($test$plusargs("no_reset")) begin
      $display("Running without reset");
      rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end
    #(RESET_LENGTH);
    $display("Resets held for 40 ns, checking the control outputs from here");
    checking = 1'b1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Wait for the slices to initialize their memories
    repeat (INIT_CYCLES) @(posedge clk);
    $display("After %0d clk cycles: evP_ready %b, grP_valid %b, cfg_ready %b", INIT_CYCLES, ev_ready, gr_valid, cfg_ready);

    // Read the ID register once
    @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_addr <= 12'h000;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge apb_clk);
      if (apb_ready === 1'b1) break;
    end
    $display("APB read of ID: ready %b, slverr %b, rdata %h", apb_ready, apb_slverr, apb_rdata);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;

    // Run on idle and close
    repeat (RUN_CYCLES) @(posedge clk);
    $display("%0d checks, %0d with X or Z", checks, errors);
    if (errors != 0) begin
      $error("a control output was unknown after reset");
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
