// Segment address of one curve port. The input is split into a segment number and an 8-bit
// fraction, either uniformly by the segment shift or by octaves that follow the leading one. The
// segment is added to the stage's start entry, and the sum saturates at the last entry of the
// curve file. Index and fraction are registered on load.
module hoc_seg_addr
  import hoc_pkg::*;
#(
  parameter int IN_W   = 12,
  parameter bit OCTAVE = 1'b0
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            load,
  input  logic [IN_W-1:0] x,
  input  logic [5:0]      start,
  input  logic [3:0]      shift,
  output logic [5:0]      index_q,
  output logic [7:0]      frac_q
);

  localparam int LAST_ENTRY = CURVE_ENTRIES - 1;

  logic [5:0] index;
  logic [7:0] frac;

  if (OCTAVE == 1'b0) begin : g_uniform

    localparam int SUM_W = IN_W + 1;

    logic [3:0]      shift_limited;
    logic [IN_W+7:0] scaled;
    logic [IN_W-1:0] segment;
    logic [SUM_W-1:0] sum;

    // Shifts above the input width act as the input width
    assign shift_limited = (32'(shift) > IN_W) ? 4'(IN_W) : shift;

    // Segment above the fraction in one shift
    assign scaled = {x, 8'b0} >> shift_limited;
    assign segment = scaled[IN_W+7:8];
    assign frac = scaled[7:0];

    assign sum = SUM_W'(start) + SUM_W'(segment);
    assign index = (sum > SUM_W'(LAST_ENTRY)) ? 6'(LAST_ENTRY) : sum[5:0];

  end else begin : g_octave

    localparam int POS_W = $clog2(IN_W);

    logic [IN_W-1:0]  lead;
    logic [POS_W-1:0] position;
    logic [9:0]       mantissa_top;
    logic             below_two;
    logic [POS_W+1:0] octave_segment;
    logic [POS_W+2:0] sum;

    // One-hot leading one
    always_comb begin
      for (int i = 0; i < IN_W - 1; i++) begin
        lead[i] = x[i] & ~(|(x >> (i + 1)));
      end
      lead[IN_W-1] = x[IN_W-1];
    end

    always_comb begin
      position = '0;
      for (int i = 0; i < IN_W; i++) begin
        position = position | (lead[i] ? POS_W'(i) : '0);
      end
    end

    // Top ten bits below the leading one, left aligned, as an AND-OR over the one-hot lead so
    // that no shift waits for the encoded position
    always_comb begin
      mantissa_top = '0;
      for (int i = 1; i < IN_W; i++) begin
        for (int j = 0; j < 10; j++) begin
          if (i - 1 - j >= 0) begin
            mantissa_top[9-j] = mantissa_top[9-j] | (lead[i] & x[i-1-j]);
          end
        end
      end
    end

    assign below_two = ~(|x[IN_W-1:1]);

    // Sub-segment bits h = min(k, 2)
    always_comb begin
      if (shift >= 4'd2) begin
        frac = mantissa_top[7:0];
        octave_segment = {POS_W'(position - 1'b1), mantissa_top[9:8]};
      end else if (shift == 4'd1) begin
        frac = mantissa_top[8:1];
        octave_segment = {1'b0, POS_W'(position - 1'b1), mantissa_top[9]};
      end else begin
        frac = mantissa_top[9:2];
        octave_segment = {2'b00, POS_W'(position - 1'b1)};
      end
      if (below_two) begin
        frac = {x[0], 7'b0};
      end
    end

    // Segment zero holds x below 2, so every other segment is one further on
    assign sum = below_two ? (POS_W+3)'(start) : (POS_W+3)'(start) + (POS_W+3)'(octave_segment) + 1'b1;
    assign index = (sum > (POS_W+3)'(LAST_ENTRY)) ? 6'(LAST_ENTRY) : sum[5:0];

  end

  logic gclk;

  hoc_clock_gate u_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    index_q <= index;
    frac_q <= frac;
  end

endmodule
