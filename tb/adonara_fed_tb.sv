// ==============================================================================
// adonara_fed_tb.sv
// Self-checking top-level testbench of adonara_fed
// ==============================================================================

`timescale 1ns/1ps

module adonara_fed_tb;

  // ----------------------------------------------------------------------------
  // Register map and limits
  // ----------------------------------------------------------------------------

  localparam logic [7:0]  CTRL           = 8'h00;
  localparam logic [7:0]  STATUS         = 8'h01;
  localparam logic [7:0]  IRQ_EN         = 8'h02;
  localparam logic [7:0]  GEOMETRY       = 8'h03;
  localparam logic [7:0]  LEVELS         = 8'h04;
  localparam logic [7:0]  STRIDE         = 8'h05;
  localparam logic [7:0]  PLANE_A_LO     = 8'h06;
  localparam logic [7:0]  PLANE_A_HI     = 8'h07;
  localparam logic [7:0]  PLANE_B_LO     = 8'h08;
  localparam logic [7:0]  PLANE_B_HI     = 8'h09;
  localparam logic [7:0]  PASS_CYCLES    = 8'h0A;
  localparam logic [7:0]  SUBSTEP_CYCLES = 8'h0B;
  localparam logic [7:0]  CONFIG         = 8'h0C;
  localparam logic [7:0]  INV_K2         = 8'h10;
  localparam logic [7:0]  SUBSTEPS       = 8'h20;
  localparam logic [7:0]  STEP           = 8'h40;
  localparam logic [7:0]  END_MARKER     = 8'hFF;

  localparam logic [31:0] BUSY           = 32'h01;
  localparam logic [31:0] DONE           = 32'h02;
  localparam logic [31:0] AXI_ERR        = 32'h04;
  localparam logic [31:0] REJECT         = 32'h08;
  localparam logic [31:0] CONFLICT       = 32'h10;
  localparam logic [31:0] STICKY         = DONE | AXI_ERR | REJECT | CONFLICT;

  localparam int          CORE_SIZE      = 48;
  localparam int          BEATS_PER_ROW  = 6;
  localparam int          LANES          = 8;
  localparam int          MAX_LEVELS     = 4;
  localparam int          MAX_PIXELS     = 11 * CORE_SIZE * CORE_SIZE;
  localparam int          MAX_PASS       = 4200;
  localparam int          ACCESS_TIMEOUT = 400;
  localparam int          LONG_STALL     = 5000;
  localparam real         REG_PERIOD_NS  = 10.0;
  localparam real         TEST_PERIOD_NS = 10.0;
  localparam real         WATCHDOG_NS    = 400000.0;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  real  period_ns  = 0.909;
  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;
  logic test_mode  = 1'b0;

  // Both clocks run at 10 ns in the test modes
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      real cycle_ns;
      real high_ns;
      cycle_ns = test_mode ? TEST_PERIOD_NS : period_ns;
      high_ns  = $floor(cycle_ns * 500.0) / 1000.0;
      #(cycle_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  always #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;

  longint unsigned core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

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
  logic [3:0]   axi_rd_rid;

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
  logic [3:0]   axi_wr_bid;

  logic         det_valid;
  logic         det_ready;
  logic [127:0] det_data;
  logic         det_last;
  logic [3:0]   det_level;
  logic [9:0]   det_tile;

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [7:0]   reg_addr  = '0;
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
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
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
    .axi_rd_rid     (axi_rd_rid),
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
    .axi_wr_bid     (axi_wr_bid),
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

  // ----------------------------------------------------------------------------
  // Far ends and monitors
  // ----------------------------------------------------------------------------

  int unsigned  seed               = 1;
  int unsigned  memory_stall       = 0;
  int unsigned  latency_min        = 10;
  int unsigned  latency_max        = 10;
  int unsigned  response_delay     = 0;
  int unsigned  read_error_period  = 0;
  int unsigned  write_error_period = 0;
  int unsigned  detector_stall     = 0;
  logic         single_burst       = 1'b0;
  logic         detector_blocked   = 1'b0;

  logic         core_quiet;
  logic         core_armed;
  logic         register_quiet;
  logic         register_armed;
  logic         commit_valid;
  logic [39:0]  commit_address;
  logic [255:0] commit_data;
  int unsigned  reads_pending;
  int unsigned  writes_pending;
  int unsigned  read_errors;
  int unsigned  write_errors;
  int unsigned  detector_beat;

  reset_window core_window (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .direct (test_mode),
    .quiet  (core_quiet),
    .armed  (core_armed)
  );

  reset_window register_window (
    .clk    (reg_clk),
    .rst_n  (reg_rst_n),
    .direct (test_mode),
    .quiet  (register_quiet),
    .armed  (register_armed)
  );

  axi_memory memory (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .quiet              (core_quiet),
    .armed              (core_armed),
    .seed               (seed),
    .stall_percent      (memory_stall),
    .latency_min        (latency_min),
    .latency_max        (latency_max),
    .response_delay     (response_delay),
    .read_error_period  (read_error_period),
    .write_error_period (write_error_period),
    .single_burst       (single_burst),
    .arvalid            (axi_rd_arvalid),
    .arready            (axi_rd_arready),
    .araddr             (axi_rd_araddr),
    .arlen              (axi_rd_arlen),
    .arsize             (axi_rd_arsize),
    .arburst            (axi_rd_arburst),
    .arid               (axi_rd_arid),
    .arcache            (axi_rd_arcache),
    .arprot             (axi_rd_arprot),
    .rvalid             (axi_rd_rvalid),
    .rready             (axi_rd_rready),
    .rdata              (axi_rd_rdata),
    .rresp              (axi_rd_rresp),
    .rlast              (axi_rd_rlast),
    .rid                (axi_rd_rid),
    .awvalid            (axi_wr_awvalid),
    .awready            (axi_wr_awready),
    .awaddr             (axi_wr_awaddr),
    .awlen              (axi_wr_awlen),
    .awsize             (axi_wr_awsize),
    .awburst            (axi_wr_awburst),
    .awid               (axi_wr_awid),
    .awcache            (axi_wr_awcache),
    .awprot             (axi_wr_awprot),
    .wvalid             (axi_wr_wvalid),
    .wready             (axi_wr_wready),
    .wdata              (axi_wr_wdata),
    .wstrb              (axi_wr_wstrb),
    .wlast              (axi_wr_wlast),
    .bvalid             (axi_wr_bvalid),
    .bready             (axi_wr_bready),
    .bresp              (axi_wr_bresp),
    .bid                (axi_wr_bid),
    .commit_valid       (commit_valid),
    .commit_address     (commit_address),
    .commit_data        (commit_data),
    .reads_pending      (reads_pending),
    .writes_pending     (writes_pending),
    .read_errors        (read_errors),
    .write_errors       (write_errors)
  );

  detector_sink detector (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .quiet         (core_quiet),
    .armed         (core_armed),
    .seed          (seed),
    .stall_percent (detector_stall),
    .blocked       (detector_blocked),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .det_last      (det_last),
    .det_level     (det_level),
    .det_tile      (det_tile),
    .beat_index    (detector_beat)
  );

  register_monitor register_check (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .quiet     (register_quiet),
    .armed     (register_armed),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq)
  );

  // ----------------------------------------------------------------------------
  // Failure and watchdog
  // ----------------------------------------------------------------------------

  task automatic fail(input string message);
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // ----------------------------------------------------------------------------
  // Register host
  // ----------------------------------------------------------------------------

  logic            irq_at_request;
  logic            irq_at_ack;
  longint unsigned ack_cycle;
  int              access_cycles;

  // Inputs change on the falling edge of reg_clk, half a period from the
  // sampling edge, and outputs are read there in the cycle they were set.
  // The request is held one cycle past the acknowledge, so that the port
  // is seen to hold reg_ack and reg_rdata while reg_req is high.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic completed);
    int cycles;
    completed = 1'b0;
    read_data = '0;

    @(negedge reg_clk);
    reg_req        = 1'b1;
    reg_we         = write;
    reg_addr       = address;
    reg_wdata      = data;
    irq_at_request = reg_irq;
    cycles         = 0;

    do begin
      @(negedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (cycles > ACCESS_TIMEOUT)
        fail($sformatf("no reg_ack for the access to %h", address));
    end while (!reg_ack);
    read_data  = reg_rdata;
    irq_at_ack = reg_irq;
    ack_cycle  = core_cycle;

    @(negedge reg_clk);
    cycles++;
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      return;
    end
    reg_req = 1'b0;

    do begin
      @(negedge reg_clk);
      cycles++;
      if (!reg_rst_n)
        return;
      if (cycles > 2 * ACCESS_TIMEOUT)
        fail($sformatf("reg_ack stays high after the access to %h", address));
    end while (reg_ack);
    access_cycles = cycles;
    completed     = 1'b1;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        completed;
    register_access(1'b1, address, data, ignored, completed);
    if (!completed)
      fail($sformatf("write to %h cut off by a register port reset", address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    logic completed;
    register_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %h cut off by a register port reset", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic expect_irq(input logic expected);
    repeat (2) @(negedge reg_clk);
    if (reg_irq !== expected)
      fail($sformatf("reg_irq is %b, expected %b", reg_irq, expected));
  endtask

  // ----------------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------------

  logic [39:0] case_registers  [0:255];
  logic [16:0] input_plane     [0:MAX_PIXELS-1];
  logic [16:0] expected_planes [0:MAX_LEVELS*MAX_PIXELS-1];
  int          tiles_x;
  int          tiles_y;
  int          tiles;
  int          levels;
  int          width;
  int          height;

  // Every entry starts above 16 bits, so a short file shows as a leftover.
  task automatic read_plane_file(input string file, input int first);
    for (int i = 0; i < MAX_PIXELS; i++)
      expected_planes[first + i] = 17'h10000;
    $readmemh(file, expected_planes, first);
    for (int i = 0; i < width * height; i++)
      if (expected_planes[first + i][16])
        fail($sformatf("%s has fewer than %0d pixels", file, width * height));
  endtask

  task automatic load_case(input string name);
    string folder;
    int    line;
    folder = {"tests/cases/", name};

    for (int i = 0; i < 256; i++)
      case_registers[i] = '1;
    $readmemh({folder, "/regs.hex"}, case_registers);
    tiles_x = 0;
    tiles_y = 0;
    levels  = 0;
    line    = 0;
    while (line < 256 && case_registers[line][39:32] != END_MARKER) begin
      if (case_registers[line][39:32] == GEOMETRY) begin
        tiles_x = int'(case_registers[line][5:0]);
        tiles_y = int'(case_registers[line][12:8]);
      end
      if (case_registers[line][39:32] == LEVELS)
        levels = int'(case_registers[line][4:0]);
      line++;
    end
    if (line == 256 || case_registers[line] != 40'hFF_0000_0000)
      fail({folder, "/regs.hex has no end marker"});
    tiles  = tiles_x * tiles_y;
    width  = CORE_SIZE * tiles_x;
    height = CORE_SIZE * tiles_y;
    if (tiles == 0 || levels == 0 || levels > MAX_LEVELS || width * height > MAX_PIXELS)
      fail($sformatf("%s: %0d x %0d tiles and %0d levels do not fit the bench", name, tiles_x, tiles_y, levels));

    read_plane_file({folder, "/plane_in.hex"}, 0);
    for (int i = 0; i < width * height; i++)
      input_plane[i] = expected_planes[i];
    for (int level = 0; level < levels; level++)
      read_plane_file($sformatf("%s/plane_out_%0d.hex", folder, level), level * MAX_PIXELS);
  endtask

  function automatic logic [31:0] case_register(input logic [7:0] address);
    for (int line = 0; line < 256 && case_registers[line][39:32] != END_MARKER; line++)
      if (case_registers[line][39:32] == address)
        return case_registers[line][31:0];
    return '0;
  endfunction

  function automatic logic [15:0] expected_pixel(input int level, input int column, input int row);
    return expected_planes[level * MAX_PIXELS + row * width + column][15:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Plane layout and programming
  // ----------------------------------------------------------------------------

  logic [39:0] plane_a;
  logic [39:0] plane_b;
  logic [23:0] stride;

  // A stride one beat wider than the rows moves each row's 4 KiB offset.
  task automatic default_layout();
    plane_a = 40'h12_3456_7800;
    plane_b = 40'h6D_CBA9_8000;
    stride  = 24'(2 * width + 32);
  endtask

  // Rows 4 KiB apart, starting one and two beats before a boundary, so the
  // rows of tile column 0 cross 4 KiB on both managers unless split.
  task automatic crossing_layout();
    plane_a = 40'hA5_8000_0FC0;
    plane_b = 40'h5A_8010_0FE0;
    stride  = 24'd4096;
  endtask

  bit              checking = 1'b0;
  int              next_core;
  int              write_counts [logic [34:0]];
  longint unsigned start_cycle;
  longint unsigned done_cycle;

  task automatic prepare_run();
    memory.erase();
    for (int row = 0; row < height; row++) begin
      for (int beat = 0; beat < width / 16; beat++) begin
        logic [255:0] data;
        for (int i = 0; i < 16; i++)
          data[16*i +: 16] = input_plane[row * width + 16 * beat + i][15:0];
        memory.preload(plane_a + 40'(row) * 40'(stride) + 40'(32 * beat), data);
      end
    end
    write_counts.delete();
    next_core = 0;
    checking  = 1'b1;
  endtask

  task automatic program_run(input logic [31:0] irq_enable);
    int line;
    register_write(STRIDE, 32'(stride));
    register_write(PLANE_A_LO, plane_a[31:0]);
    register_write(PLANE_A_HI, 32'(plane_a[39:32]));
    register_write(PLANE_B_LO, plane_b[31:0]);
    register_write(PLANE_B_HI, 32'(plane_b[39:32]));
    register_write(IRQ_EN, irq_enable);
    line = 0;
    while (case_registers[line][39:32] != END_MARKER) begin
      register_write(case_registers[line][39:32], case_registers[line][31:0]);
      line++;
    end
  endtask

  task automatic start_run();
    register_write(STATUS, STICKY);
    expect_register(STATUS, '0);
    register_write(CTRL, 32'h1);
    start_cycle = ack_cycle;
  endtask

  task automatic wait_for_irq(input string expected = "at the end of the run");
    int cycles;
    cycles = 0;
    while (!reg_irq) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 2000 * tiles * levels + 2000)
        fail({"no interrupt ", expected});
    end
    done_cycle = core_cycle;
  endtask

  task automatic wait_for_done(input logic [31:0] expected_status);
    logic [31:0] status;
    wait_for_irq();
    register_read(STATUS, status);
    if (status !== expected_status)
      fail($sformatf("STATUS %h at the end of the run, expected %h", status, expected_status));
  endtask

  // ----------------------------------------------------------------------------
  // Result checks
  // ----------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (core_rst_n && det_valid && det_ready)
      check_detector_beat();
    if (commit_valid)
      check_written_beat();
  end

  task automatic check_detector_beat();
    int level;
    int tile;
    int row;
    int column;
    if (!checking)
      fail("detector beat outside a run");
    level = int'(det_level);
    tile  = int'(det_tile);
    if (detector_beat == 0 && (next_core >= tiles * levels || level != next_core / tiles || tile != next_core % tiles))
      fail($sformatf("core of level %0d tile %0d arrived, expected core %0d of %0d", level, tile, next_core, tiles * levels));
    row    = CORE_SIZE * (tile / tiles_x) + int'(detector_beat) / BEATS_PER_ROW;
    column = CORE_SIZE * (tile % tiles_x) + 8 * (int'(detector_beat) % BEATS_PER_ROW);
    for (int i = 0; i < 8; i++) begin
      if (det_data[16*i +: 16] !== expected_pixel(level, column + i, row)) begin
        fail($sformatf("detector level %0d pixel (%0d, %0d) is %h, expected %h",
                       level, column + i, row, det_data[16*i +: 16], expected_pixel(level, column + i, row)));
        return;
      end
    end
    if (detector_beat == 287)
      next_core++;
  endtask

  // Level l writes plane B when l is even and plane A when it is odd, so the
  // n-th write of a beat belongs to level 2n or 2n + 1.
  task automatic check_written_beat();
    logic [39:0] base;
    logic [39:0] offset;
    int          plane_level;
    int          row;
    int          column;
    int          count;
    logic [34:0] key;
    if (!checking)
      fail("level store write outside a run");
    if (commit_address >= plane_b && commit_address < plane_b + 40'(height) * 40'(stride)) begin
      base        = plane_b;
      plane_level = 0;
    end else if (commit_address >= plane_a && commit_address < plane_a + 40'(height) * 40'(stride)) begin
      base        = plane_a;
      plane_level = 1;
    end else begin
      fail($sformatf("write at %h outside both planes", commit_address));
      return;
    end
    offset = commit_address - base;
    row    = int'(offset / 40'(stride));
    column = int'(offset % 40'(stride)) / 2;
    if (column + 16 > width) begin
      fail($sformatf("write at %h lies outside row %0d of the plane", commit_address, row));
      return;
    end
    key   = commit_address[39:5];
    count = write_counts.exists(key) ? write_counts[key] : 0;
    plane_level += 2 * count;
    if (plane_level >= levels) begin
      fail($sformatf("write at %h repeated, row %0d column %0d", commit_address, row, column));
      return;
    end
    for (int i = 0; i < 16; i++) begin
      if (commit_data[16*i +: 16] !== expected_pixel(plane_level, column + i, row)) begin
        fail($sformatf("level store level %0d pixel (%0d, %0d) is %h, expected %h",
                       plane_level, column + i, row, commit_data[16*i +: 16],
                       expected_pixel(plane_level, column + i, row)));
        return;
      end
    end
    write_counts[key] = count + 1;
  endtask

  task automatic check_plane(input logic [39:0] base, input int first_level);
    int expected_count;
    int last_level;
    expected_count = (levels - first_level + 1) / 2;
    last_level     = first_level + 2 * (expected_count - 1);
    for (int row = 0; row < height; row++) begin
      for (int beat = 0; beat < width / 16; beat++) begin
        logic [39:0]  address;
        logic [255:0] data;
        int           count;
        address = base + 40'(row) * 40'(stride) + 40'(32 * beat);
        count   = write_counts.exists(address[39:5]) ? write_counts[address[39:5]] : 0;
        if (count != expected_count) begin
          fail($sformatf("beat at %h written %0d times, expected %0d", address, count, expected_count));
          return;
        end
        if (expected_count > 0) begin
          data = memory.read_storage(address);
          for (int i = 0; i < 16; i++) begin
            if (data[16*i +: 16] !== expected_pixel(last_level, 16 * beat + i, row)) begin
              fail($sformatf("plane at %h holds %h at pixel (%0d, %0d), expected %h", base,
                             data[16*i +: 16], 16 * beat + i, row, expected_pixel(last_level, 16 * beat + i, row)));
              return;
            end
          end
        end
      end
    end
  endtask

  task automatic check_results();
    repeat (4) @(posedge core_clk);
    if (next_core != tiles * levels)
      fail($sformatf("%0d cores reached the detector, expected %0d", next_core, tiles * levels));
    if (detector_beat != 0)
      fail("a core was left unfinished on the detector stream");
    if (reads_pending != 0 || writes_pending != 0)
      fail($sformatf("%0d read and %0d write transfers still open at the end", reads_pending, writes_pending));
    check_plane(plane_b, 0);
    check_plane(plane_a, 1);
    checking = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  real core_reset_ns;

  task automatic wait_core_reset_end();
    repeat (2) @(posedge core_clk);
  endtask

  task automatic wait_register_reset_end();
    repeat (2) @(posedge reg_clk);
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(core_reset_ns);
    core_rst_n = 1'b1;
    wait_core_reset_end();
  endtask

  // Called on a falling edge of reg_clk, so four rising edges see the pin low.
  task automatic hold_register_reset();
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_register_reset_end();
  endtask

  task automatic pulse_register_reset();
    @(negedge reg_clk);
    hold_register_reset();
  endtask

  task automatic pulse_both_resets();
    @(negedge reg_clk);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    #(core_reset_ns);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    fork
      wait_core_reset_end();
      wait_register_reset_end();
    join
  endtask

  // Read bursts whose last beat was taken since the count was last cleared
  int unsigned read_bursts_done = 0;

  always @(posedge core_clk)
    if (core_rst_n && axi_rd_rvalid && axi_rd_rready && axi_rd_rlast)
      read_bursts_done++;

  // Traffic points for a reset, sampled on the falling edge because a task
  // resumed by the rising edge may already see that edge's updates
  task automatic wait_read_burst_middle();
    longint unsigned limit;
    limit = core_cycle + 100000;
    do begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail("no read burst to reset in");
    end while (!(axi_rd_rvalid && axi_rd_rready && !axi_rd_rlast));
  endtask

  task automatic wait_write_burst_middle();
    longint unsigned limit;
    limit = core_cycle + 100000;
    do begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail("no write burst to reset in");
    end while (!(axi_wr_wvalid && axi_wr_wready && !axi_wr_wlast));
  endtask

  task automatic wait_read_error();
    longint unsigned limit;
    limit = core_cycle + 100000;
    do begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail("no read error response to reset after");
    end while (!(axi_rd_rvalid && axi_rd_rready && axi_rd_rresp != 2'b00));
  endtask

  task automatic wait_register_ack();
    int cycles;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_TIMEOUT)
        fail("no reg_ack to reset in");
    end while (!reg_ack);
  endtask

  task automatic wait_detector_beat(input int beat);
    longint unsigned limit;
    limit = core_cycle + 100000;
    do begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail("no detector core to reset in");
    end while (!(det_valid && det_ready && detector_beat == beat));
  endtask

  // ----------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------

  task automatic run_case(input logic [31:0] expected_status);
    prepare_run();
    program_run(DONE | AXI_ERR | REJECT);
    start_run();
    wait_for_done(expected_status);
    check_results();
    expect_register(STATUS, expected_status);
  endtask

  task automatic test_workload();
    longint unsigned cycles;
    int              per_pass;
    load_case("workload");
    default_layout();
    run_case(DONE);
    cycles   = done_cycle - start_cycle;
    per_pass = int'((cycles + longint'(tiles * levels) - 1) / longint'(tiles * levels));
    $display("FIGURE tile_level_cycles %0d", per_pass);
    if (per_pass > MAX_PASS)
      fail($sformatf("%0d cycles per tile pass, above %0d", per_pass, MAX_PASS));
  endtask

  task automatic test_case(input string name, input bit crossing);
    load_case(name);
    if (crossing)
      crossing_layout();
    else
      default_layout();
    run_case(DONE);
  endtask

  // One manager's errors at a time, so that neither flag hides the other
  task automatic error_run(input string manager, input int unsigned read_period, input int unsigned write_period);
    int unsigned reads_before;
    int unsigned writes_before;
    int unsigned reads_at_clear;
    int unsigned writes_at_clear;
    int unsigned reads_seen;
    int unsigned writes_seen;
    logic [31:0] status;
    read_error_period  = read_period;
    write_error_period = write_period;
    reads_before       = read_errors;
    writes_before      = write_errors;
    prepare_run();
    program_run(AXI_ERR);
    start_run();

    // Error interrupt during the run
    wait_for_irq({"after ", manager, " error responses"});
    register_read(STATUS, status);
    if (status !== (BUSY | AXI_ERR))
      fail($sformatf("STATUS %h after the %s error interrupt, expected %h", status, manager, BUSY | AXI_ERR));
    if (read_errors == reads_before && write_errors == writes_before)
      fail("error interrupt before any error response");
    register_write(IRQ_EN, '0);
    expect_irq(1'b0);
    register_write(STATUS, AXI_ERR);
    reads_at_clear  = read_errors;
    writes_at_clear = write_errors;
    register_write(IRQ_EN, DONE);

    // Completion with the errors taken as data
    wait_for_irq();
    register_read(STATUS, status);
    if (status[1:0] !== 2'b10 || (status & (REJECT | CONFLICT)) != 0)
      fail($sformatf("STATUS %h at the end of the run", status));
    if (read_errors + write_errors > reads_at_clear + writes_at_clear + 1 && !status[2])
      fail($sformatf("AXI_ERR not set by %s errors after it was cleared", manager));
    reads_seen  = read_errors - reads_before;
    writes_seen = write_errors - writes_before;
    if ((reads_seen != 0) != (read_period != 0) || (writes_seen != 0) != (write_period != 0))
      fail($sformatf("%0d read and %0d write error responses in the %s error run", reads_seen, writes_seen, manager));
    check_results();
    register_write(STATUS, AXI_ERR);
    expect_register(STATUS, DONE);
    register_write(IRQ_EN, AXI_ERR | DONE);
    expect_irq(1'b1);
    register_write(STATUS, DONE);
    expect_irq(1'b0);
  endtask

  task automatic test_axi_error();
    load_case("small");
    default_layout();
    error_run("read", 23, 0);
    error_run("write", 0, 7);
  endtask

  // The second seed serves one burst at a time across both channels, as a
  // single-ported store may. A loader that held read data back until the
  // writer had drained would deadlock against it.
  task automatic test_backpressure();
    memory_stall   = 30;
    latency_min    = 1;
    latency_max    = 40;
    detector_stall = 30;
    single_burst   = seed == 2;
    load_case("small");
    default_layout();
    prepare_run();
    program_run(DONE | AXI_ERR | REJECT);
    start_run();

    // Held longer than a pass, so the next pass ends while this core is sent
    wait_detector_beat(100);
    detector_blocked = 1'b1;
    repeat (LONG_STALL) @(posedge core_clk);
    detector_blocked = 1'b0;

    wait_for_done(DONE);
    check_results();
    expect_register(STATUS, DONE);
  endtask

  // ----------------------------------------------------------------------------
  // Register behaviour
  // ----------------------------------------------------------------------------

  task automatic check_field(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input logic [31:0] junk);
    register_write(address, (value & mask) | (junk & ~mask));
    expect_register(address, value & mask);
  endtask

  task automatic check_reject(input logic [7:0] address, input logic [31:0] value, input logic [31:0] busy);
    logic [31:0] previous;
    register_read(address, previous);
    register_write(address, value);
    expect_register(STATUS, busy | REJECT);
    expect_register(address, previous);
    register_write(STATUS, REJECT);
    expect_register(STATUS, busy);
  endtask

  function automatic logic [15:0] table_pattern(input int level, input int index, input bit inverted);
    logic [15:0] pattern;
    pattern = {4'(level), 3'(index), 1'b1, 8'hC3};
    return inverted ? ~pattern : pattern;
  endfunction

  task automatic check_tables(input bit inverted);
    for (int level = 0; level < 16; level++) begin
      register_write(INV_K2 + 8'(level), {16'hFFFF, table_pattern(level, 7, inverted)});
      register_write(SUBSTEPS + 8'(level), 32'hFFFF_FFF8 | 32'((level + 2 * int'(inverted)) % 5 + 1));
      for (int s = 0; s < 5; s++)
        register_write(STEP + 8'(8 * level + s), {16'hA5A5, table_pattern(level, s, inverted)});
    end
    for (int level = 0; level < 16; level++) begin
      expect_register(INV_K2 + 8'(level), 32'(table_pattern(level, 7, inverted)));
      expect_register(SUBSTEPS + 8'(level), 32'((level + 2 * int'(inverted)) % 5 + 1));
      for (int s = 0; s < 5; s++)
        expect_register(STEP + 8'(8 * level + s), 32'(table_pattern(level, s, inverted)));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] cycles;
    int          substeps;

    // Reset values
    for (int address = 0; address < 256; address++)
      if (address != int'(CTRL) && address != int'(CONFIG))
        expect_register(8'(address), '0);
    expect_register(CONFIG, 32'(LANES));
    if (reg_irq !== 1'b0)
      fail("reg_irq set after reset");

    // Read-back of every field
    check_field(IRQ_EN,     32'h0000_000E, 32'h0000_000E, 32'hFFFF_FFFF);
    check_field(IRQ_EN,     32'h0000_000E, 32'h0000_0000, 32'hA5A5_A5A5);
    check_field(GEOMETRY,   32'h0000_1F3F, 32'h0000_1928, 32'hFFFF_FFFF);
    check_field(GEOMETRY,   32'h0000_1F3F, 32'h0000_0617, 32'hA5A5_A5A5);
    check_field(LEVELS,     32'h0000_001F, 32'h0000_0010, 32'hFFFF_FFFF);
    check_field(LEVELS,     32'h0000_001F, 32'h0000_000F, 32'hA5A5_A5A5);
    check_field(STRIDE,     32'h00FF_FFE0, 32'h00AA_AAA0, 32'hFF00_0000);
    check_field(STRIDE,     32'h00FF_FFE0, 32'h0055_5540, 32'hA500_0000);
    check_field(PLANE_A_LO, 32'hFFFF_FFE0, 32'hAAAA_AAA0, 32'h0000_0000);
    check_field(PLANE_A_LO, 32'hFFFF_FFE0, 32'h5555_5540, 32'h0000_0000);
    check_field(PLANE_A_HI, 32'h0000_00FF, 32'h0000_00AA, 32'hFFFF_FFFF);
    check_field(PLANE_A_HI, 32'h0000_00FF, 32'h0000_0055, 32'hA5A5_A5A5);
    check_field(PLANE_B_LO, 32'hFFFF_FFE0, 32'h5555_5540, 32'h0000_0000);
    check_field(PLANE_B_LO, 32'hFFFF_FFE0, 32'hAAAA_AAA0, 32'h0000_0000);
    check_field(PLANE_B_HI, 32'h0000_00FF, 32'h0000_0055, 32'hFFFF_FFFF);
    check_field(PLANE_B_HI, 32'h0000_00FF, 32'h0000_00AA, 32'hA5A5_A5A5);
    check_tables(1'b0);
    check_tables(1'b1);

    // Writes without effect
    register_write(8'h0D, '1);
    register_write(8'h30, '1);
    register_write(8'hC0, '1);
    register_write(8'hFF, '1);
    expect_register(STATUS, '0);
    expect_register(8'h0D, '0);
    expect_register(8'h30, '0);
    expect_register(8'hC0, '0);
    expect_register(8'hFF, '0);
    register_write(PASS_CYCLES, '1);
    register_write(SUBSTEP_CYCLES, '1);
    register_write(CONFIG, '0);
    expect_register(PASS_CYCLES, '0);
    expect_register(SUBSTEP_CYCLES, '0);
    expect_register(CONFIG, 32'(LANES));
    register_write(STATUS, STICKY);

    // Values out of range
    register_write(IRQ_EN, '0);
    register_write(GEOMETRY, 32'h0000_0202);
    register_write(LEVELS, 32'd2);
    register_write(SUBSTEPS + 8'd3, 32'd4);
    register_write(STRIDE, 32'h0000_1000);
    register_write(PLANE_A_LO, 32'h4000_0000);
    register_write(PLANE_B_LO, 32'h5000_0000);
    check_reject(GEOMETRY, 32'h0000_0100, '0);
    check_reject(GEOMETRY, 32'h0000_0129, '0);
    check_reject(GEOMETRY, 32'h0000_0001, '0);
    check_reject(GEOMETRY, 32'h0000_1A01, '0);
    check_reject(GEOMETRY, 32'h0000_1F3F, '0);
    check_reject(LEVELS, 32'd0, '0);
    check_reject(LEVELS, 32'd17, '0);
    check_reject(LEVELS, 32'd31, '0);
    check_reject(SUBSTEPS + 8'd3, 32'd0, '0);
    check_reject(SUBSTEPS + 8'd3, 32'd6, '0);
    check_reject(SUBSTEPS + 8'd3, 32'd7, '0);
    check_reject(STRIDE, 32'h0000_1010, '0);
    check_reject(STRIDE, 32'h0000_1001, '0);
    check_reject(PLANE_A_LO, 32'h4000_0010, '0);
    check_reject(PLANE_B_LO, 32'h5000_0001, '0);
    check_reject(STEP + 8'd21, 32'h0000_1234, '0);
    check_reject(STEP + 8'd63, 32'h0000_4321, '0);
    check_reject(STEP + 8'd126, 32'h0000_FFFF, '0);
    expect_irq(1'b0);

    // Interrupt masking and write-one-to-clear
    register_write(LEVELS, 32'd0);
    expect_register(STATUS, REJECT);
    expect_irq(1'b0);
    register_write(IRQ_EN, REJECT);
    expect_irq(1'b1);
    register_write(IRQ_EN, DONE | AXI_ERR);
    expect_irq(1'b0);
    register_write(IRQ_EN, DONE | AXI_ERR | REJECT);
    expect_irq(1'b1);
    register_write(STATUS, DONE | AXI_ERR | CONFLICT | BUSY);
    expect_register(STATUS, REJECT);
    expect_irq(1'b1);
    register_write(STATUS, REJECT);
    expect_register(STATUS, '0);
    expect_irq(1'b0);

    // A run with a reject pending, which START leaves alone
    load_case("one_tile");
    default_layout();
    prepare_run();
    program_run(DONE);
    register_write(LEVELS, 32'd17);
    register_write(CTRL, 32'h1);
    start_cycle = ack_cycle;
    expect_register(STATUS, BUSY | REJECT);
    register_write(STATUS, REJECT);
    expect_register(STATUS, BUSY);

    // Reads and rejected writes while busy
    expect_register(GEOMETRY, case_register(GEOMETRY));
    expect_register(LEVELS, case_register(LEVELS));
    expect_register(INV_K2 + 8'd1, case_register(INV_K2 + 8'd1));
    expect_register(STEP + 8'd18, case_register(STEP + 8'd18));
    register_read(PASS_CYCLES, value);
    check_reject(CTRL, 32'h1, BUSY);
    check_reject(INV_K2, 32'h0000_1234, BUSY);
    check_reject(SUBSTEPS + 8'd1, 32'd4, BUSY);
    check_reject(STEP + 8'd17, 32'h0000_1111, BUSY);
    check_reject(GEOMETRY, 32'h0000_0202, BUSY);
    check_reject(LEVELS, 32'd1, BUSY);
    check_reject(STRIDE, 32'h0000_2000, BUSY);
    check_reject(PLANE_A_LO, 32'h0000_0000, BUSY);
    check_reject(PLANE_B_HI, 32'h0000_0001, BUSY);
    register_write(IRQ_EN, DONE | AXI_ERR);
    expect_register(IRQ_EN, DONE | AXI_ERR);
    register_write(IRQ_EN, DONE);
    expect_register(STATUS, BUSY);

    // Completion and cycle counters
    wait_for_done(DONE);
    check_results();
    substeps = int'(case_register(SUBSTEPS + 8'(levels - 1)));
    register_read(SUBSTEP_CYCLES, cycles);
    if (cycles < 32'(4096 / LANES) || cycles > 32'(4096 / LANES + 90))
      fail($sformatf("SUBSTEP_CYCLES %0d outside %0d to %0d", cycles, 4096 / LANES, 4096 / LANES + 90));
    register_read(PASS_CYCLES, cycles);
    if (cycles < 32'(substeps * 4096 / LANES) || cycles > 32'(1190 + substeps * (4096 / LANES + 90)))
      fail($sformatf("PASS_CYCLES %0d implausible for %0d substeps", cycles, substeps));
    expect_register(CONFIG, 32'(LANES));

    // Interrupt low when the acknowledge of its clearing write rises
    if (reg_irq !== 1'b1)
      fail("reg_irq low with DONE pending and enabled");
    register_write(STATUS, DONE);
    if (irq_at_request !== 1'b1 || irq_at_ack !== 1'b0)
      fail($sformatf("reg_irq %b at the request and %b when reg_ack rose, expected 1 and 0",
                     irq_at_request, irq_at_ack));
    expect_register(STATUS, '0);
  endtask

  // ----------------------------------------------------------------------------
  // Reset behaviour
  // ----------------------------------------------------------------------------

  // A core reset must clear the block whatever cycle it lands on, the cycles
  // that end a window load among them. Each trial stops a run of a case of
  // one window with a core reset whose pin falls on falling edge 2 + trial
  // after the window's second-to-last read burst completes, one core_clk
  // cycle later each trial. In the gradient case the last burst completes
  // three cycles after the one before, so the resets clear the block on the
  // 1st to the 12th rising edge after the last read beat. Each trial is
  // followed by a run of another case, checked whole, so a pass that starts
  // on a window not yet loaded, or a run left out of step, fails the results
  // or the pass count.
  localparam int LOAD_END_TRIALS = 12;

  task automatic reset_at_load_end();
    int unsigned     bursts;
    longint unsigned limit;
    // The case run whole gives its number of read bursts
    load_case("gradient");
    default_layout();
    read_bursts_done = 0;
    run_case(DONE);
    bursts = read_bursts_done;
    if (tiles * levels != 1 || bursts < 2)
      fail($sformatf("gradient case: %0d windows and %0d read bursts, expected 1 window of 2 or more",
                     tiles * levels, bursts));

    for (int trial = 0; trial < LOAD_END_TRIALS; trial++) begin
      load_case("gradient");
      default_layout();
      prepare_run();
      program_run(DONE);
      read_bursts_done = 0;
      start_run();
      limit = core_cycle + 100000;
      do begin
        @(negedge core_clk);
        if (core_cycle > limit)
          fail($sformatf("read burst %0d of %0d never completed", bursts - 1, bursts));
      end while (read_bursts_done < bursts - 1);
      repeat (trial) @(negedge core_clk);
      pulse_core_reset();
      checking = 1'b0;
      expect_register(STATUS, '0);
      test_case("one_tile", 1'b0);
    end
    $display("- reset at the end of a window load: %0d trials after read burst %0d of %0d",
             LOAD_END_TRIALS, bursts - 1, bursts);
  endtask

  // The first access after a core reset finds the registers cleared.
  task automatic core_reset_in(input int point);
    load_case("small");
    default_layout();
    prepare_run();
    program_run(DONE);
    start_run();
    case (point)
      0: wait_read_burst_middle();
      1: wait_write_burst_middle();
      default: wait_detector_beat(100);
    endcase
    pulse_core_reset();
    expect_register(LEVELS, '0);
    expect_register(STATUS, '0);
    expect_register(GEOMETRY, '0);
    checking = 1'b0;
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    core_reset_in(0);
    core_reset_in(1);
    core_reset_in(2);

    // Read held across a core reset
    register_write(GEOMETRY, 32'h0000_0202);
    fork
      register_read(GEOMETRY, value);
      begin
        repeat (2) @(negedge reg_clk);
        if (!reg_req || reg_ack)
          fail("register read not in flight at the core reset");
        pulse_core_reset();
      end
    join
    if (value !== 32'h0000_0202 && value !== '0)
      fail($sformatf("read across a core reset returned %h", value));

    // Error response just before a core reset
    read_error_period = 3;
    load_case("small");
    default_layout();
    prepare_run();
    program_run(DONE);
    start_run();
    wait_read_error();
    repeat (2) @(negedge core_clk);
    pulse_core_reset();
    read_error_period = 0;
    expect_register(STATUS, '0);
    checking = 1'b0;

    // Clean run without clearing STATUS first
    prepare_run();
    program_run(DONE | AXI_ERR | REJECT);
    register_write(CTRL, 32'h1);
    wait_for_done(DONE);
    check_results();
    expect_register(STATUS, DONE);

    reset_at_load_end();
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    load_case("small");
    default_layout();
    prepare_run();
    program_run(DONE);
    start_run();

    // Between accesses
    wait_detector_beat(0);
    pulse_register_reset();
    expect_register(STATUS, BUSY);

    // During a write
    register_write_cut(IRQ_EN, DONE | AXI_ERR, 2);
    register_read(IRQ_EN, value);
    if (value !== DONE && value !== (DONE | AXI_ERR))
      fail($sformatf("IRQ_EN reads %h after a write cut by a reset", value));

    // During a read
    register_read_cut(STATUS, 2);
    expect_register(STATUS, BUSY);
    register_write(IRQ_EN, DONE);

    wait_for_done(DONE);
    check_results();
  endtask

  task automatic register_write_cut(input logic [7:0] address, input logic [31:0] data, input int offset);
    logic [31:0] ignored;
    logic        completed;
    fork
      register_access(1'b1, address, data, ignored, completed);
      begin
        @(negedge reg_clk);
        repeat (offset) @(negedge reg_clk);
        hold_register_reset();
      end
    join
  endtask

  task automatic register_read_cut(input logic [7:0] address, input int offset);
    logic [31:0] ignored;
    logic        completed;
    fork
      register_access(1'b0, address, '0, ignored, completed);
      begin
        @(negedge reg_clk);
        repeat (offset) @(negedge reg_clk);
        if (!reg_req || reg_ack)
          fail("register read not in flight at the register port reset");
        hold_register_reset();
      end
    join
    if (completed)
      fail("read completed across a register port reset");
  endtask

  // In the test modes both pins act on the first edge. A detector beat is
  // held back and a register read is acknowledged when they fall.
  task automatic test_mode_reset();
    logic [31:0] ignored;
    logic        completed;
    prepare_run();
    program_run(DONE);
    start_run();
    wait_detector_beat(0);
    detector_blocked = 1'b1;
    test_mode        = 1'b1;
    fork
      register_access(1'b0, STATUS, '0, ignored, completed);
      begin
        wait_register_ack();
        if (!det_valid)
          fail("no detector beat offered at the test-mode reset");
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        fork
          begin
            @(posedge core_clk);
            @(negedge core_clk);
            if ({det_valid, axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_bready} !== '0)
              fail("core outputs not quiet one edge into a test-mode reset");
          end
          begin
            @(posedge reg_clk);
            @(negedge reg_clk);
            if (reg_ack !== 1'b0)
              fail("reg_ack not 0 one edge into a test-mode reset");
          end
        join
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
      end
    join
    detector_blocked = 1'b0;
    fork
      wait_core_reset_end();
      wait_register_reset_end();
    join

    // Back to the functional mode through a normal reset
    test_mode = 1'b0;
    pulse_both_resets();
    expect_register(STATUS, '0);
    checking = 1'b0;
  endtask

  task automatic test_reset_both();
    load_case("small");
    default_layout();
    expect_register(GEOMETRY, '0);
    expect_register(STATUS, '0);
    prepare_run();
    program_run(DONE);
    start_run();
    wait_write_burst_middle();
    pulse_both_resets();
    expect_register(LEVELS, '0);
    expect_register(STATUS, '0);
    checking = 1'b0;
    test_mode_reset();
    test_case("small", 1'b0);
  endtask

  // Every readable register but the counters, with its value before the sweep
  logic [7:0]  snapshot_addresses [$];
  logic [31:0] snapshot_values    [$];

  task automatic take_snapshot();
    logic [31:0] value;
    snapshot_addresses = '{STATUS, IRQ_EN, GEOMETRY, STRIDE, PLANE_A_LO, PLANE_A_HI, PLANE_B_LO, PLANE_B_HI, CONFIG};
    for (int line = 0; case_registers[line][39:32] != END_MARKER; line++)
      if (case_registers[line][39:32] != LEVELS)
        snapshot_addresses.push_back(case_registers[line][39:32]);
    snapshot_values.delete();
    foreach (snapshot_addresses[i]) begin
      register_read(snapshot_addresses[i], value);
      snapshot_values.push_back(value);
    end
  endtask

  task automatic test_reset_handshake();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          handshake_cycles;
    load_case("one_tile");
    default_layout();
    prepare_run();
    program_run(DONE);
    take_snapshot();

    // Handshake length of an undisturbed write
    register_write(LEVELS, 32'd3);
    handshake_cycles = access_cycles;

    old_value = 32'd3;
    for (int offset = 0; offset <= handshake_cycles; offset++) begin
      new_value = old_value == 32'd3 ? 32'd13 : 32'd3;
      register_write_cut(LEVELS, new_value, offset);
      register_read(LEVELS, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("LEVELS reads %h after a reset at cycle %0d of a write of %h over %h",
                       value, offset, new_value, old_value));
      foreach (snapshot_addresses[i])
        expect_register(snapshot_addresses[i], snapshot_values[i]);
      old_value = value;
    end

    register_write(LEVELS, 32'd3);
    start_run();
    wait_for_done(DONE);
    check_results();
  endtask

  // ----------------------------------------------------------------------------
  // Write backlog
  // ----------------------------------------------------------------------------

  localparam int   BACKLOG_DELAY = 60000;
  localparam int   BACKLOG_FLOOR = 512;
  localparam int   DONE_SETTLE   = 64;

  bit              backlog_watch = 1'b0;
  int              bursts_issued   [2];
  int              beats_issued    [2];
  int              responses_taken [2];
  int              burst_levels    [$];
  int              backlog_peak;
  bit              writes_complete;
  longint unsigned last_response_cycle;
  longint unsigned level_response_cycle;
  bit              fence_seen;
  longint unsigned fence_cycle;
  int              due_at_ack;
  bit              complete_at_ack;

  function automatic bit in_plane(input logic [39:0] address, input logic [39:0] base);
    return address >= base && address < base + 40'(height) * 40'(stride);
  endfunction

  function automatic int level_beats();
    return height * width / 16;
  endfunction

  // Level 0 writes plane B and level 1 plane A. Responses return in issue
  // order, so each one belongs to the oldest burst still due.
  always @(posedge core_clk) begin
    int level;
    if (backlog_watch && core_rst_n) begin
      if (axi_wr_awvalid && axi_wr_awready) begin
        level = in_plane(axi_wr_awaddr, plane_b) ? 0 : 1;
        burst_levels.push_back(level);
        bursts_issued[level] += 1;
        beats_issued[level]  += int'(axi_wr_awlen) + 1;
      end
      if (axi_wr_bvalid && axi_wr_bready) begin
        level = burst_levels.pop_front();
        responses_taken[level] += 1;
        if (level == 0)
          level_response_cycle = core_cycle;
      end
      if (burst_levels.size() > backlog_peak)
        backlog_peak = burst_levels.size();
      if (!writes_complete && burst_levels.size() == 0 && beats_issued[0] + beats_issued[1] == levels * level_beats()) begin
        writes_complete     = 1'b1;
        last_response_cycle = core_cycle;
      end

      // Level fence
      if (axi_rd_arvalid && in_plane(axi_rd_araddr, plane_b)) begin
        if (!fence_seen) begin
          fence_seen  = 1'b1;
          fence_cycle = core_cycle;
        end
        if (beats_issued[0] != level_beats() || responses_taken[0] != bursts_issued[0])
          fail($sformatf("level 1 read at %h with %0d level 0 write responses due, %0d of %0d beats issued",
                         axi_rd_araddr, bursts_issued[0] - responses_taken[0], beats_issued[0], level_beats()));
      end
    end
  end

  // The core samples a register before its acknowledge crosses back, so a
  // run unfinished at reg_ack was unfinished when STATUS was read.
  always @(posedge reg_ack) begin
    due_at_ack      = burst_levels.size();
    complete_at_ack = writes_complete;
  end

  always @(posedge reg_clk)
    if (backlog_watch && reg_irq && !writes_complete)
      fail($sformatf("reg_irq high with %0d write responses due", burst_levels.size()));

  // Clear DONE and its interrupt left by an earlier run before watching, or
  // the interrupt check takes them for an early end.
  task automatic watch_backlog();
    register_write(STATUS, STICKY);
    expect_irq(1'b0);

    bursts_issued   = '{0, 0};
    beats_issued    = '{0, 0};
    responses_taken = '{0, 0};
    burst_levels.delete();
    backlog_peak    = 0;
    writes_complete = 1'b0;
    fence_seen      = 1'b0;
    backlog_watch   = 1'b1;
  endtask

  // Both runs must hold more than 512 bursts unanswered at once, or a count
  // of them that wraps at 512 would pass unseen.
  task automatic check_backlog_peak(input string scenario);
    backlog_watch = 1'b0;
    $display("- %s: peak of %0d write bursts outstanding", scenario, backlog_peak);
    if (backlog_peak <= BACKLOG_FLOOR)
      fail($sformatf("%s reached a peak of %0d write bursts outstanding, not above %0d",
                     scenario, backlog_peak, BACKLOG_FLOOR));
  endtask

  task automatic backlog_fence();
    load_case("backlog");
    default_layout();
    prepare_run();
    program_run(DONE);
    watch_backlog();
    start_run();
    wait_for_done(DONE);
    check_results();
    if (!fence_seen)
      fail("no level 1 read in the run");
    $display("- level fence: %0d level 0 bursts, first level 1 read %0d core_clk cycles after their last response",
             bursts_issued[0], fence_cycle - level_response_cycle);
    check_backlog_peak("level fence");
  endtask

  // A STATUS read requested more than DONE_SETTLE cycles after the last
  // response must find the run ended. The margin covers the writer and
  // sequencer pipelines, since the interface gives the end no exact cycle.
  task automatic backlog_run_end();
    logic [31:0]     status;
    longint unsigned request_cycle;
    int              polls;
    // Level 0 of the backlog case alone
    load_case("backlog");
    levels = 1;
    default_layout();
    prepare_run();
    program_run(DONE);
    register_write(LEVELS, 32'd1);
    watch_backlog();
    start_run();

    // STATUS polled through the drain
    polls = 0;
    do begin
      request_cycle = core_cycle;
      register_read(STATUS, status);
      polls++;
      if (status !== BUSY && !complete_at_ack)
        fail($sformatf("STATUS %h with %0d write responses due", status, due_at_ack));
      if (status === BUSY && writes_complete && request_cycle > last_response_cycle + 64'(DONE_SETTLE))
        fail($sformatf("STATUS %h read %0d core_clk cycles after the last write response",
                       status, request_cycle - last_response_cycle));
    end while (status === BUSY);
    if (status !== DONE)
      fail($sformatf("STATUS %h at the end of the run, expected %h", status, DONE));
    $display("- run end: DONE on poll %0d, read %0d core_clk cycles after the last write response",
             polls, ack_cycle - last_response_cycle);

    // Interrupt and results
    expect_irq(1'b1);
    check_results();
    expect_register(STATUS, DONE);
    check_backlog_peak("run end");
  endtask

  // Reads are answered at once and every write response is held back.
  task automatic hold_write_responses();
    latency_min    = 0;
    latency_max    = 0;
    response_delay = BACKLOG_DELAY;
  endtask

  // ----------------------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------------------

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      fail("no +test= given");
    void'($value$plusargs("seed=%d", seed));
    core_reset_ns = 16.0 * period_ns > 40.0 ? 16.0 * period_ns : 40.0;

    // Resets from the start, at minimum length for reset_both
    if (test == "reset_both") begin
      #(core_reset_ns);
    end else begin
      #(100.0);
    end
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    fork
      wait_core_reset_end();
      wait_register_reset_end();
    join

    case (test)
      "workload":        test_workload();
      "one_tile":        test_case("one_tile", 1'b0);
      "cross4k":         test_case("small", 1'b1);
      "backpressure":    test_backpressure();
      "axi_error":       test_axi_error();
      "registers":       test_registers();
      "reset_core":      test_reset_core();
      "reset_reg":       test_reset_reg();
      "reset_both":      test_reset_both();
      "reset_handshake": test_reset_handshake();
      "extreme": begin
        test_case("extreme", 1'b0);
        test_case("gradient", 1'b0);

        // Hold write responses only after the data cases, which keep the
        // memory's usual latency.
        hold_write_responses();
        backlog_fence();
        backlog_run_end();
      end
      default:           fail({"unknown test ", test});
    endcase

    // A failure ends the simulation at the end of its time step, so step
    // past it before the verdict.
    #1;
    $display("run %s ended at %0.1f us", test, $realtime / 1000.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
