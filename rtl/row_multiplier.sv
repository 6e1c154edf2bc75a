// ============================================================================
// row_multiplier.sv
// Serial row times stride multiplier
// ============================================================================

module row_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] row,
  input  logic [23:0] stride,
  output logic        done,
  output logic [34:0] product
);

  logic        running;
  logic [3:0]  count;
  logic [10:0] multiplier;

  // One bit per cycle, most significant first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count   <= 4'd10;
      end else if (running) begin
        count <= count - 1'b1;
        if (count == 4'd0) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      multiplier <= row;
      product    <= '0;
    end else if (running) begin
      multiplier <= multiplier << 1;
      product    <= (product << 1) + (multiplier[10] ? {11'h0, stride} : 35'h0);
    end
  end

endmodule
