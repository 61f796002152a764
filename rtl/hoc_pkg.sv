// Block-wide parameters
package hoc_pkg;

  parameter int CURVE_ENTRIES = 48;
  parameter int CURVE_INDEX_W = 6;

endpackage
