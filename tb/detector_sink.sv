// ==============================================================================
// detector_sink.sv
// Detector stream sink with framing checks
// ==============================================================================

`timescale 1ns/1ps

module detector_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quiet,
  input  logic         armed,

  input  int unsigned  seed,
  input  int unsigned  stall_percent,
  input  logic         blocked,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic [127:0] det_data,
  input  logic         det_last,
  input  logic [3:0]   det_level,
  input  logic [9:0]   det_tile,

  output int unsigned  beat_index
);

  localparam int unsigned BEATS_PER_CORE = 288;

  logic [31:0]  random_state = 32'h1;
  logic         stalled      = 1'b0;
  logic [142:0] held;
  logic [3:0]   core_level;
  logic [9:0]   core_tile;

  initial begin
    det_ready  = 1'b0;
    beat_index = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL detector_sink at %0t ps: %s", $time, message);
    $finish;
  endtask

  function automatic logic stall();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < stall_percent;
  endfunction

  // Quiet port and unknown values
  always @(posedge clk) begin
    if (quiet) begin
      if (det_valid !== 1'b0)
        fail("det_valid not 0 in core reset");
    end else if (armed) begin
      if ($isunknown({det_valid, det_last}))
        fail("unknown detector control output after reset");
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      random_state = seed * 32'h85EB_CA6B + 32'hC2B2_AE35;
      stalled    <= 1'b0;
      det_ready  <= 1'b0;
      beat_index <= 0;
    end else begin

      // Payload held while stalled
      if (stalled && det_valid && {det_data, det_last, det_level, det_tile} != held)
        fail("detector payload changed while stalled");
      stalled <= det_valid && !det_ready;
      held    <= {det_data, det_last, det_level, det_tile};

      // Framing
      if (det_valid && det_ready) begin
        if (det_last != (beat_index == BEATS_PER_CORE - 1))
          fail($sformatf("det_last is %b on beat %0d of a core", det_last, beat_index));
        if (beat_index == 0) begin
          core_level <= det_level;
          core_tile  <= det_tile;
        end else if (det_level != core_level || det_tile != core_tile) begin
          fail($sformatf("level %0d tile %0d changed to level %0d tile %0d within a core",
                         core_level, core_tile, det_level, det_tile));
        end
        if (beat_index == BEATS_PER_CORE - 1)
          beat_index <= 0;
        else
          beat_index <= beat_index + 1;
      end

      det_ready <= !stall() && !blocked;
    end
  end

endmodule
