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

  logic [15:0]        inv_k2_held;
  logic [15:0]        window [3][3];

  logic [1:0][23:0]   dx_first;
  logic [1:0][23:0]   dx_second;
  logic [1:0][23:0]   dx_third;
  logic [1:0][23:0]   dy_first;
  logic [1:0][23:0]   dy_second;
  logic [1:0][23:0]   dy_third;
  logic [1:0][17:0]   dx_rows;
  logic [1:0][17:0]   dy_rows;
  logic signed [16:0] dx_middle;
  logic signed [16:0] dy_middle;
  logic signed [17:0] dx_outer;
  logic signed [16:0] dx_middle_held;
  logic signed [17:0] dy_outer;
  logic signed [16:0] dy_middle_held;

  logic [20:0]        gx;
  logic [20:0]        gy;

  logic [14:0]        ax;
  logic [14:0]        ay;

  logic [31:0]        square_product [30];
  logic [31:0]        square_first [20];
  logic [31:0]        square_second [14];
  logic [31:0]        square_third [10];
  logic [31:0]        square_fourth [7];
  logic [31:0]        square_fifth [5];
  logic [31:0]        square_rows [4];
  logic [1:0][31:0]   magnitude_first;
  logic [1:0][31:0]   magnitude_second;
  logic [1:0][31:0]   magnitude_rows;

  logic [30:0]        magnitude;

  logic [47:0]        contrast_product [17];
  logic [47:0]        contrast_first [12];
  logic [47:0]        contrast_second [8];
  logic [47:0]        contrast_third [6];
  logic [47:0]        contrast_rows [4];
  logic [1:0][47:0]   contrast_fourth;
  logic [1:0][47:0]   contrast_fifth;

  logic [31:0]        y;

  logic [3:0]         leading_zeros_next;
  logic [3:0]         leading_zeros;
  logic [31:0]        y_held;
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

  logic [23:0]        interpolation_product [10];
  logic [23:0]        interpolation_first [7];
  logic [23:0]        interpolation_second [5];
  logic [1:0][23:0]   interpolation_third;
  logic [1:0][23:0]   interpolation_fourth;
  logic [1:0][23:0]   interpolation_fifth;
  logic [1:0][23:0]   interpolation_rows;
  logic [4:0]         shift_interpolation;

  logic [15:0]        reciprocal;
  logic [4:0]         shift_reciprocal;

  logic [9:0]         quotient;

  // Carry-save adder rows. Products and sums are reduced to two rows and
  // added once, because the array multiplier of the library map is far too
  // slow for a lane stage.
  function automatic logic [1:0][23:0] compress24(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    compress24[0] = a ^ b ^ c;
    compress24[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][31:0] compress32(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    compress32[0] = a ^ b ^ c;
    compress32[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][47:0] compress48(logic [47:0] a, logic [47:0] b, logic [47:0] c);
    compress48[0] = a ^ b ^ c;
    compress48[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 3 outer + 10 middle
  function automatic logic [23:0] scharr(logic signed [17:0] outer, logic signed [16:0] middle);
    logic [1:0][23:0] first;
    logic [1:0][23:0] second;

    first  = compress24(24'(outer), 24'(outer) << 1, 24'(middle) << 1);
    second = compress24(first[0], first[1], 24'(middle) << 3);
    return second[0] + second[1];
  endfunction

  // The contrast is copied into every lane, so that the broadcast net has
  // one load per lane.
  always_ff @(posedge clk) begin
    inv_k2_held <= inv_k2;
  end

  // Neighbourhood capture
  always_ff @(posedge clk) begin
    window[0][0] <= north_west;
    window[1][0] <= north;
    window[2][0] <= north_east;
    window[0][1] <= west;
    window[2][1] <= east;
    window[0][2] <= south_west;
    window[1][2] <= south;
    window[2][2] <= south_east;
  end

  // Differences. The two outer ones of each direction are taken as one sum,
  // with the subtracted pixels as inverted rows and a carry in of two.
  always_comb begin
    dx_first  = compress24(24'(window[2][0]), 24'(window[2][2]), ~24'(window[0][0]));
    dx_second = compress24(dx_first[0], dx_first[1], ~24'(window[0][2]));
    dx_third  = compress24(dx_second[0], dx_second[1], 24'd2);
    dy_first  = compress24(24'(window[0][2]), 24'(window[2][2]), ~24'(window[0][0]));
    dy_second = compress24(dy_first[0], dy_first[1], ~24'(window[2][0]));
    dy_third  = compress24(dy_second[0], dy_second[1], 24'd2);
  end

  always_ff @(posedge clk) begin
    dx_rows[0] <= dx_third[0][17:0];
    dx_rows[1] <= dx_third[1][17:0];
    dy_rows[0] <= dy_third[0][17:0];
    dy_rows[1] <= dy_third[1][17:0];
    dx_middle  <= $signed({1'b0, window[2][1]}) - $signed({1'b0, window[0][1]});
    dy_middle  <= $signed({1'b0, window[1][2]}) - $signed({1'b0, window[1][0]});
  end

  always_ff @(posedge clk) begin
    dx_outer       <= dx_rows[0] + dx_rows[1];
    dx_middle_held <= dx_middle;
    dy_outer       <= dy_rows[0] + dy_rows[1];
    dy_middle_held <= dy_middle;
  end

  // Scharr sums
  always_ff @(posedge clk) begin
    gx <= 21'(scharr(dx_outer, dx_middle_held));
    gy <= 21'(scharr(dy_outer, dy_middle_held));
  end

  // Magnitudes. For a negative sum, -G >> 5 is ~G >> 5 plus one when the
  // five low bits of G are zero.
  always_ff @(posedge clk) begin
    ax <= gx[20] ? 15'(~gx[19:5]) + 15'(gx[4:0] == '0) : gx[19:5];
    ay <= gy[20] ? 15'(~gy[19:5]) + 15'(gy[4:0] == '0) : gy[19:5];
  end

  // Square rows, reduced to two rows each
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      square_product[j]      = ax[j] ? 32'(ax) << j : '0;
      square_product[j + 15] = ay[j] ? 32'(ay) << j : '0;
    end
    for (int g = 0; g < 10; g++)
      {square_first[2*g+1], square_first[2*g]} = compress32(square_product[3*g], square_product[3*g+1], square_product[3*g+2]);
    for (int g = 0; g < 6; g++)
      {square_second[2*g+1], square_second[2*g]} = compress32(square_first[3*g], square_first[3*g+1], square_first[3*g+2]);
    square_second[12] = square_first[18];
    square_second[13] = square_first[19];
    for (int g = 0; g < 4; g++)
      {square_third[2*g+1], square_third[2*g]} = compress32(square_second[3*g], square_second[3*g+1], square_second[3*g+2]);
    square_third[8] = square_second[12];
    square_third[9] = square_second[13];
    for (int g = 0; g < 3; g++)
      {square_fourth[2*g+1], square_fourth[2*g]} = compress32(square_third[3*g], square_third[3*g+1], square_third[3*g+2]);
    square_fourth[6] = square_third[9];
  end

  always_comb begin
    {square_fifth[1], square_fifth[0]} = compress32(square_fourth[0], square_fourth[1], square_fourth[2]);
    {square_fifth[3], square_fifth[2]} = compress32(square_fourth[3], square_fourth[4], square_fourth[5]);
    square_fifth[4] = square_fourth[6];
  end

  always_ff @(posedge clk) begin
    {square_rows[1], square_rows[0]} <= compress32(square_fifth[0], square_fifth[1], square_fifth[2]);
    square_rows[2] <= square_fifth[3];
    square_rows[3] <= square_fifth[4];
  end

  assign magnitude_first  = compress32(square_rows[0], square_rows[1], square_rows[2]);
  assign magnitude_second = compress32(magnitude_first[0], magnitude_first[1], square_rows[3]);

  always_ff @(posedge clk) begin
    magnitude_rows <= magnitude_second;
  end

  always_ff @(posedge clk) begin
    magnitude <= 31'(magnitude_rows[0] + magnitude_rows[1]);
  end

  // Contrast product rows, with 65536 << 16 for Y = X + 65536
  always_comb begin
    for (int j = 0; j < 16; j++)
      contrast_product[j] = inv_k2_held[j] ? 48'(magnitude) << j : '0;
    contrast_product[16] = 48'h1_0000_0000;
    for (int g = 0; g < 5; g++)
      {contrast_first[2*g+1], contrast_first[2*g]} = compress48(contrast_product[3*g], contrast_product[3*g+1], contrast_product[3*g+2]);
    contrast_first[10] = contrast_product[15];
    contrast_first[11] = contrast_product[16];
    for (int g = 0; g < 4; g++)
      {contrast_second[2*g+1], contrast_second[2*g]} = compress48(contrast_first[3*g], contrast_first[3*g+1], contrast_first[3*g+2]);
    for (int g = 0; g < 2; g++)
      {contrast_third[2*g+1], contrast_third[2*g]} = compress48(contrast_second[3*g], contrast_second[3*g+1], contrast_second[3*g+2]);
    contrast_third[4] = contrast_second[6];
    contrast_third[5] = contrast_second[7];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++)
      {contrast_rows[2*g+1], contrast_rows[2*g]} <= compress48(contrast_third[3*g], contrast_third[3*g+1], contrast_third[3*g+2]);
  end

  assign contrast_fourth = compress48(contrast_rows[0], contrast_rows[1], contrast_rows[2]);
  assign contrast_fifth  = compress48(contrast_fourth[0], contrast_fourth[1], contrast_rows[3]);

  // Bits 2 to 0 of Y never reach the fraction
  always_ff @(posedge clk) begin
    y <= {29'((contrast_fifth[0] + contrast_fifth[1]) >> 19), 3'b000};
  end

  // Leading one, always in bits 31 to 16
  always_comb begin
    leading_zeros_next = 4'd15;
    for (int bit_index = 16; bit_index < 32; bit_index++)
      if (y[bit_index])
        leading_zeros_next = 4'(31 - bit_index);
  end

  always_ff @(posedge clk) begin
    leading_zeros <= leading_zeros_next;
    y_held        <= y;
  end

  // Normalize
  assign normalized = y_held << leading_zeros;

  always_ff @(posedge clk) begin
    {index, weight} <= 13'(normalized >> 18);
    shift           <= 5'd21 - 5'(leading_zeros);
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
  // floor((256 base + 127 - slope * weight) / 256), with the product rows
  // inverted and a carry in of one for each.
  always_comb begin
    interpolation_product[0] = {base, 8'd127};
    interpolation_product[1] = 24'd8;
    for (int j = 0; j < 8; j++)
      interpolation_product[j + 2] = ~(weight_table[j] ? 24'(slope) << j : '0);
    for (int g = 0; g < 3; g++)
      {interpolation_first[2*g+1], interpolation_first[2*g]} = compress24(interpolation_product[3*g], interpolation_product[3*g+1], interpolation_product[3*g+2]);
    interpolation_first[6] = interpolation_product[9];
    for (int g = 0; g < 2; g++)
      {interpolation_second[2*g+1], interpolation_second[2*g]} = compress24(interpolation_first[3*g], interpolation_first[3*g+1], interpolation_first[3*g+2]);
    interpolation_second[4] = interpolation_first[6];
    interpolation_third = compress24(interpolation_second[0], interpolation_second[1], interpolation_second[2]);
    interpolation_fourth = compress24(interpolation_third[0], interpolation_third[1], interpolation_second[3]);
    interpolation_fifth = compress24(interpolation_fourth[0], interpolation_fourth[1], interpolation_second[4]);
  end

  always_ff @(posedge clk) begin
    interpolation_rows  <= interpolation_fifth;
    shift_interpolation <= shift_table;
  end

  always_ff @(posedge clk) begin
    reciprocal       <= 16'((interpolation_rows[0] + interpolation_rows[1]) >> 8);
    shift_reciprocal <= shift_interpolation;
  end

  // Rounded scale and cap
  always_ff @(posedge clk) begin
    quotient <= 10'(reciprocal >> shift_reciprocal);
  end

  always_ff @(posedge clk) begin
    if (quotient >= 10'd511)
      conductance <= 8'd255;
    else
      conductance <= 8'((quotient + 10'd1) >> 1);
  end

endmodule
