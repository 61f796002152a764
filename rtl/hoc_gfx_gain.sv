// Graphics gain: each component times the 16-bit gain of 12 fraction bits, rounded half up and
// saturated to 20 bits. The multiply stage forms the products with the gain's two bytes, so that
// each is a 20 x 8 multiply, and the result stage combines them, rounds and saturates.
module hoc_gfx_gain (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_product,
  input  logic        load_result,
  input  logic [59:0] value,
  input  logic [15:0] gain,
  output logic [59:0] result_q
);

  // Products with the low and high gain bytes
  logic        product_gclk;
  logic [27:0] low_q [3];
  logic [27:0] high_q [3];

  hoc_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (load_product),
    .scan_en (scan_en),
    .gclk    (product_gclk)
  );

  always_ff @(posedge product_gclk) begin
    for (int i = 0; i < 3; i++) begin
      low_q[i] <= 28'(value[20*i +: 20]) * 28'(gain[7:0]);
      high_q[i] <= 28'(value[20*i +: 20]) * 28'(gain[15:8]);
    end
  end

  // Combine, round half up at bit 11, saturate
  logic        result_gclk;
  logic [35:0] scaled [3];
  logic [59:0] result;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled[i] = (36'(high_q[i]) << 8) + 36'(low_q[i]) + 36'd2048;
      result[20*i +: 20] = (|scaled[i][35:32]) ? 20'hFFFFF : scaled[i][31:12];
    end
  end

  hoc_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (load_result),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_q <= result;
  end

endmodule
