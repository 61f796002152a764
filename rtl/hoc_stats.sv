// Region statistics of the video luminance at V4. Each pixel's luminance is added to the segment of
// its line in the current region column, and each finished segment is added to its region entry in
// the statistics SRAM by read-modify-write, or written without a read when it is the first segment
// of that region in the frame. The SRAM also serves the gain unit and statistics window reads, in
// that order of priority behind the segment writer.
module hoc_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // V4 tap
  input  logic        st_valid,
  input  logic [11:0] st_x,
  input  logic [11:0] st_y,
  input  logic [59:0] st_video,
  input  logic        st_covered,

  input  logic        stats_frame_start,
  input  logic [11:0] act_region_w,
  input  logic [11:0] act_region_h,

  // Statistics SRAM
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  // Gain unit reads
  input  logic        gain_rd_req,
  input  logic [6:0]  gain_rd_region,
  output logic        gain_rd_grant,
  output logic        gain_rd_valid,
  output logic [63:0] gain_rd_data,

  // Statistics window reads
  input  logic        stats_rd_req,
  input  logic [6:0]  stats_rd_region,
  output logic        stats_rd_done,
  output logic [63:0] stats_rd_data,

  output logic        stats_idle,
  output logic [7:0]  row_flags,
  output logic [31:0] row_last_col,
  output logic [7:0]  stats_rows
);

  // Idle cycles before an open segment is written out
  localparam int FLUSH_IDLE = 4;

  // Luminance products
  logic        valid1;
  logic        covered1;
  logic        line_start1;
  logic        frame_start1;
  logic [28:0] product_r1;
  logic [29:0] product_g1;
  logic [25:0] product_b1;
  logic        stage1_gclk;

  hoc_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (st_valid),
    .scan_en (scan_en),
    .gclk    (stage1_gclk)
  );

  always_ff @(posedge stage1_gclk) begin
    covered1 <= st_covered;
    line_start1 <= (st_x == 12'd0);
    frame_start1 <= (st_y == 12'd0);
    product_r1 <= st_video[19:0] * 9'd269;
    product_g1 <= st_video[39:20] * 10'd694;
    product_b1 <= st_video[59:40] * 6'd61;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= st_valid;
    end
  end

  // Luminance sum and region position
  logic        valid2;
  logic        covered2;
  logic [19:0] luma2;
  logic [3:0]  col2;
  logic [2:0]  row2;
  logic        segment_start2;
  logic        row_start2;
  logic        frame_start2;
  logic [30:0] luma_sum;
  logic [3:0]  col_q;
  logic [11:0] col_count_q;
  logic [2:0]  row_q;
  logic [11:0] row_count_q;
  logic        col_next;
  logic        row_next;
  logic        stage2_gclk;

  assign luma_sum = 31'(product_r1) + 31'(product_g1) + 31'(product_b1) + 31'd512;

  // The last column and row take any remainder
  assign col_next = (col_count_q == act_region_w) & (col_q != 4'd15);
  assign row_next = (row_count_q == act_region_h) & (row_q != 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      col_q <= '0;
      col_count_q <= '0;
      row_q <= '0;
      row_count_q <= '0;
    end else if (valid1) begin
      if (line_start1) begin
        col_q <= 4'd0;
        col_count_q <= 12'd1;
        if (frame_start1) begin
          row_q <= 3'd0;
          row_count_q <= 12'd1;
        end else if (row_next) begin
          row_q <= row_q + 3'd1;
          row_count_q <= 12'd1;
        end else if (row_q != 3'd7) begin
          row_count_q <= row_count_q + 12'd1;
        end
      end else if (col_next) begin
        col_q <= col_q + 4'd1;
        col_count_q <= 12'd1;
      end else if (col_q != 4'd15) begin
        col_count_q <= col_count_q + 12'd1;
      end
    end
  end

  hoc_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (valid1),
    .scan_en (scan_en),
    .gclk    (stage2_gclk)
  );

  always_ff @(posedge stage2_gclk) begin
    covered2 <= covered1;
    luma2 <= luma_sum[29:10];
    frame_start2 <= line_start1 & frame_start1;
    segment_start2 <= line_start1 | col_next;
    row_start2 <= line_start1 & (frame_start1 | row_next);
    if (line_start1) begin
      col2 <= 4'd0;
    end else if (col_next) begin
      col2 <= col_q + 4'd1;
    end else begin
      col2 <= col_q;
    end
    if (!line_start1) begin
      row2 <= row_q;
    end else if (frame_start1) begin
      row2 <= 3'd0;
    end else if (row_next) begin
      row2 <= row_q + 3'd1;
    end else begin
      row2 <= row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  // The row flags describe flags_bank and STATS_ROWS the other bank. Both change at each start of
  // frame, while pixels of the old frame may still be on their way after an early start, so each
  // pixel takes the bank that was current when the first pixel of its frame arrived here.
  logic        flags_bank;
  logic        write_bank;
  logic        pixel_bank;
  logic [7:0]  row_set;
  logic [7:0]  row_set_current;
  logic [7:0]  row_set_other;

  assign pixel_bank = frame_start2 ? flags_bank : write_bank;
  assign row_set = valid2 ? (8'd1 << row2) : 8'd0;
  assign row_set_current = (pixel_bank == flags_bank) ? row_set : 8'd0;
  assign row_set_other = (pixel_bank == flags_bank) ? 8'd0 : row_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_bank <= 1'b0;
      write_bank <= 1'b0;
      row_flags <= '0;
      stats_rows <= '0;
    end else begin
      if (valid2 && frame_start2) begin
        write_bank <= flags_bank;
      end
      if (stats_frame_start) begin
        flags_bank <= ~flags_bank;
        row_flags <= row_set_other;
        stats_rows <= row_flags | row_set_current;
      end else begin
        row_flags <= row_flags | row_set_current;
        stats_rows <= stats_rows | row_set_other;
      end
    end
  end

  // Last column that any line of each row reached. Lines shorter than 16 region columns leave the
  // columns beyond it unwritten, with the sums of an older frame, so the gain unit skips them.
  always_ff @(posedge clk) begin
    if (rst || stats_frame_start) begin
      row_last_col <= '0;
    end else if (valid2 && (pixel_bank == flags_bank) && (col2 > row_last_col[4*row2 +: 4])) begin
      row_last_col[4*row2 +: 4] <= col2;
    end
  end

  // Segment accumulator
  logic        open_q;
  logic [7:0]  open_addr;
  logic [19:0] open_max;
  logic [31:0] open_sum;
  logic        open_covered;
  logic        open_fresh;
  logic [15:0] written_cols;
  logic [15:0] written_base;
  logic [2:0]  idle_count;
  logic        flush;
  logic        new_segment;
  logic        push;
  logic        accumulator_gclk;

  assign new_segment = valid2 & (segment_start2 | ~open_q);
  assign flush = open_q & ~valid2 & (idle_count == 3'(FLUSH_IDLE - 1));
  assign push = (new_segment & open_q) | flush;
  assign written_base = row_start2 ? 16'd0 : written_cols;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      idle_count <= '0;
      written_cols <= '0;
    end else begin
      if (valid2) begin
        open_q <= 1'b1;
        idle_count <= '0;
      end else if (flush) begin
        open_q <= 1'b0;
      end else if (open_q) begin
        idle_count <= idle_count + 3'd1;
      end
      if (new_segment) begin
        written_cols <= written_base | (16'd1 << col2);
      end
    end
  end

  hoc_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (valid2),
    .scan_en (scan_en),
    .gclk    (accumulator_gclk)
  );

  // A segment is fresh when it is the first of its region in this frame, so it needs no read
  always_ff @(posedge accumulator_gclk) begin
    if (new_segment) begin
      open_addr <= {pixel_bank, row2, col2};
      open_max <= luma2;
      open_sum <= {12'd0, luma2};
      open_covered <= covered2;
      open_fresh <= ~written_base[col2];
    end else begin
      if (luma2 > open_max) begin
        open_max <= luma2;
      end
      open_sum <= open_sum + {12'd0, luma2};
      open_covered <= open_covered | covered2;
    end
  end

  // Segment queue, two entries. When both are waiting, a segment of the same region as the
  // second is merged into it, which keeps lines shorter than a region column from overrunning.
  logic [1:0]  queue_valid;
  logic [7:0]  first_addr;
  logic [19:0] first_max;
  logic [31:0] first_sum;
  logic        first_covered;
  logic        first_fresh;
  logic [7:0]  second_addr;
  logic [19:0] second_max;
  logic [31:0] second_sum;
  logic        second_covered;
  logic        second_fresh;
  logic        pop;
  logic        load_first;
  logic        load_second;
  logic        shift_second;
  logic        merge_second;
  logic        queue_first_gclk;
  logic        queue_second_gclk;

  assign merge_second = push & ~pop & (&queue_valid) & (second_addr == open_addr);
  assign shift_second = pop & queue_valid[1];
  assign load_first = shift_second | (push & (pop ? ~queue_valid[1] : ~queue_valid[0]));
  assign load_second = merge_second | (push & (pop ? queue_valid[1] : (queue_valid[0] & ~queue_valid[1])));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= load_first | (queue_valid[0] & ~pop);
      queue_valid[1] <= load_second | (queue_valid[1] & ~pop);
    end
  end

  hoc_clock_gate u_queue_first_gate (
    .clk     (clk),
    .enable  (load_first),
    .scan_en (scan_en),
    .gclk    (queue_first_gclk)
  );

  always_ff @(posedge queue_first_gclk) begin
    if (shift_second) begin
      first_addr <= second_addr;
      first_max <= second_max;
      first_sum <= second_sum;
      first_covered <= second_covered;
      first_fresh <= second_fresh;
    end else begin
      first_addr <= open_addr;
      first_max <= open_max;
      first_sum <= open_sum;
      first_covered <= open_covered;
      first_fresh <= open_fresh;
    end
  end

  hoc_clock_gate u_queue_second_gate (
    .clk     (clk),
    .enable  (load_second),
    .scan_en (scan_en),
    .gclk    (queue_second_gclk)
  );

  always_ff @(posedge queue_second_gclk) begin
    if (merge_second) begin
      if (open_max > second_max) begin
        second_max <= open_max;
      end
      second_sum <= second_sum + open_sum;
      second_covered <= second_covered | open_covered;
    end else begin
      second_addr <= open_addr;
      second_max <= open_max;
      second_sum <= open_sum;
      second_covered <= open_covered;
      second_fresh <= open_fresh;
    end
  end

  // Writer: a fresh segment is written at once. Any other is read, added to its entry in a register
  // two cycles later, and written in the cycle after, so that the SRAM write data come from flops.
  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_WAIT,
    WRITER_MERGE,
    WRITER_WRITE
  } writer_t;

  writer_t     writer;
  logic        writer_read;
  logic        writer_write;
  logic        writer_slot;
  logic [63:0] rdata_q;
  logic [56:0] merged_q;
  logic        read_issued;
  logic        rdata_gclk;
  logic        merged_gclk;

  assign writer_read = (writer == WRITER_IDLE) & queue_valid[0] & ~first_fresh;
  assign writer_write = ((writer == WRITER_IDLE) & queue_valid[0] & first_fresh) | (writer == WRITER_WRITE);
  assign writer_slot = writer_read | writer_write;
  assign pop = writer_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      writer <= WRITER_IDLE;
    end else begin
      case (writer)
        WRITER_IDLE: begin
          if (writer_read) begin
            writer <= WRITER_WAIT;
          end
        end
        WRITER_WAIT: begin
          writer <= WRITER_MERGE;
        end
        WRITER_MERGE: begin
          writer <= WRITER_WRITE;
        end
        default: begin
          writer <= WRITER_IDLE;
        end
      endcase
    end
  end

  // Read data are registered once more before use
  hoc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata_q <= ram_rdata;
  end

  hoc_clock_gate u_merged_gate (
    .clk     (clk),
    .enable  (writer == WRITER_MERGE),
    .scan_en (scan_en),
    .gclk    (merged_gclk)
  );

  always_ff @(posedge merged_gclk) begin
    merged_q[56] <= rdata_q[56] | first_covered;
    merged_q[55:20] <= rdata_q[55:20] + {4'd0, first_sum};
    if (first_max > rdata_q[19:0]) begin
      merged_q[19:0] <= first_max;
    end else begin
      merged_q[19:0] <= rdata_q[19:0];
    end
  end

  // SRAM arbitration, writer first, then gain unit, then window reads
  logic       window_grant;
  logic [1:0] gain_pipe;
  logic [1:0] window_pipe;

  assign gain_rd_grant = gain_rd_req & ~writer_slot;
  assign window_grant = stats_rd_req & ~writer_slot & ~gain_rd_req & ~(|window_pipe);

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_pipe <= '0;
      window_pipe <= '0;
      read_issued <= 1'b0;
    end else begin
      gain_pipe <= {gain_pipe[0], gain_rd_grant};
      window_pipe <= {window_pipe[0], window_grant};
      read_issued <= writer_read | gain_rd_grant | window_grant;
    end
  end

  // Window reads see the bank of the frame finished last
  always_comb begin
    ram_ce = 1'b1;
    ram_we = 1'b0;
    ram_wdata = '0;
    if (writer == WRITER_WRITE) begin
      ram_we = 1'b1;
      ram_addr = first_addr;
      ram_wdata = {7'd0, merged_q};
    end else if (writer_slot) begin
      ram_we = writer_write;
      ram_addr = first_addr;
      ram_wdata = {7'd0, first_covered, 4'd0, first_sum, first_max};
    end else if (gain_rd_grant) begin
      ram_addr = {flags_bank, gain_rd_region};
    end else begin
      ram_ce = window_grant;
      ram_addr = {~flags_bank, stats_rd_region};
    end
  end

  assign gain_rd_valid = gain_pipe[1];
  assign gain_rd_data = rdata_q;
  assign stats_rd_done = window_pipe[1];
  assign stats_rd_data = rdata_q;

  assign stats_idle = ~st_valid & ~valid1 & ~valid2 & ~open_q & ~(|queue_valid) & (writer == WRITER_IDLE);

endmodule
