// Register map on the core side of the bridge. Writes are performed in the first cycle of an
// access and reads answer two cycles later, while statistics window reads wait for the statistics
// unit to find a free SRAM cycle. Per-frame registers have a shadow, written over the bus, and an
// active copy that loads the whole shadow set at a boundary with a pending commit.
module hoc_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          scan_mode,

  // Register bus
  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [11:2]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ready,
  output logic [31:0]   reg_rdata,

  // Commit
  input  logic          commit_apply,
  output logic          commit_pending,

  // Curve shadow
  output logic          shadow_wr_en,
  output logic [5:0]    shadow_wr_index,
  output logic [23:0]   shadow_wr_data,
  output logic [5:0]    shadow_rd_index,
  input  logic [23:0]   shadow_rd_data,

  // Statistics window
  output logic          stats_rd_req,
  output logic [6:0]    stats_rd_region,
  input  logic          stats_rd_done,
  input  logic [63:0]   stats_rd_data,

  // Events and interrupt
  input  logic          ev_frame_done,
  input  logic          ev_underflow,
  input  logic          ev_early_sof,
  input  logic          ev_dropped,
  input  logic          gain_load,
  output logic          irq_level,

  // Active per-frame settings
  output logic          act_bypass,
  output logic [11:0]   act_frame_height,
  output logic [11:0]   act_region_w,
  output logic [11:0]   act_region_h,
  output logic [5:0]    act_lin_start,
  output logic [3:0]    act_lin_shift,
  output logic [5:0]    act_pq_start,
  output logic [3:0]    act_pq_shift,
  output logic [5:0]    act_enc_start,
  output logic [3:0]    act_enc_shift,
  output logic [125:0]  act_matrix,
  output logic [143:0]  act_gain_knots,
  output logic [8:0]    act_gain_filter,
  output logic [23:0]   act_gain_recip,

  // Readback
  input  logic [15:0]   active_gain,
  input  logic [7:0]    stats_rows
);

  import hoc_pkg::*;

  // Word offsets
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONTROL      = 10'h001;
  localparam logic [9:0] ADDR_COMMIT       = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_UNDERFLOW    = 10'h005;
  localparam logic [9:0] ADDR_ACTIVE_GAIN  = 10'h006;
  localparam logic [9:0] ADDR_STATS_ROWS   = 10'h007;
  localparam logic [9:0] ADDR_FRAME_HEIGHT = 10'h008;
  localparam logic [9:0] ADDR_REGION_SIZE  = 10'h009;
  localparam logic [9:0] ADDR_STAGE_LINEAR = 10'h00A;
  localparam logic [9:0] ADDR_STAGE_PQ     = 10'h00B;
  localparam logic [9:0] ADDR_STAGE_ENCODE = 10'h00C;
  localparam logic [9:0] ADDR_MATRIX       = 10'h010;
  localparam logic [9:0] ADDR_GAIN_KNOT    = 10'h01C;
  localparam logic [9:0] ADDR_GAIN_FILTER  = 10'h025;
  localparam logic [9:0] ADDR_GAIN_RECIP   = 10'h026;

  localparam logic [31:0] ID_VALUE = {24'h484F43, 8'(CURVE_ENTRIES)};

  // BT.709 to BT.2020 in 13 fraction bits, C_00 in the low bits
  localparam logic [125:0] MATRIX_RESET = {
    14'd7337, 14'd721,  14'd134,
    14'd93,   14'd7533, 14'd566,
    14'd355,  14'd2698, 14'd5140
  };

  typedef enum logic [1:0] {
    IDLE,
    READ,
    STATS,
    DONE
  } phase_t;

  phase_t      phase;
  logic        perform;
  logic        write_strobe;
  logic        read_start;
  logic        curve_window;
  logic        stats_window;
  logic        curve_present;
  logic [9:0]  word;

  assign word = reg_addr;
  assign perform = reg_valid & (phase == IDLE);
  assign write_strobe = perform & reg_write;
  assign read_start = perform & ~reg_write;
  assign curve_window = (word[9:6] == 4'b0001);
  assign stats_window = (word[9:8] == 2'b10);
  assign curve_present = ({26'd0, word[5:0]} < CURVE_ENTRIES);

  // Access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      stats_rd_req <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (write_strobe) begin
            phase <= DONE;
          end else if (read_start && stats_window) begin
            stats_rd_req <= 1'b1;
            phase <= STATS;
          end else if (read_start) begin
            phase <= READ;
          end
        end

        READ: begin
          if (reg_valid) begin
            phase <= DONE;
          end else begin
            phase <= IDLE;
          end
        end

        // The bridge drops an access whose request fell, and the read is then abandoned
        STATS: begin
          if (!reg_valid) begin
            stats_rd_req <= 1'b0;
            phase <= IDLE;
          end else if (stats_rd_done) begin
            stats_rd_req <= 1'b0;
            phase <= DONE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign reg_ready = (phase == DONE);
  assign stats_rd_region = word[7:1];

  // Curve shadow port
  assign shadow_wr_en = write_strobe & curve_window & curve_present;
  assign shadow_wr_index = word[5:0];
  assign shadow_wr_data = reg_wdata[23:0];
  assign shadow_rd_index = word[5:0];

  // Shadow registers, each gated on its own write
  logic        control_hit;
  logic        frame_height_hit;
  logic        region_size_hit;
  logic        stage_linear_hit;
  logic        stage_pq_hit;
  logic        stage_encode_hit;
  logic        gain_filter_hit;
  logic        gain_recip_hit;
  logic [8:0]  matrix_hit;
  logic [8:0]  knot_hit;

  assign control_hit = write_strobe & (word == ADDR_CONTROL);
  assign frame_height_hit = write_strobe & (word == ADDR_FRAME_HEIGHT);
  assign region_size_hit = write_strobe & (word == ADDR_REGION_SIZE);
  assign stage_linear_hit = write_strobe & (word == ADDR_STAGE_LINEAR);
  assign stage_pq_hit = write_strobe & (word == ADDR_STAGE_PQ);
  assign stage_encode_hit = write_strobe & (word == ADDR_STAGE_ENCODE);
  assign gain_filter_hit = write_strobe & (word == ADDR_GAIN_FILTER);
  assign gain_recip_hit = write_strobe & (word == ADDR_GAIN_RECIP);

  logic         bypass_shadow;
  logic [11:0]  frame_height_shadow;
  logic [11:0]  region_w_shadow;
  logic [11:0]  region_h_shadow;
  logic [5:0]   lin_start_shadow;
  logic [3:0]   lin_shift_shadow;
  logic [5:0]   pq_start_shadow;
  logic [3:0]   pq_shift_shadow;
  logic [5:0]   enc_start_shadow;
  logic [3:0]   enc_shift_shadow;
  logic [125:0] matrix_shadow;
  logic [143:0] knots_shadow;
  logic [8:0]   gain_filter_shadow;
  logic [23:0]  gain_recip_shadow;

  logic control_gclk;
  logic frame_height_gclk;
  logic region_size_gclk;
  logic stage_linear_gclk;
  logic stage_pq_gclk;
  logic stage_encode_gclk;
  logic gain_filter_gclk;
  logic gain_recip_gclk;

  hoc_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (rst | control_hit),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    if (rst) begin
      bypass_shadow <= 1'b1;
    end else begin
      bypass_shadow <= reg_wdata[0];
    end
  end

  hoc_clock_gate u_frame_height_gate (
    .clk     (clk),
    .enable  (rst | frame_height_hit),
    .scan_en (scan_en),
    .gclk    (frame_height_gclk)
  );

  always_ff @(posedge frame_height_gclk) begin
    if (rst) begin
      frame_height_shadow <= 12'd2160;
    end else begin
      frame_height_shadow <= reg_wdata[11:0];
    end
  end

  hoc_clock_gate u_region_size_gate (
    .clk     (clk),
    .enable  (rst | region_size_hit),
    .scan_en (scan_en),
    .gclk    (region_size_gclk)
  );

  always_ff @(posedge region_size_gclk) begin
    if (rst) begin
      region_w_shadow <= 12'd240;
      region_h_shadow <= 12'd270;
    end else begin
      region_w_shadow <= reg_wdata[11:0];
      region_h_shadow <= reg_wdata[27:16];
    end
  end

  hoc_clock_gate u_stage_linear_gate (
    .clk     (clk),
    .enable  (rst | stage_linear_hit),
    .scan_en (scan_en),
    .gclk    (stage_linear_gclk)
  );

  always_ff @(posedge stage_linear_gclk) begin
    if (rst) begin
      lin_start_shadow <= LINEAR_START_RESET;
      lin_shift_shadow <= LINEAR_SHIFT_RESET;
    end else begin
      lin_start_shadow <= reg_wdata[5:0];
      lin_shift_shadow <= reg_wdata[11:8];
    end
  end

  hoc_clock_gate u_stage_pq_gate (
    .clk     (clk),
    .enable  (rst | stage_pq_hit),
    .scan_en (scan_en),
    .gclk    (stage_pq_gclk)
  );

  always_ff @(posedge stage_pq_gclk) begin
    if (rst) begin
      pq_start_shadow <= PQ_START_RESET;
      pq_shift_shadow <= PQ_SHIFT_RESET;
    end else begin
      pq_start_shadow <= reg_wdata[5:0];
      pq_shift_shadow <= reg_wdata[11:8];
    end
  end

  hoc_clock_gate u_stage_encode_gate (
    .clk     (clk),
    .enable  (rst | stage_encode_hit),
    .scan_en (scan_en),
    .gclk    (stage_encode_gclk)
  );

  always_ff @(posedge stage_encode_gclk) begin
    if (rst) begin
      enc_start_shadow <= ENCODE_START_RESET;
      enc_shift_shadow <= ENCODE_SHIFT_RESET;
    end else begin
      enc_start_shadow <= reg_wdata[5:0];
      enc_shift_shadow <= reg_wdata[11:8];
    end
  end

  hoc_clock_gate u_gain_filter_gate (
    .clk     (clk),
    .enable  (rst | gain_filter_hit),
    .scan_en (scan_en),
    .gclk    (gain_filter_gclk)
  );

  always_ff @(posedge gain_filter_gclk) begin
    if (rst) begin
      gain_filter_shadow <= 9'd32;
    end else begin
      gain_filter_shadow <= reg_wdata[8:0];
    end
  end

  hoc_clock_gate u_gain_recip_gate (
    .clk     (clk),
    .enable  (rst | gain_recip_hit),
    .scan_en (scan_en),
    .gclk    (gain_recip_gclk)
  );

  always_ff @(posedge gain_recip_gclk) begin
    if (rst) begin
      gain_recip_shadow <= 24'd259;
    end else begin
      gain_recip_shadow <= reg_wdata[23:0];
    end
  end

  // Matrix coefficients and gain knots
  for (genvar n = 0; n < 9; n++) begin : g_coefficient
    logic        matrix_gclk;
    logic        knot_gclk;
    logic [13:0] matrix_q;
    logic [15:0] knot_q;

    assign matrix_hit[n] = write_strobe & (word == ADDR_MATRIX + 10'(n));
    assign knot_hit[n] = write_strobe & (word == ADDR_GAIN_KNOT + 10'(n));

    hoc_clock_gate u_matrix_gate (
      .clk     (clk),
      .enable  (rst | matrix_hit[n]),
      .scan_en (scan_en),
      .gclk    (matrix_gclk)
    );

    always_ff @(posedge matrix_gclk) begin
      if (rst) begin
        matrix_q <= MATRIX_RESET[14*n +: 14];
      end else begin
        matrix_q <= reg_wdata[13:0];
      end
    end

    assign matrix_shadow[14*n +: 14] = matrix_q;

    hoc_clock_gate u_knot_gate (
      .clk     (clk),
      .enable  (rst | knot_hit[n]),
      .scan_en (scan_en),
      .gclk    (knot_gclk)
    );

    always_ff @(posedge knot_gclk) begin
      if (rst) begin
        knot_q <= 16'h1000;
      end else begin
        knot_q <= reg_wdata[15:0];
      end
    end

    assign knots_shadow[16*n +: 16] = knot_q;
  end

  // Active copy, loaded as one set at a boundary with a pending commit
  logic active_gclk;

  hoc_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (rst | commit_apply),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (rst) begin
      act_bypass <= 1'b1;
      act_frame_height <= 12'd2160;
      act_region_w <= 12'd240;
      act_region_h <= 12'd270;
      act_lin_start <= LINEAR_START_RESET;
      act_lin_shift <= LINEAR_SHIFT_RESET;
      act_pq_start <= PQ_START_RESET;
      act_pq_shift <= PQ_SHIFT_RESET;
      act_enc_start <= ENCODE_START_RESET;
      act_enc_shift <= ENCODE_SHIFT_RESET;
      for (int n = 0; n < 9; n++) begin
        act_matrix[14*n +: 14] <= MATRIX_RESET[14*n +: 14];
        act_gain_knots[16*n +: 16] <= 16'h1000;
      end
      act_gain_filter <= 9'd32;
      act_gain_recip <= 24'd259;
    end else begin
      act_bypass <= bypass_shadow;
      act_frame_height <= frame_height_shadow;
      act_region_w <= region_w_shadow;
      act_region_h <= region_h_shadow;
      act_lin_start <= lin_start_shadow;
      act_lin_shift <= lin_shift_shadow;
      act_pq_start <= pq_start_shadow;
      act_pq_shift <= pq_shift_shadow;
      act_enc_start <= enc_start_shadow;
      act_enc_shift <= enc_shift_shadow;
      act_matrix <= matrix_shadow;
      act_gain_knots <= knots_shadow;
      act_gain_filter <= gain_filter_shadow;
      act_gain_recip <= gain_recip_shadow;
    end
  end

  // Commit, status, interrupt enable and underflow count
  logic        commit_q;
  logic [4:0]  status_q;
  logic [4:0]  irq_enable_q;
  logic [31:0] underflow_count_q;
  logic [4:0]  status_events;
  logic [4:0]  status_clear;
  logic        underflow_full;
  logic        underflow_hit;
  logic        underflow_gclk;
  logic        frame_start_q;
  logic        frame_start_enable_q;
  logic        frame_start_clear;

  assign status_events = {commit_apply, ev_dropped, ev_early_sof, ev_underflow, ev_frame_done};
  assign status_clear = (write_strobe && (word == ADDR_STATUS)) ? reg_wdata[4:0] : 5'd0;
  assign underflow_full = &underflow_count_q;
  assign underflow_hit = write_strobe & (word == ADDR_UNDERFLOW);
  assign frame_start_clear = write_strobe & (word == ADDR_STATUS) & reg_wdata[5];

  // A commit written in the boundary cycle stays pending for the next boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q <= 1'b0;
    end else if (write_strobe && (word == ADDR_COMMIT) && reg_wdata[0]) begin
      commit_q <= 1'b1;
    end else if (commit_apply) begin
      commit_q <= 1'b0;
    end
  end

  // An event in the cycle of its clear keeps the bit set
  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_events;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable_q <= '0;
    end else if (write_strobe && (word == ADDR_IRQ_ENABLE)) begin
      irq_enable_q <= reg_wdata[4:0];
    end
  end

  // Start of frame (release 1.2). These two flops are on no scan chain, so scan mode holds them at 0
  // and they cannot feed an unknown value to irq_level or the read data in capture.
  always_ff @(posedge clk) begin
    if (rst || scan_mode) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= (frame_start_q & ~frame_start_clear) | gain_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || scan_mode) begin
      frame_start_enable_q <= 1'b0;
    end else if (write_strobe && (word == ADDR_IRQ_ENABLE)) begin
      frame_start_enable_q <= reg_wdata[5];
    end
  end

  // A write clears the count, and an underflow in the same cycle counts once
  hoc_clock_gate u_underflow_gate (
    .clk     (clk),
    .enable  (rst | underflow_hit | (ev_underflow & ~underflow_full)),
    .scan_en (scan_en),
    .gclk    (underflow_gclk)
  );

  always_ff @(posedge underflow_gclk) begin
    if (rst) begin
      underflow_count_q <= '0;
    end else if (underflow_hit) begin
      underflow_count_q <= {31'd0, ev_underflow};
    end else begin
      underflow_count_q <= underflow_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(status_q & irq_enable_q) | (frame_start_q & frame_start_enable_q);
    end
  end

  assign commit_pending = commit_q;

  // Read data
  logic [31:0] local_rdata;
  logic [31:0] stats_word;
  logic        curve_read_q;
  logic [23:0] curve_rdata_q;
  logic        curve_read_gclk;
  logic        read_data_load;
  logic        read_data_gclk;

  always_comb begin
    local_rdata = '0;
    case (word)
      ADDR_ID:           local_rdata = ID_VALUE;
      ADDR_CONTROL:      local_rdata = {31'd0, bypass_shadow};
      ADDR_COMMIT:       local_rdata = {31'd0, commit_q};
      ADDR_STATUS:       local_rdata = {26'd0, frame_start_q, status_q};
      ADDR_IRQ_ENABLE:   local_rdata = {26'd0, frame_start_enable_q, irq_enable_q};
      ADDR_UNDERFLOW:    local_rdata = underflow_count_q;
      ADDR_ACTIVE_GAIN:  local_rdata = {16'd0, active_gain};
      ADDR_STATS_ROWS:   local_rdata = {24'd0, stats_rows};
      ADDR_FRAME_HEIGHT: local_rdata = {20'd0, frame_height_shadow};
      ADDR_REGION_SIZE:  local_rdata = {4'd0, region_h_shadow, 4'd0, region_w_shadow};
      ADDR_STAGE_LINEAR: local_rdata = {20'd0, lin_shift_shadow, 2'd0, lin_start_shadow};
      ADDR_STAGE_PQ:     local_rdata = {20'd0, pq_shift_shadow, 2'd0, pq_start_shadow};
      ADDR_STAGE_ENCODE: local_rdata = {20'd0, enc_shift_shadow, 2'd0, enc_start_shadow};
      ADDR_GAIN_FILTER:  local_rdata = {23'd0, gain_filter_shadow};
      ADDR_GAIN_RECIP:   local_rdata = {8'd0, gain_recip_shadow};
      default: begin
        for (int n = 0; n < 9; n++) begin
          if (word == ADDR_MATRIX + 10'(n)) begin
            local_rdata = {18'd0, matrix_shadow[14*n +: 14]};
          end
          if (word == ADDR_GAIN_KNOT + 10'(n)) begin
            local_rdata = {16'd0, knots_shadow[16*n +: 16]};
          end
        end
      end
    endcase
  end

  // Word 0 of an entry holds the covered flag, the top of the sum and the maximum
  assign stats_word = word[0] ? stats_rd_data[51:20] :
                                {stats_rd_data[56], 3'd0, stats_rd_data[55:52], 4'd0, stats_rd_data[19:0]};

  // The curve shadow is read through a register, since its multiplexer is deep
  hoc_clock_gate u_curve_read_gate (
    .clk     (clk),
    .enable  (read_start),
    .scan_en (scan_en),
    .gclk    (curve_read_gclk)
  );

  always_ff @(posedge curve_read_gclk) begin
    curve_read_q <= curve_window & curve_present;
    curve_rdata_q <= shadow_rd_data;
  end

  // Read data register
  assign read_data_load = read_start | ((phase == READ) & curve_read_q) | ((phase == STATS) & stats_rd_done);

  hoc_clock_gate u_read_data_gate (
    .clk     (clk),
    .enable  (read_data_load),
    .scan_en (scan_en),
    .gclk    (read_data_gclk)
  );

  always_ff @(posedge read_data_gclk) begin
    if (read_start) begin
      reg_rdata <= local_rdata;
    end else if (phase == READ) begin
      reg_rdata <= {8'd0, curve_rdata_q};
    end else begin
      reg_rdata <= stats_word;
    end
  end

endmodule
