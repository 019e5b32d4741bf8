// ----------------------------------------------------------------------------
// tb_fft2k_twiddle.sv  Twiddle store and read address of the 2K SW region
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_fft2k_twiddle;

  import sfft_pkg::*;

  localparam realtime DSP_HALF = 4.7177;
  localparam int      WORDS    = 1024;
  localparam int      TABLES   = 3;

  logic dsp_clk = 1'b0;
  logic dsp_rst_n = 1'b1;
  int   failures = 0;
  int   checks = 0;

  always #(DSP_HALF) dsp_clk = ~dsp_clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        cmd_req = 1'b0;
  logic [1:0]  cmd_type = CMD_TWIDDLE;
  logic [9:0]  cmd_addr = '0;
  logic [31:0] cmd_data = '0;
  logic        cmd_ack;
  logic        cmd_nak;
  logic        cmd_busy;
  logic        sw_ready;

  sfft_sw dut (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (dsp_rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .rx_samp_data       ('0),
    .rx_samp_valid      (1'b0),
    .rx_samp_ready      (),
    .rx_tone_data       (),
    .rx_tone_valid      (),
    .rx_tone_ready      (1'b1),
    .tx_tone_data       ('0),
    .tx_tone_valid      (1'b0),
    .tx_tone_ready      (),
    .tx_samp_data       (),
    .tx_samp_valid      (),
    .tx_samp_ready      (1'b1),
    .seq_sw_reset       (1'b0),
    .tw_loaded          (1'b0),
    .sw_ready           (sw_ready),
    .cmd_req            (cmd_req),
    .cmd_type           (cmd_type),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .cmd_ack            (cmd_ack),
    .cmd_nak            (cmd_nak),
    .cmd_busy           (cmd_busy),
    .snap_req           (1'b0),
    .snap_ack           (),
    .snap_done_count    (),
    .snap_parity_count  (),
    .snap_frame_count   (),
    .snap_running       (),
    .snap_bist_busy     (),
    .snap_bist_done     (),
    .snap_bist_pass     (),
    .snap_bist_fail     ()
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %s", message);
      end
    end
  endtask

  // One command through the four-phase channel, answered by ack or nak
  task automatic command(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data,
                         output logic accepted);
    @(negedge dsp_clk);
    cmd_type = kind;
    cmd_addr = address;
    cmd_data = data;
    @(negedge dsp_clk);
    cmd_req = 1'b1;
    while (!cmd_ack && !cmd_nak) @(negedge dsp_clk);
    accepted = cmd_ack;
    cmd_req  = 1'b0;
    while (cmd_ack || cmd_nak || cmd_busy) @(negedge dsp_clk);
  endtask

  function automatic logic [31:0] table_word(input int table_index, input int address);
    case (table_index)
      0: return dut.g_twiddle[0].u_twiddle.u_macro.u_array.memory[address];
      1: return dut.g_twiddle[1].u_twiddle.u_macro.u_array.memory[address];
      default: return dut.g_twiddle[2].u_twiddle.u_macro.u_array.memory[address];
    endcase
  endfunction

  // Octant word that the fold reads for angle u, in steps of 2 pi / 8192:
  // angle a in the octant is stored in word a - 1, and odd octants run
  // backwards. -1 means no read, for multiples of 90 degrees.
  function automatic int octant_word(input int u);
    int octant;
    int angle;
    octant = u / 1024;
    angle  = (octant % 2 == 0) ? u % 1024 : 1024 - u % 1024;
    return (angle == 0) ? -1 : angle - 1;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0]                   odd_data  [WORDS];
  logic [31:0]                   even_data [WORDS];
  logic [TABLES-1:0][ANGLE_W-1:0] angles;

  initial begin
    logic accepted;
    int   word;
    int   reads;

    // The reset falls after time 0, so that its edge reaches every flop
    #1;
    dsp_rst_n = 1'b0;
    repeat (4) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
    while (!sw_ready) @(negedge dsp_clk);
    repeat (4) @(negedge dsp_clk);

    for (int t = 0; t < WORDS; t++) begin
      odd_data[t]  = $urandom;
      even_data[t] = ~odd_data[t] ^ 32'h0000_5A5A;
    end

    // Odd words first, then even words over them, which must be dropped
    for (int t = 1; t < WORDS; t += 2) begin
      command(CMD_TWIDDLE, 10'(t), odd_data[t], accepted);
      check(accepted === 1'b1, $sformatf("odd word %0d refused", t));
    end
    for (int t = 0; t < WORDS; t += 2) begin
      command(CMD_TWIDDLE, 10'(t), even_data[t], accepted);
      check(accepted === 1'b1, $sformatf("even word %0d refused", t));
    end

    for (int q = 0; q < TABLES; q++) begin
      for (int address = 0; address < WORDS / 2; address++) begin
        check(table_word(q, address) === odd_data[2 * address + 1],
              $sformatf("table %0d address %0d holds 0x%08h, expected word %0d (0x%08h)", q, address,
                        table_word(q, address), 2 * address + 1, odd_data[2 * address + 1]));
      end
    end

    // With ENABLE at 1 every word is refused and no table changes
    command(CMD_CONFIG, '0, 32'h1, accepted);
    check(accepted === 1'b1, "configuration refused");
    foreach (odd_data[t]) begin
      if (t == 5 || t == 6 || t == 700 || t == 701) begin
        command(CMD_TWIDDLE, 10'(t), 32'hDEAD_BEEF, accepted);
        check(accepted === 1'b0, $sformatf("word %0d accepted while ENABLE is 1", t));
      end
    end
    command(CMD_CONFIG, '0, 32'h0, accepted);
    for (int q = 0; q < TABLES; q++) begin
      check(table_word(q, 2) === odd_data[5] && table_word(q, 350) === odd_data[701],
            $sformatf("table %0d changed by a refused word", q));
    end

    // Every even angle of the circle reads the octant word of that angle
    // from each table. Multipliers 2 and 3 start a third and two thirds of
    // the way round, so that the three tables read different words.
    reads = 0;
    for (int u = 0; u < 8192; u += 2) begin
      @(negedge dsp_clk);
      angles = {13'((u + 5460) % 8192), 13'((u + 2730) % 8192), 13'(u)};
      force dut.tw_u = angles;
      force dut.tw_en = 3'b111;
      #1;
      for (int q = 0; q < TABLES; q++) begin
        word = octant_word(int'(angles[q]));
        check(dut.tw_rd_en[q] === (word >= 0),
              $sformatf("multiplier %0d, angle %0d: read enable %b", q + 1, int'(angles[q]), dut.tw_rd_en[q]));
        if (word >= 0) begin
          check(dut.tw_rd_addr[q] === 9'(word / 2),
                $sformatf("multiplier %0d, angle %0d: table address %0d, expected %0d (word %0d)", q + 1,
                          int'(angles[q]), dut.tw_rd_addr[q], word / 2, word));
        end
      end
      repeat (2) @(negedge dsp_clk);
      for (int q = 0; q < TABLES; q++) begin
        word = octant_word(int'(angles[q]));
        if (word >= 0) begin
          reads++;
          check(dut.tw_rd_data[q] === odd_data[word],
                $sformatf("multiplier %0d, angle %0d: read 0x%08h, expected word %0d (0x%08h)", q + 1,
                          int'(angles[q]), dut.tw_rd_data[q], word, odd_data[word]));
        end
      end
      force dut.tw_en = 3'b000;
    end
    release dut.tw_en;
    release dut.tw_u;

    if (failures == 0 && reads > 10000) begin
      $display("tb_fft2k_twiddle: %0d checks, %0d table reads", checks, reads);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d of %0d checks failed, %0d reads)", failures, checks, reads);
      $error("tb_fft2k_twiddle failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $error("tb_fft2k_twiddle hung");
    $finish;
  end

endmodule
