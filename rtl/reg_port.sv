// ============================================================================
// reg_port.sv
// Register port handshake on the register clock
// ============================================================================

module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        request,
  output logic        request_we,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_irq
);

  logic req_pin;
  logic ack_sync;
  logic irq_sync;
  logic take;

  sync_2ff ack_synchronizer (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_2ff irq_synchronizer (
    .clk (clk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  // A new request waits until the core has dropped the previous acknowledge
  assign take = req_pin && !request && !reg_ack && !ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_pin   <= 1'b0;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_irq   <= 1'b0;
    end else begin
      req_pin <= reg_req;
      reg_irq <= irq_sync;

      if (take) begin
        request <= 1'b1;
      end else if (request && ack_sync) begin
        request   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= core_rdata;
      end else if (!req_pin) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held through a reset, so the core never sees a request with a mix of
  // old and cleared fields.
  always_ff @(posedge clk) begin
    if (take) begin
      request_we    <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
