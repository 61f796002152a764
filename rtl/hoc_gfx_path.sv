// Graphics path from the AXI4-Stream input to the graphics queue. Words go through the skid
// buffer into the four-bank line buffer ring, and the reader turns them into tagged pixels, one a
// cycle, which are linearized by the LINEAR curve, converted to BT.2020 primaries, scaled by the
// frame's gain and queued for the video at V4. In bypass the control state is held clear, so the
// path is idle and the queue is empty.
module hoc_gfx_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [127:0] s_gfx_tdata,
  input  logic         s_gfx_tvalid,
  input  logic         s_gfx_tuser,
  input  logic         s_gfx_tlast,
  output logic         s_gfx_tready,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [511:0] bank_wdata,
  input  logic [511:0] bank_rdata,
  output logic [2:0]   curve_load,
  output logic [17:0]  curve_index,
  input  logic [71:0]  curve_entry,
  input  logic         gfx_enable,
  input  logic         gfx_release,
  input  logic         gfx_early_sof,
  input  logic         video_ended,
  input  logic         frame_tag,
  input  logic [11:0]  next_x,
  input  logic [11:0]  next_y,
  input  logic         next_valid,
  input  logic [125:0] act_matrix,
  input  logic [15:0]  act_gain,
  input  logic [5:0]   act_lin_start,
  input  logic [3:0]   act_lin_shift,
  input  logic         v3_valid,
  input  logic [11:0]  v3_x,
  input  logic [11:0]  v3_y,
  input  logic         v3_frame,
  output logic         gq_match,
  output logic [59:0]  gq_color,
  output logic [7:0]   gq_alpha,
  output logic         gq_full,
  output logic         ev_underflow
);

  logic clear;

  assign clear = rst | ~gfx_enable;

  // Frame settings. The active registers change only at a frame boundary, and the release pulse
  // follows it, so we copy them at the release beside the stages that use them. The wires from
  // the register file then have a whole cycle without logic. The matrix and the gain keep their
  // own copies next to their multipliers.
  logic       settings_gclk;
  logic [5:0] lin_start_q;
  logic [3:0] lin_shift_q;

  hoc_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (gfx_release),
    .scan_en (scan_en),
    .gclk    (settings_gclk)
  );

  always_ff @(posedge settings_gclk) begin
    lin_start_q <= act_lin_start;
    lin_shift_q <= act_lin_shift;
  end

  // Line buffer
  logic [10:0] write_ptr;
  logic [10:0] read_ptr;
  logic        sof_arrived;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [7:0]  read_addr;
  logic        marker_full;
  logic        marker_push;
  logic [10:0] marker_push_pos;
  logic        marker_push_sof;
  logic        marker_push_eol;
  logic        marker_pop;
  logic        marker_valid;
  logic [10:0] marker_pos;
  logic        marker_sof;
  logic        marker_eol;

  hoc_gfx_writer u_writer (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .gfx_enable   (gfx_enable),
    .s_gfx_tdata  (s_gfx_tdata),
    .s_gfx_tvalid (s_gfx_tvalid),
    .s_gfx_tuser  (s_gfx_tuser),
    .s_gfx_tlast  (s_gfx_tlast),
    .s_gfx_tready (s_gfx_tready),
    .sof_arrived  (sof_arrived),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_ptr     (read_ptr),
    .write_ptr    (write_ptr),
    .marker_full  (marker_full),
    .marker_push  (marker_push),
    .marker_pos   (marker_push_pos),
    .marker_sof   (marker_push_sof),
    .marker_eol   (marker_push_eol),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  hoc_gfx_markers u_markers (
    .clk        (clk),
    .clear      (clear),
    .scan_en    (scan_en),
    .push       (marker_push),
    .push_pos   (marker_push_pos),
    .push_sof   (marker_push_sof),
    .push_eol   (marker_push_eol),
    .pop        (marker_pop),
    .full       (marker_full),
    .head_valid (marker_valid),
    .head_pos   (marker_pos),
    .head_sof   (marker_sof),
    .head_eol   (marker_eol)
  );

  // Reader, G0 to G2
  logic        credit_ok;
  logic        issue;
  logic        pixel_valid;
  logic [31:0] pixel_data;
  logic [11:0] pixel_y;
  logic [11:0] pixel_x;
  logic        pixel_frame;

  hoc_gfx_reader u_reader (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .gfx_release   (gfx_release),
    .gfx_early_sof (gfx_early_sof),
    .video_ended   (video_ended),
    .sof_arrived   (sof_arrived),
    .frame_tag     (frame_tag),
    .next_x        (next_x),
    .next_y        (next_y),
    .next_valid    (next_valid),
    .write_ptr     (write_ptr),
    .read_ptr      (read_ptr),
    .marker_valid  (marker_valid),
    .marker_pos    (marker_pos),
    .marker_sof    (marker_sof),
    .marker_eol    (marker_eol),
    .marker_pop    (marker_pop),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .bank_rdata    (bank_rdata),
    .credit_ok     (credit_ok),
    .issue         (issue),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_y       (pixel_y),
    .pixel_x       (pixel_x),
    .pixel_frame   (pixel_frame)
  );

  // Stage valid bits, and alpha and tags beside the data, G3 to G11. A pixel stays live until a
  // release or an early start finds it in flight; the queue drops it when it arrives, whatever its
  // frame tag, since a one-bit tag has its old value again after two starts.
  logic [11:3] valid_q;
  logic [11:3] live_q;
  logic [32:0] tag [3:11];

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_q <= '0;
      live_q <= '0;
    end else begin
      valid_q <= {valid_q[10:3], pixel_valid};
      live_q <= {live_q[10:3], pixel_valid} & {9{~(gfx_release | gfx_early_sof)}};
    end
  end

  for (genvar s = 3; s <= 11; s++) begin : g_tag
    logic        tag_gclk;
    logic        load;
    logic [32:0] tag_q;

    if (s == 3) begin : g_first
      assign load = pixel_valid;
    end else begin : g_next
      assign load = valid_q[s-1];
    end

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (tag_gclk)
    );

    if (s == 3) begin : g_first_tag
      always_ff @(posedge tag_gclk) begin
        tag_q <= {pixel_data[31:24], pixel_y, pixel_x, pixel_frame};
      end
    end else begin : g_next_tag
      always_ff @(posedge tag_gclk) begin
        tag_q <= tag[s-1];
      end
    end

    assign tag[s] = tag_q;
  end

  // LINEAR curve, G3 to G6
  logic [59:0] linear;

  for (genvar c = 0; c < 3; c++) begin : g_linear
    logic [7:0] frac;

    hoc_seg_addr #(
      .IN_W   (8),
      .OCTAVE (1'b0)
    ) u_seg_addr (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (pixel_valid),
      .x       (pixel_data[8*c +: 8]),
      .start   (lin_start_q),
      .shift   (lin_shift_q),
      .index_q (curve_index[6*c +: 6]),
      .frac_q  (frac)
    );

    assign curve_load[c] = valid_q[3];

    hoc_curve_interp #(
      .OUT_W (20)
    ) u_interp (
      .clk          (clk),
      .scan_en      (scan_en),
      .load_frac    (valid_q[3]),
      .frac         (frac),
      .load_product (valid_q[4]),
      .entry        (curve_entry[24*c +: 24]),
      .load_result  (valid_q[5]),
      .value_q      (linear[20*c +: 20])
    );
  end

  // Matrix, G7 to G9
  logic [59:0] matrix_value;

  hoc_matrix u_matrix (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_coeff   (gfx_release),
    .coeff        (act_matrix),
    .load_product (valid_q[6]),
    .load_sum     (valid_q[7]),
    .load_result  (valid_q[8]),
    .linear       (linear),
    .value_q      (matrix_value)
  );

  // Gain, G10 and G11
  logic [59:0] gain_result;

  hoc_gfx_gain u_gain (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_gain    (gfx_release),
    .gain         (act_gain),
    .load_product (valid_q[9]),
    .load_result  (valid_q[10]),
    .value        (matrix_value),
    .result_q     (gain_result)
  );

  // Graphics queue
  hoc_gfx_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .scan_en       (scan_en),
    .gfx_enable    (gfx_enable),
    .frame_tag     (frame_tag),
    .gfx_release   (gfx_release),
    .gfx_early_sof (gfx_early_sof),
    .issue         (issue),
    .in_valid      (valid_q[11]),
    .in_live       (live_q[11]),
    .in_color      (gain_result),
    .in_alpha      (tag[11][32:25]),
    .in_y          (tag[11][24:13]),
    .in_x          (tag[11][12:1]),
    .in_frame      (tag[11][0]),
    .v3_valid      (v3_valid),
    .v3_x          (v3_x),
    .v3_y          (v3_y),
    .v3_frame      (v3_frame),
    .gq_match      (gq_match),
    .gq_color      (gq_color),
    .gq_alpha      (gq_alpha),
    .gq_full       (gq_full),
    .ev_underflow  (ev_underflow),
    .credit_ok     (credit_ok)
  );

endmodule
