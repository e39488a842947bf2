// ============================================================================
// tce_pkg.sv : engine-wide sizes and shape limits
// ============================================================================
package tce_pkg;

  // Sizes
  localparam int CHANNELS_PER_GROUP = 12;
  localparam int TILES              = 16;
  localparam int TILE_SCAN_CHAINS   = 15;
  localparam int TOP_SCAN_CHAINS    = 20;
  localparam int SCAN_PORTS         = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

  // Shape limits
  localparam int MAX_ROWS           = 15;
  localparam int MAX_COLUMNS        = 15;
  localparam int MAX_CHANNELS       = 64;

  // Widths
  localparam int SLOT_BITS          = 4;
  localparam int WORD_BITS          = 128;
  localparam int SUM_BITS           = 32;

endpackage
