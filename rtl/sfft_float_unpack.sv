// ----------------------------------------------------------------------------
// sfft_float_unpack.sv  Sample word to scaled fixed-point pair
// ----------------------------------------------------------------------------

module sfft_float_unpack
  import sfft_pkg::*;
(
  input  logic [WORD_W-1:0]   word,
  input  logic [EXP_W-1:0]    scale,
  output logic signed [15:0]  sample_re,
  output logic signed [15:0]  sample_im
);

  // Shifts are capped where the result no longer changes: a nonzero
  // mantissa saturates from a left shift of 16, and every mantissa rounds
  // to zero from a right shift of 13.
  localparam int LEFT_CAP  = 16;
  localparam int RIGHT_CAP = 13;

  function automatic logic signed [15:0] to_fixed(input logic signed [MANT_W-1:0] mantissa,
                                                  input logic              left,
                                                  input logic [4:0]        amount);
    logic signed [28:0] widened;
    logic signed [15:0] rounded;
    logic signed [15:0] result;
    if (left) begin
      widened = 29'(mantissa) <<< amount;
      if (widened > 29'sd32767) begin
        result = 16'sh7fff;
      end else if (widened < -29'sd32768) begin
        result = -16'sh8000;
      end else begin
        result = widened[15:0];
      end
    end else begin
      rounded = 16'(mantissa) + (16'sd1 <<< (amount - 5'd1));
      result  = rounded >>> amount;
    end
    return result;
  endfunction

  logic signed [5:0]  difference;
  logic               left;
  logic [4:0]         amount;

  // Shift direction and amount from exponent minus scale
  assign difference = $signed({1'b0, word[30:26]}) - $signed({1'b0, scale});
  assign left       = ~difference[5];

  always_comb begin
    if (left) begin
      amount = (difference > 6'sd16) ? 5'(LEFT_CAP) : difference[4:0];
    end else begin
      amount = (difference < -6'sd13) ? 5'(RIGHT_CAP) : 5'(-difference);
    end
  end

  assign sample_re = to_fixed(word[12:0], left, amount);
  assign sample_im = to_fixed(word[25:13], left, amount);

endmodule
