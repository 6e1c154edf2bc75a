// ============================================================================
// sync_2ff.sv
// Two-flop synchronizer for a single-bit level
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic metastable;

  always_ff @(posedge clk) begin
    metastable <= d;
    q          <= metastable;
  end

endmodule
