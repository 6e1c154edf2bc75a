// ============================================================================
// conductance_engine.sv
// Column strip smoothing and conductance of one tile
// ============================================================================

module conductance_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [15:0]  inv_k2,
  output logic         done,
  output logic [3:0]   lrd_req,
  output logic [31:0]  lrd_addr,
  input  logic [255:0] lrd_data,
  output logic [1:0]   gwr_req,
  output logic [15:0]  gwr_addr,
  output logic [127:0] gwr_data
);

  // Every strip of eight columns takes 67 row steps of two cycles. Row 0 is
  // read four times, so the top rows are smoothed as if the tile went on with
  // copies of row 0 and never see the previous strip. The word of row r is
  // written 15 row steps after step r of its strip.
  localparam int STRIP_STEPS = 67;
  localparam int WRITE_DELAY = 15;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        busy;
  logic        phase;
  logic [15:0] inv_k2_held;
  logic        last_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      phase <= 1'b0;
    end else begin
      done  <= last_write;
      phase <= start ? 1'b1 : !phase;
      if (start)
        busy <= 1'b1;
      else if (last_write)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      inv_k2_held <= inv_k2;
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic       read_active;
  logic [2:0] read_strip;
  logic [6:0] read_step;
  logic [5:0] read_row;
  logic [1:0] word_offset [4];
  logic [1:0] column_quad [4];
  logic [3:0] read_mask [2];
  logic       read_parity [3];

  // Words 2s - 1 to 2s + 2 of the row hold columns 8s - 4 to 8s + 11
  always_comb begin
    read_row = read_step < 7'd3 ? 6'd0 : 6'(read_step - 7'd3);
    for (int b = 0; b < 4; b++) begin
      word_offset[b] = 2'(b) + 2'd1 - {read_strip[0], 1'b0};
      column_quad[b] = 2'(({read_strip, 1'b0} - 5'd1 + 5'(word_offset[b])) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_strip  <= '0;
      read_step   <= '0;
      lrd_req     <= '0;
    end else begin
      lrd_req <= '0;
      if (start) begin
        read_active <= 1'b1;
        read_strip  <= '0;
        read_step   <= '0;
      end else if (read_active && phase) begin
        for (int b = 0; b < 4; b++)
          lrd_req[b] <= !(read_strip == 3'd0 && word_offset[b] == 2'd0)
                     && !(read_strip == 3'd7 && word_offset[b] == 2'd3);
        if (read_step == 7'(STRIP_STEPS - 1)) begin
          read_step  <= '0;
          read_strip <= read_strip + 3'd1;
          if (read_strip == 3'd7)
            read_active <= 1'b0;
        end else begin
          read_step <= read_step + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      lrd_addr[8*b +: 8] <= {read_row, column_quad[b]};
  end

  // Request meta for the read capture two cycles on
  always_ff @(posedge clk) begin
    if (phase)
      read_parity[0] <= read_strip[0];
    read_parity[1] <= read_parity[0];
    read_parity[2] <= read_parity[1];
    read_mask[0]   <= lrd_req;
    read_mask[1]   <= read_mask[0];
  end

  // ==========================================================================
  // Row capture
  // ==========================================================================

  logic [15:0] row_pixel [16];
  logic [1:0]  first_bank;
  logic [1:0]  capture_bank [4];

  // Word 2s - 1 sits in bank 3 for even strips and bank 1 for odd ones
  always_comb begin
    first_bank = {!read_parity[2], 1'b1};
    for (int j = 0; j < 4; j++)
      capture_bank[j] = 2'(j) + first_bank;
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      for (int j = 0; j < 4; j++)
        for (int k = 0; k < 4; k++)
          row_pixel[4*j + k] <= read_mask[1][capture_bank[j]] ? lrd_data[64*capture_bank[j] + 16*k +: 16] : '0;
    end
  end

  // ==========================================================================
  // Horizontal smoothing
  // ==========================================================================

  // Five units cover window columns 0 to 4 (strip columns -1 to 3) in one
  // cycle and window columns 5 to 9 (strip columns 4 to 8) in the next.
  logic [15:0] horizontal_tap [5][5];
  logic [19:0] horizontal_sum [5];
  logic [19:0] horizontal_window [10][5];

  always_comb begin
    for (int u = 0; u < 5; u++) begin
      for (int j = 0; j < 5; j++)
        horizontal_tap[u][j] = phase ? row_pixel[u+j+1] : row_pixel[u+j+6];
      horizontal_sum[u] = 20'(horizontal_tap[u][0]) + 20'(horizontal_tap[u][4])
                        + ((20'(horizontal_tap[u][1]) + 20'(horizontal_tap[u][3])) << 2)
                        + (20'(horizontal_tap[u][2]) << 2) + (20'(horizontal_tap[u][2]) << 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 5; u++) begin
      if (phase) begin
        horizontal_window[u][0] <= horizontal_sum[u];
        for (int k = 1; k < 5; k++)
          horizontal_window[u][k] <= horizontal_window[u][k-1];
      end else begin
        horizontal_window[u+5][0] <= horizontal_sum[u];
        for (int k = 1; k < 5; k++)
          horizontal_window[u+5][k] <= horizontal_window[u+5][k-1];
      end
    end
  end

  // ==========================================================================
  // Vertical smoothing
  // ==========================================================================

  logic [19:0] vertical_tap [5][5];
  logic [15:0] smoothed [5];
  logic [15:0] smoothed_held [5];
  logic [15:0] smoothed_window [10][3];

  always_comb begin
    for (int u = 0; u < 5; u++) begin
      for (int i = 0; i < 5; i++)
        vertical_tap[u][i] = phase ? horizontal_window[u+5][i] : horizontal_window[u][i];
      smoothed[u] = 16'((24'(vertical_tap[u][0]) + 24'(vertical_tap[u][4])
                         + ((24'(vertical_tap[u][1]) + 24'(vertical_tap[u][3])) << 2)
                         + (24'(vertical_tap[u][2]) << 2) + (24'(vertical_tap[u][2]) << 1) + 24'd128) >> 8);
    end
  end

  // The left half waits one cycle so that all ten columns shift together.
  always_ff @(posedge clk) begin
    if (!phase) begin
      for (int u = 0; u < 5; u++)
        smoothed_held[u] <= smoothed[u];
    end else begin
      for (int u = 0; u < 5; u++) begin
        smoothed_window[u][0]   <= smoothed_held[u];
        smoothed_window[u+5][0] <= smoothed[u];
        for (int k = 1; k < 3; k++) begin
          smoothed_window[u][k]   <= smoothed_window[u][k-1];
          smoothed_window[u+5][k] <= smoothed_window[u+5][k-1];
        end
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic       lane_enable;
  logic [7:0] lane_conductance [4];

  assign lane_enable = busy | !rst_n;

  // Lane k takes strip column k in one cycle and column k + 4 in the next
  for (genvar k = 0; k < 4; k++) begin : lane
    logic        lane_clk;
    logic [15:0] neighbours [3][3];

    always_comb begin
      for (int dx = 0; dx < 3; dx++)
        for (int dy = 0; dy < 3; dy++)
          neighbours[dx][dy] = phase ? smoothed_window[k+4+dx][2-dy] : smoothed_window[k+dx][2-dy];
    end

    clock_gate gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    conductance_lane datapath (
      .clk         (lane_clk),
      .inv_k2      (inv_k2_held),
      .north_west  (neighbours[0][0]),
      .north       (neighbours[1][0]),
      .north_east  (neighbours[2][0]),
      .west        (neighbours[0][1]),
      .east        (neighbours[2][1]),
      .south_west  (neighbours[0][2]),
      .south       (neighbours[1][2]),
      .south_east  (neighbours[2][2]),
      .conductance (lane_conductance[k])
    );
  end

  // ==========================================================================
  // Word writes
  // ==========================================================================

  logic       write_active;
  logic [4:0] write_wait;
  logic [2:0] write_strip;
  logic [6:0] write_step;
  logic [7:0] left_half [4];

  always_ff @(posedge clk) begin
    if (!phase) begin
      for (int k = 0; k < 4; k++)
        left_half[k] <= lane_conductance[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_wait   <= '0;
      write_strip  <= '0;
      write_step   <= '0;
      gwr_req      <= '0;
      last_write   <= 1'b0;
    end else begin
      gwr_req    <= '0;
      last_write <= 1'b0;
      if (start) begin
        write_active <= 1'b1;
        write_wait   <= 5'(WRITE_DELAY);
        write_strip  <= '0;
        write_step   <= '0;
      end else if (write_active && phase) begin
        if (write_wait != '0) begin
          write_wait <= write_wait - 5'd1;
        end else begin
          if (write_step < 7'd64) begin
            gwr_req[write_strip[0]] <= 1'b1;
            last_write              <= write_strip == 3'd7 && write_step == 7'd63;
          end
          if (write_step == 7'(STRIP_STEPS - 1)) begin
            write_step  <= '0;
            write_strip <= write_strip + 3'd1;
          end else begin
            write_step <= write_step + 7'd1;
          end
          if (write_strip == 3'd7 && write_step == 7'd63)
            write_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      gwr_addr[8*b +: 8]   <= {write_step[5:0], write_strip[2:1]};
      gwr_data[64*b +: 64] <= {lane_conductance[3], lane_conductance[2], lane_conductance[1], lane_conductance[0],
                               left_half[3], left_half[2], left_half[1], left_half[0]};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n)
      start_while_busy: assert (!(start && busy));
  end

endmodule
