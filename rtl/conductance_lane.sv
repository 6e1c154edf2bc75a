// ============================================================================
// conductance_lane.sv
// Scharr gradient to conductance pipeline of one lane
// ============================================================================

module conductance_lane (
  input  logic        clk,
  input  logic [15:0] inv_k2,
  input  logic [15:0] north_west,
  input  logic [15:0] north,
  input  logic [15:0] north_east,
  input  logic [15:0] west,
  input  logic [15:0] east,
  input  logic [15:0] south_west,
  input  logic [15:0] south,
  input  logic [15:0] south_east,
  output logic [7:0]  conductance
);

  logic signed [16:0] dx_top;
  logic signed [16:0] dx_middle;
  logic signed [16:0] dx_bottom;
  logic signed [16:0] dy_left;
  logic signed [16:0] dy_middle;
  logic signed [16:0] dy_right;

  logic signed [17:0] dx_outer;
  logic signed [16:0] dx_inner;
  logic signed [17:0] dy_outer;
  logic signed [16:0] dy_inner;
  logic signed [20:0] gx;
  logic signed [20:0] gy;

  logic [14:0]        ax;
  logic [14:0]        ay;

  logic [29:0]        ax_square;
  logic [29:0]        ay_square;

  logic [30:0]        magnitude;

  logic [30:0]        scaled_low;
  logic [38:0]        scaled_high;

  logic [31:0]        y;

  logic [3:0]         leading_zeros;
  logic [31:0]        normalized;
  logic [4:0]         index;
  logic [7:0]         weight;
  logic [4:0]         shift;

  logic [15:0]        table_base;
  logic [9:0]         table_slope;
  logic [15:0]        base;
  logic [9:0]         slope;
  logic [7:0]         weight_table;
  logic [4:0]         shift_table;

  logic [15:0]        reciprocal;
  logic [4:0]         shift_reciprocal;

  logic [9:0]         quotient;

  // Differences
  always_ff @(posedge clk) begin
    dx_top    <= $signed({1'b0, north_east}) - $signed({1'b0, north_west});
    dx_middle <= $signed({1'b0, east}) - $signed({1'b0, west});
    dx_bottom <= $signed({1'b0, south_east}) - $signed({1'b0, south_west});
    dy_left   <= $signed({1'b0, south_west}) - $signed({1'b0, north_west});
    dy_middle <= $signed({1'b0, south}) - $signed({1'b0, north});
    dy_right  <= $signed({1'b0, south_east}) - $signed({1'b0, north_east});
  end

  // Scharr sums and magnitudes
  always_comb begin
    dx_outer = 18'(dx_top) + 18'(dx_bottom);
    dx_inner = dx_middle;
    dy_outer = 18'(dy_left) + 18'(dy_right);
    dy_inner = dy_middle;
    gx = 21'(dx_outer) * 21'sd3 + 21'(dx_inner) * 21'sd10;
    gy = 21'(dy_outer) * 21'sd3 + 21'(dy_inner) * 21'sd10;
  end

  always_ff @(posedge clk) begin
    ax <= 15'((gx < 0 ? -gx : gx) >>> 5);
    ay <= 15'((gy < 0 ? -gy : gy) >>> 5);
  end

  // Squares
  always_ff @(posedge clk) begin
    ax_square <= ax * ax;
    ay_square <= ay * ay;
  end

  always_ff @(posedge clk) begin
    magnitude <= 31'(ax_square) + 31'(ay_square);
  end

  // Contrast product halves. The low eight bits of the low half never meet
  // the high half, so they are dropped.
  always_ff @(posedge clk) begin
    scaled_low  <= 31'((39'(magnitude) * 39'(inv_k2[7:0])) >> 8);
    scaled_high <= 39'(magnitude) * 39'(inv_k2[15:8]);
  end

  // Y = X + 65536. Bits 2 to 0 of Y never reach the fraction.
  always_ff @(posedge clk) begin
    y <= {29'((40'(scaled_low) + 40'(scaled_high) + 40'h100_0000) >> 11), 3'b000};
  end

  // Leading one, always in bits 31 to 16
  always_comb begin
    leading_zeros = 4'd15;
    for (int bit_index = 16; bit_index < 32; bit_index++)
      if (y[bit_index])
        leading_zeros = 4'(31 - bit_index);
    normalized = y << leading_zeros;
  end

  always_ff @(posedge clk) begin
    {index, weight} <= 13'(normalized >> 18);
    shift  <= 5'd21 - 5'(leading_zeros);
  end

  // Table
  reciprocal_table lookup (
    .index (index),
    .base  (table_base),
    .slope (table_slope)
  );

  always_ff @(posedge clk) begin
    base         <= table_base;
    slope        <= table_slope;
    weight_table <= weight;
    shift_table  <= shift;
  end

  // base - floor((slope * weight + 128) / 256) is taken as one sum,
  // floor((256 base + 127 - slope * weight) / 256), to save a carry chain.
  always_ff @(posedge clk) begin
    reciprocal       <= 16'(({base, 8'd127} - 24'(slope * weight_table)) >> 8);
    shift_reciprocal <= shift_table;
  end

  // Rounded scale and cap
  assign quotient = 10'(reciprocal >> shift_reciprocal);

  always_ff @(posedge clk) begin
    if (quotient >= 10'd511)
      conductance <= 8'd255;
    else
      conductance <= 8'((quotient + 10'd1) >> 1);
  end

endmodule
