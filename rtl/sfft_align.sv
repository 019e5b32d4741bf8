// ----------------------------------------------------------------------------
// sfft_align.sv  Mantissa alignment to the group exponent
// ----------------------------------------------------------------------------

module sfft_align
  import sfft_pkg::MANT_W,
         sfft_pkg::EXP_W;
#(
  parameter int PRODUCT_W = sfft_pkg::PRODUCT_W,
  parameter int ALIGN_W   = PRODUCT_W - 1
) (
  input  logic signed [MANT_W-1:0]  mant_re,
  input  logic signed [MANT_W-1:0]  mant_im,
  input  logic [EXP_W-1:0]          shift,
  output logic signed [ALIGN_W-1:0] aligned_re,
  output logic signed [ALIGN_W-1:0] aligned_im
);

  localparam int GUARD = ALIGN_W - MANT_W;

  logic signed [ALIGN_W-1:0] widened_re;
  logic signed [ALIGN_W-1:0] widened_im;

  assign widened_re = ALIGN_W'(mant_re) <<< GUARD;
  assign widened_im = ALIGN_W'(mant_im) <<< GUARD;

  // A shift past the width leaves only sign bits
  assign aligned_re = widened_re >>> shift;
  assign aligned_im = widened_im >>> shift;

endmodule
