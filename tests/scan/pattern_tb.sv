// ----------------------------------------------------------------------------
// pattern_tb.sv  Scan patterns applied to the final netlist
// ----------------------------------------------------------------------------

module pattern_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTED = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // A variable for every port of the netlist, named as the port, and the
  // netlist's top module as dut
  `include "pattern_dut.svh"

  // ==========================================================================
  // Netlist tables
  // ==========================================================================

  // Signal and flop lists, the vectors of one cycle and one pattern, the
  // loads, samples and macro enables of this netlist, and the selection
  // and branch probe of a fault run
  `include "pattern_tables.svh"
  `include "pattern_faults.svh"

  // ==========================================================================
  // Run state and counters
  // ==========================================================================

  real    period;
  real    input_edge;
  real    strobe;
  real    rise;
  real    fall;

  string  where;
  int     fault_id;
  bit     faulted;
  int     last_pattern;
  bit     macro_check_fails;

  longint compared_outputs;
  longint compared_scan_out;
  longint compared_unload;
  longint mismatches;
  longint load_errors;
  longint shift_selects;
  longint shift_unknown;
  longint test_selects;
  longint test_unknown;
  int     patterns_applied;

  // Fault runs: first pattern with a known difference, and with an X only
  int     detected_at;
  int     possible_at;
  int     current_pattern;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // A known opposite value detects; an unknown value against a known one
  // only possibly detects, as in the fault simulation.
  task automatic note_fault(input logic any_difference);
    if (any_difference === 1'b1 && detected_at < 0)
      detected_at = current_pattern;
    else if (any_difference !== 1'b0 && possible_at < 0)
      possible_at = current_pattern;
  endtask

  task automatic compare_outputs();
    logic [OUTPUTS-1:0] observed;
    logic [OUTPUTS-1:0] difference;
    observed   = observed_outputs();
    difference = (observed ^ output_expect) & output_care;
    compared_scan_out += $countones(output_care & SCAN_OUTPUTS);
    compared_outputs  += $countones(output_care & ~SCAN_OUTPUTS);
    if (difference === '0)
      return;
    if (faulted) begin
      note_fault(|difference);
      return;
    end
    for (int bit_index = OUTPUTS - 1; bit_index >= 0; bit_index--) begin
      if (difference[bit_index] !== 1'b0) begin
        mismatches++;
        if (mismatches <= REPORTED)
          $display("ERROR %s: %s = %b, expected %b", where, output_name(OUTPUTS - 1 - bit_index),
                   observed[bit_index], output_expect[bit_index]);
      end
    end
  endtask

  task automatic compare_unload();
    logic [FLOPS-1:0] sampled;
    logic [FLOPS-1:0] difference;
    sampled    = sampled_flops();
    difference = (sampled ^ unload_expect) & unload_care;
    compared_unload += $countones(unload_care);
    if (difference === '0)
      return;
    if (faulted) begin
      note_fault(|difference);
      return;
    end
    for (int bit_index = FLOPS - 1; bit_index >= 0; bit_index--) begin
      if (difference[bit_index] !== 1'b0) begin
        mismatches++;
        if (mismatches <= REPORTED)
          $display("ERROR %s: %s = %b, expected %b", where, flop_name(FLOPS - 1 - bit_index),
                   sampled[bit_index], unload_expect[bit_index]);
      end
    end
  endtask

  // ==========================================================================
  // Macro selection in test
  // ==========================================================================

  // Checked at the strobe and at the end of every cycle, once for shift
  // (scan_en 1) and once for the whole of test_mode
  task automatic note_selects(input string mode, input int selected, input int unknown,
                              inout longint selects, inout longint unknowns);
    if (selected + unknown == 0)
      return;
    if (selects + unknowns == 0)
      $display("%s %s: %0d macro enables at 1 and %0d unknown while %s is 1",
               macro_check_fails ? "ERROR" : "NOTE", where, selected, unknown, mode);
    selects  += selected;
    unknowns += unknown;
  endtask

  task automatic check_macros();
    logic [ENABLES-1:0] enables;
    int                 selected;
    int                 unknown;
    if (ENABLES_WATCHED == 0 || test_mode !== 1'b1)
      return;
    enables  = macro_enables();
    selected = $countones(enables);
    unknown  = $countbits(enables, 1'bx, 1'bz);
    note_selects("test_mode", selected, unknown, test_selects, test_unknown);
    if (scan_en === 1'b1)
      note_selects("scan_en", selected, unknown, shift_selects, shift_unknown);
  endtask

  // ==========================================================================
  // Tester cycles
  // ==========================================================================

  task automatic apply_cycle();
    set_inputs(drive);
    #(strobe - input_edge);
    compare_outputs();
    check_macros();
    if (faulted)
      probe_fault(fault_id);
    #(rise - strobe);
    set_inputs(drive | pulse);
    #(fall - rise);
    set_inputs(drive);
    #(period - fall);
    check_macros();
  endtask

  // Every flop takes its load value through its scan input in one shift
  // cycle of both clocks. An injected fault is forced again afterwards, so
  // that it wins on a net that the load also forces.
  task automatic load_parallel();
    logic [FLOPS-1:0] sampled;
    scan_en = 1'b1;
    dsp_clk = 1'b0;
    hclk    = 1'b0;
    force_load();
    if (faulted)
      inject_fault(fault_id);
    #(strobe - input_edge);
    check_macros();
    #(rise - strobe);
    dsp_clk = 1'b1;
    hclk    = 1'b1;
    #(fall - rise);
    dsp_clk = 1'b0;
    hclk    = 1'b0;
    release_load();
    if (faulted)
      inject_fault(fault_id);
    #(period - fall);
    check_macros();
    if (faulted)
      return;
    sampled = sampled_flops();
    if (sampled === load_vector)
      return;
    for (int bit_index = FLOPS - 1; bit_index >= 0; bit_index--) begin
      if (sampled[bit_index] !== load_vector[bit_index]) begin
        load_errors++;
        if (load_errors <= REPORTED)
          $display("ERROR %s: %s loaded %b, expected %b", where, flop_name(FLOPS - 1 - bit_index),
                   sampled[bit_index], load_vector[bit_index]);
      end
    end
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================

  task automatic open_vectors(input string name, output int file);
    string line;
    int    inputs;
    int    outputs;
    int    flops;
    file = $fopen(name, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", name);
    void'($fgets(line, file));
    if ($sscanf(line, "# inputs %d outputs %d flops %d", inputs, outputs, flops) != 3
        || inputs != INPUTS || outputs != OUTPUTS || flops != FLOPS)
      $fatal(1, "%s is for %0d inputs, %0d outputs and %0d flops, the bench has %0d, %0d and %0d",
             name, inputs, outputs, flops, INPUTS, OUTPUTS, FLOPS);
    void'($fgets(line, file));
    if ($sscanf(line, "T %f %f %f %f %f", period, input_edge, strobe, rise, fall) != 5)
      $fatal(1, "%s has no timing line", name);
  endtask

  task automatic read_cycle(input int file, input string name);
    string line;
    if (!$fgets(line, file) || $sscanf(line, "V %b %b %b %b", drive, pulse, output_care, output_expect) != 4)
      $fatal(1, "%s: %s has a bad cycle line", name, where);
  endtask

  // Flush and serial loads, one tester cycle a line. A fault run counts a
  // difference in the flush as one of pattern 0, the chain test, and one
  // in a capture or in the shift that unloads it as one of that pattern.
  // With +last_pattern the run ends before the capture after that pattern,
  // once its unload has been strobed.
  task automatic run_serial(input string name);
    int    file;
    string line;
    string kind;
    string step;
    string other;
    int    number;
    open_vectors(name, file);
    current_pattern = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", kind) != 1)
        continue;
      if (kind == "B") begin
        where = line.substr(2, line.len() - 2);
        step  = "";
        if ($sscanf(where, "load %d unload %s", number, other) == 2)
          current_pattern = other == "none" ? 0 : other.atoi();
        else if ($sscanf(where, "%s %d", step, number) == 2 && (step == "capture" || step == "unload"))
          current_pattern = number;
        if (step == "capture" && last_pattern > 0 && number > last_pattern)
          break;
        continue;
      end
      if ($sscanf(line, "V %b %b %b %b", drive, pulse, output_care, output_expect) != 4)
        $fatal(1, "%s: bad line after %s", name, where);
      apply_cycle();
      if (faulted && detected_at >= 0)
        break;
    end
    $fclose(file);
  endtask

  // Captures, each loaded and unloaded through the flops' own pins
  task automatic run_parallel(input string name);
    int    file;
    string line;
    string label;
    string event_name;
    int    number;
    int    cycles;
    open_vectors(name, file);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "P %d %s %s %d", number, label, event_name, cycles) != 4)
        $fatal(1, "%s: expected a pattern line after %s", name, where);
      if (last_pattern > 0 && number > last_pattern)
        break;
      current_pattern = number;
      where = $sformatf("pattern %0d (%s)", number, event_name);
      if (!$fgets(line, file) || $sscanf(line, "L %b", load_vector) != 1)
        $fatal(1, "%s: %s has no load line", name, where);
      load_parallel();
      repeat (cycles) begin
        read_cycle(file, name);
        apply_cycle();
      end
      if (!$fgets(line, file) || $sscanf(line, "U %b %b", unload_care, unload_expect) != 2)
        $fatal(1, "%s: %s has no unload line", name, where);
      compare_unload();
      patterns_applied++;
      if (faulted && detected_at >= 0)
        break;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string serial_file;
    string parallel_file;
    string macro_mode;
    bit    has_serial;
    bit    has_parallel;

    has_serial   = $value$plusargs("serial=%s", serial_file);
    has_parallel = $value$plusargs("parallel=%s", parallel_file);
    if (!has_serial && !has_parallel)
      $fatal(1, "give +serial=FILE, +parallel=FILE or both");
    if (!$value$plusargs("macro_check=%s", macro_mode))
      macro_mode = "check";
    if (macro_mode != "check" && macro_mode != "report")
      $fatal(1, "+macro_check is check or report, not %s", macro_mode);
    macro_check_fails = (macro_mode == "check");
    if (!$value$plusargs("last_pattern=%d", last_pattern))
      last_pattern = 0;
    faulted          = $value$plusargs("fault=%d", fault_id);
    detected_at      = -1;
    possible_at      = -1;
    patterns_applied = 0;
    where            = "start";

    test_mode = 1'b1;
    scan_en   = 1'b0;
    dsp_clk   = 1'b0;
    hclk      = 1'b0;
    dsp_rst_n = 1'b1;
    hresetn   = 1'b1;
    if (faulted) begin
      inject_fault(fault_id);
      $display("fault %0d: %s", fault_id, fault_name(fault_id));
    end

    if (has_serial)
      run_serial(serial_file);
    if (has_parallel && !(faulted && detected_at >= 0))
      run_parallel(parallel_file);

    $display("patterns loaded in parallel: %0d", patterns_applied);
    $display("compared bits: %0d outputs, %0d scan_out, %0d unload; %0d mismatches, %0d load errors",
             compared_outputs, compared_scan_out, compared_unload, mismatches, load_errors);
    $display("macro enables while scan_en is 1: %0d at 1, %0d unknown (%s)", shift_selects, shift_unknown,
             macro_mode);
    $display("macro enables while test_mode is 1: %0d at 1, %0d unknown (%s)", test_selects, test_unknown,
             macro_mode);
    if (faulted) begin
      $display("branch probe: %0d strobes, %0d errors, %0d opposite", probe_cycles, probe_errors, probe_opposite);
      if (detected_at >= 0)
        $display("VERDICT %0d DT %0d", fault_id, detected_at);
      else if (possible_at >= 0)
        $display("VERDICT %0d PD %0d", fault_id, possible_at);
      else
        $display("VERDICT %0d ND -", fault_id);
      $finish;
    end
    if (compared_outputs + compared_scan_out + compared_unload == 0)
      $fatal(1, "no bit was compared");
    if (mismatches == 0 && load_errors == 0
        && !(macro_check_fails && shift_selects + shift_unknown + test_selects + test_unknown > 0)) begin
      $display("PATTERN BENCH PASS");
      $finish;
    end
    $display("PATTERN BENCH FAIL");
    $fatal(1, "pattern bench failed");
  end

endmodule
