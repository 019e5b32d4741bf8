// ----------------------------------------------------------------------------
// sfft_float_pack.sv  Fixed-point pair to sample word
// ----------------------------------------------------------------------------

module sfft_float_pack
  import sfft_pkg::*;
(
  input  logic signed [15:0]  sample_re,
  input  logic signed [15:0]  sample_im,
  output logic [WORD_W-1:0]   word
);

  // Headroom, leading sign bits beyond the first, capped at 3
  function automatic logic [1:0] headroom(input logic [3:0] top);
    logic [1:0] result;
    if (top == 4'b0000 || top == 4'b1111) begin
      result = 2'd3;
    end else if (top[3:1] == 3'b000 || top[3:1] == 3'b111) begin
      result = 2'd2;
    end else if (top[3] == top[2]) begin
      result = 2'd1;
    end else begin
      result = 2'd0;
    end
    return result;
  endfunction

  // Round half up, shift right and saturate to 13 bits
  function automatic logic [MANT_W-1:0] mantissa(input logic signed [15:0] value, input logic [1:0] shift);
    logic signed [16:0] rounded;
    logic signed [16:0] shifted;
    logic [MANT_W-1:0]  result;
    case (shift)
      2'd0:    rounded = 17'(value);
      2'd1:    rounded = 17'(value) + 17'sd1;
      2'd2:    rounded = 17'(value) + 17'sd2;
      default: rounded = 17'(value) + 17'sd4;
    endcase
    shifted = rounded >>> shift;
    if (shifted > 17'sd4095) begin
      result = 13'h0fff;
    end else if (shifted < -17'sd4096) begin
      result = 13'h1000;
    end else begin
      result = shifted[MANT_W-1:0];
    end
    return result;
  endfunction

  logic [1:0]         headroom_re;
  logic [1:0]         headroom_im;
  logic [1:0]         exponent;
  logic [MANT_W-1:0]  mantissa_re;
  logic [MANT_W-1:0]  mantissa_im;

  assign headroom_re = headroom(sample_re[15:12]);
  assign headroom_im = headroom(sample_im[15:12]);
  assign exponent    = 2'd3 - ((headroom_re < headroom_im) ? headroom_re : headroom_im);

  assign mantissa_re = mantissa(sample_re, exponent);
  assign mantissa_im = mantissa(sample_im, exponent);

  // Word with even parity
  assign word[12:0]  = mantissa_re;
  assign word[25:13] = mantissa_im;
  assign word[30:26] = {3'b000, exponent};
  assign word[31]    = ^word[30:0];

endmodule
