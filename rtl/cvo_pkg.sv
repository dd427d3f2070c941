// Build-time sizes shared by the slice and the top.
package cvo_pkg;

  parameter int DOT_CHANNELS = 16;                    // 32 or 16 channels a cycle
  parameter int SLOT_PERIOD  = 49 * 32 / DOT_CHANNELS; // cycles between pixels of a slice
  parameter int SLICES       = 8;
  parameter int STRIPE_COLS  = 58;

  parameter int SCORE_BITS   = 21;
  parameter int WIDTH_BITS   = 11;
  parameter int STRIPE_BITS  = 5;

endpackage
