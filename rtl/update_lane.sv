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
  output logic [17:0]         updated
);

  logic signed [16:0]  east_difference;
  logic signed [16:0]  south_difference;
  logic [8:0]          east_weight;
  logic [8:0]          south_weight;
  logic [15:0]         level_edge;

  logic signed [25:0]  south_flux;
  logic [26*DEPTH-1:0] south_history;
  logic [15:0]         level_flux;

  logic signed [27:0]  flux_sum;
  logic [15:0]         level_sum;

  logic signed [28:0]  scaled_low;
  logic signed [35:0]  scaled_high;
  logic [15:0]         level_scaled;

  logic signed [22:0]  level_new;

  // A closed edge forces both factors to zero, so its flux is an exact zero
  // even while the history still holds pixels from before the substep.
  always_ff @(posedge clk) begin
    east_difference  <= east_open ? $signed({1'b0, east_level}) - $signed({1'b0, center_level}) : '0;
    south_difference <= south_open ? $signed({1'b0, head_level}) - $signed({1'b0, center_level}) : '0;
    east_weight      <= east_open ? center_conductance + east_conductance : '0;
    south_weight     <= south_open ? center_conductance + head_conductance : '0;
    level_edge       <= center_level;
  end

  // Edge flux
  always_ff @(posedge clk) begin
    east_flux  <= 26'(east_difference * $signed({1'b0, east_weight}));
    south_flux <= 26'(south_difference * $signed({1'b0, south_weight}));
    level_flux <= level_edge;
  end

  // Line history
  always_ff @(posedge clk) begin
    level_column       <= {level_column[16*DEPTH-17:0], head_level};
    conductance_column <= {conductance_column[8*DEPTH-9:0], head_conductance};
    south_history      <= {south_history[26*DEPTH-27:0], south_flux};
  end

  assign south_flux_tap = south_history[26*DEPTH-1 -: 26];

  // Flux sum
  always_ff @(posedge clk) begin
    flux_sum  <= 28'($signed(east_flux)) - 28'($signed(west_flux)) + 28'(south_flux) - 28'($signed(north_flux));
    level_sum <= level_flux;
  end

  // Step product halves. The low eight bits of the low half never meet the
  // high half, so they are dropped after the rounding constant is added.
  always_ff @(posedge clk) begin
    scaled_low   <= 29'((37'(flux_sum) * $signed({29'd0, step[7:0]}) + 37'sd2097152) >>> 8);
    scaled_high  <= 36'(flux_sum) * $signed({28'd0, step[15:8]});
    level_scaled <= level_sum;
  end

  // The level enters above the rounding bit, so L + delta is one sum
  assign level_new = 23'((37'(scaled_high) + 37'(scaled_low) + $signed({7'd0, level_scaled, 14'd0})) >>> 14);

  // Sign, overflow and low bits for the clamp
  always_ff @(posedge clk) begin
    updated <= {level_new[22], !level_new[22] && level_new[21:16] != '0, level_new[15:0]};
  end

endmodule
