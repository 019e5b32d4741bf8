// ----------------------------------------------------------------------------
// sfft_pkg.sv  Sorata-FFT widths, modes and sizing parameter
// ----------------------------------------------------------------------------

package sfft_pkg;

  // Sizing parameter, 14 to 18
  localparam int PRODUCT_W = 14;
  localparam int GUARD_W   = PRODUCT_W - 14;

  // Sample word
  localparam int MANT_W    = 13;
  localparam int EXP_W     = 5;
  localparam int WORD_W    = 32;
  localparam int ALIGN_W   = MANT_W + GUARD_W;
  localparam int SUM_W     = PRODUCT_W + 2;

  // Memories
  localparam int BANKS     = 4;
  localparam int BUFFERS   = 3;
  localparam int ADDR_W    = 10;
  localparam int TW_W      = 16;
  localparam int ANGLE_W   = 13;

  // Streams
  localparam int BEAT_W    = 128;

  // Butterfly modes
  localparam logic [1:0] MODE_R4    = 2'd0;
  localparam logic [1:0] MODE_R2    = 2'd1;
  localparam logic [1:0] MODE_SPLIT = 2'd2;

  // Command channel types
  localparam logic [1:0] CMD_TWIDDLE = 2'd0;
  localparam logic [1:0] CMD_CONFIG  = 2'd1;
  localparam logic [1:0] CMD_BIST    = 2'd2;
  localparam logic [1:0] CMD_LOADED  = 2'd3;

endpackage
