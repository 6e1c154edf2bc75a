// ============================================================================
// adonara_fed.sv
// Top level of the FED diffusion engine
// ============================================================================

module adonara_fed #(
  parameter int UPDATE_LANES = 8
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // AXI4 read manager
  output logic         axi_rd_arvalid,
  input  logic         axi_rd_arready,
  output logic [39:0]  axi_rd_araddr,
  output logic [7:0]   axi_rd_arlen,
  output logic [2:0]   axi_rd_arsize,
  output logic [1:0]   axi_rd_arburst,
  output logic [3:0]   axi_rd_arid,
  output logic [3:0]   axi_rd_arcache,
  output logic [2:0]   axi_rd_arprot,
  input  logic         axi_rd_rvalid,
  output logic         axi_rd_rready,
  input  logic [255:0] axi_rd_rdata,
  input  logic [1:0]   axi_rd_rresp,
  input  logic         axi_rd_rlast,
  input  logic [3:0]   axi_rd_rid,

  // AXI4 write manager
  output logic         axi_wr_awvalid,
  input  logic         axi_wr_awready,
  output logic [39:0]  axi_wr_awaddr,
  output logic [7:0]   axi_wr_awlen,
  output logic [2:0]   axi_wr_awsize,
  output logic [1:0]   axi_wr_awburst,
  output logic [3:0]   axi_wr_awid,
  output logic [3:0]   axi_wr_awcache,
  output logic [2:0]   axi_wr_awprot,
  output logic         axi_wr_wvalid,
  input  logic         axi_wr_wready,
  output logic [255:0] axi_wr_wdata,
  output logic [31:0]  axi_wr_wstrb,
  output logic         axi_wr_wlast,
  input  logic         axi_wr_bvalid,
  output logic         axi_wr_bready,
  input  logic [1:0]   axi_wr_bresp,
  input  logic [3:0]   axi_wr_bid,

  // Detector stream
  output logic         det_valid,
  input  logic         det_ready,
  output logic [127:0] det_data,
  output logic         det_last,
  output logic [3:0]   det_level,
  output logic [9:0]   det_tile,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // Chains are stitched after synthesis
  assign scan_out = 16'h0;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  reset_sync core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync reg_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Register port and sequencer
  // ----------------------------------------------------------------------------

  logic        request;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_irq;

  reg_port register_port (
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

  logic        cond_start;
  logic [15:0] inv_k2;
  logic        cond_done;
  logic        upd_start;
  logic [15:0] step;
  logic [3:0]  border;
  logic        upd_done;
  logic        load_start;
  logic [5:0]  load_tx;
  logic [4:0]  load_ty;
  logic [39:0] load_base;
  logic        load_done;
  logic        load_axi_err;
  logic        drain_start;
  logic [5:0]  drain_tx;
  logic [4:0]  drain_ty;
  logic [3:0]  drain_level;
  logic [39:0] drain_base;
  logic        buffer_free;
  logic        core_done;
  logic        writes_idle;
  logic        drain_axi_err;
  logic [5:0]  tiles_x;
  logic [4:0]  tiles_y;
  logic [23:0] stride;
  logic [1:0]  cond_buf;
  logic [1:0]  upd_src_buf;
  logic [1:0]  upd_dst_buf;
  logic [1:0]  load_buf;
  logic [1:0]  drain_buf;
  logic        conflict;

  sequencer #(
    .UPDATE_LANES (UPDATE_LANES)
  ) control (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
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
    .load_axi_err  (load_axi_err),
    .drain_start   (drain_start),
    .drain_tx      (drain_tx),
    .drain_ty      (drain_ty),
    .drain_level   (drain_level),
    .drain_base    (drain_base),
    .buffer_free   (buffer_free),
    .core_done     (core_done),
    .writes_idle   (writes_idle),
    .drain_axi_err (drain_axi_err),
    .tiles_x       (tiles_x),
    .tiles_y       (tiles_y),
    .stride        (stride),
    .cond_buf      (cond_buf),
    .upd_src_buf   (upd_src_buf),
    .upd_dst_buf   (upd_dst_buf),
    .load_buf      (load_buf),
    .drain_buf     (drain_buf),
    .conflict      (conflict)
  );

  // ----------------------------------------------------------------------------
  // Tile loader and writer
  // ----------------------------------------------------------------------------

  logic [3:0]   load_wr_req;
  logic [31:0]  load_wr_addr;
  logic [255:0] load_wr_data;
  logic [3:0]   drain_rd_req;
  logic [31:0]  drain_rd_addr;
  logic [255:0] drain_rd_data;

  tile_loader loader (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .start          (load_start),
    .tx             (load_tx),
    .ty             (load_ty),
    .tiles_x        (tiles_x),
    .tiles_y        (tiles_y),
    .base           (load_base),
    .stride         (stride),
    .done           (load_done),
    .wr_req         (load_wr_req),
    .wr_addr        (load_wr_addr),
    .wr_data        (load_wr_data),
    .axi_err        (load_axi_err),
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
    .axi_rd_rid     (axi_rd_rid)
  );

  tile_writer writer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .start          (drain_start),
    .tx             (drain_tx),
    .ty             (drain_ty),
    .tiles_x        (tiles_x),
    .level          (drain_level),
    .base           (drain_base),
    .stride         (stride),
    .buffer_free    (buffer_free),
    .core_done      (core_done),
    .writes_idle    (writes_idle),
    .rd_req         (drain_rd_req),
    .rd_addr        (drain_rd_addr),
    .rd_data        (drain_rd_data),
    .axi_err        (drain_axi_err),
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
    .det_tile       (det_tile)
  );

  // ----------------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------------

  logic [3:0]   cond_lrd_req;
  logic [31:0]  cond_lrd_addr;
  logic [255:0] cond_lrd_data;
  logic [1:0]   cond_gwr_req;
  logic [15:0]  cond_gwr_addr;
  logic [127:0] cond_gwr_data;
  logic [3:0]   upd_lrd_req;
  logic [31:0]  upd_lrd_addr;
  logic [255:0] upd_lrd_data;
  logic [1:0]   upd_grd_req;
  logic [15:0]  upd_grd_addr;
  logic [127:0] upd_grd_data;
  logic [3:0]   upd_lwr_req;
  logic [31:0]  upd_lwr_addr;
  logic [255:0] upd_lwr_data;

  conductance_engine conductance (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (cond_start),
    .inv_k2   (inv_k2),
    .done     (cond_done),
    .lrd_req  (cond_lrd_req),
    .lrd_addr (cond_lrd_addr),
    .lrd_data (cond_lrd_data),
    .gwr_req  (cond_gwr_req),
    .gwr_addr (cond_gwr_addr),
    .gwr_data (cond_gwr_data)
  );

  update_engine #(
    .UPDATE_LANES (UPDATE_LANES)
  ) update (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (upd_start),
    .step     (step),
    .border   (border),
    .done     (upd_done),
    .lrd_req  (upd_lrd_req),
    .lrd_addr (upd_lrd_addr),
    .lrd_data (upd_lrd_data),
    .grd_req  (upd_grd_req),
    .grd_addr (upd_grd_addr),
    .grd_data (upd_grd_data),
    .lwr_req  (upd_lwr_req),
    .lwr_addr (upd_lwr_addr),
    .lwr_data (upd_lwr_data)
  );

  // ----------------------------------------------------------------------------
  // Bank crossbar
  // ----------------------------------------------------------------------------

  bank_crossbar crossbar (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .cond_buf      (cond_buf),
    .upd_src_buf   (upd_src_buf),
    .upd_dst_buf   (upd_dst_buf),
    .load_buf      (load_buf),
    .drain_buf     (drain_buf),
    .load_wr_req   (load_wr_req),
    .load_wr_addr  (load_wr_addr),
    .load_wr_data  (load_wr_data),
    .drain_rd_req  (drain_rd_req),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data),
    .cond_lrd_req  (cond_lrd_req),
    .cond_lrd_addr (cond_lrd_addr),
    .cond_lrd_data (cond_lrd_data),
    .cond_gwr_req  (cond_gwr_req),
    .cond_gwr_addr (cond_gwr_addr),
    .cond_gwr_data (cond_gwr_data),
    .upd_lrd_req   (upd_lrd_req),
    .upd_lrd_addr  (upd_lrd_addr),
    .upd_lrd_data  (upd_lrd_data),
    .upd_grd_req   (upd_grd_req),
    .upd_grd_addr  (upd_grd_addr),
    .upd_grd_data  (upd_grd_data),
    .upd_lwr_req   (upd_lwr_req),
    .upd_lwr_addr  (upd_lwr_addr),
    .upd_lwr_data  (upd_lwr_data),
    .conflict      (conflict)
  );

endmodule
