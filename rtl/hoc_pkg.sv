// Block-wide parameters
package hoc_pkg;

  // Sizing parameter of the curve file, set from the trial synthesis count (40 to 64 for the
  // standard curves)
  parameter int CURVE_ENTRIES = 40;
  parameter int CURVE_INDEX_W = 6;

  // Standard allocation of the curve pool, used as the reset values of the stage registers. Spare
  // entries above 40 refine PQ first (32 segments from 56 entries), then LINEAR (8 segments).
  localparam bit PQ_FINE = CURVE_ENTRIES >= 56;
  localparam bit LINEAR_FINE = CURVE_ENTRIES >= (PQ_FINE ? 60 : 44);
  localparam logic [5:0] LINEAR_START_RESET = 6'd0;
  localparam logic [3:0] LINEAR_SHIFT_RESET = LINEAR_FINE ? 4'd5 : 4'd6;
  localparam logic [5:0] PQ_START_RESET = LINEAR_FINE ? 6'd8 : 6'd4;
  localparam logic [3:0] PQ_SHIFT_RESET = PQ_FINE ? 4'd7 : 4'd8;
  localparam logic [5:0] ENCODE_START_RESET = PQ_START_RESET + (PQ_FINE ? 6'd32 : 6'd16);
  localparam logic [3:0] ENCODE_SHIFT_RESET = 4'd0;

endpackage
