// ============================================================================
// reciprocal_table.sv
// Interpolation table of 2^20 / (32 + k)
// ============================================================================

module reciprocal_table (
  input  logic [4:0]  index,
  output logic [15:0] base,
  output logic [9:0]  slope
);

  // R[index] and R[index] - R[index + 1]
  always_comb begin
    case (index)
      5'd0  : {base, slope} = {16'd32768, 10'd993};
      5'd1  : {base, slope} = {16'd31775, 10'd935};
      5'd2  : {base, slope} = {16'd30840, 10'd881};
      5'd3  : {base, slope} = {16'd29959, 10'd832};
      5'd4  : {base, slope} = {16'd29127, 10'd787};
      5'd5  : {base, slope} = {16'd28340, 10'd746};
      5'd6  : {base, slope} = {16'd27594, 10'd707};
      5'd7  : {base, slope} = {16'd26887, 10'd673};
      5'd8  : {base, slope} = {16'd26214, 10'd639};
      5'd9  : {base, slope} = {16'd25575, 10'd609};
      5'd10 : {base, slope} = {16'd24966, 10'd581};
      5'd11 : {base, slope} = {16'd24385, 10'd554};
      5'd12 : {base, slope} = {16'd23831, 10'd529};
      5'd13 : {base, slope} = {16'd23302, 10'd507};
      5'd14 : {base, slope} = {16'd22795, 10'd485};
      5'd15 : {base, slope} = {16'd22310, 10'd465};
      5'd16 : {base, slope} = {16'd21845, 10'd445};
      5'd17 : {base, slope} = {16'd21400, 10'd428};
      5'd18 : {base, slope} = {16'd20972, 10'd412};
      5'd19 : {base, slope} = {16'd20560, 10'd395};
      5'd20 : {base, slope} = {16'd20165, 10'd381};
      5'd21 : {base, slope} = {16'd19784, 10'd366};
      5'd22 : {base, slope} = {16'd19418, 10'd353};
      5'd23 : {base, slope} = {16'd19065, 10'd340};
      5'd24 : {base, slope} = {16'd18725, 10'd329};
      5'd25 : {base, slope} = {16'd18396, 10'd317};
      5'd26 : {base, slope} = {16'd18079, 10'd307};
      5'd27 : {base, slope} = {16'd17772, 10'd296};
      5'd28 : {base, slope} = {16'd17476, 10'd286};
      5'd29 : {base, slope} = {16'd17190, 10'd277};
      5'd30 : {base, slope} = {16'd16913, 10'd269};
      5'd31 : {base, slope} = {16'd16644, 10'd260};
    endcase
  end

endmodule
