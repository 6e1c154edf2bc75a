// ============================================================================
// writer_tb.sv
// Tile writer against AXI write and detector models
// ============================================================================

`timescale 1ns/1ps

module writer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [5:0]   tx;
  logic [4:0]   ty;
  logic [5:0]   tiles_x;
  logic [3:0]   level;
  logic [39:0]  base;
  logic [23:0]  stride;
  logic         buffer_free;
  logic         core_done;
  logic         writes_idle;
  logic [3:0]   rd_req;
  logic [31:0]  rd_addr;
  logic [255:0] rd_data;
  logic         axi_err;

  logic         awvalid;
  logic         awready;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic [3:0]   awid;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic         wvalid;
  logic         wready;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;

  logic         det_valid;
  logic         det_ready;
  logic [127:0] det_data;
  logic         det_last;
  logic [3:0]   det_level;
  logic [9:0]   det_tile;

  always #0.5 clk = !clk;

  tile_writer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .tx             (tx),
    .ty             (ty),
    .tiles_x        (tiles_x),
    .level          (level),
    .base           (base),
    .stride         (stride),
    .buffer_free    (buffer_free),
    .core_done      (core_done),
    .writes_idle    (writes_idle),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .axi_err        (axi_err),
    .axi_wr_awvalid (awvalid),
    .axi_wr_awready (awready),
    .axi_wr_awaddr  (awaddr),
    .axi_wr_awlen   (awlen),
    .axi_wr_awsize  (awsize),
    .axi_wr_awburst (awburst),
    .axi_wr_awid    (awid),
    .axi_wr_awcache (awcache),
    .axi_wr_awprot  (awprot),
    .axi_wr_wvalid  (wvalid),
    .axi_wr_wready  (wready),
    .axi_wr_wdata   (wdata),
    .axi_wr_wstrb   (wstrb),
    .axi_wr_wlast   (wlast),
    .axi_wr_bvalid  (bvalid),
    .axi_wr_bready  (bready),
    .axi_wr_bresp   (bresp),
    .axi_wr_bid     (4'h0),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_last       (det_last),
    .det_level      (det_level),
    .det_tile       (det_tile)
  );

  int errors = 0;
  int aw_percent = 100;
  int w_percent = 100;
  int det_percent = 100;
  int b_error = 0;
  int splits = 0;
  int corrupt = 0;
  int axi_errors = 0;

  always @(posedge clk) begin
    if (axi_err)
      axi_errors++;
  end

  // ----------------------------------------------------------------------------
  // Tile buffer with the crossbar's two-cycle read
  // ----------------------------------------------------------------------------

  function automatic logic [15:0] tile_pixel(input int r, input int c);
    return 16'((r * 977) ^ (c * 40503) ^ (int'(tx) << 10) ^ (int'(ty) << 4) ^ 16'h1357);
  endfunction

  logic [63:0] capture [4];

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rd_req[b]) begin
        int w;
        w = 4 * rd_addr[b*8 +: 8] + b;
        for (int p = 0; p < 4; p++)
          capture[b][p*16 +: 16] <= tile_pixel(w / 16, 4 * (w % 16) + p);
        if (corrupt != 0 && w == 16 * 30 + 7 && tx == 6'd2)
          capture[b][0] <= !tile_pixel(w / 16, 4 * (w % 16))[0];
      end else begin
        capture[b] <= 'x;
      end
    end
    for (int b = 0; b < 4; b++)
      rd_data[b*64 +: 64] <= capture[b];
  end

  // ----------------------------------------------------------------------------
  // AXI write subordinate
  // ----------------------------------------------------------------------------

  logic [39:0] aw_address [$];
  int          aw_beats [$];
  int          b_pending = 0;
  int          b_delay = 0;
  int          w_beat = 0;
  int          w_queue_beats = 0;
  int          bursts = 0;
  int          responses = 0;
  int          w_total = 0;

  function automatic void check_beat(input logic [39:0] address, input logic [255:0] data);
    longint offset;
    int     x;
    int     y;
    offset = longint'(address) - longint'(base);
    y = int'(offset / longint'(stride));
    x = int'((offset % longint'(stride)) / 2);
    for (int i = 0; i < 16; i++) begin
      int r;
      int c;
      r = y + i * 0 - 48 * int'(ty) + 8;
      c = x + i - 48 * int'(tx) + 8;
      if (r < 8 || r > 55 || c < 8 || c > 55) begin
        $display("ERROR: write outside the core at %h (tile row %0d, column %0d)", address, r, c);
        errors++;
        return;
      end
      if (data[i*16 +: 16] !== tile_pixel(r, c)) begin
        $display("ERROR: write at %h pixel %0d is %h, expected %h", address, i, data[i*16 +: 16], tile_pixel(r, c));
        errors++;
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      bresp   <= 2'b00;
    end else begin
      if (awvalid && awready) begin
        if (awaddr[4:0] != 5'd0 || awlen > 8'd2 || awsize != 3'b101 || awburst != 2'b01
            || awid != 4'h0 || awcache != 4'b0011 || awprot != 3'b000) begin
          $display("ERROR: bad AW addr=%h len=%0d", awaddr, awlen);
          errors++;
        end
        if ((awaddr % 4096) + (awlen + 1) * 32 > 4096) begin
          $display("ERROR: burst crosses 4 KiB addr=%h len=%0d", awaddr, awlen);
          errors++;
        end
        if (awlen < 2)
          splits++;
        aw_address.push_back(awaddr);
        aw_beats.push_back(awlen + 1);
        bursts++;
      end
      awready <= ($urandom % 100) < aw_percent;

      // Data may run ahead of its address, so beats are checked once the
      // address has arrived.
      if (wvalid && wready) begin
        w_total++;
        if (wstrb != 32'hFFFF_FFFF) begin
          $display("ERROR: WSTRB %h", wstrb);
          errors++;
        end
        if (aw_address.size() == 0) begin
          $display("ERROR: W beat with no address yet is not supported by this model");
          errors++;
        end else begin
          check_beat(aw_address[0] + 32 * w_beat, wdata);
          if (wlast != (w_beat == aw_beats[0] - 1)) begin
            $display("ERROR: WLAST %b on beat %0d of %0d", wlast, w_beat, aw_beats[0]);
            errors++;
          end
          if (wlast) begin
            void'(aw_address.pop_front());
            void'(aw_beats.pop_front());
            w_beat = 0;
            b_pending++;
          end else begin
            w_beat++;
          end
        end
      end
      wready <= (($urandom % 100) < w_percent) && (aw_address.size() > 1 || (aw_address.size() == 1 && !(awvalid && awready)) || aw_address.size() > 0);

      if (bvalid && bready) begin
        responses++;
        b_pending--;
      end
      if (!bready && rst_n && $time > 10) begin
        $display("ERROR: BREADY low");
        errors++;
      end
      if ((!bvalid || bready) && (b_pending - (bvalid && bready ? 1 : 0)) > (bvalid && !bready ? 1 : 0)
          && ($urandom % 4) == 0) begin
        bvalid <= 1'b1;
        bresp  <= (b_error != 0) ? 2'b10 : 2'b00;
      end else if (bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // Payload held while stalled
  logic         aw_held = 1'b0;
  logic [47:0]  held_aw;
  logic         w_held = 1'b0;
  logic [256:0] held_w;

  always @(posedge clk) begin
    if (rst_n) begin
      if (aw_held && (!awvalid || {awaddr, awlen} !== held_aw)) begin
        $display("ERROR: AW changed while stalled");
        errors++;
      end
      if (w_held && (!wvalid || {wlast, wdata} !== held_w)) begin
        $display("ERROR: W beat changed while stalled");
        errors++;
      end
    end
    aw_held <= rst_n && awvalid && !awready;
    held_aw <= {awaddr, awlen};
    w_held  <= rst_n && wvalid && !wready;
    held_w  <= {wlast, wdata};
  end

  // ----------------------------------------------------------------------------
  // Detector model
  // ----------------------------------------------------------------------------

  int           det_beats = 0;
  logic         det_held = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  logic [13:0]  held_side;

  always @(posedge clk) begin
    if (rst_n) begin
      if (det_held && (!det_valid || det_data !== held_data || det_last !== held_last
                       || {det_level, det_tile} !== held_side)) begin
        $display("ERROR: detector beat changed while stalled");
        errors++;
      end
      if (det_valid && det_ready) begin
        int row;
        int column;
        row    = det_beats / 6 + 8;
        column = 8 * (det_beats % 6) + 8;
        for (int i = 0; i < 8; i++) begin
          if (det_data[i*16 +: 16] !== tile_pixel(row, column + i)) begin
            $display("ERROR: detector beat %0d pixel %0d is %h, expected %h",
                     det_beats, i, det_data[i*16 +: 16], tile_pixel(row, column + i));
            errors++;
            break;
          end
        end
        if (det_last != (det_beats == 287) || det_level != level
            || det_tile != 10'(int'(ty) * int'(tiles_x) + int'(tx))) begin
          $display("ERROR: detector beat %0d last %b level %0d tile %0d", det_beats, det_last, det_level, det_tile);
          errors++;
        end
        det_beats++;
      end
      det_held  <= det_valid && !det_ready;
      held_data <= det_data;
      held_last <= det_last;
      held_side <= {det_level, det_tile};
      det_ready <= ($urandom % 100) < det_percent;
    end else begin
      det_ready <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  task automatic write_core(input int tile_x, input int tile_y, input int tile_level);
    int cycles;
    int free_cycle;
    det_beats = 0;
    w_total   = 0;
    tx    = 6'(tile_x);
    ty    = 5'(tile_y);
    level = 4'(tile_level);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    free_cycle = -1;
    while (!core_done && cycles < 20000) begin
      @(posedge clk);
      cycles++;
      if (buffer_free)
        free_cycle = cycles;
    end
    if (!core_done || free_cycle < 0) begin
      $display("ERROR: core (%0d, %0d) done %b, buffer free at %0d", tile_x, tile_y, core_done, free_cycle);
      errors++;
    end
    while (!writes_idle && cycles < 40000) begin
      @(posedge clk);
      cycles++;
    end
    if (bursts != responses || det_beats != 288 || w_total != 144) begin
      $display("ERROR: %0d bursts, %0d responses, %0d W beats, %0d detector beats",
               bursts, responses, w_total, det_beats);
      errors++;
    end
    $display("core (%0d, %0d) level %0d: buffer free at %0d, idle at %0d cycles",
             tile_x, tile_y, tile_level, free_cycle, cycles);
  endtask

  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1;

    tiles_x = 6'd40;
    base    = 40'h00_0000_0000;
    stride  = 24'd3840;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    write_core(0, 0, 0);
    write_core(2, 1, 3);
    write_core(39, 24, 15);

    aw_percent  = 30;
    w_percent   = 50;
    det_percent = 40;
    write_core(21, 7, 1);
    write_core(5, 18, 2);

    base   = 40'h3F_0000_0FA0;
    stride = 24'd4064;
    write_core(13, 3, 5);
    aw_percent  = 100;
    w_percent   = 100;
    det_percent = 20;
    write_core(30, 11, 6);

    b_error = 1;
    write_core(1, 1, 7);
    repeat (8) @(posedge clk);
    b_error = 0;

    if (axi_errors == 0) begin
      $display("ERROR: BRESP errors were not flagged");
      errors++;
    end
    if (splits == 0) begin
      $display("ERROR: no burst was split at 4 KiB");
      errors++;
    end
    $display("%0d split bursts", splits);
    if (errors == 0)
      $display("PASS writer_tb");
    else
      $display("FAIL writer_tb: %0d errors", errors);
    $finish;
  end

endmodule
