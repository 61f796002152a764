// BT.709 to BT.2020 matrix on 20-bit linear components with 14-bit coefficients of 13 fraction
// bits. Each coefficient is split into 7-bit halves, so that the first stage holds only 20 x 7
// multiplies, the products of the low and of the high halves. The second stage sums each row's low
// products and high products separately, and the third combines the two sums, rounds half up and
// saturates to 20 bits.
module hoc_matrix (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load_product,
  input  logic         load_row,
  input  logic         load_result,
  input  logic [59:0]  linear,
  input  logic [125:0] coeff,
  output logic [59:0]  value_q
);

  // Products of the coefficient halves, term 3i+j
  logic        product_gclk;
  logic [26:0] low_q [9];
  logic [26:0] high_q [9];

  hoc_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (load_product),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        low_q[3*i+j] <= 27'(linear[20*j +: 20]) * 27'(coeff[14*(3*i+j) +: 7]);
        high_q[3*i+j] <= 27'(linear[20*j +: 20]) * 27'(coeff[14*(3*i+j)+7 +: 7]);
      end
    end
  end

  // Row sums of each half
  logic        row_gclk;
  logic [28:0] low_sum_q [3];
  logic [28:0] high_sum_q [3];

  hoc_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (load_row),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    for (int i = 0; i < 3; i++) begin
      low_sum_q[i] <= 29'(low_q[3*i]) + 29'(low_q[3*i+1]) + 29'(low_q[3*i+2]);
      high_sum_q[i] <= 29'(high_q[3*i]) + 29'(high_q[3*i+1]) + 29'(high_q[3*i+2]);
    end
  end

  // Halves combined, round half up at bit 12, saturate
  logic        result_gclk;
  logic [35:0] row_total [3];
  logic [59:0] value;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row_total[i] = (36'(high_sum_q[i]) << 7) + 36'(low_sum_q[i]) + 36'd4096;
      value[20*i +: 20] = (|row_total[i][35:33]) ? 20'hFFFFF : row_total[i][32:13];
    end
  end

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
