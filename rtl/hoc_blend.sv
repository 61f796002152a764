// Blend of the graphics pixel over the video pixel in linear light, as g + v (255 - a) / 255,
// over three stages for the three components. The first stage multiplies, the second divides by
// 255 with round half up as a multiply by the reciprocal, and the third adds and saturates. A pixel
// without graphics is blended with zero alpha and zero color, so the video passes unchanged.
module hoc_blend (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_weight,
  input  logic [59:0] video,
  input  logic        match,
  input  logic [59:0] color,
  input  logic [7:0]  alpha,
  input  logic        load_quotient,
  input  logic        load_sum,
  output logic [59:0] blend_q
);

  localparam int COMPONENTS = 3;

  // Video weight
  logic [7:0]  weight;
  logic [59:0] graphics;

  assign weight = match ? ~alpha : 8'hff;
  assign graphics = match ? color : '0;

  // Partial products of v (255 - a), reduced to a sum and a carry word. The final carry-propagate
  // add is left to the next stage, where the division is linear in n and takes both words as they
  // are. No carry is lost at bit 27 because every product is below 2^28.
  function automatic logic [55:0] compress(input logic [27:0] x, input logic [27:0] y, input logic [27:0] z);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [27:0] partial [COMPONENTS][8];
  logic [27:0] level1 [COMPONENTS][6];
  logic [27:0] level2 [COMPONENTS][4];
  logic [27:0] level3 [COMPONENTS][3];
  logic [27:0] save_sum [COMPONENTS];
  logic [27:0] save_carry [COMPONENTS];

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      for (int j = 0; j < 8; j++) begin
        partial[i][j] = weight[j] ? (28'(video[20*i +: 20]) << j) : '0;
      end
      {level1[i][1], level1[i][0]} = compress(partial[i][0], partial[i][1], partial[i][2]);
      {level1[i][3], level1[i][2]} = compress(partial[i][3], partial[i][4], partial[i][5]);
      level1[i][4] = partial[i][6];
      level1[i][5] = partial[i][7];
      {level2[i][1], level2[i][0]} = compress(level1[i][0], level1[i][1], level1[i][2]);
      {level2[i][3], level2[i][2]} = compress(level1[i][3], level1[i][4], level1[i][5]);
      {level3[i][1], level3[i][0]} = compress(level2[i][0], level2[i][1], level2[i][2]);
      level3[i][2] = level2[i][3];
      {save_carry[i], save_sum[i]} = compress(level3[i][0], level3[i][1], level3[i][2]);
    end
  end

  // Packed, since synthesis named an unpacked array's flops as one flattened vector
  logic                        weight_gclk;
  logic [COMPONENTS-1:0][27:0] sum_q;
  logic [COMPONENTS-1:0][27:0] carry_q;
  logic [59:0]                 graphics_weight_q;

  hoc_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (load_weight),
    .scan_en (scan_en),
    .gclk    (weight_gclk)
  );

  always_ff @(posedge weight_gclk) begin
    for (int i = 0; i < COMPONENTS; i++) begin
      sum_q[i] <= save_sum[i];
      carry_q[i] <= save_carry[i];
    end
    graphics_weight_q <= graphics;
  end

  // Division by 255, round half up, as floor((n 0x1010101 + 2^31) / 2^32). The reciprocal is
  // 2^32 / 255 rounded down, and its error stays below a 510th for every n under 2^28, so the
  // quotient equals floor((2n + 255) / 510) there, as the exhaustive check of the unit tests shows.
  logic [52:0] scaled [COMPONENTS];
  logic [19:0] quotient [COMPONENTS];

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      scaled[i] = (53'(sum_q[i]) << 24) + (53'(sum_q[i]) << 16) + (53'(sum_q[i]) << 8) + 53'(sum_q[i])
                + (53'(carry_q[i]) << 24) + (53'(carry_q[i]) << 16) + (53'(carry_q[i]) << 8) + 53'(carry_q[i])
                + (53'(1) << 31);
      quotient[i] = 20'(scaled[i] >> 32);
    end
  end

  logic        quotient_gclk;
  logic [59:0] quotient_q;
  logic [59:0] graphics_quotient_q;

  hoc_clock_gate u_quotient_gate (
    .clk     (clk),
    .enable  (load_quotient),
    .scan_en (scan_en),
    .gclk    (quotient_gclk)
  );

  always_ff @(posedge quotient_gclk) begin
    for (int i = 0; i < COMPONENTS; i++) begin
      quotient_q[20*i +: 20] <= quotient[i];
    end
    graphics_quotient_q <= graphics_weight_q;
  end

  // Sum and saturate
  logic [20:0] sum [COMPONENTS];
  logic [59:0] blend;

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      sum[i] = 21'(graphics_quotient_q[20*i +: 20]) + 21'(quotient_q[20*i +: 20]);
      blend[20*i +: 20] = sum[i][20] ? 20'hfffff : sum[i][19:0];
    end
  end

  logic sum_gclk;

  hoc_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (load_sum),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    blend_q <= blend;
  end

endmodule
