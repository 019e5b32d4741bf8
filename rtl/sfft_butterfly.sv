// ----------------------------------------------------------------------------
// sfft_butterfly.sv  Radix-4, dual radix-2 and split add levels
// ----------------------------------------------------------------------------

module sfft_butterfly
  import sfft_pkg::MODE_R4,
         sfft_pkg::MODE_SPLIT;
#(
  parameter int PRODUCT_W = sfft_pkg::PRODUCT_W,
  parameter int ALIGN_W   = PRODUCT_W - 1,
  parameter int OUT_W     = PRODUCT_W + 1
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Aligned lanes, edge 3
  input  logic                              in_valid,
  input  logic [1:0]                        mode,
  input  logic                              inverse,
  input  logic signed [ALIGN_W-1:0]         in_re [4],
  input  logic signed [ALIGN_W-1:0]         in_im [4],

  // Edge 5, or edge 4 in split mode
  output logic signed [OUT_W-1:0]           out_re [4],
  output logic signed [OUT_W-1:0]           out_im [4]
);

  localparam int FIRST_W = ALIGN_W + 1;

  logic                      radix4;
  logic                      split;
  logic signed [ALIGN_W-1:0] near_re;
  logic signed [ALIGN_W-1:0] near_im;
  logic signed [ALIGN_W-1:0] far_re;
  logic signed [ALIGN_W-1:0] far_im;

  logic                      first_valid;
  logic [1:0]                first_mode;
  logic                      first_inverse;
  logic signed [FIRST_W-1:0] first_re [4];
  logic signed [FIRST_W-1:0] first_im [4];
  logic signed [OUT_W-1:0]   second_re [4];
  logic signed [OUT_W-1:0]   second_im [4];
  logic                      first_radix4;
  logic                      bypass;

  // ==========================================================================
  // First add level
  // ==========================================================================

  assign radix4 = (mode == MODE_R4);
  assign split  = (mode == MODE_SPLIT);

  // Radix-4 pairs lanes 0/2 and 1/3, the dual modes 0/1 and 2/3
  assign near_re = radix4 ? in_re[2] : in_re[1];
  assign near_im = radix4 ? in_im[2] : in_im[1];
  assign far_re  = radix4 ? in_re[1] : in_re[2];
  assign far_im  = radix4 ? in_im[1] : in_im[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      first_mode    <= MODE_R4;
      first_inverse <= 1'b0;
    end else begin
      first_valid   <= in_valid;
      first_mode    <= mode;
      first_inverse <= inverse;
    end
  end

  // Split mode adds the conjugate of the second word
  always_ff @(posedge clk) begin
    first_re[0] <= FIRST_W'(in_re[0]) + FIRST_W'(near_re);
    first_re[1] <= FIRST_W'(in_re[0]) - FIRST_W'(near_re);
    first_re[2] <= FIRST_W'(far_re) + FIRST_W'(in_re[3]);
    first_re[3] <= FIRST_W'(far_re) - FIRST_W'(in_re[3]);
    first_im[0] <= split ? FIRST_W'(in_im[0]) - FIRST_W'(near_im) : FIRST_W'(in_im[0]) + FIRST_W'(near_im);
    first_im[1] <= split ? FIRST_W'(in_im[0]) + FIRST_W'(near_im) : FIRST_W'(in_im[0]) - FIRST_W'(near_im);
    first_im[2] <= split ? FIRST_W'(far_im) - FIRST_W'(in_im[3]) : FIRST_W'(far_im) + FIRST_W'(in_im[3]);
    first_im[3] <= split ? FIRST_W'(far_im) + FIRST_W'(in_im[3]) : FIRST_W'(far_im) - FIRST_W'(in_im[3]);
  end

  // ==========================================================================
  // Second add level
  // ==========================================================================

  assign first_radix4 = (first_mode == MODE_R4);

  // Forward y1 = t1 - j t3 and y3 = t1 + j t3, inverse the opposite signs
  always_ff @(posedge clk) begin
    if (first_radix4) begin
      second_re[0] <= OUT_W'(first_re[0]) + OUT_W'(first_re[2]);
      second_im[0] <= OUT_W'(first_im[0]) + OUT_W'(first_im[2]);
      second_re[2] <= OUT_W'(first_re[0]) - OUT_W'(first_re[2]);
      second_im[2] <= OUT_W'(first_im[0]) - OUT_W'(first_im[2]);
      second_re[1] <= first_inverse ? OUT_W'(first_re[1]) - OUT_W'(first_im[3]) : OUT_W'(first_re[1]) + OUT_W'(first_im[3]);
      second_im[1] <= first_inverse ? OUT_W'(first_im[1]) + OUT_W'(first_re[3]) : OUT_W'(first_im[1]) - OUT_W'(first_re[3]);
      second_re[3] <= first_inverse ? OUT_W'(first_re[1]) + OUT_W'(first_im[3]) : OUT_W'(first_re[1]) - OUT_W'(first_im[3]);
      second_im[3] <= first_inverse ? OUT_W'(first_im[1]) - OUT_W'(first_re[3]) : OUT_W'(first_im[1]) + OUT_W'(first_re[3]);
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        second_re[lane] <= OUT_W'(first_re[lane]);
        second_im[lane] <= OUT_W'(first_im[lane]);
      end
    end
  end

  // ==========================================================================
  // Output select
  // ==========================================================================

  // Split operations leave after one level to keep the pair within its bound
  assign bypass = first_valid && (first_mode == MODE_SPLIT);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      out_re[lane] = bypass ? OUT_W'(first_re[lane]) : second_re[lane];
      out_im[lane] = bypass ? OUT_W'(first_im[lane]) : second_im[lane];
    end
  end

endmodule
