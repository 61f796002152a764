// Interpolation of one curve port over three stages. The fraction waits one stage beside the curve
// file read, then the slope mantissa is multiplied by it and both terms are shifted by the entry's
// exponent, and last the terms are added, rounded and saturated to the output width. The terms
// drop their low 8 bits, which are zero in the base and cannot carry into the rounding bit from
// the product.
module hoc_curve_interp #(
  parameter int OUT_W = 20
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load_frac,
  input  logic [7:0]       frac,
  input  logic             load_product,
  input  logic [23:0]      entry,
  input  logic             load_result,
  output logic [OUT_W-1:0] value_q
);

  localparam int TERM_W = OUT_W + 4;

  // Fraction beside the curve read
  logic       frac_gclk;
  logic [7:0] frac_q;

  hoc_clock_gate u_frac_gate (
    .clk     (clk),
    .enable  (load_frac),
    .scan_en (scan_en),
    .gclk    (frac_gclk)
  );

  always_ff @(posedge frac_gclk) begin
    frac_q <= frac;
  end

  // Product and exponent shift
  logic [3:0]  exponent;
  logic [11:0] base;
  logic [7:0]  slope;
  logic [15:0] product;
  logic [26:0] base_shifted;
  logic [22:0] product_shifted;

  assign exponent = entry[23:20];
  assign base = entry[19:8];
  assign slope = entry[7:0];
  assign product = slope * frac_q;

  // Both terms in units of 2^8 of the unrounded sum
  assign base_shifted = 27'(base) << exponent;
  assign product_shifted = 23'((31'(product) << exponent) >> 8);

  // A term that needs more than TERM_W bits saturates the result, so we keep only a flag for it
  // instead of clamping the term in this stage
  logic [TERM_W-1:0] base_term;
  logic [TERM_W-1:0] product_term;
  logic              base_over;
  logic              product_over;

  assign base_term = base_shifted[TERM_W-1:0];

  if (TERM_W >= 27) begin : g_base_wide
    assign base_over = 1'b0;
  end else begin : g_base_flag
    assign base_over = |base_shifted[26:TERM_W];
  end

  if (TERM_W >= 23) begin : g_product_wide
    assign product_term = TERM_W'(product_shifted);
    assign product_over = 1'b0;
  end else begin : g_product_flag
    assign product_term = product_shifted[TERM_W-1:0];
    assign product_over = |product_shifted[22:TERM_W];
  end

  logic              product_gclk;
  logic [TERM_W-1:0] base_term_q;
  logic [TERM_W-1:0] product_term_q;
  logic              over_q;

  hoc_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (load_product),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    base_term_q <= base_term;
    product_term_q <= product_term;
    over_q <= base_over | product_over;
  end

  // Add, round half up, saturate
  logic [OUT_W+1:0] rounded;
  logic [OUT_W-1:0] value;

  assign rounded = (OUT_W+2)'(((TERM_W+2)'(base_term_q) + (TERM_W+2)'(product_term_q) + (TERM_W+2)'(8)) >> 4);
  assign value = (over_q | (|rounded[OUT_W+1:OUT_W])) ? '1 : rounded[OUT_W-1:0];

  logic result_gclk;

  hoc_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (load_result),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    value_q <= value;
  end

endmodule
