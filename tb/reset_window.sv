// ==============================================================================
// reset_window.sv
// Cycles in which a reset domain must be quiet
// ==============================================================================

`timescale 1ns/1ps

module reset_window (
  input  logic clk,
  input  logic rst_n,
  input  logic direct,
  output logic quiet,
  output logic armed
);

  logic first  = 1'b1;
  logic second = 1'b1;
  logic third  = 1'b1;
  logic seen   = 1'b0;

  // Outputs set on the third edge after the pin falls, through the second edge
  // after it rises, hold reset values by either reading of the reset rule.
  // In the test modes the pin acts on the first edge, so outputs set on an
  // edge that saw it low hold reset values.
  always @(posedge clk) begin
    first  <= rst_n;
    second <= first;
    third  <= second;
    if (quiet) seen <= 1'b1;
  end

  assign quiet = direct ? !first : !second && !third;
  assign armed = seen && !quiet;

endmodule
