// Delay line for video beats in bypass, with the latency of the normal path
module hoc_bypass_line #(
  parameter int DEPTH = 11,
  parameter int WIDTH = 38
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0][WIDTH-1:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
    end
  end

  // Each stage loads when the stage before it holds a beat
  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic             enable;
    logic             gclk;
    logic [WIDTH-1:0] previous;
    logic [WIDTH-1:0] data_q;

    if (s == 0) begin : g_first
      assign enable = in_valid;
      assign previous = in_data;
    end else begin : g_next
      assign enable = valid_q[s-1];
      assign previous = stage_data[s-1];
    end

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data_q <= previous;
    end

    assign stage_data[s] = data_q;
  end

  assign out_valid = valid_q[DEPTH-1];
  assign out_data = stage_data[DEPTH-1];
  assign busy = |valid_q;

endmodule
