// ============================================================================
// loader_tb.sv
// Tile loader against an AXI read subordinate model
// ============================================================================

`timescale 1ns/1ps

module loader_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [5:0]   tx;
  logic [4:0]   ty;
  logic [5:0]   tiles_x;
  logic [4:0]   tiles_y;
  logic [39:0]  base;
  logic [23:0]  stride;
  logic         done;
  logic [3:0]   wr_req;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;
  logic         axi_err;

  logic         arvalid;
  logic         arready;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic [3:0]   arid;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic         rvalid;
  logic         rready;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;

  always #0.5 clk = !clk;

  tile_loader dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .tx             (tx),
    .ty             (ty),
    .tiles_x        (tiles_x),
    .tiles_y        (tiles_y),
    .base           (base),
    .stride         (stride),
    .done           (done),
    .wr_req         (wr_req),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .axi_err        (axi_err),
    .axi_rd_arvalid (arvalid),
    .axi_rd_arready (arready),
    .axi_rd_araddr  (araddr),
    .axi_rd_arlen   (arlen),
    .axi_rd_arsize  (arsize),
    .axi_rd_arburst (arburst),
    .axi_rd_arid    (arid),
    .axi_rd_arcache (arcache),
    .axi_rd_arprot  (arprot),
    .axi_rd_rvalid  (rvalid),
    .axi_rd_rready  (rready),
    .axi_rd_rdata   (rdata),
    .axi_rd_rresp   (rresp),
    .axi_rd_rlast   (rlast),
    .axi_rd_rid     (4'h0)
  );

  int errors = 0;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int splits = 0;
  int latency = 0;
  int error_beat = -1;
  int error_pulses = 0;

  always @(posedge clk) begin
    if (axi_err)
      error_pulses++;
  end
  int most_outstanding = 0;
  int corrupt = 0;

  // ----------------------------------------------------------------------------
  // Plane contents
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] pixel(input int x, input int y);
    return 16'((x * 40503) ^ (y * 2654435761) ^ (x * y) ^ 16'h5A3C);
  endfunction

  function automatic logic [15:0] memory_word(input logic [39:0] address);
    longint offset;
    int     x;
    int     y;
    offset = longint'(address) - longint'(base);
    y = int'(offset / longint'(stride));
    x = int'((offset % longint'(stride)) / 2);
    if (offset < 0 || x >= 48 * tiles_x || y >= 48 * tiles_y)
      return 16'hDEAD;
    return pixel(x, y);
  endfunction

  // ----------------------------------------------------------------------------
  // AXI read subordinate
  // ----------------------------------------------------------------------------

  logic [39:0] burst_address [$];
  int          burst_beats [$];
  longint      burst_time [$];
  longint      now = 0;
  int          outstanding = 0;
  int          beat_in_burst = 0;
  int          total_beats = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      rresp   <= 2'b00;
    end else begin
      // Address channel
      if (arvalid && arready) begin
        if (araddr[4:0] != 5'd0 || arlen > 8'd4 || arsize != 3'b101 || arburst != 2'b01
            || arid != 4'h0 || arcache != 4'b0011 || arprot != 3'b000) begin
          $display("ERROR: bad AR addr=%h len=%0d", araddr, arlen);
          errors++;
        end
        if ((araddr % 4096) + (arlen + 1) * 32 > 4096) begin
          $display("ERROR: burst crosses 4 KiB addr=%h len=%0d", araddr, arlen);
          errors++;
        end
        if (((araddr + (arlen + 1) * 32) % 4096) == 0 && arlen < 4)
          splits++;
        burst_address.push_back(araddr);
        burst_beats.push_back(arlen + 1);
        burst_time.push_back(now);
        outstanding++;
        if (outstanding > most_outstanding)
          most_outstanding = outstanding;
        if (outstanding > 8) begin
          $display("ERROR: %0d bursts outstanding", outstanding);
          errors++;
        end
      end
      arready <= ($urandom % 100) < ar_ready_percent;

      // Read data channel
      if (rvalid && rready) begin
        total_beats++;
        if (rlast) begin
          outstanding--;
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          void'(burst_time.pop_front());
          beat_in_burst = 0;
        end else begin
          beat_in_burst++;
        end
      end
      if (outstanding > 0 && !rready) begin
        $display("ERROR: RREADY low with %0d bursts outstanding", outstanding);
        errors++;
      end
      now++;
      if ((!rvalid || rready) && burst_address.size() > 0 && (($urandom % 100) < r_valid_percent)
          && (now >= burst_time[0] + latency)) begin
        rvalid <= 1'b1;
        for (int i = 0; i < 16; i++)
          rdata[i*16 +: 16] <= memory_word(burst_address[0] + 32 * beat_in_burst + 2 * i);
        if (corrupt != 0 && total_beats == 17)
          rdata[15:0] <= 16'hBAD0;
        rlast <= (beat_in_burst == burst_beats[0] - 1);
        rresp <= (total_beats == error_beat) ? 2'b10 : 2'b00;
      end else if (rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // Address held while stalled
  logic        ar_held = 1'b0;
  logic [47:0] held_ar;

  always @(posedge clk) begin
    if (rst_n && ar_held && (!arvalid || {araddr, arlen} !== held_ar)) begin
      $display("ERROR: AR changed while stalled");
      errors++;
    end
    ar_held <= rst_n && arvalid && !arready;
    held_ar <= {araddr, arlen};
  end

  // ----------------------------------------------------------------------------
  // Tile buffer model
  // ----------------------------------------------------------------------------

  logic [63:0] buffer [1024];
  int          written [1024];

  always @(posedge clk) begin
    if (rst_n && wr_req != 4'h0) begin
      if (wr_req != 4'hF) begin
        $display("ERROR: partial write request %b", wr_req);
        errors++;
      end
      for (int b = 0; b < 4; b++) begin
        buffer[4 * wr_addr[b*8 +: 8] + b] = wr_data[b*64 +: 64];
        written[4 * wr_addr[b*8 +: 8] + b]++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  task automatic load_tile(input int tile_x, input int tile_y);
    int cycles;
    int mismatches;
    for (int w = 0; w < 1024; w++)
      written[w] = 0;
    total_beats = 0;
    tx = 6'(tile_x);
    ty = 5'(tile_y);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    while (!done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (!done) begin
      $display("ERROR: tile (%0d, %0d) never done", tile_x, tile_y);
      errors++;
      return;
    end
    repeat (4) @(posedge clk);

    mismatches = 0;
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 64; c++) begin
        int x;
        int y;
        int w;
        logic [15:0] expected;
        logic [15:0] actual;
        x = 48 * tile_x - 8 + c;
        y = 48 * tile_y - 8 + r;
        x = (x < 0) ? 0 : (x > 48 * tiles_x - 1) ? 48 * tiles_x - 1 : x;
        y = (y < 0) ? 0 : (y > 48 * tiles_y - 1) ? 48 * tiles_y - 1 : y;
        w = 16 * r + c / 4;
        expected = pixel(x, y);
        actual = buffer[w][(c % 4) * 16 +: 16];
        if (actual !== expected) begin
          if (mismatches < 5)
            $display("ERROR: tile (%0d, %0d) pixel (%0d, %0d) is %h, expected %h",
                     tile_x, tile_y, r, c, actual, expected);
          mismatches++;
        end
      end
    end
    for (int w = 0; w < 1024; w++) begin
      if (written[w] != 1) begin
        if (mismatches < 5)
          $display("ERROR: word %0d written %0d times", w, written[w]);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("tile (%0d, %0d) of %0dx%0d: %0d cycles, %0d beats, %0d mismatches",
             tile_x, tile_y, tiles_x, tiles_y, cycles, total_beats, mismatches);
  endtask

  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1;

    tiles_x = 6'd4;
    tiles_y = 5'd3;
    base    = 40'h12_3456_7FE0;
    stride  = 24'd3840;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Every border combination, full throughput
    for (int j = 0; j < 3; j++)
      for (int i = 0; i < 4; i++)
        load_tile(i, j);

    // Back-pressure on AR and R, one SLVERR beat
    ar_ready_percent = 30;
    r_valid_percent  = 40;
    error_beat       = 77;
    load_tile(1, 1);
    error_beat = -1;
    if (error_pulses != 1) begin
      $display("ERROR: %0d error pulses for one SLVERR beat", error_pulses);
      errors++;
    end
    load_tile(0, 0);
    load_tile(3, 2);

    // One-tile plane
    tiles_x = 6'd1;
    tiles_y = 5'd1;
    base    = 40'hFF_FFF0_0FC0;
    stride  = 24'd4000;
    load_tile(0, 0);
    ar_ready_percent = 100;
    r_valid_percent  = 100;
    load_tile(0, 0);

    // Full plane, strides that put rows across 4 KiB
    tiles_x = 6'd40;
    tiles_y = 5'd25;
    base    = 40'h00_0000_0F60;
    stride  = 24'd3872;
    load_tile(0, 0);
    load_tile(39, 24);
    load_tile(17, 9);
    ar_ready_percent = 50;
    r_valid_percent  = 70;
    load_tile(39, 0);
    load_tile(0, 24);
    load_tile(25, 13);

    // Long read latency keeps eight bursts in flight
    latency          = 60;
    ar_ready_percent = 100;
    r_valid_percent  = 100;
    load_tile(12, 12);
    tiles_x = 6'd1;
    tiles_y = 5'd2;
    load_tile(0, 1);
    if (most_outstanding != 8) begin
      $display("ERROR: at most %0d bursts were outstanding", most_outstanding);
      errors++;
    end

    if (splits == 0) begin
      $display("ERROR: no burst was split at 4 KiB");
      errors++;
    end
    $display("%0d bursts ended at a 4 KiB boundary", splits);
    if (errors == 0)
      $display("PASS loader_tb");
    else
      $display("FAIL loader_tb: %0d errors", errors);
    $finish;
  end

endmodule
