// Timestamp ring

module cce_timestamp_ring (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_slot,
  input  logic        capture,
  output logic [31:0] read_entry,
  input  logic        write_enable,
  input  logic [8:0]  write_slot,
  input  logic [31:0] write_entry,
  input  logic        initialize,
  input  logic [6:0]  initialize_address
);

  // an empty entry names connection 511 with stamp 0
  localparam logic [31:0] EMPTY_ENTRY = 32'hFF80_0000;

  logic [63:0] ring_data [2];
  logic [1:0]  read_select;
  logic [63:0] selected_word;

  // place entry slot in SRAM slot[8], word slot[7:1], half slot[0]
  for (genvar r = 0; r < 2; r++) begin : g_sram
    logic        sram_write;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign sram_write = initialize || (write_enable && (write_slot[8] == 1'(r)));
    assign write_address = initialize ? initialize_address : write_slot[7:1];
    assign write_data = initialize ? {2{EMPTY_ENTRY}} : {2{write_entry}};
    always_comb begin
      if (initialize) begin
        write_mask = '1;
      end else if (write_slot[0]) begin
        write_mask = {32'hFFFF_FFFF, 32'd0};
      end else begin
        write_mask = {32'd0, 32'hFFFF_FFFF};
      end
    end

    cce_sram_1r1w u_sram (
      .clk           (clk),
      .read_enable   (read_enable && (read_slot[8] == 1'(r))),
      .read_address  (read_slot[7:1]),
      .read_data     (ring_data[r]),
      .write_enable  (sram_write),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // remember which SRAM and half the read went to
  always_ff @(posedge clk) begin
    read_select <= {read_slot[8], read_slot[0]};
  end

  // hold the entry for stage E
  assign selected_word = ring_data[read_select[1]];

  always_ff @(posedge clk) begin
    if (capture) begin
      read_entry <= read_select[0] ? selected_word[63:32] : selected_word[31:0];
    end
  end

endmodule
