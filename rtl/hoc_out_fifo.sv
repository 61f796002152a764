// Output FIFO of the video path. The head is the output port register, and 15 more entries wait
// in a ring behind it. The head loads from the ring while the ring holds beats and straight from
// the pipeline otherwise, so with the sink ready a beat spends one cycle here.
module hoc_out_fifo #(
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int RING_DEPTH = 15;

  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [RING_DEPTH-1:0] read_select_q;
  logic [RING_DEPTH-1:0] write_select_q;
  logic [3:0]            ring_count_q;
  logic [RING_DEPTH-1:0][WIDTH-1:0] ring_data;
  logic [WIDTH-1:0]      ring_head;

  logic ring_empty;
  logic head_load;
  logic ring_pop;
  logic ring_push;

  assign ring_empty = (ring_count_q == 4'd0);
  assign head_load = ~head_valid_q | out_ready;
  assign ring_pop = head_load & ~ring_empty;
  assign ring_push = in_valid & ~(head_load & ring_empty);

  // Control, with one-hot ring pointers so that neither the read nor the writes need a decoder
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      read_select_q <= RING_DEPTH'(1);
      write_select_q <= RING_DEPTH'(1);
      ring_count_q <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= ~ring_empty | in_valid;
      end
      if (ring_pop) begin
        read_select_q <= {read_select_q[RING_DEPTH-2:0], read_select_q[RING_DEPTH-1]};
      end
      if (ring_push) begin
        write_select_q <= {write_select_q[RING_DEPTH-2:0], write_select_q[RING_DEPTH-1]};
      end
      ring_count_q <= ring_count_q + 4'(ring_push) - 4'(ring_pop);
    end
  end

  // Oldest ring entry
  always_comb begin
    ring_head = '0;
    for (int e = 0; e < RING_DEPTH; e++) begin
      ring_head = ring_head | (ring_data[e] & {WIDTH{read_select_q[e]}});
    end
  end

  // Head, an ungated port register
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= ring_empty ? in_data : ring_head;
    end
  end

  // Ring entries, each gated on its write
  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_entry
    logic             write;
    logic             gclk;
    logic [WIDTH-1:0] data_q;

    assign write = ring_push & write_select_q[e];

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= in_data;
    end

    assign ring_data[e] = data_q;
  end

  assign out_valid = head_valid_q;
  assign out_data = head_q;

endmodule
