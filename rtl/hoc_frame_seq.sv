// Frame sequence of the video input. While a frame runs it takes beats as long as the output FIFO
// has room, counts lines and pixels and tags every beat with its position. After the last line it
// drains the pipeline and runs the gain unit, then waits for a start of frame, which it sees through
// a register, applies a pending commit in the one-cycle boundary and releases the graphics path.
// An early start of frame restarts the counts at the beat that carries it.
module hoc_frame_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        s_video_tvalid,
  input  logic        s_video_tuser,
  input  logic        s_video_tlast,
  output logic        s_video_tready,
  output logic        take,
  output logic [11:0] take_x,
  output logic [11:0] take_y,
  output logic        take_frame,
  output logic        take_sof,
  output logic        take_eol,
  input  logic        slots_ok_next,
  input  logic        act_bypass,
  input  logic [11:0] act_frame_height,
  input  logic        commit_pending,
  input  logic        gq_full,
  input  logic        pipe_idle,
  output logic        gain_start,
  input  logic        gain_done,
  output logic        commit_apply,
  output logic        gain_load,
  output logic        stats_frame_start,
  output logic        frame_tag,
  output logic        gfx_release,
  output logic        gfx_early_sof,
  output logic        video_ended,
  output logic        gfx_enable,
  output logic [11:0] next_x,
  output logic [11:0] next_y,
  output logic        next_valid,
  output logic        ev_frame_done,
  output logic        ev_early_sof,
  output logic        ev_dropped
);

  typedef enum logic [2:0] {
    WAIT     = 3'd0,
    BOUNDARY = 3'd1,
    RELEASE  = 3'd2,
    RUN      = 3'd3,
    DRAIN    = 3'd4,
    GAIN     = 3'd5
  } state_t;

  // Early start seen at V4, where the statistics tap is
  localparam int EARLY_TO_V4 = 5;

  state_t     state_q;
  logic       ready_q;
  logic       drop_q;
  logic       sample_valid_q;
  logic       sample_user_q;
  logic       sample_stale_q;
  logic [11:0] x_q;
  logic [11:0] y_q;
  logic       started_q;
  logic       frame_tag_q;
  logic [4:0] release_count_q;
  logic       gain_start_q;
  logic [EARLY_TO_V4-1:0] early_q;
  logic       frame_done_q;
  logic       dropped_q;

  // Handshake
  logic handshake;
  logic early;
  logic last_beat;
  logic sample_fresh;
  logic release_ready;

  assign s_video_tready = ready_q & ~rst;
  assign handshake = s_video_tvalid & s_video_tready;
  assign take = handshake & ~drop_q;
  assign early = take & s_video_tuser & started_q;

  // Position of the beat taken
  assign take_x = early ? 12'd0 : x_q;
  assign take_y = early ? 12'd0 : y_q;
  assign take_frame = frame_tag_q ^ early;
  assign take_sof = s_video_tuser;
  assign take_eol = s_video_tlast;
  assign last_beat = take & s_video_tlast & (take_y == act_frame_height - 12'd1);

  // A sample loaded at the edge of a handshake shows the beat just taken
  assign sample_fresh = ~sample_stale_q;

  // Outside bypass the reader gets 32 cycles after release, unless the queue fills first
  assign release_ready = act_bypass | gq_full | (release_count_q == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= WAIT;
      ready_q <= 1'b0;
      drop_q <= 1'b0;
      sample_valid_q <= 1'b0;
      sample_user_q <= 1'b0;
      sample_stale_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
      started_q <= 1'b0;
      frame_tag_q <= 1'b0;
      release_count_q <= '0;
      gain_start_q <= 1'b0;
      early_q <= '0;
      frame_done_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      sample_valid_q <= s_video_tvalid;
      sample_user_q <= s_video_tuser;
      sample_stale_q <= handshake;
      gain_start_q <= 1'b0;
      early_q <= {early_q[EARLY_TO_V4-2:0], early};
      frame_done_q <= 1'b0;
      dropped_q <= 1'b0;

      // Line and pixel counts
      if (take) begin
        started_q <= 1'b1;
        x_q <= s_video_tlast ? 12'd0 : take_x + 12'd1;
        y_q <= s_video_tlast ? take_y + 12'd1 : take_y;
      end
      if (early) begin
        frame_tag_q <= ~frame_tag_q;
      end

      case (state_q)
        RUN: begin
          if (last_beat) begin
            state_q <= DRAIN;
            ready_q <= 1'b0;
          end else begin
            ready_q <= slots_ok_next;
          end
        end

        DRAIN: begin
          if (pipe_idle) begin
            if (act_bypass) begin
              state_q <= WAIT;
              frame_done_q <= 1'b1;
            end else begin
              state_q <= GAIN;
              gain_start_q <= 1'b1;
            end
          end
        end

        GAIN: begin
          if (gain_done) begin
            state_q <= WAIT;
            frame_done_q <= 1'b1;
          end
        end

        WAIT: begin
          if (drop_q) begin
            if (handshake) begin
              drop_q <= 1'b0;
              ready_q <= 1'b0;
              dropped_q <= 1'b1;
            end
          end else if (sample_fresh & sample_valid_q) begin
            if (sample_user_q) begin
              state_q <= BOUNDARY;
              frame_tag_q <= ~frame_tag_q;
            end else begin
              drop_q <= 1'b1;
              ready_q <= 1'b1;
            end
          end
        end

        BOUNDARY: begin
          state_q <= RELEASE;
          x_q <= '0;
          y_q <= '0;
          started_q <= 1'b0;
          release_count_q <= '0;
        end

        RELEASE: begin
          release_count_q <= release_count_q + 5'd1;
          if (release_ready) begin
            state_q <= RUN;
            ready_q <= slots_ok_next;
          end
        end

        default: begin
          state_q <= WAIT;
          ready_q <= 1'b0;
        end
      endcase
    end
  end

  // Boundary actions
  assign commit_apply = (state_q == BOUNDARY) & commit_pending;
  assign gain_load = (state_q == BOUNDARY);
  assign stats_frame_start = (state_q == BOUNDARY) | early_q[EARLY_TO_V4-1];
  assign frame_tag = frame_tag_q;
  assign gain_start = gain_start_q;

  // Graphics path
  assign gfx_enable = ~act_bypass;
  assign gfx_release = (state_q == RELEASE) & (release_count_q == 5'd0) & ~act_bypass;
  assign gfx_early_sof = early_q[0] & ~act_bypass;

  // From the edge that takes the frame's last beat to the release of the next frame
  assign video_ended = (state_q == DRAIN) | (state_q == GAIN) | (state_q == WAIT) | (state_q == BOUNDARY);

  // Position of the next beat, for the reader's skip
  assign next_x = x_q;
  assign next_y = y_q;
  assign next_valid = (state_q == RUN);

  // Events
  assign ev_frame_done = frame_done_q;
  assign ev_early_sof = early_q[0];
  assign ev_dropped = dropped_q;

endmodule
