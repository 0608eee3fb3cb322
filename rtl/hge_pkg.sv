// ----------------------------------------------------------------------------
// hge_pkg.sv: shared constants of the hologram engine
// ----------------------------------------------------------------------------

package hge_pkg;

  // point record fields
  localparam int REC_X_LSB     = 0;
  localparam int REC_Y_LSB     = 7;
  localparam int REC_BIN_LSB   = 14;
  localparam int REC_AMP_LSB   = 20;
  localparam int REC_EOT_BIT   = 28;
  localparam int REC_BITS      = 29;
  localparam int POS_OFFSET    = 16;

  // tile and output geometry
  localparam int TILE_SIZE     = 64;
  localparam int CROP_FIRST    = 8;
  localparam int CROP_LAST     = 55;
  localparam int CROP_SIZE     = 48;
  localparam int TILE_SAMPLES  = CROP_SIZE * CROP_SIZE;
  localparam int TILE_BEATS    = TILE_SAMPLES / 4;

  // kernel store
  localparam int KERNEL_BINS   = 64;
  localparam int KERNEL_TAPS   = 16;
  localparam int KERNEL_ROW_W  = 256;

  // partitions and chains
  localparam int PARTITIONS    = 4;
  localparam int PART_CHAINS   = 8;
  localparam int TOP_CHAINS    = 4;
  localparam int SCAN_PORTS    = PARTITIONS * PART_CHAINS + TOP_CHAINS;

  // frame registers
  localparam logic [15:0] REG_CTRL        = 16'hF000;
  localparam logic [15:0] REG_STATUS      = 16'hF004;
  localparam logic [15:0] REG_TILES_IN    = 16'hF008;
  localparam logic [15:0] REG_TILES_OUT   = 16'hF00C;
  localparam logic [15:0] REG_ERROR_CLEAR = 16'hF010;

endpackage
