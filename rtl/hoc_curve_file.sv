// Curve file with a shadow and an active copy of every entry and nine registered read ports.
// Register writes load one shadow entry, and a commit copies the whole shadow to the active copy
// in one cycle. The file is built as 24 bit slices, each holding one bit of every entry and the
// nine multiplexer trees of that bit. Each read index is decoded once into one-hot selects, and
// only these selects and the results cross between slices.
module hoc_curve_file
  import hoc_pkg::*;
(
  input  logic           clk,
  input  logic           scan_en,
  input  logic           shadow_wr_en,
  input  logic [5:0]     shadow_wr_index,
  input  logic [23:0]    shadow_wr_data,
  input  logic [5:0]     shadow_rd_index,
  output logic [23:0]    shadow_rd_data,
  input  logic           commit_apply,
  input  logic [8:0]     rd_load,
  input  logic [9*6-1:0] rd_index,
  output logic [9*24-1:0] rd_entry
);

  localparam int PORTS = 9;
  localparam int ENTRY_W = 24;

  // Shadow entry gates
  logic [CURVE_ENTRIES-1:0] shadow_gclk;

  for (genvar e = 0; e < CURVE_ENTRIES; e++) begin : g_shadow_gate
    logic write;

    assign write = shadow_wr_en & (shadow_wr_index == 6'(e));

    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (shadow_gclk[e])
    );
  end

  // Read port gates
  logic [PORTS-1:0] port_gclk;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_gate
    hoc_clock_gate u_gate (
      .clk     (clk),
      .enable  (rd_load[p]),
      .scan_en (scan_en),
      .gclk    (port_gclk[p])
    );
  end

  // Read index decode, shared by all slices
  logic [PORTS-1:0][CURVE_ENTRIES-1:0] port_select;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < CURVE_ENTRIES; e++) begin
        port_select[p][e] = (rd_index[6*p +: 6] == 6'(e));
      end
    end
  end

  for (genvar b = 0; b < ENTRY_W; b++) begin : g_slice
    logic [CURVE_ENTRIES-1:0] shadow_q;
    logic [CURVE_ENTRIES-1:0] active_q;
    logic [63:0]              shadow_column;
    logic                     active_gclk;

    // Shadow bits
    for (genvar e = 0; e < CURVE_ENTRIES; e++) begin : g_entry
      logic bit_q;

      always_ff @(posedge shadow_gclk[e]) begin
        bit_q <= shadow_wr_data[b];
      end

      assign shadow_q[e] = bit_q;
    end

    // Active bits, one gate a slice to keep its fan-out local
    hoc_clock_gate u_active_gate (
      .clk     (clk),
      .enable  (commit_apply),
      .scan_en (scan_en),
      .gclk    (active_gclk)
    );

    always_ff @(posedge active_gclk) begin
      active_q <= shadow_q;
    end

    // Entries above the last read as zero
    assign shadow_column = 64'(shadow_q);
    assign shadow_rd_data[b] = shadow_column[shadow_rd_index];

    // Read trees as AND-OR over the one-hot selects, and entry registers
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic read_q;

      always_ff @(posedge port_gclk[p]) begin
        read_q <= |(active_q & port_select[p]);
      end

      assign rd_entry[ENTRY_W*p + b] = read_q;
    end
  end

endmodule
