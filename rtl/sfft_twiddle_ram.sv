// ----------------------------------------------------------------------------
// sfft_twiddle_ram.sv  Single-port twiddle table with capture and BIST
// ----------------------------------------------------------------------------

module sfft_twiddle_ram
  import sfft_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Transform read, address registered upstream
  input  logic               rd_en,
  input  logic [ADDR_W-1:0]  rd_addr,
  output logic [WORD_W-1:0]  rd_data,

  // Octant load, registered here
  input  logic               wr_en,
  input  logic [ADDR_W-1:0]  wr_addr,
  input  logic [WORD_W-1:0]  wr_data,

  // March control
  input  logic               bist_en,
  input  logic               bist_guard,
  input  logic               bist_read,
  input  logic               bist_write,
  input  logic [ADDR_W-1:0]  bist_addr,
  input  logic               bist_data_invert,
  input  logic               bist_compare,
  input  logic               bist_expect_invert,
  input  logic               bist_clear,
  output logic               bist_fail
);

  localparam logic [WORD_W-1:0] ALL_ONES = '1;

  logic               write_en_q;
  logic [ADDR_W-1:0]  write_addr_q;
  logic [WORD_W-1:0]  write_data_q;
  logic [ADDR_W-1:0]  macro_addr;
  logic [WORD_W-1:0]  read_dout;
  logic [WORD_W-1:0]  bist_data;

  // ==========================================================================
  // Write registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
    end else begin
      write_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // Loads only happen while no transform runs, so the write address can
  // share the single port without arbitration.
  assign macro_addr = write_en_q ? write_addr_q : rd_addr;

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK        (clk),
    .A_MEN        ((rd_en | write_en_q) & ~bist_guard),
    .A_WEN        (write_en_q),
    .A_REN        (rd_en),
    .A_ADDR       (macro_addr),
    .A_DIN        (write_data_q),
    .A_DLY        (1'b1),
    .A_DOUT       (read_dout),
    .A_BM         (ALL_ONES),
    .A_BIST_CLK   (clk),
    .A_BIST_EN    (bist_en),
    .A_BIST_MEN   (bist_read | bist_write),
    .A_BIST_WEN   (bist_write),
    .A_BIST_REN   (bist_read),
    .A_BIST_ADDR  (bist_addr),
    .A_BIST_DIN   (bist_data),
    .A_BIST_BM    (ALL_ONES)
  );

  // Read capture with nothing between DOUT and the flop
  always_ff @(posedge clk) begin
    rd_data <= read_dout;
  end

  // ==========================================================================
  // BIST background and compare
  // ==========================================================================

  sfft_mbist_compare u_compare (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_data_invert    (bist_data_invert),
    .bist_data           (bist_data),
    .rd_data             (rd_data),
    .bist_compare        (bist_compare),
    .bist_expect_invert  (bist_expect_invert),
    .bist_clear          (bist_clear),
    .fail                (bist_fail)
  );

  // Port sharing and guard
  read_write_apart    : assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && write_en_q));
  access_outside_guard: assert property (@(posedge clk) disable iff (!rst_n) !((rd_en || write_en_q) && bist_guard));

endmodule
