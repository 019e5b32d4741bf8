// ----------------------------------------------------------------------------
// sfft_cmult.sv  Twiddle multiplier with per-product rounding
// ----------------------------------------------------------------------------

module sfft_cmult
  import sfft_pkg::TW_W;
#(
  parameter int IN_W = sfft_pkg::PRODUCT_W + 1
) (
  input  logic                      clk,

  // Operands, edge 5
  input  logic signed [IN_W-1:0]    x_re,
  input  logic signed [IN_W-1:0]    x_im,
  input  logic signed [TW_W-1:0]    w_re,
  input  logic signed [TW_W-1:0]    w_im,
  input  logic                      unit,
  input  logic [1:0]                unit_turns,

  // Rounded product, registered at edge 7
  output logic signed [IN_W:0]      y_re,
  output logic signed [IN_W:0]      y_im
);

  localparam int FULL_W    = IN_W + TW_W;
  localparam int ROUND     = 1 << (TW_W - 2);

  logic signed [IN_W:0]     turned_re;
  logic signed [IN_W:0]     turned_im;
  logic signed [FULL_W-1:0] re_cos_product;
  logic signed [FULL_W-1:0] im_sin_product;
  logic signed [FULL_W-1:0] re_sin_product;
  logic signed [FULL_W-1:0] im_cos_product;
  logic signed [FULL_W-1:0] re_cos;
  logic signed [FULL_W-1:0] im_sin;
  logic signed [FULL_W-1:0] re_sin;
  logic signed [FULL_W-1:0] im_cos;
  logic signed [FULL_W-1:0] re_cos_biased;
  logic signed [FULL_W-1:0] im_sin_biased;
  logic signed [FULL_W-1:0] re_sin_biased;
  logic signed [FULL_W-1:0] im_cos_biased;
  logic signed [IN_W:0]     re_cos_round;
  logic signed [IN_W:0]     im_sin_round;
  logic signed [IN_W:0]     re_sin_round;
  logic signed [IN_W:0]     im_cos_round;

  // ==========================================================================
  // Products, edge 6
  // ==========================================================================

  assign re_cos_product = x_re * w_re;
  assign im_sin_product = x_im * w_im;
  assign re_sin_product = x_re * w_im;
  assign im_cos_product = x_im * w_re;

  // Quarter turns
  always_comb begin
    case (unit_turns)
      2'd0: begin
        turned_re = (IN_W+1)'(x_re);
        turned_im = (IN_W+1)'(x_im);
      end
      2'd1: begin
        turned_re = -(IN_W+1)'(x_im);
        turned_im = (IN_W+1)'(x_re);
      end
      2'd2: begin
        turned_re = -(IN_W+1)'(x_re);
        turned_im = -(IN_W+1)'(x_im);
      end
      default: begin
        turned_re = (IN_W+1)'(x_im);
        turned_im = -(IN_W+1)'(x_re);
      end
    endcase
  end

  // A unit twiddle loads the turned operand as the exact product x * 2^15
  always_ff @(posedge clk) begin
    if (unit) begin
      re_cos <= FULL_W'(turned_re) <<< (TW_W - 1);
      im_sin <= '0;
      re_sin <= '0;
      im_cos <= FULL_W'(turned_im) <<< (TW_W - 1);
    end else begin
      re_cos <= re_cos_product;
      im_sin <= im_sin_product;
      re_sin <= re_sin_product;
      im_cos <= im_cos_product;
    end
  end

  // ==========================================================================
  // Rounding and complex sum, edge 7
  // ==========================================================================

  assign re_cos_biased = re_cos + FULL_W'(ROUND);
  assign im_sin_biased = im_sin + FULL_W'(ROUND);
  assign re_sin_biased = re_sin + FULL_W'(ROUND);
  assign im_cos_biased = im_cos + FULL_W'(ROUND);

  assign re_cos_round = re_cos_biased[FULL_W-1:TW_W-1];
  assign im_sin_round = im_sin_biased[FULL_W-1:TW_W-1];
  assign re_sin_round = re_sin_biased[FULL_W-1:TW_W-1];
  assign im_cos_round = im_cos_biased[FULL_W-1:TW_W-1];

  always_ff @(posedge clk) begin
    y_re <= re_cos_round - im_sin_round;
    y_im <= re_sin_round + im_cos_round;
  end

endmodule
