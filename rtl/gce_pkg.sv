// Bignay-GCE global parameters
package gce_pkg;

  localparam int MAC_COLUMNS      = 8;   // 7 or 8
  localparam int TILES            = 8;
  localparam int CHARGE_W         = 16;  // signed
  localparam int COEF_W           = 16;  // signed
  localparam int PROD_W           = 32;
  localparam int ACC_W            = 44;  // exact for 729 products of 32 bits
  localparam int POT_W            = 32;
  localparam int SHIFT_W          = 6;
  localparam int TILE_SCAN_CHAINS = 9;   // tile flops / 240, rounded up
  localparam int TOP_SCAN_CHAINS  = 18;  // top flops / 240, rounded up
  localparam int SCAN_CHAINS      = TILES*TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
