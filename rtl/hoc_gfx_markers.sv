// Marker FIFO of the line buffer. Each entry holds a marked graphics word's ring position with its
// start-of-frame and end-of-line bits, in ring order. The writer pushes a marker as it writes the
// word, and the reader pops it as it reads, skips or passes that word. The head is held in a
// register of its own, loaded from the entry behind it on a pop or from the push into an empty FIFO.
module hoc_gfx_markers (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        push,
  input  logic [10:0] push_pos,
  input  logic        push_sof,
  input  logic        push_eol,
  input  logic        pop,
  output logic        full,
  output logic        head_valid,
  output logic [10:0] head_pos,
  output logic        head_sof,
  output logic        head_eol
);

  logic [12:0] entry [8];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [3:0]  count_q;

  assign full = count_q[3];

  // Entries, each gated on its push
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_gclk;
    logic [12:0] entry_q;

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && tail_q == 3'(e)),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_q <= {push_pos, push_sof, push_eol};
    end

    assign entry[e] = entry_q;
  end

  // Head entry in a register of its own, so that the reader's decision starts from flops
  logic        head_gclk;
  logic        head_valid_q;
  logic [12:0] head_entry_q;
  logic [2:0]  head_plus_one;
  logic        take_incoming;
  logic        take_second;

  assign head_plus_one = head_q + 3'd1;
  assign take_incoming = push & ((count_q == 4'd0) | ((count_q == 4'd1) & pop));
  assign take_second = pop & (count_q[3:1] != 3'd0);

  hoc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (take_incoming | take_second),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (take_incoming) begin
      head_entry_q <= {push_pos, push_sof, push_eol};
    end else begin
      head_entry_q <= entry[head_plus_one];
    end
  end

  assign head_valid = head_valid_q;
  assign head_pos = head_entry_q[12:2];
  assign head_sof = head_entry_q[1];
  assign head_eol = head_entry_q[0];

  // Pointers
  always_ff @(posedge clk) begin
    if (clear) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 4'd0;
      head_valid_q <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (pop) begin
        head_q <= head_plus_one;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop};
      head_valid_q <= take_incoming | take_second | (head_valid_q & ~pop);
    end
  end

endmodule
