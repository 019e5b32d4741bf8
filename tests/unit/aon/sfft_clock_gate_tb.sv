// ----------------------------------------------------------------------------
// sfft_clock_gate_tb.sv  Unit testbench of the clock gate wrapper
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sfft_clock_gate_tb;

  logic    clk = 1'b0;
  logic    enable = 1'b0;
  logic    scan_en = 1'b0;
  logic    gclk;
  int      failures = 0;
  int      pulses = 0;
  int      expected_pulses = 0;
  realtime last_clk_rise = 0.0;
  realtime last_clk_fall = 0.0;

  always #5 clk = ~clk;

  sfft_clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(negedge clk) begin
    last_clk_fall = $realtime;
  end

  // gclk rises only with clk and falls only with clk
  always @(posedge gclk) begin
    pulses++;
    if ($realtime != last_clk_rise) begin
      failures++;
      $display("ERROR %0t: gclk rose without clk", $realtime);
    end
  end

  always @(negedge gclk) begin
    if ($realtime != last_clk_fall) begin
      failures++;
      $display("ERROR %0t: gclk fell without clk", $realtime);
    end
  end

  // Each rising edge of clk passes when enable or scan_en was high just before it
  always @(posedge clk) begin
    if (enable || scan_en) begin
      expected_pulses++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    int mode;
    if (!$value$plusargs("break=%d", mode)) begin
      mode = 0;
    end

    // Enable changes in both clock phases
    #12;
    enable = 1'b1;
    #40;
    enable = 1'b0;
    #17;
    enable = 1'b1;
    #3;
    enable = 1'b0;
    #30;
    enable = 1'b1;
    #6;
    enable = 1'b0;

    // scan_en alone opens the gate
    #20;
    scan_en = 1'b1;
    #50;
    scan_en = 1'b0;
    #30;
    if (mode == 1) begin
      expected_pulses++;
    end

    if (pulses != expected_pulses) begin
      failures++;
      $display("ERROR: %0d gated clock pulses, expected %0d", pulses, expected_pulses);
    end
    if (pulses == 0) begin
      failures++;
      $display("ERROR: no gated clock pulse");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
      $fatal(1);
    end
  end

endmodule
