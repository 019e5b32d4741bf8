// ----------------------------------------------------------------------------
// tb_mbist.sv  March test of all fifteen macros, faults and resets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_mbist;

  localparam int    MACROS = 15;
  localparam int    BANKS  = 12;
  localparam int    WORDS  = 1024;
  localparam real   PERIOD = 10.0;

  logic                clk;
  logic                rst_n;
  logic                start;
  logic                busy;
  logic                done;
  logic                pass;
  logic [MACROS-1:0]   fail_map;
  logic [MACROS-1:0]   macro_fail;
  logic [MACROS-1:0]   corrupt;

  logic                bist_en;
  logic                bist_guard;
  logic                bist_read;
  logic                bist_write;
  logic [9:0]          bist_addr;
  logic                bist_data_invert;
  logic                bist_compare;
  logic                bist_expect_invert;
  logic                bist_clear;

  logic                func_rd_en;
  logic                func_wr_en;
  logic [9:0]          func_addr;
  logic [31:0]         func_wr_data;
  logic [BANKS-1:0][31:0]  bank_rd_data;

  int  errors;
  int  rule_violations;
  int  bist_en_changes;
  int  port_a_reads;
  int  port_b_writes;

  // ==========================================================================
  // Design
  // ==========================================================================

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  sfft_mbist u_mbist (.*);

  // Every macro takes the BIST bus by name. Macro i compares against the
  // wrong background while corrupt[i] is set.
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    sfft_bank_ram u_bank (
      .rd_en               (func_rd_en),
      .rd_addr             (func_addr),
      .rd_data             (bank_rd_data[i]),
      .wr_en               (func_wr_en),
      .wr_addr             (func_addr),
      .wr_data             (func_wr_data ^ 32'(i)),
      .bist_expect_invert  (bist_expect_invert ^ corrupt[i]),
      .bist_fail           (macro_fail[i]),
      .*
    );
  end

  for (genvar i = BANKS; i < MACROS; i++) begin : g_table
    sfft_twiddle_ram u_table (
      .rd_en               (1'b0),
      .rd_addr             ('0),
      .rd_data             (),
      .wr_en               (1'b0),
      .wr_addr             ('0),
      .wr_data             ('0),
      .bist_expect_invert  (bist_expect_invert ^ corrupt[i]),
      .bist_fail           (macro_fail[i]),
      .*
    );
  end

  // ==========================================================================
  // BIST_EN rule at the macro pins
  // ==========================================================================

  // Sampled on every rising edge: where BIST_EN differs from the previous
  // edge, MEN and BIST_MEN must be low at both edges.
  task automatic check_port(input string name, input logic enable, input logic memory_enable,
                            input logic bist_memory_enable, ref logic [2:0] previous);
    if (enable !== previous[2]) begin
      bist_en_changes++;
      if (memory_enable !== 1'b0 || bist_memory_enable !== 1'b0 || previous[1:0] !== 2'b00) begin
        rule_violations++;
        $display("%t %s: BIST_EN %b -> %b with MEN %b/%b, BIST_MEN %b/%b", $time, name, previous[2], enable,
                 previous[1], memory_enable, previous[0], bist_memory_enable);
      end
    end
    previous = {enable, memory_enable, bist_memory_enable};
  endtask

  for (genvar i = 0; i < BANKS; i++) begin : g_bank_rule
    logic [2:0] previous_a = 3'b000;
    logic [2:0] previous_b = 3'b000;
    always @(posedge clk) begin
      check_port($sformatf("bank %0d port A", i), g_bank[i].u_bank.u_macro.A_BIST_EN,
                 g_bank[i].u_bank.u_macro.A_MEN, g_bank[i].u_bank.u_macro.A_BIST_MEN, previous_a);
      check_port($sformatf("bank %0d port B", i), g_bank[i].u_bank.u_macro.B_BIST_EN,
                 g_bank[i].u_bank.u_macro.B_MEN, g_bank[i].u_bank.u_macro.B_BIST_MEN, previous_b);
    end
  end

  for (genvar i = BANKS; i < MACROS; i++) begin : g_table_rule
    logic [2:0] previous_a = 3'b000;
    always @(posedge clk) begin
      check_port($sformatf("table %0d", i - BANKS), g_table[i].u_table.u_macro.A_BIST_EN,
                 g_table[i].u_table.u_macro.A_MEN, g_table[i].u_table.u_macro.A_BIST_MEN, previous_a);
    end
  end

  // Both ports of a bank take part: reads on A, writes on B
  always @(posedge clk) begin
    if (g_bank[0].u_bank.u_macro.A_BIST_EN === 1'b1) begin
      port_a_reads  += int'(g_bank[0].u_bank.u_macro.A_BIST_MEN === 1'b1 && g_bank[0].u_bank.u_macro.A_BIST_REN === 1'b1);
      port_b_writes += int'(g_bank[0].u_bank.u_macro.B_BIST_MEN === 1'b1 && g_bank[0].u_bank.u_macro.B_BIST_WEN === 1'b1);
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic fail(input string text);
    errors++;
    $display("%t ERROR %s", $time, text);
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Runs BIST to completion and returns its length in cycles
  task automatic run_bist(output int cycles);
    pulse_start();
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20 * WORDS) begin
        fail("BIST did not finish");
        break;
      end
    end
  endtask

  task automatic check_background(input int macro_index, input int address);
    logic [31:0] expected;
    logic [31:0] stored;
    expected = 32'h5555_5555 ^ {32{address[0]}};
    if (macro_index < BANKS) begin
      stored = g_bank[0].u_bank.u_macro.u_array.memory[address];
    end else begin
      stored = g_table[BANKS].u_table.u_macro.u_array.memory[address];
    end
    if (stored !== expected) begin
      fail($sformatf("macro %0d word %0d holds %08h after the march, expected %08h", macro_index, address, stored, expected));
    end
  endtask

  task automatic functional_round_trip(input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    func_wr_en   = 1'b1;
    func_addr    = address;
    func_wr_data = data;
    @(negedge clk);
    func_wr_en = 1'b0;
    @(negedge clk);
    func_rd_en = 1'b1;
    @(negedge clk);
    func_rd_en = 1'b0;
    @(negedge clk);
    for (int i = 0; i < BANKS; i++) begin
      if (bank_rd_data[i] !== (data ^ 32'(i))) begin
        fail($sformatf("bank %0d functional read %08h, expected %08h", i, bank_rd_data[i], data ^ 32'(i)));
      end
    end
  endtask

  // Reset asserted at the given offset after a rising edge, in mid-march
  task automatic reset_during_bist(input int cycles_in, input real offset, input real length);
    pulse_start();
    repeat (cycles_in) @(posedge clk);
    #(offset);
    $display("%t reset asserted", $time);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    if (busy !== 1'b0 || done !== 1'b0 || bist_read !== 1'b0 || bist_write !== 1'b0) begin
      fail("BIST outputs not cleared by reset");
    end
    repeat (3) @(posedge clk);
    #1;
    if (bist_en !== 1'b0 || bist_guard !== 1'b0) begin
      fail("BIST_EN or guard still high three edges after reset");
    end
  endtask

  initial begin
    int cycles;
    int changes_before;

    errors          = 0;
    rule_violations = 0;
    bist_en_changes = 0;
    port_a_reads    = 0;
    port_b_writes   = 0;
    rst_n           = 1'b0;
    start           = 1'b0;
    corrupt         = '0;
    func_rd_en      = 1'b0;
    func_wr_en      = 1'b0;
    func_addr       = '0;
    func_wr_data    = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Good macros pass
    run_bist(cycles);
    $display("BIST run: %0d cycles, pass %b, fail map %015b", cycles, pass, fail_map);
    if (pass !== 1'b1 || fail_map !== '0) begin
      fail("BIST failed on good macros");
    end
    if (cycles < 10 * WORDS || cycles > 14 * WORDS) begin
      fail($sformatf("BIST took %0d cycles, outside 10N to 14N", cycles));
    end
    if (port_a_reads != 5 * WORDS || port_b_writes != 5 * WORDS) begin
      fail($sformatf("bank 0 saw %0d port A reads and %0d port B writes, expected %0d each", port_a_reads, port_b_writes, 5 * WORDS));
    end
    for (int address = 0; address < 4; address++) begin
      check_background(0, address);
      check_background(BANKS, address);
    end
    functional_round_trip(10'd777, 32'hcafe_0123);

    // Wrong expected background on three macros, second start ignored
    corrupt = 15'b100_0000_0010_0001;
    fork
      run_bist(cycles);
      begin
        repeat (99) @(negedge clk);
        pulse_start();
      end
    join
    $display("BIST run with wrong background: pass %b, fail map %015b", pass, fail_map);
    if (pass !== 1'b0 || fail_map !== corrupt) begin
      fail("compare did not flag exactly the corrupted macros");
    end
    corrupt = '0;

    // Reset in mid-march, at several phases and lengths
    changes_before = bist_en_changes;
    reset_during_bist(1500, 1.0, 12.0);
    reset_during_bist(4000, 9.9, 0.05);
    reset_during_bist(7, 5.0, 3.0);
    reset_during_bist(2, 0.5, 40.0);
    if (bist_en_changes == changes_before) begin
      fail("no BIST_EN change seen around the resets");
    end

    // Clean run after the resets
    run_bist(cycles);
    if (pass !== 1'b1 || fail_map !== '0) begin
      fail("BIST failed after the resets");
    end
    functional_round_trip(10'd3, 32'h1234_5678);

    $display("BIST_EN changes checked: %0d, rule violations: %0d", bist_en_changes, rule_violations);
    if (bist_en_changes < 8 * MACROS) begin
      fail("too few BIST_EN changes seen for the rule check");
    end
    if (rule_violations != 0 || errors != 0) begin
      $fatal(1, "FAIL tb_mbist: %0d errors, %0d rule violations", errors, rule_violations);
    end
    $display("PASS tb_mbist");
    $finish;
  end

endmodule
