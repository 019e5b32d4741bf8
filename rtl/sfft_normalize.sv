// ----------------------------------------------------------------------------
// sfft_normalize.sv  Leading-sign count, round and repack of one word
// ----------------------------------------------------------------------------

module sfft_normalize
  import sfft_pkg::MANT_W,
         sfft_pkg::EXP_W,
         sfft_pkg::WORD_W;
#(
  parameter int PRODUCT_W = sfft_pkg::PRODUCT_W,
  parameter int VALUE_W   = PRODUCT_W + 2
) (
  input  logic                      clk,

  // Result value, edge 8
  input  logic signed [VALUE_W-1:0] value_re,
  input  logic signed [VALUE_W-1:0] value_im,
  input  logic [EXP_W-1:0]          exponent,

  // Packed word, registered at edge 10
  output logic [WORD_W-1:0]         word
);

  localparam int GUARD    = PRODUCT_W - 14;
  localparam int SPAN     = VALUE_W - MANT_W;
  localparam int SHIFT_W  = $clog2(SPAN + 1);
  localparam int HALF_W   = MANT_W + 1;
  localparam int SCALED_W = VALUE_W + 1;
  localparam int EXP_MAX  = (1 << EXP_W) - 1;
  localparam int HALF_MAX = (1 << (HALF_W - 1)) - 1;
  localparam int MANT_MAX = (1 << (MANT_W - 1)) - 1;

  logic [VALUE_W-2:0]         sign_change;
  logic [SHIFT_W-1:0]         shift_needed;
  logic signed [EXP_W+2:0]    base_exp;
  logic signed [EXP_W+2:0]    raised_exp;
  logic [SHIFT_W-1:0]         shift;
  logic [EXP_W-1:0]           new_exp;
  logic signed [SCALED_W-1:0] scaled_re;
  logic signed [SCALED_W-1:0] scaled_im;
  logic signed [HALF_W-1:0]   half_re;
  logic signed [HALF_W-1:0]   half_im;

  logic signed [HALF_W-1:0] half_re_q;
  logic signed [HALF_W-1:0] half_im_q;
  logic                     round_q;
  logic [EXP_W-1:0]         exp_q;

  logic signed [HALF_W:0]   rounded_re;
  logic signed [HALF_W:0]   rounded_im;
  logic signed [MANT_W-1:0] mant_re;
  logic signed [MANT_W-1:0] mant_im;
  logic [WORD_W-2:0]        body;

  // ==========================================================================
  // Leading-sign count and shift, edge 9
  // ==========================================================================

  // Bit i set where bits i+1 and i of either part differ
  assign sign_change = (value_re[VALUE_W-1:1] ^ value_re[VALUE_W-2:0]) | (value_im[VALUE_W-1:1] ^ value_im[VALUE_W-2:0]);

  // Right shift that leaves 13 significant bits
  always_comb begin
    shift_needed = '0;
    for (int bit_index = MANT_W - 1; bit_index < VALUE_W - 1; bit_index++) begin
      if (sign_change[bit_index]) begin
        shift_needed = SHIFT_W'(bit_index - MANT_W + 2);
      end
    end
  end

  // New exponent, held within 0..31
  assign base_exp   = (EXP_W+3)'(exponent) - (EXP_W+3)'(GUARD);
  assign raised_exp = base_exp + (EXP_W+3)'(shift_needed);

  always_comb begin
    if (raised_exp < 0) begin
      shift   = SHIFT_W'(-base_exp);
      new_exp = '0;
    end else if (raised_exp > EXP_MAX) begin
      shift   = SHIFT_W'(EXP_MAX - base_exp);
      new_exp = EXP_W'(EXP_MAX);
    end else begin
      shift   = shift_needed;
      new_exp = EXP_W'(raised_exp);
    end
  end

  // Keep one fraction bit for the rounding
  assign scaled_re = (SCALED_W'(value_re) <<< 1) >>> shift;
  assign scaled_im = (SCALED_W'(value_im) <<< 1) >>> shift;

  // Clipping to 14 bits here gives the same result as saturating after the
  // rounding
  always_comb begin
    if (scaled_re > HALF_MAX) begin
      half_re = HALF_W'(HALF_MAX);
    end else if (scaled_re < -HALF_MAX - 1) begin
      half_re = HALF_W'(-HALF_MAX - 1);
    end else begin
      half_re = HALF_W'(scaled_re);
    end
    if (scaled_im > HALF_MAX) begin
      half_im = HALF_W'(HALF_MAX);
    end else if (scaled_im < -HALF_MAX - 1) begin
      half_im = HALF_W'(-HALF_MAX - 1);
    end else begin
      half_im = HALF_W'(scaled_im);
    end
  end

  always_ff @(posedge clk) begin
    half_re_q <= half_re;
    half_im_q <= half_im;
    round_q   <= (shift != '0);
    exp_q     <= new_exp;
  end

  // ==========================================================================
  // Round, saturate and pack, edge 10
  // ==========================================================================

  assign rounded_re = (HALF_W+1)'(half_re_q) + (HALF_W+1)'(round_q);
  assign rounded_im = (HALF_W+1)'(half_im_q) + (HALF_W+1)'(round_q);

  // Only the upper limit can be passed
  assign mant_re = (rounded_re > 2 * MANT_MAX + 1) ? MANT_W'(MANT_MAX) : MANT_W'(rounded_re >>> 1);
  assign mant_im = (rounded_im > 2 * MANT_MAX + 1) ? MANT_W'(MANT_MAX) : MANT_W'(rounded_im >>> 1);

  assign body = {exp_q, mant_im, mant_re};

  always_ff @(posedge clk) begin
    word <= {^body, body};
  end

endmodule
