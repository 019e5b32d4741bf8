// ----------------------------------------------------------------------------
// sfft_mbist_compare.sv  Data background and sticky compare beside a macro
// ----------------------------------------------------------------------------

module sfft_mbist_compare
  import sfft_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Write background
  input  logic               bist_data_invert,
  output logic [WORD_W-1:0]  bist_data,

  // Read check on the captured word
  input  logic [WORD_W-1:0]  rd_data,
  input  logic               bist_compare,
  input  logic               bist_expect_invert,
  input  logic               bist_clear,
  output logic               fail
);

  localparam logic [WORD_W-1:0] BACKGROUND = 32'h5555_5555;

  logic [WORD_W-1:0]  expected;

  assign bist_data = BACKGROUND ^ {WORD_W{bist_data_invert}};
  assign expected  = BACKGROUND ^ {WORD_W{bist_expect_invert}};

  // Sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_compare && (rd_data != expected)) begin
      fail <= 1'b1;
    end
  end

endmodule
