// ============================================================================
// conductance_engine_tb.sv
// One conductance phase against behavioral tile and conductance banks
// ============================================================================

module conductance_engine_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [15:0]  inv_k2;
  logic         done;
  logic [3:0]   lrd_req;
  logic [31:0]  lrd_addr;
  logic [255:0] lrd_data;
  logic [1:0]   gwr_req;
  logic [15:0]  gwr_addr;
  logic [127:0] gwr_data;

  logic [63:0]  source [1024];
  logic [63:0]  result [512];
  int           writes [512];

  string        source_file;
  string        result_file;
  int           inv_k2_value;
  int           cycles;
  bit           finished;

  always #1 clk = ~clk;

  conductance_engine dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .start    (start),
    .inv_k2   (inv_k2),
    .done     (done),
    .lrd_req  (lrd_req),
    .lrd_addr (lrd_addr),
    .lrd_data (lrd_data),
    .gwr_req  (gwr_req),
    .gwr_addr (gwr_addr),
    .gwr_data (gwr_data)
  );

  // Tile banks, data two cycles after the request
  logic [63:0] level_read [4];
  logic [3:0]  level_pending;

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
  end

  // Conductance banks
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (gwr_req[b]) begin
        result[2 * gwr_addr[8*b +: 8] + b] <= gwr_data[64*b +: 64];
        writes[2 * gwr_addr[8*b +: 8] + b] <= writes[2 * gwr_addr[8*b +: 8] + b] + 1;
        if (finished)
          $fatal(1, "write after done");
      end
    end
  end

  initial begin
    if (!$value$plusargs("source=%s", source_file)
        || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("inv_k2=%d", inv_k2_value))
      $fatal(1, "missing plusargs");

    $readmemh(source_file, source);
    for (int v = 0; v < 512; v++) begin
      writes[v] = 0;
      result[v] = '0;
    end
    inv_k2   = 16'(inv_k2_value);
    finished = 1'b0;

    // Reset, then one conductance phase; the bench drives and samples on
    // falling edges
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    inv_k2 = '1;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 3000)
        $fatal(1, "no done after %0d cycles", cycles);
    end
    finished = 1'b1;

    // Quiet after done
    repeat (20) begin
      @(negedge clk);
      if (done || lrd_req != '0)
        $fatal(1, "engine active after done");
    end

    for (int v = 0; v < 512; v++)
      if (writes[v] != 1)
        $fatal(1, "word %0d written %0d times", v, writes[v]);

    $writememh(result_file, result);
    $display("cycles %0d", cycles);
    $finish;
  end

endmodule
