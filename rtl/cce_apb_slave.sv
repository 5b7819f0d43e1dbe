// APB slave

module cce_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset_n,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:2] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  output logic        request,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_active,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    DRAIN,
    IDLE,
    ACCESS
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_running;
  logic   abort;
  logic   complete;

  // Reset the acknowledge synchronizer to 1 so that, after an APB reset, no
  // request is raised before the core side's real acknowledge level is seen.
  cce_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  cce_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_active_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (core_active),
    .q     (core_running)
  );

  cce_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (core_irq),
    .q     (apb_irq)
  );

  // end the access phase
  assign abort = !core_running || !request;
  assign complete = state == ACCESS && apb_enable && (abort || acknowledge_sync);

  // run the handshake
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= DRAIN;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= complete;
      apb_slverr <= complete && (abort || response_error);
      case (state)
        DRAIN: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (apb_sel) begin
            request <= core_running;
            state <= ACCESS;
          end
        end
        default: begin
          if (complete) begin
            request <= 1'b0;
            state <= DRAIN;
          end
        end
      endcase
    end
  end

  // hold the access while requested
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && apb_sel) begin
      request_address <= apb_addr;
      request_wdata <= apb_wdata;
      request_write <= apb_write;
    end
  end

  // take read data on the acknowledge
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_rdata <= '0;
    end else if (complete && !abort) begin
      apb_rdata <= response_data;
    end
  end

endmodule
