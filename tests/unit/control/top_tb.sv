// ============================================================================
// top_tb.sv
// Smoke run of adonara_fed on small planes
// ============================================================================

`timescale 1ns/1ps

module top_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.4545 core_clk = !core_clk;
  always #5 reg_clk = !reg_clk;

  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic [3:0]   axi_rd_arid;
  logic [3:0]   axi_rd_arcache;
  logic [2:0]   axi_rd_arprot;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [255:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic [3:0]   axi_wr_awid;
  logic [3:0]   axi_wr_awcache;
  logic [2:0]   axi_wr_awprot;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [255:0] axi_wr_wdata;
  logic [31:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic [1:0]   axi_wr_bresp;
  logic         det_valid;
  logic         det_ready;
  logic [127:0] det_data;
  logic         det_last;
  logic [3:0]   det_level;
  logic [9:0]   det_tile;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [15:0]  scan_out;

  adonara_fed dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arsize  (axi_rd_arsize),
    .axi_rd_arburst (axi_rd_arburst),
    .axi_rd_arid    (axi_rd_arid),
    .axi_rd_arcache (axi_rd_arcache),
    .axi_rd_arprot  (axi_rd_arprot),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_rd_rid     (4'h0),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awsize  (axi_wr_awsize),
    .axi_wr_awburst (axi_wr_awburst),
    .axi_wr_awid    (axi_wr_awid),
    .axi_wr_awcache (axi_wr_awcache),
    .axi_wr_awprot  (axi_wr_awprot),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .axi_wr_bresp   (axi_wr_bresp),
    .axi_wr_bid     (4'h0),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .det_last       (det_last),
    .det_level      (det_level),
    .det_tile       (det_tile),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq)
  );

  int errors = 0;

  // ----------------------------------------------------------------------------
  // Level store
  // ----------------------------------------------------------------------------

  logic [255:0] memory [longint];
  logic [39:0]  read_address [$];
  int           read_beats [$];
  int           read_beat = 0;
  logic [39:0]  write_address [$];
  int           write_beats [$];
  int           write_beat = 0;
  int           responses_owed = 0;
  int           bursts_read = 0;
  int           bursts_written = 0;

  function automatic logic [255:0] fetch(input logic [39:0] address);
    if (memory.exists(longint'(address >> 5)))
      return memory[longint'(address >> 5)];
    return {8{32'(address) * 32'h9E37_79B9}};
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_rd_arready <= 1'b0;
      axi_rd_rvalid  <= 1'b0;
      axi_wr_awready <= 1'b0;
      axi_wr_wready  <= 1'b0;
      axi_wr_bvalid  <= 1'b0;
      read_address.delete();
      read_beats.delete();
      write_address.delete();
      write_beats.delete();
      read_beat      = 0;
      write_beat     = 0;
      responses_owed = 0;
    end else begin
      if (axi_rd_arvalid && axi_rd_arready) begin
        if ((axi_rd_araddr % 4096) + (axi_rd_arlen + 1) * 32 > 4096) begin
          $display("ERROR: read burst crosses 4 KiB at %h", axi_rd_araddr);
          errors++;
        end
        read_address.push_back(axi_rd_araddr);
        read_beats.push_back(axi_rd_arlen + 1);
        bursts_read++;
      end
      axi_rd_arready <= ($urandom % 4) != 0;

      if (axi_rd_rvalid && axi_rd_rready) begin
        if (axi_rd_rlast) begin
          void'(read_address.pop_front());
          void'(read_beats.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if ((!axi_rd_rvalid || axi_rd_rready) && read_address.size() > 0 && ($urandom % 3) != 0) begin
        axi_rd_rvalid <= 1'b1;
        axi_rd_rdata  <= fetch(read_address[0] + 40'(32 * read_beat));
        axi_rd_rlast  <= read_beat == read_beats[0] - 1;
        axi_rd_rresp  <= 2'b00;
      end else if (axi_rd_rready) begin
        axi_rd_rvalid <= 1'b0;
      end

      if (axi_wr_awvalid && axi_wr_awready) begin
        if ((axi_wr_awaddr % 4096) + (axi_wr_awlen + 1) * 32 > 4096) begin
          $display("ERROR: write burst crosses 4 KiB at %h", axi_wr_awaddr);
          errors++;
        end
        write_address.push_back(axi_wr_awaddr);
        write_beats.push_back(axi_wr_awlen + 1);
        bursts_written++;
      end
      axi_wr_awready <= ($urandom % 3) != 0;

      if (axi_wr_wvalid && axi_wr_wready) begin
        memory[longint'((write_address[0] + 40'(32 * write_beat)) >> 5)] = axi_wr_wdata;
        if (axi_wr_wlast != (write_beat == write_beats[0] - 1)) begin
          $display("ERROR: WLAST framing at %h", write_address[0]);
          errors++;
        end
        if (axi_wr_wlast) begin
          void'(write_address.pop_front());
          void'(write_beats.pop_front());
          write_beat = 0;
          responses_owed++;
        end else begin
          write_beat++;
        end
      end
      axi_wr_wready <= (write_address.size() > 0) && ($urandom % 4) != 0;

      if (axi_wr_bvalid && axi_wr_bready)
        responses_owed--;
      if ((!axi_wr_bvalid || axi_wr_bready) && responses_owed > ((axi_wr_bvalid && axi_wr_bready) ? 1 : 0)
          && ($urandom % 5) == 0) begin
        axi_wr_bvalid <= 1'b1;
        axi_wr_bresp  <= 2'b00;
      end else if (axi_wr_bready) begin
        axi_wr_bvalid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Detector
  // ----------------------------------------------------------------------------

  int det_beat = 0;
  int cores = 0;
  int expected_level = 0;
  int expected_tile = 0;
  int plan_tiles = 1;

  always @(posedge core_clk) begin
    det_ready <= core_rst_n && (($urandom % 3) != 0);
    if (core_rst_n && det_valid && det_ready) begin
      if (int'(det_level) != expected_level || int'(det_tile) != expected_tile
          || det_last != (det_beat == 287) || $isunknown(det_data)) begin
        $display("ERROR: detector beat %0d of core %0d: level %0d tile %0d last %b", det_beat, cores,
                 det_level, det_tile, det_last);
        errors++;
      end
      if (det_beat == 287) begin
        det_beat = 0;
        cores++;
        expected_tile++;
        if (expected_tile == plan_tiles) begin
          expected_tile = 0;
          expected_level++;
        end
      end else begin
        det_beat++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Host
  // ----------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int cycles;
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 200);
    if (!reg_ack) begin
      $display("ERROR: no acknowledge for address %h", address);
      errors++;
    end
    result = reg_rdata;
    reg_req <= 1'b0;
    do
      @(posedge reg_clk);
    while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic run(input int columns, input int rows, input int levels);
    logic [31:0] status;
    logic [31:0] pass_cycles;
    int          polls;
    det_beat       = 0;
    cores          = 0;
    expected_level = 0;
    expected_tile  = 0;
    plan_tiles     = columns * rows;
    bursts_written = 0;
    bursts_read    = 0;
    reg_write(8'h03, {19'h0, 5'(rows), 2'b00, 6'(columns)});
    reg_write(8'h04, 32'(levels));
    reg_write(8'h05, 32'd4000);
    reg_write(8'h06, 32'h0000_0FE0);
    reg_write(8'h07, 32'h01);
    reg_write(8'h08, 32'h0080_0000);
    reg_write(8'h09, 32'h01);
    for (int l = 0; l < levels; l++) begin
      reg_write(8'h10 + 8'(l), 32'h0100 + 32'(l));
      reg_write(8'h20 + 8'(l), 32'(5 - l % 2));
      for (int s = 0; s < 5; s++)
        reg_write(8'h40 + 8'(8 * l + s), 32'h0200 + 32'(s));
    end
    reg_write(8'h02, 32'h2);
    reg_write(8'h00, 32'h1);

    polls = 0;
    while (!reg_irq && polls < 200000) begin
      @(posedge reg_clk);
      polls++;
    end
    reg_access(1'b0, 8'h01, 32'h0, status);
    reg_access(1'b0, 8'h0A, 32'h0, pass_cycles);
    if (status[4:0] != 5'b00010 || cores != columns * rows * levels || det_beat != 0
        || responses_owed != 0 || $isunknown(status)) begin
      $display("ERROR: run %0dx%0d ended with status %h, %0d cores", columns, rows, status, cores);
      errors++;
    end
    $display("run %0dx%0d, %0d levels: %0d cores, %0d read bursts, %0d write bursts, last pass %0d cycles",
             columns, rows, levels, cores, bursts_read, bursts_written, pass_cycles);
    reg_write(8'h01, 32'h2);
  endtask

  // Every control output is known and quiet once the resets have passed
  task automatic check_quiet(input string when);
    if ($isunknown({axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_bready,
                    det_valid, reg_ack, reg_irq})
        || axi_rd_arvalid || axi_wr_awvalid || axi_wr_wvalid || det_valid || reg_ack) begin
      $display("ERROR: ports not quiet %s", when);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge reg_clk);
    check_quiet("in reset");
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (2) @(posedge reg_clk);
    check_quiet("after reset");

    run(1, 1, 3);
    run(2, 2, 2);

    if (errors == 0)
      $display("PASS top_tb");
    else
      $display("FAIL top_tb: %0d errors", errors);
    $finish;
  end

  // Unit handshakes, printed with +trace
  always @(posedge core_clk) begin
    if ($test$plusargs("trace")) begin
      if (dut.load_start)  $display("%t load start (%0d, %0d) into L%0d", $time, dut.load_tx, dut.load_ty, dut.load_buf);
      if (dut.load_done)   $display("%t load done", $time);
      if (dut.cond_start)  $display("%t conductance start on L%0d", $time, dut.cond_buf);
      if (dut.cond_done)   $display("%t conductance done", $time);
      if (dut.upd_start)   $display("%t substep start L%0d to L%0d", $time, dut.upd_src_buf, dut.upd_dst_buf);
      if (dut.upd_done)    $display("%t substep done", $time);
      if (dut.drain_start) $display("%t drain start L%0d", $time, dut.drain_buf);
      if (dut.core_done)   $display("%t core done", $time);
    end
  end

  initial begin
    #2000000;
    $display("writer: active %b addressing %b reading %b queued %0d w_finished %b det_finished %b det beats %0d, aw queue %0d",
             dut.writer.active, dut.writer.addressing, dut.writer.reading, dut.writer.queued,
             dut.writer.w_finished, dut.writer.det_finished, det_beat, write_address.size());
    $display("FAIL top_tb: timeout");
    $finish;
  end

endmodule
