// ----------------------------------------------------------------------------
// buffer_harness.sv  Crossbar and twelve bank wrappers for buffer benches
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module buffer_harness
  import sfft_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    role_xform,
  input  logic [1:0]                    role_fill,
  input  logic [1:0]                    role_drain,

  input  logic [BANKS-1:0]              xform_rd_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]  xform_rd_addr,
  output logic [BANKS-1:0][WORD_W-1:0]  xform_rd_data,
  input  logic [BANKS-1:0]              xform_wr_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]  xform_wr_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]  xform_wr_data,

  input  logic [BANKS-1:0]              fill_wr_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]  fill_wr_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]  fill_wr_data,

  input  logic [BANKS-1:0]              drain_rd_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]  drain_rd_addr,
  output logic [BANKS-1:0][WORD_W-1:0]  drain_rd_data
);

  logic [BUFFERS*BANKS-1:0]              bank_rd_en;
  logic [BUFFERS*BANKS-1:0][ADDR_W-1:0]  bank_rd_addr;
  logic [BUFFERS*BANKS-1:0][WORD_W-1:0]  bank_rd_data;
  logic [BUFFERS*BANKS-1:0]              bank_wr_en;
  logic [BUFFERS*BANKS-1:0][ADDR_W-1:0]  bank_wr_addr;
  logic [BUFFERS*BANKS-1:0][WORD_W-1:0]  bank_wr_data;

  sfft_xbar u_xbar (.*);

  // BIST held off
  for (genvar i = 0; i < BUFFERS * BANKS; i++) begin : g_bank
    sfft_bank_ram u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .rd_en               (bank_rd_en[i]),
      .rd_addr             (bank_rd_addr[i]),
      .rd_data             (bank_rd_data[i]),
      .wr_en               (bank_wr_en[i]),
      .wr_addr             (bank_wr_addr[i]),
      .wr_data             (bank_wr_data[i]),
      .bist_en             (1'b0),
      .bist_guard          (1'b0),
      .bist_read           (1'b0),
      .bist_write          (1'b0),
      .bist_addr           ('0),
      .bist_data_invert    (1'b0),
      .bist_compare        (1'b0),
      .bist_expect_invert  (1'b0),
      .bist_clear          (1'b0),
      .bist_fail           ()
    );
  end

  // Word of a buffer's bank, read straight from the macro model. A generate
  // block can't take a variable index, so each bank has its own case.
  function automatic logic [WORD_W-1:0] peek(input int buffer, input int bank, input int address);
    logic [WORD_W-1:0] word;
    case (buffer * BANKS + bank)
      0:  word = g_bank[0].u_bank.u_macro.u_array.memory[address];
      1:  word = g_bank[1].u_bank.u_macro.u_array.memory[address];
      2:  word = g_bank[2].u_bank.u_macro.u_array.memory[address];
      3:  word = g_bank[3].u_bank.u_macro.u_array.memory[address];
      4:  word = g_bank[4].u_bank.u_macro.u_array.memory[address];
      5:  word = g_bank[5].u_bank.u_macro.u_array.memory[address];
      6:  word = g_bank[6].u_bank.u_macro.u_array.memory[address];
      7:  word = g_bank[7].u_bank.u_macro.u_array.memory[address];
      8:  word = g_bank[8].u_bank.u_macro.u_array.memory[address];
      9:  word = g_bank[9].u_bank.u_macro.u_array.memory[address];
      10: word = g_bank[10].u_bank.u_macro.u_array.memory[address];
      default: word = g_bank[11].u_bank.u_macro.u_array.memory[address];
    endcase
    return word;
  endfunction

endmodule
