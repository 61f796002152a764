// Video path from the input register V0 to the output FIFO head V12. Each beat is converted to
// linear light by the PQ curve (V1 to V4), blended with the graphics pixel that the queue gives at
// V4 (V5 to V7) and encoded back to PQ (V8 to V11). The pipeline never stalls. Beats are taken
// only while the output FIFO has room for every beat in flight, and in bypass they take a delay
// line of the same latency instead.
module hoc_video_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Beat taken
  input  logic         take,
  input  logic [35:0]  s_video_tdata,
  input  logic [11:0]  take_x,
  input  logic [11:0]  take_y,
  input  logic         take_frame,
  input  logic         take_sof,
  input  logic         take_eol,

  // Active settings
  input  logic         act_bypass,
  input  logic [5:0]   act_pq_start,
  input  logic [3:0]   act_pq_shift,
  input  logic [5:0]   act_enc_start,
  input  logic [3:0]   act_enc_shift,

  output logic         slots_ok_next,
  output logic         pipe_idle_video,

  // Curve file ports 3 to 8
  output logic [5:0]   curve_load,
  output logic [35:0]  curve_index,
  input  logic [143:0] curve_entry,

  // Graphics queue at V4
  output logic         v3_valid,
  output logic [11:0]  v3_x,
  output logic [11:0]  v3_y,
  output logic         v3_frame,
  input  logic         gq_match,
  input  logic [59:0]  gq_color,
  input  logic [7:0]   gq_alpha,

  // Statistics tap at V4
  output logic         st_valid,
  output logic [11:0]  st_x,
  output logic [11:0]  st_y,
  output logic [59:0]  st_video,
  output logic         st_covered,

  // Output
  input  logic         m_video_tready,
  output logic [35:0]  m_video_tdata,
  output logic         m_video_tvalid,
  output logic         m_video_tuser,
  output logic         m_video_tlast
);

  localparam int LAST_STAGE = 11;
  localparam int FIFO_DEPTH = 16;

  // V0, ungated port registers
  logic        v0_valid_q;
  logic [35:0] v0_data_q;
  logic [11:0] v0_x_q;
  logic [11:0] v0_y_q;
  logic        v0_frame_q;
  logic        v0_sof_q;
  logic        v0_eol_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      v0_valid_q <= 1'b0;
    end else begin
      v0_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    v0_data_q <= s_video_tdata;
    v0_x_q <= take_x;
    v0_y_q <= take_y;
    v0_frame_q <= take_frame;
    v0_sof_q <= take_sof;
    v0_eol_q <= take_eol;
  end

  // Valid bits and frame markers of V1 to V11. The markers are qualified by valid, so they stay
  // with the control flops instead of taking a clock gate of their own.
  logic                  normal_in;
  logic                  bypass_in;
  logic [LAST_STAGE:1]   valid_q;
  logic [LAST_STAGE:1]   sof_q;
  logic [LAST_STAGE:1]   eol_q;

  assign normal_in = v0_valid_q & ~act_bypass;
  assign bypass_in = v0_valid_q & act_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      sof_q <= '0;
      eol_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST_STAGE-1:1], normal_in};
      sof_q <= {sof_q[LAST_STAGE-1:1] & valid_q[LAST_STAGE-1:1], normal_in & v0_sof_q};
      eol_q <= {eol_q[LAST_STAGE-1:1] & valid_q[LAST_STAGE-1:1], normal_in & v0_eol_q};
    end
  end

  // Position tags of V1 to V4
  logic [4:0][24:0] tag;
  logic [4:1]       tag_enable;

  assign tag[0] = {v0_frame_q, v0_y_q, v0_x_q};
  assign tag_enable = {valid_q[3:1], normal_in};

  for (genvar s = 1; s <= 4; s++) begin : g_tag
    logic        gclk;
    logic [24:0] tag_q;

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (tag_enable[s]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      tag_q <= tag[s-1];
    end

    assign tag[s] = tag_q;
  end

  // PQ to linear, V1 to V4, and encode, V8 to V11
  logic [59:0] video_linear;
  logic [59:0] blend;
  logic [35:0] encoded;

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [5:0] pq_index;
    logic [7:0] pq_frac;
    logic [5:0] encode_index;
    logic [7:0] encode_frac;

    hoc_seg_addr #(
      .IN_W   (12),
      .OCTAVE (1'b0)
    ) u_pq_segment (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (normal_in),
      .x       (v0_data_q[12*c +: 12]),
      .start   (act_pq_start),
      .shift   (act_pq_shift),
      .index_q (pq_index),
      .frac_q  (pq_frac)
    );

    assign curve_load[c] = valid_q[1];
    assign curve_index[6*c +: 6] = pq_index;

    hoc_curve_interp #(
      .OUT_W (20)
    ) u_pq_interp (
      .clk          (clk),
      .scan_en      (scan_en),
      .load_frac    (valid_q[1]),
      .frac         (pq_frac),
      .load_product (valid_q[2]),
      .entry        (curve_entry[24*c +: 24]),
      .load_result  (valid_q[3]),
      .value_q      (video_linear[20*c +: 20])
    );

    hoc_seg_addr #(
      .IN_W   (20),
      .OCTAVE (1'b1)
    ) u_encode_segment (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid_q[7]),
      .x       (blend[20*c +: 20]),
      .start   (act_enc_start),
      .shift   (act_enc_shift),
      .index_q (encode_index),
      .frac_q  (encode_frac)
    );

    assign curve_load[3+c] = valid_q[8];
    assign curve_index[6*(3+c) +: 6] = encode_index;

    hoc_curve_interp #(
      .OUT_W (12)
    ) u_encode_interp (
      .clk          (clk),
      .scan_en      (scan_en),
      .load_frac    (valid_q[8]),
      .frac         (encode_frac),
      .load_product (valid_q[9]),
      .entry        (curve_entry[24*(3+c) +: 24]),
      .load_result  (valid_q[10]),
      .value_q      (encoded[12*c +: 12])
    );
  end

  // Blend, V5 to V7
  hoc_blend u_blend (
    .clk           (clk),
    .scan_en       (scan_en),
    .load_weight   (valid_q[4]),
    .video         (video_linear),
    .match         (gq_match),
    .color         (gq_color),
    .alpha         (gq_alpha),
    .load_quotient (valid_q[5]),
    .load_sum      (valid_q[6]),
    .blend_q       (blend)
  );

  // Queue compare and statistics tap
  assign v3_valid = valid_q[3];
  assign v3_x = tag[3][11:0];
  assign v3_y = tag[3][23:12];
  assign v3_frame = tag[3][24];

  assign st_valid = valid_q[4];
  assign st_x = tag[4][11:0];
  assign st_y = tag[4][23:12];
  assign st_video = video_linear;
  assign st_covered = gq_match & (gq_alpha != 8'd0);

  // Bypass line, V1 to V11
  logic        bypass_valid;
  logic [37:0] bypass_data;
  logic        bypass_busy;

  hoc_bypass_line #(
    .DEPTH (LAST_STAGE),
    .WIDTH (38)
  ) u_bypass_line (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (bypass_in),
    .in_data   ({v0_eol_q, v0_sof_q, v0_data_q}),
    .out_valid (bypass_valid),
    .out_data  (bypass_data),
    .busy      (bypass_busy)
  );

  // Output FIFO, V12
  logic        fifo_in_valid;
  logic [37:0] fifo_in_data;
  logic        fifo_out_valid;
  logic [37:0] fifo_out_data;

  assign fifo_in_valid = valid_q[LAST_STAGE] | bypass_valid;
  assign fifo_in_data = valid_q[LAST_STAGE] ? {eol_q[LAST_STAGE], sof_q[LAST_STAGE], encoded} : bypass_data;

  hoc_out_fifo #(
    .WIDTH (38)
  ) u_out_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (fifo_in_valid),
    .in_data   (fifo_in_data),
    .out_ready (m_video_tready),
    .out_valid (fifo_out_valid),
    .out_data  (fifo_out_data)
  );

  assign m_video_tvalid = fifo_out_valid & ~rst;
  assign m_video_tdata = fifo_out_data[35:0];
  assign m_video_tuser = fifo_out_data[36];
  assign m_video_tlast = fifo_out_data[37];

  // Beats in flight from V0 to the FIFO head. The frame sequence registers slots_ok_next into
  // s_video_tready, so a beat may still be taken in the cycle after this count is read, and two
  // slots must be left for the next edge to be safe.
  logic [4:0] in_flight_q;
  logic       leaving;

  assign leaving = fifo_out_valid & m_video_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + 5'(take) - 5'(leaving);
    end
  end

  assign slots_ok_next = (in_flight_q <= 5'(FIFO_DEPTH - 2));
  assign pipe_idle_video = ~v0_valid_q & ~(|valid_q) & ~bypass_busy;

endmodule
