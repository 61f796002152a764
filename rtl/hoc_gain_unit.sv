// Graphics gain update at the end of a normal frame. The unit reads the statistics entries of the
// regions that the frame wrote, as its region-written flags show, one a cycle, and keeps the largest
// sum among covered regions. Its mean, the gain curve and the first-order filter are then computed
// with one shift-and-add multiplier, one bit of the multiplier a cycle, which leaves the result in
// the pending gain well within the frame's blanking. Without a covered region the filter state and
// the pending gain are held.
module hoc_gain_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         gain_start,
  output logic         gain_done,

  // Statistics reads
  output logic         gain_rd_req,
  output logic [6:0]   gain_rd_region,
  input  logic         gain_rd_grant,
  input  logic         gain_rd_valid,
  input  logic [63:0]  gain_rd_data,
  input  logic [127:0] region_written,

  // Active settings
  input  logic [143:0] act_gain_knots,
  input  logic [8:0]   act_gain_filter,
  input  logic [23:0]  act_gain_recip,

  input  logic         gain_load,
  output logic [15:0]  active_gain
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SCAN_DRAIN,
    MEAN,
    MEAN_ROUND,
    CURVE_LOAD,
    CURVE_LOW,
    CURVE_NEXT,
    CURVE_HIGH,
    CURVE_ROUND,
    FILTER_STATE,
    FILTER_NEXT,
    FILTER_TARGET,
    FILTER_ROUND,
    PENDING,
    DONE
  } state_t;

  state_t      state;
  logic [7:0]  region_q;
  logic [1:0]  inflight;
  logic        found_q;
  logic [35:0] max_sum_q;
  logic        written;
  logic        better;

  // Reduction over the regions that the frame wrote
  assign written = region_written[region_q[6:0]];
  assign gain_rd_req = (state == SCAN) & ~region_q[7] & written;
  assign gain_rd_region = region_q[6:0];
  assign better = gain_rd_data[56] & (~found_q | (gain_rd_data[55:20] > max_sum_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      region_q <= '0;
      inflight <= '0;
      found_q <= 1'b0;
    end else begin
      inflight <= {inflight[0], gain_rd_grant};
      if (gain_start) begin
        region_q <= '0;
        found_q <= 1'b0;
      end else if ((state == SCAN) && !region_q[7] && (!written || gain_rd_grant)) begin
        region_q <= region_q + 8'd1;
      end
      if (gain_rd_valid && better) begin
        found_q <= 1'b1;
      end
    end
  end

  logic max_sum_gclk;

  hoc_clock_gate u_max_sum_gate (
    .clk     (clk),
    .enable  (gain_rd_valid & better),
    .scan_en (scan_en),
    .gclk    (max_sum_gclk)
  );

  always_ff @(posedge max_sum_gclk) begin
    max_sum_q <= gain_rd_data[55:20];
  end

  // Shift-and-add multiplier. The partial product sits above the multiplier bits still to be used,
  // and 24 steps give the full product of operands of up to 36 and 24 bits.
  logic [35:0] multiplicand_q;
  logic [59:0] product_q;
  logic [4:0]  step_q;
  logic        multiply_load;
  logic        multiply_busy;
  logic        multiply_last;
  logic [35:0] next_multiplicand;
  logic [23:0] next_multiplier;
  logic [36:0] partial;
  logic        multiply_gclk;

  assign multiply_busy = (state == MEAN) | (state == CURVE_LOW) | (state == CURVE_HIGH) |
                         (state == FILTER_STATE) | (state == FILTER_TARGET);
  assign multiply_last = (step_q == 5'd23);
  assign partial = {1'b0, product_q[59:24]} + (product_q[0] ? {1'b0, multiplicand_q} : 37'd0);

  hoc_clock_gate u_multiply_gate (
    .clk     (clk),
    .enable  (multiply_load | multiply_busy),
    .scan_en (scan_en),
    .gclk    (multiply_gclk)
  );

  always_ff @(posedge multiply_gclk) begin
    if (multiply_load) begin
      multiplicand_q <= next_multiplicand;
      product_q <= {36'd0, next_multiplier};
      step_q <= '0;
    end else begin
      product_q <= {partial, product_q[23:1]};
      step_q <= step_q + 5'd1;
    end
  end

  // Gain curve, filter and pending gain
  logic [19:0] mean_q;
  logic [33:0] term_q;
  logic [15:0] target_q;
  logic [23:0] filter_state_q;
  logic [15:0] pending_q;
  logic [15:0] knot_low;
  logic [15:0] knot_high;
  logic [8:0]  filter_weight;
  logic [36:0] mean_rounded;
  logic [33:0] curve_sum;
  logic [32:0] filter_sum;
  logic [16:0] pending_rounded;
  logic        work_gclk;

  assign knot_low = act_gain_knots[16*mean_q[19:17] +: 16];
  assign knot_high = act_gain_knots[16*({1'b0, mean_q[19:17]} + 4'd1) +: 16];

  // Filter weights above 256 act as 256
  assign filter_weight = act_gain_filter[8] ? 9'd256 : act_gain_filter;

  assign mean_rounded = {1'b0, product_q[59:24]} + {36'd0, product_q[23]};
  assign curve_sum = term_q + product_q[33:0] + 34'h10000;
  assign filter_sum = term_q[32:0] + product_q[32:0] + 33'd128;
  assign pending_rounded = 17'(({1'b0, filter_state_q} + 25'd128) >> 8);

  always_comb begin
    multiply_load = 1'b0;
    next_multiplicand = '0;
    next_multiplier = '0;
    case (state)
      SCAN_DRAIN: begin
        multiply_load = (inflight == 2'd0) & ~gain_rd_valid & found_q;
        next_multiplicand = max_sum_q;
        next_multiplier = act_gain_recip;
      end
      CURVE_LOAD: begin
        multiply_load = 1'b1;
        next_multiplicand = 36'(knot_low);
        next_multiplier = 24'(18'h20000 - {1'b0, mean_q[16:0]});
      end
      CURVE_NEXT: begin
        multiply_load = 1'b1;
        next_multiplicand = 36'(knot_high);
        next_multiplier = 24'(mean_q[16:0]);
      end
      CURVE_ROUND: begin
        multiply_load = 1'b1;
        next_multiplicand = 36'(filter_state_q);
        next_multiplier = 24'(9'd256 - filter_weight);
      end
      FILTER_NEXT: begin
        multiply_load = 1'b1;
        next_multiplicand = 36'({target_q, 8'd0});
        next_multiplier = 24'(filter_weight);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (gain_start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (region_q[7]) begin
            state <= SCAN_DRAIN;
          end
        end
        SCAN_DRAIN: begin
          if ((inflight == 2'd0) && !gain_rd_valid) begin
            if (found_q) begin
              state <= MEAN;
            end else begin
              state <= DONE;
            end
          end
        end
        MEAN: begin
          if (multiply_last) begin
            state <= MEAN_ROUND;
          end
        end
        MEAN_ROUND: begin
          state <= CURVE_LOAD;
        end
        CURVE_LOAD: begin
          state <= CURVE_LOW;
        end
        CURVE_LOW: begin
          if (multiply_last) begin
            state <= CURVE_NEXT;
          end
        end
        CURVE_NEXT: begin
          state <= CURVE_HIGH;
        end
        CURVE_HIGH: begin
          if (multiply_last) begin
            state <= CURVE_ROUND;
          end
        end
        CURVE_ROUND: begin
          state <= FILTER_STATE;
        end
        FILTER_STATE: begin
          if (multiply_last) begin
            state <= FILTER_NEXT;
          end
        end
        FILTER_NEXT: begin
          state <= FILTER_TARGET;
        end
        FILTER_TARGET: begin
          if (multiply_last) begin
            state <= FILTER_ROUND;
          end
        end
        FILTER_ROUND: begin
          state <= PENDING;
        end
        PENDING: begin
          state <= DONE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign gain_done = (state == DONE);

  hoc_clock_gate u_work_gate (
    .clk     (clk),
    .enable  ((state == MEAN_ROUND) | (state == CURVE_NEXT) | (state == CURVE_ROUND) | (state == FILTER_NEXT)),
    .scan_en (scan_en),
    .gclk    (work_gclk)
  );

  // Mean and curve terms between the multiplies
  always_ff @(posedge work_gclk) begin
    case (state)
      MEAN_ROUND: begin
        mean_q <= (mean_rounded[36:20] != 17'd0) ? 20'hFFFFF : mean_rounded[19:0];
      end
      CURVE_NEXT: begin
        term_q <= product_q[33:0];
      end
      CURVE_ROUND: begin
        target_q <= curve_sum[32:17];
      end
      default: begin
        term_q <= {1'b0, product_q[32:0]};
      end
    endcase
  end

  // Filter state and pending gain, reset to 1.0
  logic state_gclk;

  hoc_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (rst | (state == FILTER_ROUND) | (state == PENDING)),
    .scan_en (scan_en),
    .gclk    (state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (rst) begin
      filter_state_q <= 24'h100000;
      pending_q <= 16'h1000;
    end else if (state == FILTER_ROUND) begin
      filter_state_q <= filter_sum[31:8];
    end else begin
      pending_q <= pending_rounded[16] ? 16'hFFFF : pending_rounded[15:0];
    end
  end

  // Active gain, loaded at every normal boundary
  logic active_gclk;

  hoc_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (rst | gain_load),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (rst) begin
      active_gain <= 16'h1000;
    end else begin
      active_gain <= pending_q;
    end
  end

endmodule
