// ============================================================================
// bank_crossbar.sv
// Routes loader, writer and lanes onto fourteen banks
// ============================================================================

module bank_crossbar (
  input  logic         clk,
  input  logic         rst_n,

  // Buffer roles
  input  logic [1:0]   cond_buf,
  input  logic [1:0]   upd_src_buf,
  input  logic [1:0]   upd_dst_buf,
  input  logic [1:0]   load_buf,
  input  logic [1:0]   drain_buf,

  // Tile loader writes
  input  logic [3:0]   load_wr_req,
  input  logic [31:0]  load_wr_addr,
  input  logic [255:0] load_wr_data,

  // Tile writer reads
  input  logic [3:0]   drain_rd_req,
  input  logic [31:0]  drain_rd_addr,
  output logic [255:0] drain_rd_data,

  // Conductance engine
  input  logic [3:0]   cond_lrd_req,
  input  logic [31:0]  cond_lrd_addr,
  output logic [255:0] cond_lrd_data,
  input  logic [1:0]   cond_gwr_req,
  input  logic [15:0]  cond_gwr_addr,
  input  logic [127:0] cond_gwr_data,

  // Update engine
  input  logic [3:0]   upd_lrd_req,
  input  logic [31:0]  upd_lrd_addr,
  output logic [255:0] upd_lrd_data,
  input  logic [1:0]   upd_grd_req,
  input  logic [15:0]  upd_grd_addr,
  output logic [127:0] upd_grd_data,
  input  logic [3:0]   upd_lwr_req,
  input  logic [31:0]  upd_lwr_addr,
  input  logic [255:0] upd_lwr_data,

  output logic         conflict
);

  localparam int TILE_REQUESTERS = 5;
  localparam int G_REQUESTERS    = 2;

  logic [63:0] tile_read [3][4];
  logic [63:0] g_read    [2];
  logic [2:0]  tile_conflict [4];
  logic [1:0]  g_conflict;

  // Return path roles, two cycles behind the request
  logic [1:0]   lane_buf_d1;
  logic [1:0]   lane_buf_d2;
  logic [1:0]   drain_buf_d1;
  logic [1:0]   drain_buf_d2;
  logic [255:0] lane_read_data;

  // ----------------------------------------------------------------------------
  // Tile buffers L0, L1, L2
  // ----------------------------------------------------------------------------

  // Requester order sets the priority: loader, writer, update write,
  // update read, conductance read.
  for (genvar k = 0; k < 3; k++) begin : tile_buffer
    for (genvar b = 0; b < 4; b++) begin : bank
      logic [TILE_REQUESTERS-1:0]    request;
      logic [TILE_REQUESTERS*8-1:0]  address;
      logic [TILE_REQUESTERS*64-1:0] write_data;

      assign request[0] = load_wr_req[b] & (load_buf == k[1:0]);
      assign request[1] = drain_rd_req[b] & (drain_buf == k[1:0]);
      assign request[2] = upd_lwr_req[b] & (upd_dst_buf == k[1:0]);
      assign request[3] = upd_lrd_req[b] & (upd_src_buf == k[1:0]);
      assign request[4] = cond_lrd_req[b] & (cond_buf == k[1:0]);

      assign address = {cond_lrd_addr[b*8 +: 8],
                        upd_lrd_addr[b*8 +: 8],
                        upd_lwr_addr[b*8 +: 8],
                        drain_rd_addr[b*8 +: 8],
                        load_wr_addr[b*8 +: 8]};

      assign write_data = {64'h0,
                           64'h0,
                           upd_lwr_data[b*64 +: 64],
                           64'h0,
                           load_wr_data[b*64 +: 64]};

      bank_slice #(
        .REQUESTERS (TILE_REQUESTERS),
        .WRITERS    (16'h0005)
      ) slice (
        .clk        (clk),
        .request    (request),
        .address    (address),
        .write_data (write_data),
        .read_data  (tile_read[k][b]),
        .conflict   (tile_conflict[b][k])
      );
    end
  end

  // ----------------------------------------------------------------------------
  // Conductance buffer G
  // ----------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    bank_slice #(
      .REQUESTERS (G_REQUESTERS),
      .WRITERS    (16'h0001)
    ) slice (
      .clk        (clk),
      .request    ({upd_grd_req[b], cond_gwr_req[b]}),
      .address    ({upd_grd_addr[b*8 +: 8], cond_gwr_addr[b*8 +: 8]}),
      .write_data ({64'h0, cond_gwr_data[b*64 +: 64]}),
      .read_data  (g_read[b]),
      .conflict   (g_conflict[b])
    );
  end

  // ----------------------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------------------

  // The conductance phase ends before the first substep, so the two
  // engines share one return mux.
  always_ff @(posedge clk) begin
    lane_buf_d1  <= (cond_lrd_req != 4'h0) ? cond_buf : upd_src_buf;
    lane_buf_d2  <= lane_buf_d1;
    drain_buf_d1 <= drain_buf;
    drain_buf_d2 <= drain_buf_d1;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_rd_data[b*64 +: 64]  = tile_read[drain_buf_d2][b];
      lane_read_data[b*64 +: 64] = tile_read[lane_buf_d2][b];
    end
  end

  assign cond_lrd_data = lane_read_data;
  assign upd_lrd_data  = lane_read_data;
  assign upd_grd_data  = {g_read[1], g_read[0]};

  // ----------------------------------------------------------------------------
  // Conflict flag
  // ----------------------------------------------------------------------------

  logic conflict_seen;

  assign conflict_seen = (tile_conflict[0] != 3'b0)
                      | (tile_conflict[1] != 3'b0)
                      | (tile_conflict[2] != 3'b0)
                      | (tile_conflict[3] != 3'b0)
                      | (g_conflict != 2'b0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      conflict <= 1'b0;
    else
      conflict <= conflict_seen;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      one_request_per_bank: assert (!conflict_seen);
  end

endmodule
