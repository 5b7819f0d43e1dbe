// Flop and clock-gate models for the shift run

// Every output takes its new value in a nonblocking assignment. A flop whose clock comes
// through more buffers than its neighbour's then still takes the neighbour's old value in a
// zero-delay run, which the kit's own models do not promise in every simulator.

`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Reset synchronizer flop: SETN low clears QN and wins over RESETN, as its Liberty states
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

`undef SCAN_FLOP
`undef FLOP
`undef CLOCK_GATE
