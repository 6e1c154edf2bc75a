// ==============================================================================
// register_monitor.sv
// Handshake checks on the register port
// ==============================================================================

`timescale 1ns/1ps

module register_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiet,
  input  logic        armed,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq
);

  logic        active       = 1'b0;
  logic        request_seen = 1'b0;
  logic        ack_seen     = 1'b0;
  logic [31:0] data_seen;

  task automatic fail(input string message);
    $display("BENCH FAIL register_monitor at %0t ps: %s", $time, message);
    $finish;
  endtask

  // Sampled on the rising edge, one cycle against the last
  always @(posedge clk) begin
    if (quiet) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack not 0 in register port reset");
    end else if (armed) begin
      if ($isunknown({reg_ack, reg_irq}))
        fail("unknown reg_ack or reg_irq after reset");
    end

    if (active && armed && rst_n) begin
      if (!ack_seen && reg_ack && !(request_seen && reg_req))
        fail("reg_ack rose without a request");
      if (ack_seen && !reg_ack && request_seen)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && reg_req && !reg_we && $isunknown(reg_rdata))
        fail("reg_rdata unknown with reg_ack");
      if (ack_seen && reg_ack && request_seen && !reg_we && reg_rdata != data_seen)
        fail($sformatf("reg_rdata changed from %h to %h during the acknowledge", data_seen, reg_rdata));
    end

    active       <= armed && rst_n;
    request_seen <= reg_req;
    ack_seen     <= reg_ack;
    data_seen    <= reg_rdata;
  end

endmodule
