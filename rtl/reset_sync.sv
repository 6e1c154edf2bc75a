// ============================================================================
// reset_sync.sv
// Synchronous reset for one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assertion also passes both flops, so every register of the domain
  // samples the reset on one edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // Scan controls the reset pin directly in the test modes
  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
