// ----------------------------------------------------------------------------
// sfft_frame_addr.sv  Frame word index to bank and bank address
// ----------------------------------------------------------------------------

module sfft_frame_addr
  import sfft_pkg::*;
(
  input  logic [11:0]        index,
  input  logic               profile,
  input  logic               reversed,
  output logic [1:0]         bank,
  output logic [ADDR_W-1:0]  addr
);

  logic [11:0]  word_addr;
  logic [1:0]   top_digit;

  // Base-4 digit reversal
  always_comb begin
    if (!reversed) begin
      word_addr = index;
    end else if (!profile) begin
      word_addr = {index[1:0], index[3:2], index[5:4], index[7:6], index[9:8], index[11:10]};
    end else begin
      word_addr = {1'b0, index[0], index[2:1], index[4:3], index[6:5], index[8:7], index[10:9]};
    end
  end

  // Digit sum modulo 4
  // The 2048-point profile counts address bit 10 twice, which keeps the
  // radix-2 pass free of bank conflicts.
  assign top_digit = profile ? {word_addr[10], 1'b0} : word_addr[11:10];

  assign bank = word_addr[1:0] + word_addr[3:2] + word_addr[5:4] + word_addr[7:6] + word_addr[9:8] + top_digit;
  assign addr = word_addr[11:2];

endmodule
