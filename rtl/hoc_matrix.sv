// BT.709 to BT.2020 matrix on 20-bit linear components with 14-bit coefficients of 13 fraction
// bits. Each row's 42 partial products go through a tree of carry-save adders, which the first
// stage takes down to six words and the second to a sum and a carry word. The third stage adds
// the two words, which already hold the rounding half, and saturates to 20 bits.
module hoc_matrix (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load_coeff,
  input  logic [125:0] coeff,
  input  logic         load_product,
  input  logic         load_sum,
  input  logic         load_result,
  input  logic [59:0]  linear,
  output logic [59:0]  value_q
);

  localparam int WIDTH = 36;
  localparam int TERMS = 42;
  localparam int FIRST_LEVELS = 5;

  // Rows left after some levels of 3:2 adders
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int FIRST_ROWS = rows_after(TERMS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_to_two(FIRST_ROWS);
  localparam int SLOTS = 3 * ((FIRST_ROWS + 2) / 3);

  for (genvar i = 0; i < 3; i++) begin : g_row

    // Coefficients of the row, loaded with the frame settings
    logic        coeff_gclk;
    logic [41:0] coeff_q;

    hoc_clock_gate u_coeff_gate (
      .clk     (clk),
      .enable  (load_coeff),
      .scan_en (scan_en),
      .gclk    (coeff_gclk)
    );

    always_ff @(posedge coeff_gclk) begin
      coeff_q <= coeff[42*i +: 42];
    end

    // Term 14j+k is l_j C_ij[k] shifted by k. Bit 12 of the term shifted by 13 is always zero, so
    // we put the rounding half there. Each level adds consecutive triples. The rows in use are at
    // the bottom and the rest are zero, so the adders past them fold away in synthesis.
    logic [FIRST_ROWS-1:0][WIDTH-1:0] partial;

    always_comb begin
      logic [WIDTH-1:0] first_tree [FIRST_LEVELS+1][TERMS];

      for (int level = 0; level <= FIRST_LEVELS; level++) begin
        for (int row = 0; row < TERMS; row++) begin
          first_tree[level][row] = '0;
        end
      end
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < 14; k++) begin
          first_tree[0][14*j+k] = WIDTH'(linear[20*j +: 20] & {20{coeff_q[14*j+k]}}) << k;
        end
      end
      first_tree[0][13][12] = 1'b1;
      for (int level = 0; level < FIRST_LEVELS; level++) begin
        for (int t = 0; t < TERMS / 3; t++) begin
          first_tree[level+1][2*t] = first_tree[level][3*t] ^ first_tree[level][3*t+1] ^ first_tree[level][3*t+2];
          first_tree[level+1][2*t+1] = ((first_tree[level][3*t] & first_tree[level][3*t+1])
                                        | (first_tree[level][3*t] & first_tree[level][3*t+2])
                                        | (first_tree[level][3*t+1] & first_tree[level][3*t+2])) << 1;
        end
      end
      for (int row = 0; row < FIRST_ROWS; row++) begin
        partial[row] = first_tree[FIRST_LEVELS][row];
      end
    end

    // Carry-save words after the first levels
    logic                             product_gclk;
    logic [FIRST_ROWS-1:0][WIDTH-1:0] partial_q;

    hoc_clock_gate u_product_gate (
      .clk     (clk),
      .enable  (load_product),
      .scan_en (scan_en),
      .gclk    (product_gclk)
    );

    always_ff @(posedge product_gclk) begin
      partial_q <= partial;
    end

    // Remaining levels down to a sum and a carry word
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    always_comb begin
      logic [WIDTH-1:0] second_tree [SECOND_LEVELS+1][SLOTS];

      for (int level = 0; level <= SECOND_LEVELS; level++) begin
        for (int row = 0; row < SLOTS; row++) begin
          second_tree[level][row] = '0;
        end
      end
      for (int row = 0; row < FIRST_ROWS; row++) begin
        second_tree[0][row] = partial_q[row];
      end
      for (int level = 0; level < SECOND_LEVELS; level++) begin
        for (int t = 0; t < SLOTS / 3; t++) begin
          second_tree[level+1][2*t] = second_tree[level][3*t] ^ second_tree[level][3*t+1] ^ second_tree[level][3*t+2];
          second_tree[level+1][2*t+1] = ((second_tree[level][3*t] & second_tree[level][3*t+1])
                                         | (second_tree[level][3*t] & second_tree[level][3*t+2])
                                         | (second_tree[level][3*t+1] & second_tree[level][3*t+2])) << 1;
        end
      end
      sum = second_tree[SECOND_LEVELS][0];
      carry = second_tree[SECOND_LEVELS][1];
    end

    logic             sum_gclk;
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;

    hoc_clock_gate u_sum_gate (
      .clk     (clk),
      .enable  (load_sum),
      .scan_en (scan_en),
      .gclk    (sum_gclk)
    );

    always_ff @(posedge sum_gclk) begin
      sum_q <= sum;
      carry_q <= carry;
    end

    // Carry-propagate add, then saturate
    logic        result_gclk;
    logic [22:0] total;
    logic [19:0] value;

    assign total = 23'((sum_q + carry_q) >> 13);
    assign value = (|total[22:20]) ? 20'hFFFFF : total[19:0];

    hoc_clock_gate u_result_gate (
      .clk     (clk),
      .enable  (load_result),
      .scan_en (scan_en),
      .gclk    (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
      value_q[20*i +: 20] <= value;
    end
  end

endmodule
