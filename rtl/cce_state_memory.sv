// Connection state memory

module cce_state_memory #(
  parameter int CONNECTIONS = 256
) (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [8:0]   read_connection,
  input  logic         capture,
  input  logic [1:0]   capture_bank,
  output logic [127:0] read_word,
  input  logic         write_enable,
  input  logic [8:0]   write_connection,
  input  logic [127:0] write_word,
  input  logic         initialize,
  input  logic [6:0]   initialize_address
);

  localparam int BANKS = CONNECTIONS / 128;

  logic [127:0] bank_data [BANKS];
  logic [127:0] selected;

  // two SRAMs a bank, low and high halves of the word
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic [6:0] write_address;
    logic [127:0] write_data;

    assign bank_read = read_enable && (read_connection[8:7] == 2'(b));
    assign bank_write = initialize || (write_enable && (write_connection[8:7] == 2'(b)));
    assign write_address = initialize ? initialize_address : write_connection[6:0];

    // a free word with its check bits is all zero
    assign write_data = initialize ? '0 : write_word;

    cce_sram_1r1w u_low (
      .clk           (clk),
      .read_enable   (bank_read),
      .read_address  (read_connection[6:0]),
      .read_data     (bank_data[b][63:0]),
      .write_enable  (bank_write),
      .write_address (write_address),
      .write_data    (write_data[63:0]),
      .write_mask    ('1)
    );

    cce_sram_1r1w u_high (
      .clk           (clk),
      .read_enable   (bank_read),
      .read_address  (read_connection[6:0]),
      .read_data     (bank_data[b][127:64]),
      .write_enable  (bank_write),
      .write_address (write_address),
      .write_data    (write_data[127:64]),
      .write_mask    ('1)
    );
  end

  // select the bank and hold its word for stage E, because the next read replaces the SRAM output
  always_comb begin
    selected = bank_data[0];
    for (int b = 1; b < BANKS; b++) begin
      if (capture_bank == 2'(b)) begin
        selected = bank_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      read_word <= selected;
    end
  end

endmodule
