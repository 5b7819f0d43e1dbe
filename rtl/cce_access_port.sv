// Register access port

module cce_access_port (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        request,
  input  logic [11:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        active,

  output logic        access_execute,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  output logic        access_write,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    EXECUTE,
    READ
  } state_t;

  state_t     state;
  logic       request_sync;
  logic [3:0] active_count;

  // Reset the request synchronizer to 1 and leave reset in RELEASE, so that a
  // request raised before a core reset is never served after it.
  cce_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (request),
    .q     (request_sync)
  );

  // Hold active low for 16 cycles after every reset, so that the APB side
  // sees even a reset shorter than its own clock period and drops a request
  // that RELEASE would otherwise wait on for ever.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_count <= '0;
      active <= 1'b0;
    end else if (!active) begin
      active_count <= active_count + 4'd1;
      active <= &active_count;
    end
  end

  // run the handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= RELEASE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= READ;
        end
        default: begin
          acknowledge <= 1'b1;
          state <= RELEASE;
        end
      endcase
    end
  end

  assign access_execute = state == EXECUTE;

  // take the held access on the synchronized request
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_address <= request_address;
      access_wdata <= request_wdata;
      access_write <= request_write;
    end
  end

  // hold the response while acknowledged
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      response_data <= access_rdata;
    end
  end

endmodule
