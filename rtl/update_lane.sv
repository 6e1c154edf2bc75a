// ============================================================================
// update_lane.sv
// Edge flux and pixel update pipeline of one lane
// ============================================================================

module update_lane #(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic [15:0]         step,
  input  logic                east_open,
  input  logic                south_open,
  input  logic [15:0]         head_level,
  input  logic [7:0]          head_conductance,
  input  logic [15:0]         center_level,
  input  logic [7:0]          center_conductance,
  input  logic [15:0]         east_level,
  input  logic [7:0]          east_conductance,
  input  logic [25:0]         west_flux,
  input  logic [25:0]         north_flux,
  output logic [16*DEPTH-1:0] level_column,
  output logic [8*DEPTH-1:0]  conductance_column,
  output logic [25:0]         south_flux_tap,
  output logic [25:0]         east_flux,
  output logic [15:0]         new_level
);

  logic [15:0]         step_held;

  logic signed [16:0]  east_difference;
  logic signed [16:0]  south_difference;
  logic [8:0]          east_weight;
  logic [8:0]          south_weight;
  logic [15:0]         level_edge;

  logic [1:0][25:0]    east_rows;
  logic [1:0][25:0]    south_rows;
  logic [15:0]         level_product;

  logic signed [25:0]  south_flux;
  logic [26*DEPTH-1:0] south_history;
  logic [15:0]         level_flux;

  logic [1:0][45:0]    flux_first;
  logic [1:0][45:0]    flux_second;
  logic [1:0][45:0]    flux_third;
  logic [1:0][27:0]    flux_rows;
  logic [15:0]         level_rows;
  logic [27:0]         flux_sum;
  logic [15:0]         level_sum;

  logic [45:0]         step_product [18];
  logic [45:0]         step_first [12];
  logic [45:0]         step_second [8];
  logic [45:0]         step_third [6];
  logic [45:0]         step_fourth [4];
  logic [1:0][45:0]    step_fifth;
  logic [1:0][45:0]    step_sixth;
  logic [1:0][23:0]    step_rows;
  logic                fraction_carry;
  logic                low_carry;
  logic [23:0]         level_new;

  // Carry-save adder rows. Products and sums are reduced to two rows and
  // added once, because the array multiplier of the library map is far too
  // slow for a lane stage.
  function automatic logic [1:0][45:0] compress(logic [45:0] a, logic [45:0] b, logic [45:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [1:0][25:0] flux_product(logic signed [16:0] difference, logic [8:0] weight);
    logic [45:0]      rows [9];
    logic [45:0]      first [6];
    logic [45:0]      second [4];
    logic [45:0]      third [3];
    logic [1:0][45:0] pair;

    for (int j = 0; j < 9; j++)
      rows[j] = weight[j] ? 46'($signed(difference)) << j : '0;
    for (int g = 0; g < 3; g++)
      {first[2*g+1], first[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    for (int g = 0; g < 2; g++)
      {second[2*g+1], second[2*g]} = compress(first[3*g], first[3*g+1], first[3*g+2]);
    {third[1], third[0]} = compress(second[0], second[1], second[2]);
    third[2] = second[3];
    pair = compress(third[0], third[1], third[2]);
    return {pair[1][25:0], pair[0][25:0]};
  endfunction

  // The step is copied into every lane, so that the broadcast net has one
  // load per lane.
  always_ff @(posedge clk) begin
    step_held <= step;
  end

  // A closed edge forces the weight to zero, which clears every product row,
  // so its flux is an exact zero even while the history still holds pixels
  // from before the substep.
  always_ff @(posedge clk) begin
    east_difference  <= $signed({1'b0, east_level}) - $signed({1'b0, center_level});
    south_difference <= $signed({1'b0, head_level}) - $signed({1'b0, center_level});
    east_weight      <= east_open ? center_conductance + east_conductance : '0;
    south_weight     <= south_open ? center_conductance + head_conductance : '0;
    level_edge       <= center_level;
  end

  // Edge flux rows
  always_ff @(posedge clk) begin
    east_rows     <= flux_product(east_difference, east_weight);
    south_rows    <= flux_product(south_difference, south_weight);
    level_product <= level_edge;
  end

  always_ff @(posedge clk) begin
    east_flux  <= east_rows[0] + east_rows[1];
    south_flux <= south_rows[0] + south_rows[1];
    level_flux <= level_product;
  end

  // Line history
  always_ff @(posedge clk) begin
    level_column       <= {level_column[16*DEPTH-17:0], head_level};
    conductance_column <= {conductance_column[8*DEPTH-9:0], head_conductance};
    south_history      <= {south_history[26*DEPTH-27:0], south_flux};
  end

  assign south_flux_tap = south_history[26*DEPTH-1 -: 26];

  // Flux sum, with the two negations as inverted rows and a carry in of two
  always_comb begin
    flux_first  = compress(46'($signed(east_flux)), ~46'($signed(west_flux)), 46'(south_flux));
    flux_second = compress(flux_first[0], flux_first[1], ~46'($signed(north_flux)));
    flux_third  = compress(flux_second[0], flux_second[1], 46'd2);
  end

  always_ff @(posedge clk) begin
    flux_rows[0] <= 28'(flux_third[0]);
    flux_rows[1] <= 28'(flux_third[1]);
    level_rows   <= level_flux;
  end

  always_ff @(posedge clk) begin
    flux_sum  <= flux_rows[0] + flux_rows[1];
    level_sum <= level_rows;
  end

  // Step product rows, with the level and the rounding constant as two more
  always_comb begin
    for (int j = 0; j < 16; j++)
      step_product[j] = step_held[j] ? 46'($signed(flux_sum)) << j : '0;
    step_product[16] = {8'd0, level_sum, 22'd0};
    step_product[17] = 46'd2097152;

    for (int g = 0; g < 6; g++)
      {step_first[2*g+1], step_first[2*g]} = compress(step_product[3*g], step_product[3*g+1], step_product[3*g+2]);
    for (int g = 0; g < 4; g++)
      {step_second[2*g+1], step_second[2*g]} = compress(step_first[3*g], step_first[3*g+1], step_first[3*g+2]);
    for (int g = 0; g < 2; g++)
      {step_third[2*g+1], step_third[2*g]} = compress(step_second[3*g], step_second[3*g+1], step_second[3*g+2]);
    step_third[4] = step_second[6];
    step_third[5] = step_second[7];
    for (int g = 0; g < 2; g++)
      {step_fourth[2*g+1], step_fourth[2*g]} = compress(step_third[3*g], step_third[3*g+1], step_third[3*g+2]);
    step_fifth = compress(step_fourth[0], step_fourth[1], step_fourth[2]);
    step_sixth = compress(step_fifth[0], step_fifth[1], step_fourth[3]);
  end

  // The carry out of the 22 fraction bits is formed a stage early, so that
  // the last stage adds only the 24 bits that are kept.
  assign fraction_carry = 23'(23'(step_sixth[0][21:0]) + 23'(step_sixth[1][21:0]) >> 22) != '0;

  always_ff @(posedge clk) begin
    step_rows[0] <= step_sixth[0][45:22];
    step_rows[1] <= step_sixth[1][45:22];
    low_carry    <= fraction_carry;
  end

  // L + delta is one sum
  assign level_new = step_rows[0] + step_rows[1] + 24'(low_carry);

  // Clamp to the pixel range
  always_ff @(posedge clk) begin
    if (level_new[23])
      new_level <= '0;
    else if (level_new[22:16] != '0)
      new_level <= '1;
    else
      new_level <= level_new[15:0];
  end

endmodule
