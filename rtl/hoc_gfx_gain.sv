// Graphics gain: each component times the 16-bit gain of 12 fraction bits, rounded half up and
// saturated to 20 bits. The product stage forms the 16 partial products and takes them through
// carry-save adders to a sum and a carry word, and the result stage adds the two words, which
// already hold the rounding half, and saturates.
module hoc_gfx_gain (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_gain,
  input  logic [15:0] gain,
  input  logic        load_product,
  input  logic        load_result,
  input  logic [59:0] value,
  output logic [59:0] result_q
);

  localparam int WIDTH = 36;
  localparam int SLOTS = 18;

  // 16 rows take six levels: 11, 8, 6, 4, 3, 2
  localparam int LEVELS = 6;

  for (genvar i = 0; i < 3; i++) begin : g_component

    // Gain copy of the component, loaded with the frame settings
    logic        gain_gclk;
    logic [15:0] gain_q;

    hoc_clock_gate u_gain_gate (
      .clk     (clk),
      .enable  (load_gain),
      .scan_en (scan_en),
      .gclk    (gain_gclk)
    );

    always_ff @(posedge gain_gclk) begin
      gain_q <= gain;
    end

    // Row k is the value times gain bit k, shifted by k. Bit 11 of row 12 is always zero, so we
    // put the rounding half there. Each level adds consecutive triples. The rows in use are at
    // the bottom and the rest are zero, so the adders past them fold away in synthesis.
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    always_comb begin
      logic [WIDTH-1:0] tree [LEVELS+1][SLOTS];

      for (int level = 0; level <= LEVELS; level++) begin
        for (int row = 0; row < SLOTS; row++) begin
          tree[level][row] = '0;
        end
      end
      for (int k = 0; k < 16; k++) begin
        tree[0][k] = WIDTH'(value[20*i +: 20] & {20{gain_q[k]}}) << k;
      end
      tree[0][12][11] = 1'b1;
      for (int level = 0; level < LEVELS; level++) begin
        for (int t = 0; t < SLOTS / 3; t++) begin
          tree[level+1][2*t] = tree[level][3*t] ^ tree[level][3*t+1] ^ tree[level][3*t+2];
          tree[level+1][2*t+1] = ((tree[level][3*t] & tree[level][3*t+1])
                                  | (tree[level][3*t] & tree[level][3*t+2])
                                  | (tree[level][3*t+1] & tree[level][3*t+2])) << 1;
        end
      end
      sum = tree[LEVELS][0];
      carry = tree[LEVELS][1];
    end

    logic             product_gclk;
    logic [WIDTH-1:0] sum_q;
    logic [WIDTH-1:0] carry_q;

    hoc_clock_gate u_product_gate (
      .clk     (clk),
      .enable  (load_product),
      .scan_en (scan_en),
      .gclk    (product_gclk)
    );

    always_ff @(posedge product_gclk) begin
      sum_q <= sum;
      carry_q <= carry;
    end

    // Carry-propagate add, then saturate
    logic        result_gclk;
    logic [23:0] scaled;
    logic [19:0] result;

    assign scaled = 24'((sum_q + carry_q) >> 12);
    assign result = (|scaled[23:20]) ? 20'hFFFFF : scaled[19:0];

    hoc_clock_gate u_result_gate (
      .clk     (clk),
      .enable  (load_result),
      .scan_en (scan_en),
      .gclk    (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
      result_q[20*i +: 20] <= result;
    end
  end

endmodule
