// Region statistics of the video luminance at V4. Each line accumulates a segment per region column,
// and each finished segment is added to its region entry in the statistics SRAM by a pipelined
// read-modify-write, or written without a read when it is the frame's first segment of that region.
// The frame writes one bank while the other, the window bank, serves the gain unit and the STATS
// window. The window switches to the bank just written at the gain unit's start.
module hoc_stats (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // V4 tap
  input  logic         st_valid,
  input  logic [11:0]  st_x,
  input  logic [11:0]  st_y,
  input  logic [59:0]  st_video,
  input  logic         st_covered,

  // Frame sequence
  input  logic         take,
  input  logic         take_eol,
  input  logic         stats_frame_start,
  input  logic         gain_start,
  input  logic [11:0]  act_region_w,
  input  logic [11:0]  act_region_h,

  // Statistics SRAM
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata,

  // Gain unit reads
  input  logic         gain_rd_req,
  input  logic [6:0]   gain_rd_region,
  output logic         gain_rd_grant,
  output logic         gain_rd_valid,
  output logic [63:0]  gain_rd_data,

  // Statistics window reads
  input  logic         stats_rd_req,
  input  logic [6:0]   stats_rd_region,
  output logic         stats_rd_done,
  output logic [63:0]  stats_rd_data,

  output logic         stats_idle,
  output logic [127:0] region_written,
  output logic [7:0]   stats_rows
);

  // End of line at the tap. V4 is five edges after the take, as for the frame sequence's early
  // start of frame.
  localparam int TAKE_TO_TAP = 5;

  logic [TAKE_TO_TAP-1:0] line_end_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_end_q <= '0;
    end else begin
      line_end_q <= {line_end_q[TAKE_TO_TAP-2:0], take & take_eol};
    end
  end

  // Luminance products
  logic        valid1;
  logic        covered1;
  logic        line_end1;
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
    line_end1 <= line_end_q[TAKE_TO_TAP-1];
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
  logic        line_end2;
  logic [19:0] luma2;
  logic [3:0]  col2;
  logic [2:0]  row2;
  logic        segment_start2;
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
    line_end2 <= line_end1;
    luma2 <= luma_sum[29:10];
    segment_start2 <= line_start1 | col_next;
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

  // Start of frame, delayed to stage 2. An early start of frame comes with its first pixel at the
  // tap, so the restart meets that pixel here and everything of the old frame ahead of it has been
  // accumulated or pushed.
  logic [1:0] frame_start_q;
  logic       restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start_q <= '0;
    end else begin
      frame_start_q <= {frame_start_q[0], stats_frame_start};
    end
  end

  assign restart = frame_start_q[1];

  // Segment accumulator. A segment is pushed at the next region column, or in the cycle after the
  // end of its line. At a restart a segment whose line has not ended is discarded.
  logic        open_q;
  logic        line_done_q;
  logic [6:0]  open_region;
  logic [19:0] open_max;
  logic [31:0] open_sum;
  logic        open_covered;
  logic        open_fresh;
  logic        new_segment;
  logic        push;
  logic [6:0]  pixel_region;
  logic        written_before;
  logic        accumulator_gclk;

  assign pixel_region = {row2, col2};
  assign written_before = region_written[pixel_region] & ~restart;
  assign new_segment = valid2 & (segment_start2 | ~open_q | line_done_q | restart);
  assign push = open_q & (line_done_q | (valid2 & segment_start2 & ~restart));

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      line_done_q <= 1'b0;
    end else if (valid2) begin
      open_q <= 1'b1;
      line_done_q <= line_end2;
    end else if (line_done_q || restart) begin
      open_q <= 1'b0;
      line_done_q <= 1'b0;
    end
  end

  hoc_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (valid2),
    .scan_en (scan_en),
    .gclk    (accumulator_gclk)
  );

  // A fresh segment is the frame's first in its region and needs no read
  always_ff @(posedge accumulator_gclk) begin
    if (new_segment) begin
      open_region <= pixel_region;
      open_max <= luma2;
      open_sum <= {12'd0, luma2};
      open_covered <= covered2;
      open_fresh <= ~written_before;
    end else begin
      if (luma2 > open_max) begin
        open_max <= luma2;
      end
      open_sum <= open_sum + {12'd0, luma2};
      open_covered <= open_covered | covered2;
    end
  end

  // Region-written flags, cleared at each start of frame
  logic [7:0] row_written;
  logic       flags_gclk;

  hoc_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (rst | restart | new_segment),
    .scan_en (scan_en),
    .gclk    (flags_gclk)
  );

  always_ff @(posedge flags_gclk) begin
    for (int region = 0; region < 128; region++) begin
      if (rst) begin
        region_written[region] <= 1'b0;
      end else if (new_segment && (pixel_region == 7'(region))) begin
        region_written[region] <= 1'b1;
      end else if (restart) begin
        region_written[region] <= 1'b0;
      end
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_row_written
    assign row_written[row] = |region_written[16*row +: 16];
  end

  // Segment queue, two entries
  logic [1:0]  queue_valid;
  logic [6:0]  first_region;
  logic [19:0] first_max;
  logic [31:0] first_sum;
  logic        first_covered;
  logic        first_fresh;
  logic [6:0]  second_region;
  logic [19:0] second_max;
  logic [31:0] second_sum;
  logic        second_covered;
  logic        second_fresh;
  logic        pop;
  logic        load_first;
  logic        load_second;
  logic        shift_second;
  logic        queue_first_gclk;
  logic        queue_second_gclk;

  assign shift_second = pop & queue_valid[1];
  assign load_first = shift_second | (push & (pop ? ~queue_valid[1] : ~queue_valid[0]));
  assign load_second = push & (pop ? queue_valid[1] : (queue_valid[0] & ~queue_valid[1]));

  // A push into a full queue without a pop would be lost. The writer keeps the queue from filling
  // whenever every line has at least 4 pixels.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= (queue_valid[0] & ~pop) | queue_valid[1] | push;
      queue_valid[1] <= (queue_valid[1] & (~pop | push)) | (queue_valid[0] & ~queue_valid[1] & ~pop & push);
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
      first_region <= second_region;
      first_max <= second_max;
      first_sum <= second_sum;
      first_covered <= second_covered;
      first_fresh <= second_fresh;
    end else begin
      first_region <= open_region;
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
    second_region <= open_region;
    second_max <= open_max;
    second_sum <= open_sum;
    second_covered <= open_covered;
    second_fresh <= open_fresh;
  end

  // Writer. A read-modify-write reads in its issue cycle, registers the read data, adds in the
  // next cycle and writes in the cycle after, so that the 36-bit add runs from flops to flops and
  // the write data come from flops. A new one can issue every second cycle, with reads and writes
  // interleaved. A segment whose region still has a write in flight waits for that write, which
  // happens only with lines of fewer than 4 pixels.
  logic        window_bank;
  logic        write_bank;
  logic [2:0]  issued_q;
  logic        write_due;
  logic        hazard;
  logic        rmw_issue;
  logic        fresh_issue;
  logic        writer_busy;
  logic [6:0]  pending_region;
  logic [19:0] pending_max;
  logic [31:0] pending_sum;
  logic        pending_covered;
  logic [56:0] rdata_q;
  logic [6:0]  merged_region;
  logic [56:0] merged_q;
  logic        read_issued;
  logic        pending_gclk;
  logic        rdata_gclk;
  logic        merged_gclk;

  assign write_bank = ~window_bank;
  assign write_due = issued_q[2];
  assign hazard = (issued_q[0] | issued_q[1]) & (first_region == pending_region);
  assign rmw_issue = queue_valid[0] & ~first_fresh & ~write_due & ~issued_q[0] & ~hazard;
  assign fresh_issue = queue_valid[0] & first_fresh & ~write_due & ~hazard;
  assign writer_busy = write_due | rmw_issue | fresh_issue;
  assign pop = rmw_issue | fresh_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= '0;
    end else begin
      issued_q <= {issued_q[1:0], rmw_issue};
    end
  end

  hoc_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (rmw_issue),
    .scan_en (scan_en),
    .gclk    (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    pending_region <= first_region;
    pending_max <= first_max;
    pending_sum <= first_sum;
    pending_covered <= first_covered;
  end

  // Read data are registered once more before use
  hoc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata_q <= ram_rdata[56:0];
  end

  // The sum add has this stage to itself
  hoc_clock_gate u_merged_gate (
    .clk     (clk),
    .enable  (issued_q[1]),
    .scan_en (scan_en),
    .gclk    (merged_gclk)
  );

  always_ff @(posedge merged_gclk) begin
    merged_region <= pending_region;
    merged_q[56] <= rdata_q[56] | pending_covered;
    merged_q[55:20] <= rdata_q[55:20] + {4'd0, pending_sum};
    if (pending_max > rdata_q[19:0]) begin
      merged_q[19:0] <= pending_max;
    end else begin
      merged_q[19:0] <= rdata_q[19:0];
    end
  end

  // Window bank and the rows of the frame it holds
  always_ff @(posedge clk) begin
    if (rst) begin
      window_bank <= 1'b0;
      stats_rows <= '0;
    end else if (gain_start) begin
      window_bank <= write_bank;
      stats_rows <= row_written;
    end
  end

  // SRAM arbitration, writer first, then gain unit, then window reads
  logic       window_grant;
  logic [1:0] gain_pipe;
  logic [1:0] window_pipe;

  assign gain_rd_grant = gain_rd_req & ~writer_busy;
  assign window_grant = stats_rd_req & ~writer_busy & ~gain_rd_req & ~(|window_pipe);

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_pipe <= '0;
      window_pipe <= '0;
      read_issued <= 1'b0;
    end else begin
      gain_pipe <= {gain_pipe[0], gain_rd_grant};
      window_pipe <= {window_pipe[0], window_grant};
      read_issued <= rmw_issue | gain_rd_grant | window_grant;
    end
  end

  always_comb begin
    ram_ce = writer_busy | gain_rd_grant | window_grant;
    ram_we = write_due | fresh_issue;
    ram_wdata = {7'd0, first_covered, 4'd0, first_sum, first_max};
    if (write_due) begin
      ram_addr = {write_bank, merged_region};
      ram_wdata = {7'd0, merged_q};
    end else if (writer_busy) begin
      ram_addr = {write_bank, first_region};
    end else if (gain_rd_req) begin
      ram_addr = {window_bank, gain_rd_region};
    end else begin
      ram_addr = {window_bank, stats_rd_region};
    end
  end

  assign gain_rd_valid = gain_pipe[1];
  assign gain_rd_data = {7'd0, rdata_q};
  assign stats_rd_done = window_pipe[1];
  assign stats_rd_data = {7'd0, rdata_q};

  assign stats_idle = ~st_valid & ~valid1 & ~valid2 & ~open_q & ~(|queue_valid) & ~(|issued_q);

endmodule
