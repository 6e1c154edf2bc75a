// ============================================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // Write replaces the word and the read returns the old contents. An
  // unknown enable, write enable or address corrupts the whole array, as
  // the kit's own model does.
  always @(posedge clk) begin
    if (^{ce_in, we_in, addr_in} === 1'bx && ce_in !== 1'b0) begin
      for (int i = 0; i < 256; i++)
        mem[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
