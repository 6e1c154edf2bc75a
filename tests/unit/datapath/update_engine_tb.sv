// ============================================================================
// update_engine_tb.sv
// One update substep against behavioral tile and conductance banks
// ============================================================================

module update_engine_tb;

  parameter int UPDATE_LANES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [15:0]  step;
  logic [3:0]   border;
  logic         done;
  logic [3:0]   lrd_req;
  logic [31:0]  lrd_addr;
  logic [255:0] lrd_data;
  logic [1:0]   grd_req;
  logic [15:0]  grd_addr;
  logic [127:0] grd_data;
  logic [3:0]   lwr_req;
  logic [31:0]  lwr_addr;
  logic [255:0] lwr_data;

  logic [63:0]  source [1024];
  logic [63:0]  conductance [512];
  logic [63:0]  result [1024];
  int           writes [1024];

  string        source_file;
  string        conductance_file;
  string        result_file;
  int           step_value;
  int           border_value;
  int           cycles;
  bit           finished;

  always #1 clk = ~clk;

  update_engine #(
    .UPDATE_LANES (UPDATE_LANES)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .step     (step),
    .border   (border),
    .done     (done),
    .lrd_req  (lrd_req),
    .lrd_addr (lrd_addr),
    .lrd_data (lrd_data),
    .grd_req  (grd_req),
    .grd_addr (grd_addr),
    .grd_data (grd_data),
    .lwr_req  (lwr_req),
    .lwr_addr (lwr_addr),
    .lwr_data (lwr_data)
  );

  // Source banks, data two cycles after the request
  logic [63:0] level_read [4];
  logic [3:0]  level_pending;
  logic [63:0] conductance_read [2];
  logic [1:0]  conductance_pending;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      level_pending[b] <= lrd_req[b];
      level_read[b]    <= source[4 * lrd_addr[8*b +: 8] + b];
      // Banks not read give noise, so a lane that uses them fails
      if (level_pending[b])
        lrd_data[64*b +: 64] <= level_read[b];
      else
        lrd_data[64*b +: 64] <= {$urandom, $urandom};
    end
    for (int b = 0; b < 2; b++) begin
      conductance_pending[b] <= grd_req[b];
      conductance_read[b]    <= conductance[2 * grd_addr[8*b +: 8] + b];
      if (conductance_pending[b])
        grd_data[64*b +: 64] <= conductance_read[b];
      else
        grd_data[64*b +: 64] <= {$urandom, $urandom};
    end
  end

  // Destination banks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (lwr_req[b]) begin
        result[4 * lwr_addr[8*b +: 8] + b] <= lwr_data[64*b +: 64];
        writes[4 * lwr_addr[8*b +: 8] + b] <= writes[4 * lwr_addr[8*b +: 8] + b] + 1;
        if (finished)
          $fatal(1, "write after done");
      end
    end
  end

  initial begin
    if (!$value$plusargs("source=%s", source_file)
        || !$value$plusargs("conductance=%s", conductance_file)
        || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("step=%d", step_value)
        || !$value$plusargs("border=%d", border_value))
      $fatal(1, "missing plusargs");

    $readmemh(source_file, source);
    $readmemh(conductance_file, conductance);
    for (int w = 0; w < 1024; w++) begin
      writes[w] = 0;
      result[w] = '0;
    end
    step     = 16'(step_value);
    border   = 4'(border_value);
    finished = 1'b0;

    // Reset, then one substep; the bench drives and samples on falling edges
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    step   = '1;
    border = '1;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2000)
        $fatal(1, "no done after %0d cycles", cycles);
    end
    finished = 1'b1;

    // Quiet after done
    repeat (20) begin
      @(negedge clk);
      if (done || lrd_req != '0 || grd_req != '0)
        $fatal(1, "engine active after done");
    end

    for (int w = 0; w < 1024; w++)
      if (writes[w] != 1)
        $fatal(1, "word %0d written %0d times", w, writes[w]);

    $writememh(result_file, result);
    $display("cycles %0d", cycles);
    $finish;
  end

endmodule
