// Graphics queue of 16 processed pixels with their position and frame tags, aligned to the video
// at V4. In the cycle in which a video pixel enters V4 the head is compared with it: a head of the
// same frame and position is used and popped, a head of another frame or an earlier position is
// dropped, and a later head is kept. A credit counter covers every pixel from issue until it
// leaves the queue, so the queue never overflows.
module hoc_gfx_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        gfx_enable,
  input  logic        frame_tag,
  input  logic        gfx_release,
  input  logic        gfx_early_sof,
  input  logic        issue,
  input  logic        in_valid,
  input  logic        in_live,
  input  logic [59:0] in_color,
  input  logic [7:0]  in_alpha,
  input  logic [11:0] in_y,
  input  logic [11:0] in_x,
  input  logic        in_frame,
  input  logic        v3_valid,
  input  logic [11:0] v3_x,
  input  logic [11:0] v3_y,
  input  logic        v3_frame,
  output logic        gq_match,
  output logic [59:0] gq_color,
  output logic [7:0]  gq_alpha,
  output logic        gq_full,
  output logic        ev_underflow,
  output logic        credit_ok
);

  // Head and tail pointers are one-hot, so that each bit selects or writes one entry
  logic [92:0] entry [16];
  logic [15:0] head_q;
  logic [15:0] tail_q;
  logic [4:0]  count_q;
  logic [4:0]  total_q;

  // Pixels of a frame other than the current one are dropped on arrival, and so are pixels that
  // were in flight at a release or an early start, which arrive in its cycle or after it
  logic keep;
  logic write;
  logic arrival_drop;

  assign keep = in_live & ~gfx_release & ~gfx_early_sof & (in_frame == frame_tag);
  assign write = in_valid & keep;
  assign arrival_drop = in_valid & ~keep;

  // Every entry left is of the old frame at a release or an early start. At a release the video
  // has drained, so the queue is flushed at once. After an early start the last pixels of the old
  // frame are still on their way to V4 and need their entries, so the flush waits until a video
  // pixel of another frame than the head's is compared.
  logic early_pending_q;
  logic flush;

  always_ff @(posedge clk) begin
    if (clear | flush) begin
      early_pending_q <= 1'b0;
    end else if (gfx_early_sof) begin
      early_pending_q <= 1'b1;
    end
  end

  // Entries, each gated on its write
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_gclk;
    logic [92:0] entry_q;

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write & tail_q[e]),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= {in_frame, in_y, in_x, in_alpha, in_color};
    end

    assign entry[e] = entry_q;
  end

  // Tags of the head entry, kept in a register of their own so that the compare with the video
  // pixel starts from flops and not from the entry multiplexer.
  logic        head_valid_q;
  logic        head_frame_q;
  logic [11:0] head_y_q;
  logic [11:0] head_x_q;
  logic [67:0] head_data;
  logic [24:0] second_tags;
  logic        head_gclk;
  logic        head_load;
  logic        take_incoming;
  logic        take_second;
  logic [15:0] head_rotated;
  logic [15:0] tail_rotated;

  assign head_rotated = {head_q[14:0], head_q[15]};
  assign tail_rotated = {tail_q[14:0], tail_q[15]};

  always_comb begin
    head_data = '0;
    second_tags = '0;
    for (int e = 0; e < 16; e++) begin
      head_data = head_data | ({68{head_q[e]}} & entry[e][67:0]);
      second_tags = second_tags | ({25{head_q[e]}} & entry[(e + 1) % 16][92:68]);
    end
  end

  // Head against the video pixel entering V4
  logic same_frame;
  logic same_position;
  logic earlier;
  logic match;
  logic drop;
  logic pop;

  assign same_frame = (head_frame_q == v3_frame);
  assign same_position = (head_y_q == v3_y) & (head_x_q == v3_x);
  assign earlier = ({head_y_q, head_x_q} < {v3_y, v3_x});
  assign flush = gfx_release | ((gfx_early_sof | early_pending_q) & v3_valid & head_valid_q & ~same_frame);
  assign match = v3_valid & head_valid_q & same_frame & same_position;
  assign drop = v3_valid & head_valid_q & (~same_frame | earlier);
  assign pop = (match | drop) & ~flush;

  // The next head is the incoming pixel when the queue is or becomes empty, else the second entry
  assign take_incoming = write & (flush | (count_q == 5'd0) | ((count_q == 5'd1) & pop));
  assign take_second = pop & (count_q[4:1] != 4'd0);
  assign head_load = take_incoming | take_second;

  hoc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  // On a pop the second entry follows, or the incoming pixel when the head was the only entry.
  // Without a pop the register loads only into an empty queue. The late pop drives the last
  // multiplexer alone.
  logic [24:0] after_pop;
  logic [24:0] head_next;

  assign after_pop = (count_q == 5'd1) ? {in_frame, in_y, in_x} : second_tags;
  assign head_next = pop ? after_pop : {in_frame, in_y, in_x};

  always_ff @(posedge head_gclk) begin
    head_frame_q <= head_next[24];
    head_y_q <= head_next[23:12];
    head_x_q <= head_next[11:0];
  end

  // Pointers and credits. A flush empties the queue and returns the credits of its entries,
  // while a pixel written in the same cycle stays. The pop comes late from the compare, so it
  // only selects between sums formed without it.
  logic [4:0] count_base;
  logic [4:0] total_base;

  assign count_base = count_q + {4'd0, write};
  assign total_base = total_q + {4'd0, issue} - {4'd0, arrival_drop};

  always_ff @(posedge clk) begin
    if (clear) begin
      head_q <= 16'd1;
      tail_q <= 16'd1;
      count_q <= 5'd0;
      total_q <= 5'd0;
      head_valid_q <= 1'b0;
    end else if (flush) begin
      head_q <= tail_q;
      tail_q <= write ? tail_rotated : tail_q;
      count_q <= {4'd0, write};
      total_q <= total_base - count_q;
      head_valid_q <= write;
    end else begin
      if (write) begin
        tail_q <= tail_rotated;
      end
      if (pop) begin
        head_q <= head_rotated;
        count_q <= count_base - 5'd1;
        total_q <= total_base - 5'd1;
      end else begin
        count_q <= count_base;
        total_q <= total_base;
      end
      head_valid_q <= take_incoming | take_second | (head_valid_q & ~pop);
    end
  end

  // Entries left from the old frame are flushed only at the edge after the release pulse, so
  // the pulse itself masks them from the frame sequence.
  assign gq_full = count_q[4] & ~gfx_release;
  assign credit_ok = ~total_q[4];

  // V4 outputs
  logic output_gclk;

  hoc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (v3_valid),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    gq_color <= head_data[59:0];
    gq_alpha <= head_data[67:60];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gq_match <= 1'b0;
      ev_underflow <= 1'b0;
    end else begin
      gq_match <= match & gfx_enable;
      ev_underflow <= v3_valid & gfx_enable & ~match;
    end
  end

endmodule
