// ----------------------------------------------------------------------------
// sfft_twiddle_fold.sv  Octant fold of a twiddle table word
// ----------------------------------------------------------------------------

module sfft_twiddle_fold
  import sfft_pkg::ANGLE_W,
         sfft_pkg::WORD_W,
         sfft_pkg::TW_W;
(
  input  logic [ANGLE_W-1:0]        angle,
  input  logic [WORD_W-1:0]         table_word,
  input  logic                      inverse,
  output logic signed [TW_W-1:0]    w_re,
  output logic signed [TW_W-1:0]    w_im,
  output logic                      unit,
  output logic [1:0]                unit_turns
);

  logic [2:0]             octant;
  logic signed [TW_W-1:0] table_cos;
  logic signed [TW_W-1:0] table_sin;
  logic signed [TW_W-1:0] circle_cos;
  logic signed [TW_W-1:0] circle_sin;

  assign octant    = angle[ANGLE_W-1:ANGLE_W-3];
  assign table_cos = table_word[TW_W-1:0];
  assign table_sin = table_word[2*TW_W-1:TW_W];

  // Octant fold
  always_comb begin
    case (octant)
      3'd0: begin
        circle_cos = table_cos;
        circle_sin = table_sin;
      end
      3'd1: begin
        circle_cos = table_sin;
        circle_sin = table_cos;
      end
      3'd2: begin
        circle_cos = -table_sin;
        circle_sin = table_cos;
      end
      3'd3: begin
        circle_cos = -table_cos;
        circle_sin = table_sin;
      end
      3'd4: begin
        circle_cos = -table_cos;
        circle_sin = -table_sin;
      end
      3'd5: begin
        circle_cos = -table_sin;
        circle_sin = -table_cos;
      end
      3'd6: begin
        circle_cos = table_sin;
        circle_sin = -table_cos;
      end
      default: begin
        circle_cos = table_cos;
        circle_sin = -table_sin;
      end
    endcase
  end

  // Forward transforms use the conjugate
  assign w_re = circle_cos;
  assign w_im = inverse ? circle_sin : -circle_sin;

  // Multiples of a quarter turn bypass the table
  assign unit       = (angle[ANGLE_W-4:0] == '0) && !octant[0];
  assign unit_turns = inverse ? octant[2:1] : 2'd0 - octant[2:1];

endmodule
