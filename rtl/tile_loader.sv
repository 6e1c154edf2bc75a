// ============================================================================
// tile_loader.sv
// AXI4 read manager that loads one tile window
// ============================================================================

module tile_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [5:0]   tx,
  input  logic [4:0]   ty,
  input  logic [5:0]   tiles_x,
  input  logic [4:0]   tiles_y,
  input  logic [39:0]  base,
  input  logic [23:0]  stride,
  output logic         done,

  output logic [3:0]   wr_req,
  output logic [31:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic         axi_err,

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
  input  logic [3:0]   axi_rd_rid
);

  localparam int MAX_OUTSTANDING = 8;

  assign axi_rd_arsize  = 3'b101;
  assign axi_rd_arburst = 2'b01;
  assign axi_rd_arid    = 4'h0;
  assign axi_rd_arcache = 4'b0011;
  assign axi_rd_arprot  = 3'b000;

  // ----------------------------------------------------------------------------
  // Window geometry
  // ----------------------------------------------------------------------------

  // A row is fetched from the 32-byte beat that holds the first in-plane
  // pixel of the window. Inside the plane that beat starts 8 pixels left of
  // the window, so every group of 16 window pixels is the upper half of one
  // beat and the lower half of the next.
  logic        loading;
  logic        left;
  logic        right;
  logic        top;
  logic        bottom;
  logic [2:0]  beats;
  logic [39:0] base_column;
  logic        multiply_start;
  logic        multiply_done;
  logic [34:0] row_offset;
  logic [10:0] first_row;
  logic [11:0] column_bytes;
  logic [10:0] first_row_q;

  assign first_row    = (ty == 5'd0) ? 11'd0 : ({ty, 5'b0} + {1'b0, ty, 4'b0} - 11'd8);
  assign column_bytes = (tx == 6'd0) ? 12'd0 : ({tx, 6'b0} + {1'b0, tx, 5'b0} - 12'd32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left           <= 1'b0;
      right          <= 1'b0;
      top            <= 1'b0;
      bottom         <= 1'b0;
      beats          <= 3'd5;
      multiply_start <= 1'b0;
    end else begin
      multiply_start <= start;
      if (start) begin
        left   <= tx == 6'd0;
        right  <= tx == tiles_x - 1'b1;
        top    <= ty == 5'd0;
        bottom <= ty == tiles_y - 1'b1;
        beats  <= 3'd5 - {2'b0, tx == 6'd0} - {2'b0, tx == tiles_x - 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_column <= base + {28'h0, column_bytes};
      first_row_q <= first_row;
    end
  end

  row_multiplier row_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (multiply_start),
    .row     (first_row_q),
    .stride  (stride),
    .done    (multiply_done),
    .product (row_offset)
  );


  // ----------------------------------------------------------------------------
  // Read address generation
  // ----------------------------------------------------------------------------

  logic        generating;
  logic [6:0]  issue_row;
  logic [39:0] row_address;
  logic        second_part;
  logic [3:0]  in_flight;
  logic [1:0]  pending_count;
  logic [7:0]  room;
  logic        split;
  logic        row_moves;
  logic        credit;
  logic        issue;
  logic [39:0] burst_address;
  logic [7:0]  burst_length;
  logic        burst_done;

  // Beats left before the next 4 KiB boundary
  assign room = 8'd128 - {1'b0, row_address[11:5]};
  assign split = !second_part && (room < {5'b0, beats});

  assign burst_address = second_part ? {row_address[39:12] + 28'd1, 12'h0} : row_address;
  assign burst_length  = second_part ? ({5'b0, beats} - room - 8'd1)
                       : split       ? (room - 8'd1)
                       :               ({5'b0, beats} - 8'd1);

  // Rows above and below the plane repeat its first and last row
  assign row_moves = !(top && issue_row < 7'd8) && !(bottom && issue_row >= 7'd55);

  // A window one tile wide gets four groups from three beats per row, so the
  // spare group of every row waits in the pending queue. Bursts in flight
  // are limited so that the queue can always take it.
  assign credit = (left && right) ? ({2'b0, in_flight} + {4'b0, pending_count} < 6'd2)
                :                   (in_flight < 4'(MAX_OUTSTANDING));

  // A burst is issued only into an empty address register, so arready
  // clears arvalid and drives nothing else.
  assign issue = generating && credit && !axi_rd_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generating     <= 1'b0;
      issue_row      <= '0;
      second_part    <= 1'b0;
      axi_rd_arvalid <= 1'b0;
      axi_rd_araddr  <= '0;
      axi_rd_arlen   <= '0;
    end else begin
      if (multiply_done) begin
        generating  <= 1'b1;
        issue_row   <= '0;
        second_part <= 1'b0;
      end

      if (issue) begin
        axi_rd_arvalid <= 1'b1;
        axi_rd_araddr  <= burst_address;
        axi_rd_arlen   <= burst_length;
        if (split) begin
          second_part <= 1'b1;
        end else begin
          second_part <= 1'b0;
          issue_row   <= issue_row + 1'b1;
          if (issue_row == 7'd63)
            generating <= 1'b0;
        end
      end else if (axi_rd_arready) begin
        axi_rd_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_done)
      row_address <= base_column + {5'h0, row_offset};
    else if (issue && !split && row_moves)
      row_address <= row_address + {16'h0, stride};
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  logic         r_valid;
  logic         r_last;
  logic [1:0]   r_resp;
  logic [255:0] r_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rd_rready <= 1'b0;
      r_valid       <= 1'b0;
      r_last        <= 1'b0;
      r_resp        <= 2'b00;
    end else begin
      axi_rd_rready <= 1'b1;
      r_valid       <= axi_rd_rvalid & axi_rd_rready;
      r_last        <= axi_rd_rlast;
      r_resp        <= axi_rd_rresp;
    end
  end

  // Captured every cycle to keep the enable off the input path
  always_ff @(posedge clk) begin
    r_data <= axi_rd_rdata;
  end

  assign burst_done = r_valid && r_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      axi_err   <= 1'b0;
    end else begin
      in_flight <= in_flight + {3'b0, issue} - {3'b0, burst_done};
      axi_err   <= r_valid && (r_resp != 2'b00);
    end
  end

  // ----------------------------------------------------------------------------
  // Realignment into buffer words
  // ----------------------------------------------------------------------------

  logic         gated_clk;
  logic [2:0]   beat;
  logic [5:0]   data_row;
  logic         emit;
  logic [1:0]   group;
  logic [127:0] lower_half;
  logic         push;
  logic         pop;
  logic [127:0] previous_upper;
  logic [127:0] pending_upper [2];
  logic [5:0]   pending_row [2];
  logic [7:0]   word_address;
  logic [8:0]   groups_written;

  clock_gate datapath_gate (
    .clk         (clk),
    .enable      (r_valid | (pending_count != 2'd0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Beat k of a row completes group k - 1, or group k on a left-edge tile
  // where group 0 is the replicated first pixel and the lower half of beat 0.
  assign emit       = r_valid && (beat != 3'd0 || left);
  assign group      = 2'(beat - 3'd1 + {2'b0, left});
  assign lower_half = (beat == 3'd0) ? {8{r_data[15:0]}} : previous_upper;

  // On a right-edge tile the last beat also completes group 3
  assign push = r_valid && right && (beat == beats - 3'd1);
  assign pop  = !emit && (pending_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat          <= '0;
      data_row      <= '0;
      pending_count <= '0;
    end else begin
      if (start) begin
        beat     <= '0;
        data_row <= '0;
      end else if (r_valid) begin
        if (beat == beats - 3'd1) begin
          beat     <= '0;
          data_row <= data_row + 1'b1;
        end else begin
          beat <= beat + 1'b1;
        end
      end
      pending_count <= pending_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (r_valid)
      previous_upper <= r_data[255:128];

    if (push) begin
      pending_upper[pending_count[0]] <= r_data[255:128];
      pending_row[pending_count[0]]   <= data_row;
    end else if (pop) begin
      pending_upper[0] <= pending_upper[1];
      pending_row[0]   <= pending_row[1];
    end

    if (emit) begin
      word_address <= {data_row, group};
      wr_data      <= {r_data[127:0], lower_half};
    end else if (pop) begin
      word_address <= {pending_row[0], 2'd3};
      wr_data      <= {{8{pending_upper[0][127:112]}}, pending_upper[0]};
    end
  end

  assign wr_addr = {4{word_address}};

  // ----------------------------------------------------------------------------
  // Buffer write and completion
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading        <= 1'b0;
      wr_req         <= '0;
      groups_written <= '0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        loading        <= 1'b1;
        groups_written <= '0;
      end

      if (loading && (emit || pop)) begin
        wr_req         <= 4'hF;
        groups_written <= groups_written + 1'b1;
        if (groups_written == 9'd255) begin
          loading <= 1'b0;
          done    <= 1'b1;
        end
      end else begin
        wr_req <= 4'h0;
      end
    end
  end

endmodule
