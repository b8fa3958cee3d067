// Slice-wide constants
package rop_pkg;

  localparam int TOKENS     = 64;
  localparam int HOLD_SLOTS = 32;
  localparam int SETS       = 64;
  localparam int BANKS      = 8;

  // quad link fields
  localparam int QUAD_BITS      = 184;
  localparam int COVERAGE_LSB   = 128;
  localparam int QUAD_X_LSB     = 144;
  localparam int QUAD_Y_LSB     = 156;
  localparam int SEQUENCE_LSB   = 168;
  localparam int STATE_LSB      = 181;

endpackage
