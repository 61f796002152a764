// HDR graphics overlay composer. The video path blends the graphics plane over the video in linear
// light at one pixel per core clock, the graphics path feeds it from the line buffer, and the
// statistics and gain unit set the next frame's graphics gain. The AHB-Lite slave runs on the
// fabric clock and reaches the core registers through a four-phase bridge.
module jialing_hoc (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // Video input
  input  logic [35:0]  s_video_tdata,
  input  logic         s_video_tvalid,
  input  logic         s_video_tuser,
  input  logic         s_video_tlast,
  output logic         s_video_tready,

  // Graphics input
  input  logic [127:0] s_gfx_tdata,
  input  logic         s_gfx_tvalid,
  input  logic         s_gfx_tuser,
  input  logic         s_gfx_tlast,
  output logic         s_gfx_tready,

  // Video output
  output logic [35:0]  m_video_tdata,
  output logic         m_video_tvalid,
  output logic         m_video_tuser,
  output logic         m_video_tlast,
  input  logic         m_video_tready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic rst;
  logic fabric_rst;

  hoc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n_sync)
  );

  hoc_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .rst_n_async (fabric_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (fabric_rst_n_sync)
  );

  assign rst = ~core_rst_n_sync;
  assign fabric_rst = ~fabric_rst_n_sync;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Register bridge between the domains
  logic        req;
  logic        req_sync;
  logic [11:2] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_sync;
  logic [31:0] ack_rdata;
  logic        core_rst_n_fabric;
  logic        core_in_reset_fabric;
  logic        irq_level;
  logic        irq_level_sync;

  hoc_ahb_slave u_ahb_slave (
    .clk                (fabric_clk),
    .rst                (fabric_rst),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq),
    .req                (req),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .ack_sync           (ack_sync),
    .ack_rdata          (ack_rdata),
    .core_in_reset_sync (core_in_reset_fabric),
    .irq_level_sync     (irq_level_sync)
  );

  hoc_sync2 u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  hoc_sync2 u_ack_sync (
    .clk (fabric_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  hoc_sync2 u_core_reset_fabric_sync (
    .clk (fabric_clk),
    .d   (core_rst_n_sync),
    .q   (core_rst_n_fabric)
  );

  assign core_in_reset_fabric = ~core_rst_n_fabric;

  hoc_sync2 u_irq_sync (
    .clk (fabric_clk),
    .d   (irq_level),
    .q   (irq_level_sync)
  );

  logic        reg_valid;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;

  hoc_reg_bridge u_reg_bridge (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_sync  (req_sync),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ready (reg_ready),
    .reg_rdata (reg_rdata)
  );

  // Registers
  logic          commit_apply;
  logic          commit_pending;
  logic          shadow_wr_en;
  logic [5:0]    shadow_wr_index;
  logic [23:0]   shadow_wr_data;
  logic [5:0]    shadow_rd_index;
  logic [23:0]   shadow_rd_data;
  logic          stats_rd_req;
  logic [6:0]    stats_rd_region;
  logic          stats_rd_done;
  logic [63:0]   stats_rd_data;
  logic          ev_frame_done;
  logic          ev_underflow;
  logic          ev_early_sof;
  logic          ev_dropped;
  logic          gain_load;
  logic          act_bypass;
  logic [11:0]   act_frame_height;
  logic [11:0]   act_region_w;
  logic [11:0]   act_region_h;
  logic [5:0]    act_lin_start;
  logic [3:0]    act_lin_shift;
  logic [5:0]    act_pq_start;
  logic [3:0]    act_pq_shift;
  logic [5:0]    act_enc_start;
  logic [3:0]    act_enc_shift;
  logic [125:0]  act_matrix;
  logic [143:0]  act_gain_knots;
  logic [8:0]    act_gain_filter;
  logic [23:0]   act_gain_recip;
  logic [15:0]   active_gain;
  logic [7:0]    stats_rows;

  hoc_regs u_regs (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .commit_apply     (commit_apply),
    .commit_pending   (commit_pending),
    .shadow_wr_en     (shadow_wr_en),
    .shadow_wr_index  (shadow_wr_index),
    .shadow_wr_data   (shadow_wr_data),
    .shadow_rd_index  (shadow_rd_index),
    .shadow_rd_data   (shadow_rd_data),
    .stats_rd_req     (stats_rd_req),
    .stats_rd_region  (stats_rd_region),
    .stats_rd_done    (stats_rd_done),
    .stats_rd_data    (stats_rd_data),
    .ev_frame_done    (ev_frame_done),
    .ev_underflow     (ev_underflow),
    .ev_early_sof     (ev_early_sof),
    .ev_dropped       (ev_dropped),
    .gain_load        (gain_load),
    .irq_level        (irq_level),
    .act_bypass       (act_bypass),
    .act_frame_height (act_frame_height),
    .act_region_w     (act_region_w),
    .act_region_h     (act_region_h),
    .act_lin_start    (act_lin_start),
    .act_lin_shift    (act_lin_shift),
    .act_pq_start     (act_pq_start),
    .act_pq_shift     (act_pq_shift),
    .act_enc_start    (act_enc_start),
    .act_enc_shift    (act_enc_shift),
    .act_matrix       (act_matrix),
    .act_gain_knots   (act_gain_knots),
    .act_gain_filter  (act_gain_filter),
    .act_gain_recip   (act_gain_recip),
    .active_gain      (active_gain),
    .stats_rows       (stats_rows)
  );

  // Frame sequence
  logic        take;
  logic [11:0] take_x;
  logic [11:0] take_y;
  logic        take_frame;
  logic        take_sof;
  logic        take_eol;
  logic        slots_ok_next;
  logic        gq_full;
  logic        pipe_idle;
  logic        pipe_idle_video;
  logic        stats_idle;
  logic        gain_start;
  logic        gain_done;
  logic        stats_frame_start;
  logic        frame_tag;
  logic        gfx_release;
  logic        gfx_early_sof;
  logic        video_ended;
  logic        gfx_enable;
  logic [11:0] next_x;
  logic [11:0] next_y;
  logic        next_valid;

  assign pipe_idle = pipe_idle_video & stats_idle;

  hoc_frame_seq u_frame_seq (
    .clk               (core_clk),
    .rst               (rst),
    .s_video_tvalid    (s_video_tvalid),
    .s_video_tuser     (s_video_tuser),
    .s_video_tlast     (s_video_tlast),
    .s_video_tready    (s_video_tready),
    .take              (take),
    .take_x            (take_x),
    .take_y            (take_y),
    .take_frame        (take_frame),
    .take_sof          (take_sof),
    .take_eol          (take_eol),
    .slots_ok_next     (slots_ok_next),
    .act_bypass        (act_bypass),
    .act_frame_height  (act_frame_height),
    .commit_pending    (commit_pending),
    .gq_full           (gq_full),
    .pipe_idle         (pipe_idle),
    .gain_start        (gain_start),
    .gain_done         (gain_done),
    .commit_apply      (commit_apply),
    .gain_load         (gain_load),
    .stats_frame_start (stats_frame_start),
    .frame_tag         (frame_tag),
    .gfx_release       (gfx_release),
    .gfx_early_sof     (gfx_early_sof),
    .video_ended       (video_ended),
    .gfx_enable        (gfx_enable),
    .next_x            (next_x),
    .next_y            (next_y),
    .next_valid        (next_valid),
    .ev_frame_done     (ev_frame_done),
    .ev_early_sof      (ev_early_sof),
    .ev_dropped        (ev_dropped)
  );

  // Curve file, ports 0 to 2 for the graphics path and 3 to 8 for the video path
  logic [2:0]   gfx_curve_load;
  logic [17:0]  gfx_curve_index;
  logic [5:0]   video_curve_load;
  logic [35:0]  video_curve_index;
  logic [215:0] curve_entry;

  hoc_curve_file u_curve_file (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .shadow_wr_en    (shadow_wr_en),
    .shadow_wr_index (shadow_wr_index),
    .shadow_wr_data  (shadow_wr_data),
    .shadow_rd_index (shadow_rd_index),
    .shadow_rd_data  (shadow_rd_data),
    .commit_apply    (commit_apply),
    .rd_load         ({video_curve_load, gfx_curve_load}),
    .rd_index        ({video_curve_index, gfx_curve_index}),
    .rd_entry        (curve_entry)
  );

  // Video path
  logic        v3_valid;
  logic [11:0] v3_x;
  logic [11:0] v3_y;
  logic        v3_frame;
  logic        gq_match;
  logic [59:0] gq_color;
  logic [7:0]  gq_alpha;
  logic        st_valid;
  logic [11:0] st_x;
  logic [11:0] st_y;
  logic [59:0] st_video;
  logic        st_covered;

  hoc_video_path u_video_path (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .take            (take),
    .s_video_tdata   (s_video_tdata),
    .take_x          (take_x),
    .take_y          (take_y),
    .take_frame      (take_frame),
    .take_sof        (take_sof),
    .take_eol        (take_eol),
    .act_bypass      (act_bypass),
    .act_pq_start    (act_pq_start),
    .act_pq_shift    (act_pq_shift),
    .act_enc_start   (act_enc_start),
    .act_enc_shift   (act_enc_shift),
    .slots_ok_next   (slots_ok_next),
    .pipe_idle_video (pipe_idle_video),
    .curve_load      (video_curve_load),
    .curve_index     (video_curve_index),
    .curve_entry     (curve_entry[215:72]),
    .v3_valid        (v3_valid),
    .v3_x            (v3_x),
    .v3_y            (v3_y),
    .v3_frame        (v3_frame),
    .gq_match        (gq_match),
    .gq_color        (gq_color),
    .gq_alpha        (gq_alpha),
    .st_valid        (st_valid),
    .st_x            (st_x),
    .st_y            (st_y),
    .st_video        (st_video),
    .st_covered      (st_covered),
    .m_video_tready  (m_video_tready),
    .m_video_tdata   (m_video_tdata),
    .m_video_tvalid  (m_video_tvalid),
    .m_video_tuser   (m_video_tuser),
    .m_video_tlast   (m_video_tlast)
  );

  // Graphics path and line buffer
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [31:0]  bank_addr;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata;

  hoc_gfx_path u_gfx_path (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_gfx_tdata   (s_gfx_tdata),
    .s_gfx_tvalid  (s_gfx_tvalid),
    .s_gfx_tuser   (s_gfx_tuser),
    .s_gfx_tlast   (s_gfx_tlast),
    .s_gfx_tready  (s_gfx_tready),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .curve_load    (gfx_curve_load),
    .curve_index   (gfx_curve_index),
    .curve_entry   (curve_entry[71:0]),
    .gfx_enable    (gfx_enable),
    .gfx_release   (gfx_release),
    .gfx_early_sof (gfx_early_sof),
    .video_ended   (video_ended),
    .frame_tag     (frame_tag),
    .next_x        (next_x),
    .next_y        (next_y),
    .next_valid    (next_valid),
    .act_matrix    (act_matrix),
    .act_gain      (active_gain),
    .act_lin_start (act_lin_start),
    .act_lin_shift (act_lin_shift),
    .v3_valid      (v3_valid),
    .v3_x          (v3_x),
    .v3_y          (v3_y),
    .v3_frame      (v3_frame),
    .gq_match      (gq_match),
    .gq_color      (gq_color),
    .gq_alpha      (gq_alpha),
    .gq_full       (gq_full),
    .ev_underflow  (ev_underflow)
  );

  hoc_sram_256x128 u_linebuf_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[7:0]),
    .wdata   (bank_wdata[127:0]),
    .rdata   (bank_rdata[127:0])
  );

  hoc_sram_256x128 u_linebuf_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[15:8]),
    .wdata   (bank_wdata[255:128]),
    .rdata   (bank_rdata[255:128])
  );

  hoc_sram_256x128 u_linebuf_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[23:16]),
    .wdata   (bank_wdata[383:256]),
    .rdata   (bank_rdata[383:256])
  );

  hoc_sram_256x128 u_linebuf_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[31:24]),
    .wdata   (bank_wdata[511:384]),
    .rdata   (bank_rdata[511:384])
  );

  // Statistics and gain
  logic         stats_ram_ce;
  logic         stats_ram_we;
  logic [7:0]   stats_ram_addr;
  logic [63:0]  stats_ram_wdata;
  logic [63:0]  stats_ram_rdata;
  logic         gain_rd_req;
  logic [6:0]   gain_rd_region;
  logic         gain_rd_grant;
  logic         gain_rd_valid;
  logic [63:0]  gain_rd_data;
  logic [127:0] region_written;

  hoc_stats u_stats (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .st_valid          (st_valid),
    .st_x              (st_x),
    .st_y              (st_y),
    .st_video          (st_video),
    .st_covered        (st_covered),
    .take              (take),
    .take_eol          (take_eol),
    .stats_frame_start (stats_frame_start),
    .gain_start        (gain_start),
    .act_region_w      (act_region_w),
    .act_region_h      (act_region_h),
    .ram_ce            (stats_ram_ce),
    .ram_we            (stats_ram_we),
    .ram_addr          (stats_ram_addr),
    .ram_wdata         (stats_ram_wdata),
    .ram_rdata         (stats_ram_rdata),
    .gain_rd_req       (gain_rd_req),
    .gain_rd_region    (gain_rd_region),
    .gain_rd_grant     (gain_rd_grant),
    .gain_rd_valid     (gain_rd_valid),
    .gain_rd_data      (gain_rd_data),
    .stats_rd_req      (stats_rd_req),
    .stats_rd_region   (stats_rd_region),
    .stats_rd_done     (stats_rd_done),
    .stats_rd_data     (stats_rd_data),
    .stats_idle        (stats_idle),
    .region_written    (region_written),
    .stats_rows        (stats_rows)
  );

  hoc_sram_256x64 u_stats_ram (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (stats_ram_ce),
    .we      (stats_ram_we),
    .addr    (stats_ram_addr),
    .wdata   (stats_ram_wdata),
    .rdata   (stats_ram_rdata)
  );

  hoc_gain_unit u_gain_unit (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .gain_start      (gain_start),
    .gain_done       (gain_done),
    .gain_rd_req     (gain_rd_req),
    .gain_rd_region  (gain_rd_region),
    .gain_rd_grant   (gain_rd_grant),
    .gain_rd_valid   (gain_rd_valid),
    .gain_rd_data    (gain_rd_data),
    .region_written  (region_written),
    .act_gain_knots  (act_gain_knots),
    .act_gain_filter (act_gain_filter),
    .act_gain_recip  (act_gain_recip),
    .gain_load       (gain_load),
    .active_gain     (active_gain)
  );

endmodule
