// ============================================================================
// sequencer_tb.sv
// Register port, sequencer and schedule against unit stubs
// ============================================================================

`timescale 1ns/1ps

module sequencer_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.4545 core_clk = !core_clk;
  always #5 reg_clk = !reg_clk;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        core_rst_sync_n;
  logic        reg_rst_sync_n;
  logic        request;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_irq;

  logic        cond_start;
  logic [15:0] inv_k2;
  logic        cond_done = 1'b0;
  logic        upd_start;
  logic [15:0] step;
  logic [3:0]  border;
  logic        upd_done = 1'b0;
  logic        load_start;
  logic [5:0]  load_tx;
  logic [4:0]  load_ty;
  logic [39:0] load_base;
  logic        load_done = 1'b0;
  logic        drain_start;
  logic [5:0]  drain_tx;
  logic [4:0]  drain_ty;
  logic [3:0]  drain_level;
  logic [39:0] drain_base;
  logic        buffer_free = 1'b0;
  logic        core_done = 1'b0;
  logic        writes_idle = 1'b1;
  logic [5:0]  tiles_x;
  logic [4:0]  tiles_y;
  logic [23:0] stride;
  logic [1:0]  cond_buf;
  logic [1:0]  upd_src_buf;
  logic [1:0]  upd_dst_buf;
  logic [1:0]  load_buf;
  logic [1:0]  drain_buf;
  logic        axi_err_pulse = 1'b0;

  reset_sync core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .test_mode (1'b0),
    .rst_n     (reg_rst_sync_n)
  );

  reg_port port (
    .clk           (reg_clk),
    .rst_n         (reg_rst_sync_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_irq      (core_irq)
  );

  sequencer #(
    .UPDATE_LANES (8)
  ) dut (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (1'b0),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_irq      (core_irq),
    .cond_start    (cond_start),
    .inv_k2        (inv_k2),
    .cond_done     (cond_done),
    .upd_start     (upd_start),
    .step          (step),
    .border        (border),
    .upd_done      (upd_done),
    .load_start    (load_start),
    .load_tx       (load_tx),
    .load_ty       (load_ty),
    .load_base     (load_base),
    .load_done     (load_done),
    .load_axi_err  (axi_err_pulse),
    .drain_start   (drain_start),
    .drain_tx      (drain_tx),
    .drain_ty      (drain_ty),
    .drain_level   (drain_level),
    .drain_base    (drain_base),
    .buffer_free   (buffer_free),
    .core_done     (core_done),
    .writes_idle   (writes_idle),
    .drain_axi_err (1'b0),
    .tiles_x       (tiles_x),
    .tiles_y       (tiles_y),
    .stride        (stride),
    .cond_buf      (cond_buf),
    .upd_src_buf   (upd_src_buf),
    .upd_dst_buf   (upd_dst_buf),
    .load_buf      (load_buf),
    .drain_buf     (drain_buf),
    .conflict      (1'b0)
  );

  int errors = 0;

  // ----------------------------------------------------------------------------
  // Host side of the register port
  // ----------------------------------------------------------------------------

  int last_access_cycles;
  int check_irq_low_at_ack = 0;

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
    if (check_irq_low_at_ack != 0 && reg_irq) begin
      $display("ERROR: reg_irq still high when reg_ack rose");
      errors++;
    end
    last_access_cycles = cycles;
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

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      $display("ERROR: %s: register %h reads %h, expected %h", what, address, value, expected);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Unit stubs and buffer scoreboard
  // ----------------------------------------------------------------------------

  typedef enum int {EMPTY, WINDOW, WORK, RESULT, DRAINED} buffer_state_t;

  buffer_state_t buffer_state [3];
  int            buffer_tile [3];
  int            buffer_level [3];
  int            buffer_substeps [3];

  int plan_tiles_x;
  int plan_tiles_y;
  int plan_levels;
  int plan_substeps [16];
  int plan_inv_k2 [16];
  int plan_step [16][5];

  int load_count;
  int load_countdown;
  int loading_buf;
  int loading_tile;
  int loading_level;
  int pass_count;
  int pass_substep;
  int cond_countdown;
  int upd_countdown;
  int drain_count;
  int drain_countdown;
  int free_countdown;
  int idle_countdown;
  int writer_slow = 0;
  int drain_latency;
  int most_drain_latency;
  int result_waiting;
  int cores_done;

  function automatic int pass_level_of(input int index);
    return index / (plan_tiles_x * plan_tiles_y);
  endfunction

  function automatic int pass_tile_of(input int index);
    return index % (plan_tiles_x * plan_tiles_y);
  endfunction

  task automatic clear_scoreboard();
    for (int b = 0; b < 3; b++)
      buffer_state[b] = EMPTY;
    load_count      = 0;
    load_countdown  = 0;
    pass_count      = 0;
    pass_substep    = 0;
    cond_countdown  = 0;
    upd_countdown   = 0;
    drain_count     = 0;
    drain_countdown = 0;
    free_countdown  = 0;
    idle_countdown  = 0;
    cores_done      = 0;
    result_waiting  = 0;
    most_drain_latency = 0;
  endtask

  always @(posedge core_clk) begin
    load_done   <= 1'b0;
    cond_done   <= 1'b0;
    upd_done    <= 1'b0;
    buffer_free <= 1'b0;
    core_done   <= 1'b0;

    if (!core_rst_sync_n) begin
      load_countdown  = 0;
      cond_countdown  = 0;
      upd_countdown   = 0;
      drain_countdown = 0;
      free_countdown  = 0;
      idle_countdown  = 0;
      writes_idle    <= 1'b1;
    end else begin
      // Loader
      if (load_start) begin
        int tile;
        int level;
        tile  = load_count % (plan_tiles_x * plan_tiles_y);
        level = load_count / (plan_tiles_x * plan_tiles_y);
        if (int'(load_tx) != tile % plan_tiles_x || int'(load_ty) != tile / plan_tiles_x
            || load_base != ((level % 2 == 0) ? 40'h11_0000_0000 : 40'h22_0000_0000)) begin
          $display("ERROR: load %0d of tile (%0d, %0d) base %h", load_count, load_tx, load_ty, load_base);
          errors++;
        end
        if (buffer_state[load_buf] == WINDOW || buffer_state[load_buf] == WORK || buffer_state[load_buf] == RESULT) begin
          $display("ERROR: load %0d into buffer %0d in state %0d", load_count, load_buf, buffer_state[load_buf]);
          errors++;
        end
        if (tile == 0 && level > 0 && (cores_done != load_count || !writes_idle)) begin
          $display("ERROR: level %0d loaded with %0d of %0d cores written", level, cores_done, load_count);
          errors++;
        end
        loading_buf    = load_buf;
        loading_tile   = tile;
        loading_level  = level;
        load_countdown = 40 + $urandom % 400;
        load_count++;
      end
      if (load_countdown > 0) begin
        load_countdown--;
        if (load_countdown == 0) begin
          load_done <= 1'b1;
          buffer_state[loading_buf]  = WINDOW;
          buffer_tile[loading_buf]   = loading_tile;
          buffer_level[loading_buf]  = loading_level;
        end
      end

      // Conductance engine
      if (cond_start) begin
        int level;
        level = pass_level_of(pass_count);
        if (buffer_state[cond_buf] != WINDOW || buffer_tile[cond_buf] != pass_tile_of(pass_count)
            || buffer_level[cond_buf] != level || int'(inv_k2) != plan_inv_k2[level]) begin
          $display("ERROR: pass %0d conductance on buffer %0d state %0d inv_k2 %h", pass_count, cond_buf,
                   buffer_state[cond_buf], inv_k2);
          errors++;
        end
        if (border != {pass_tile_of(pass_count) / plan_tiles_x == plan_tiles_y - 1,
                       pass_tile_of(pass_count) / plan_tiles_x == 0,
                       pass_tile_of(pass_count) % plan_tiles_x == plan_tiles_x - 1,
                       pass_tile_of(pass_count) % plan_tiles_x == 0}) begin
          $display("ERROR: pass %0d border %b", pass_count, border);
          errors++;
        end
        buffer_state[cond_buf]    = WORK;
        buffer_substeps[cond_buf] = 0;
        pass_substep   = 0;
        cond_countdown = 30 + $urandom % 60;
      end
      if (cond_countdown > 0) begin
        cond_countdown--;
        if (cond_countdown == 0) begin
          cond_done <= 1'b1;
          if (plan_substeps[pass_level_of(pass_count)] == 0)
            finish_pass(cond_buf, cond_buf);
        end
      end

      // Update engine
      if (upd_start) begin
        int level;
        level = pass_level_of(pass_count);
        if (buffer_state[upd_src_buf] != WORK || buffer_substeps[upd_src_buf] != pass_substep
            || upd_dst_buf == upd_src_buf
            || buffer_state[upd_dst_buf] == WINDOW || buffer_state[upd_dst_buf] == RESULT
            || int'(step) != plan_step[level][pass_substep]) begin
          $display("ERROR: pass %0d substep %0d from %0d to %0d step %h", pass_count, pass_substep,
                   upd_src_buf, upd_dst_buf, step);
          errors++;
        end
        upd_countdown = 20 + $urandom % 40;
      end
      if (upd_countdown > 0) begin
        upd_countdown--;
        if (upd_countdown == 0) begin
          upd_done <= 1'b1;
          buffer_state[upd_dst_buf]    = WORK;
          buffer_substeps[upd_dst_buf] = pass_substep + 1;
          pass_substep++;
          if (pass_substep == plan_substeps[pass_level_of(pass_count)])
            finish_pass(upd_dst_buf, upd_src_buf);
        end
      end

      // Writer
      if (result_waiting != 0)
        drain_latency++;
      if (drain_start) begin
        if (buffer_state[drain_buf] != RESULT || buffer_tile[drain_buf] != pass_tile_of(drain_count)
            || buffer_level[drain_buf] != pass_level_of(drain_count)
            || int'(drain_tx) != pass_tile_of(drain_count) % plan_tiles_x
            || int'(drain_ty) != pass_tile_of(drain_count) / plan_tiles_x
            || int'(drain_level) != pass_level_of(drain_count)
            || drain_base != ((drain_level[0] == 1'b0) ? 40'h22_0000_0000 : 40'h11_0000_0000)) begin
          $display("ERROR: drain %0d from buffer %0d state %0d tile (%0d, %0d) level %0d", drain_count,
                   drain_buf, buffer_state[drain_buf], drain_tx, drain_ty, drain_level);
          errors++;
        end
        if (drain_latency > most_drain_latency)
          most_drain_latency = drain_latency;
        result_waiting--;
        drain_latency   = 0;
        free_countdown  = 150 + $urandom % 100;
        drain_countdown = free_countdown + 10 + ((writer_slow != 0) ? 5000 : $urandom % 50);
        idle_countdown  = 0;
        writes_idle    <= 1'b0;
        drain_count++;
      end
      if (free_countdown > 0) begin
        free_countdown--;
        if (free_countdown == 0) begin
          buffer_free <= 1'b1;
          buffer_state[drain_buf] = DRAINED;
        end
      end
      if (drain_countdown > 0) begin
        drain_countdown--;
        if (drain_countdown == 0) begin
          core_done <= 1'b1;
          cores_done++;
          idle_countdown = 1 + $urandom % 80;
        end
      end
      if (idle_countdown > 0) begin
        idle_countdown--;
        if (idle_countdown == 0)
          writes_idle <= 1'b1;
      end
    end
  end

  task automatic finish_pass(input int result, input int other);
    if (other != result)
      buffer_state[other] = EMPTY;
    buffer_state[result] = RESULT;
    buffer_level[result] = pass_level_of(pass_count);
    buffer_tile[result]  = pass_tile_of(pass_count);
    if (result_waiting == 0)
      drain_latency = 0;
    result_waiting++;
    pass_count++;
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  task automatic program_and_run(input int columns, input int rows, input int levels, input int slow);
    logic [31:0] status;
    int          cycles;
    clear_scoreboard();
    writer_slow  = slow;
    plan_tiles_x = columns;
    plan_tiles_y = rows;
    plan_levels  = levels;
    reg_write(8'h03, {19'h0, 5'(rows), 2'b00, 6'(columns)});
    reg_write(8'h04, 32'(levels));
    reg_write(8'h05, 32'd3840);
    reg_write(8'h06, 32'h0000_0000);
    reg_write(8'h07, 32'h11);
    reg_write(8'h08, 32'h0000_0000);
    reg_write(8'h09, 32'h22);
    for (int l = 0; l < levels; l++) begin
      plan_substeps[l] = 1 + (l * 3 + columns) % 5;
      plan_inv_k2[l]   = 16'h1000 + l * 16'h111;
      reg_write(8'h10 + 8'(l), 32'(plan_inv_k2[l]));
      reg_write(8'h20 + 8'(l), 32'(plan_substeps[l]));
      for (int s = 0; s < 5; s++) begin
        plan_step[l][s] = 16'h0400 + l * 16 + s;
        reg_write(8'h40 + 8'(8 * l + s), 32'(plan_step[l][s]));
      end
    end
    reg_write(8'h01, 32'h2);
    reg_write(8'h00, 32'h1);
    reg_expect(8'h01, 32'h1, "BUSY after START");

    // Locked while busy
    reg_write(8'h04, 32'd2);
    reg_write(8'h00, 32'h1);
    reg_expect(8'h01, 32'h9, "REJECT while busy");
    reg_expect(8'h04, 32'(levels), "LEVELS locked while busy");
    reg_write(8'h01, 32'h8);

    cycles = 0;
    do begin
      reg_access(1'b0, 8'h01, 32'h0, status);
      cycles++;
    end while (status[0] && cycles < 20000);
    if (status[1:0] != 2'b10 || pass_count != columns * rows * levels || cores_done != pass_count
        || load_count != pass_count) begin
      $display("ERROR: run ended with status %h after %0d loads, %0d passes, %0d cores",
               status, load_count, pass_count, cores_done);
      errors++;
    end
    $display("run %0dx%0d, %0d levels: %0d passes, longest wait for the writer %0d cycles",
             columns, rows, levels, pass_count, most_drain_latency);
  endtask

  initial begin
    logic [31:0] value;

    // Both resets from power-up
    repeat (6) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (2) @(posedge reg_clk);

    // Reset values
    reg_expect(8'h01, 32'h0, "STATUS after reset");
    reg_expect(8'h03, 32'h0, "GEOMETRY after reset");
    reg_expect(8'h0C, 32'h8, "CONFIG");
    reg_expect(8'h33, 32'h0, "unmapped address");
    $display("register read took %0d reg_clk cycles", last_access_cycles);

    // Writes and range rules
    reg_write(8'h03, 32'h0000_1928);
    reg_expect(8'h03, 32'h0000_1928, "GEOMETRY 40x25");
    reg_write(8'h03, 32'h0000_1929);
    reg_expect(8'h01, 32'h8, "REJECT on TILES_X 41");
    reg_expect(8'h03, 32'h0000_1928, "GEOMETRY after reject");
    reg_write(8'h01, 32'h8);
    reg_expect(8'h01, 32'h0, "REJECT cleared");
    reg_write(8'h05, 32'h0000_0F10);
    reg_write(8'h06, 32'h0000_0004);
    reg_write(8'h24, 32'h6);
    reg_write(8'h45, 32'h1);
    reg_expect(8'h01, 32'h8, "REJECT on stride, base, substeps and step");
    reg_expect(8'h05, 32'h0, "STRIDE after reject");
    reg_write(8'h4C, 32'hBEEF);
    reg_expect(8'h4C, 32'hBEEF, "STEP[1][4]");
    reg_write(8'hBC, 32'h1234_CAFE);
    reg_expect(8'hBC, 32'hCAFE, "STEP[15][4]");
    reg_write(8'h1F, 32'hFFFF_7777);
    reg_expect(8'h1F, 32'h7777, "INV_K2[15]");

    // Clearing the last interrupt source drops reg_irq before reg_ack
    reg_write(8'h02, 32'h8);
    if (!reg_irq) begin
      repeat (4) @(posedge reg_clk);
      if (!reg_irq) begin
        $display("ERROR: REJECT interrupt not raised");
        errors++;
      end
    end
    check_irq_low_at_ack = 1;
    reg_write(8'h01, 32'h8);
    check_irq_low_at_ack = 0;

    // Runs, with the writer slow enough to queue two results
    program_and_run(3, 2, 3, 0);
    program_and_run(1, 1, 4, 0);
    program_and_run(2, 2, 2, 1);
    reg_expect(8'h01, 32'h2, "DONE after runs");
    reg_access(1'b0, 8'h0A, 32'h0, value);
    if (value == 0) begin
      $display("ERROR: PASS_CYCLES is 0");
      errors++;
    end
    reg_write(8'h02, 32'h2);
    repeat (4) @(posedge reg_clk);
    if (!reg_irq) begin
      $display("ERROR: DONE interrupt not raised");
      errors++;
    end
    check_irq_low_at_ack = 1;
    reg_write(8'h01, 32'h2);
    check_irq_low_at_ack = 0;

    // Core reset with a write in flight: the port holds it and the core
    // performs it after its reset ends.
    fork
      reg_write(8'h04, 32'd7);
      begin
        repeat (2) @(posedge reg_clk);
        core_rst_n = 1'b0;
        repeat (5) @(posedge reg_clk);
        core_rst_n = 1'b1;
      end
    join
    reg_expect(8'h04, 32'd7, "write held through a core reset");
    reg_expect(8'h03, 32'h0, "GEOMETRY cleared by the core reset");

    // Register port reset in the middle of an access, then an access in the
    // first cycle after it ends.
    fork
      begin
        @(posedge reg_clk);
        reg_req   <= 1'b1;
        reg_we    <= 1'b1;
        reg_addr  <= 8'h02;
        reg_wdata <= 32'h4;
        repeat (3) @(posedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req  <= 1'b0;
        repeat (4) @(posedge reg_clk);
        if (reg_ack) begin
          $display("ERROR: reg_ack high in reset");
          errors++;
        end
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
      end
    join
    reg_write(8'h02, 32'h6);
    reg_expect(8'h02, 32'h6, "access right after a register port reset");

    // Core reset at its minimum length, then an access in the first cycle
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (45) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    reg_expect(8'h02, 32'h0, "IRQ_EN after a core reset");

    // Core reset while the acknowledge of a read is on its way
    reg_write(8'h02, 32'h6);
    fork
      begin
        reg_access(1'b0, 8'h02, 32'h0, value);
        if (value !== 32'h6) begin
          $display("ERROR: read overlapping a core reset returned %h", value);
          errors++;
        end
      end
      begin
        @(posedge core_ack);
        core_rst_n = 1'b0;
        repeat (50) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    reg_expect(8'h02, 32'h0, "IRQ_EN cleared by the core reset");

    // Degenerate run with LEVELS at its reset value ends at once
    reg_write(8'h00, 32'h1);
    repeat (4) @(posedge reg_clk);
    reg_expect(8'h01, 32'h2, "empty run");

    if (errors == 0)
      $display("PASS sequencer_tb");
    else
      $display("FAIL sequencer_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL sequencer_tb: timeout");
    $finish;
  end

endmodule
