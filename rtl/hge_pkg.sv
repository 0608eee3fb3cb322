// ----------------------------------------------------------------------------
// hge_pkg.sv: shared constants of the hologram engine
// ----------------------------------------------------------------------------

package hge_pkg;

  // point record
  localparam int REC_EOT_BIT   = 28;
  localparam int REC_BITS      = 29;

  // output crop
  localparam int CROP_SIZE     = 48;
  localparam int TILE_SAMPLES  = CROP_SIZE * CROP_SIZE;
  localparam int TILE_BEATS    = TILE_SAMPLES / 4;

  // frame registers
  localparam logic [15:0] REG_CTRL        = 16'hF000;
  localparam logic [15:0] REG_STATUS      = 16'hF004;
  localparam logic [15:0] REG_TILES_IN    = 16'hF008;
  localparam logic [15:0] REG_TILES_OUT   = 16'hF00C;
  localparam logic [15:0] REG_ERROR_CLEAR = 16'hF010;

endpackage
