// ----------------------------------------------------------------------------
// trial_tb.sv  ID and power cycle of a metal trial netlist
// ----------------------------------------------------------------------------

module trial_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real DSP_PERIOD     = 9.435;
  localparam real HCLK_PERIOD    = 20.0;
  localparam real DSP_OFFSET     = 3.1;
  localparam real RAIL_RISE_NS   = 2000.0;
  localparam real RAIL_FALL_NS   = 1000.0;
  localparam real STATE_LIMIT_NS = 40000.0;
  localparam int  IDLE_CYCLES    = 100;
  localparam int  BUSY_POLLS     = 100;
  localparam int  MAX_GATES      = 4;

  localparam logic [13:0] REG_ID      = 14'h000;
  localparam logic [13:0] REG_POWER   = 14'h00C;
  localparam logic [13:0] REG_STATUS  = 14'h010;
  localparam logic [13:0] REG_TWCTRL  = 14'h014;
  localparam logic [13:0] REG_TWIDDLE = 14'h1000;

  localparam logic [2:0]  PSTATE_OFF  = 3'd0;
  localparam logic [2:0]  PSTATE_ON   = 3'd3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [127:0] rx_samp_data;
  logic         rx_samp_valid;
  wire          rx_samp_ready;
  wire  [127:0] rx_tone_data;
  wire          rx_tone_valid;
  logic         rx_tone_ready;
  logic [127:0] tx_tone_data;
  logic         tx_tone_valid;
  wire          tx_tone_ready;
  wire  [127:0] tx_samp_data;
  wire          tx_samp_valid;
  logic         tx_samp_ready;
  logic         dsp_clk;
  logic         dsp_rst_n;
  logic         hclk;
  logic         hresetn;
  wire          hsel;
  wire  [13:0]  haddr;
  wire  [1:0]   htrans;
  wire          hwrite;
  wire  [2:0]   hsize;
  wire  [31:0]  hwdata;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [15:0]  scan_out;
  wire          pwr_req;
  logic         pwr_good;

  sorata_fft dut (
    .hready    (hreadyout),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0),
    .*
  );

  gate_ahb_master ahb (.*);

  // Spare flop, switched gates and root gate output of this netlist
  trial_probe probe ();

  // ==========================================================================
  // Clocks and load switch
  // ==========================================================================

  initial begin
    dsp_clk = 1'b0;
    #(DSP_OFFSET);
    forever #(DSP_PERIOD / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin : load_switch
    pwr_good = 1'b0;
    forever begin
      wait (pwr_req === 1'b1);
      #(RAIL_RISE_NS);
      if (pwr_req === 1'b1)
        pwr_good = 1'b1;
      wait (pwr_req !== 1'b1);
      #(RAIL_FALL_NS);
      pwr_good = 1'b0;
    end
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  int spare_rises;
  int spare_falls;
  int root_edges;
  int gate_edges [MAX_GATES];

  always @(posedge probe.spare)
    spare_rises++;

  always @(negedge probe.spare)
    spare_falls++;

  always @(posedge probe.root_clock)
    root_edges++;

  for (genvar g = 0; g < MAX_GATES; g++) begin : g_count
    always @(posedge probe.gated[g])
      gate_edges[g]++;
  end

  // ==========================================================================
  // Firmware steps
  // ==========================================================================

  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  task automatic wait_pstate(input logic [2:0] state, input bit sw_ready, input string step);
    logic [31:0] status;
    real         start;
    start = $realtime;
    forever begin
      ahb.read_word(REG_STATUS, status);
      if (status[2:0] === state && (!sw_ready || status[3] === 1'b1))
        return;
      if ($realtime - start > STATE_LIMIT_NS) begin
        $display("ERROR %0.3f ns %s: STATUS %h after %0.0f ns, PSTATE %0d%s expected", $realtime, step, status,
                 STATE_LIMIT_NS, state, sw_ready ? " with SW_READY" : "");
        $display("TRIAL FAIL");
        $fatal(1, "%s did not complete", step);
      end
      repeat (8) @(posedge hclk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_main
    logic [31:0] data;
    logic [31:0] id_value;
    bit          error;
    int          root_before;
    int          rises_before;
    int          falls_before;
    int          gate_before [MAX_GATES];

    if (!$value$plusargs("id=%h", id_value))
      $fatal(1, "trial_tb: +id=HEX, the expected ID value, is required");
    errors        = 0;
    rx_samp_valid = 1'b0;
    tx_tone_valid = 1'b0;
    rx_tone_ready = 1'b0;
    tx_samp_ready = 1'b0;
    rx_samp_data  = '0;
    tx_tone_data  = '0;

    // Resets
    dsp_rst_n = 1'b0;
    hresetn   = 1'b0;
    repeat (20) @(posedge dsp_clk);
    #(1.0);
    dsp_rst_n = 1'b1;
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    wait_pstate(PSTATE_OFF, 1'b0, "reset");

    // Revision field
    ahb.read_word(REG_ID, data);
    $display("ID reads %h, %h expected", data, id_value);
    if (data !== id_value)
      fail($sformatf("ID reads %h, %h expected", data, id_value));

    if ($test$plusargs("power")) begin
      // Closed root gate while SW is off
      if (probe.spare !== 1'b0)
        fail($sformatf("spare flop is %b before power-up", probe.spare));
      root_before = root_edges;
      repeat (IDLE_CYCLES) @(posedge dsp_clk);
      if (root_edges != root_before)
        fail($sformatf("%0d root gate edges in OFF", root_edges - root_before));

      // Power-up through the spare stage
      rises_before = spare_rises;
      ahb.write_word(REG_POWER, 32'h1);
      wait_pstate(PSTATE_ON, 1'b1, "power-up");
      $display("SW_READY at %0.1f ns, spare flop %b, %0d rise(s) since the request", $realtime, probe.spare,
               spare_rises - rises_before);
      if (probe.spare !== 1'b1 || spare_rises == rises_before)
        fail("spare flop did not rise on the way to ON");

      // A bus write to SW and one command
      gate_before = gate_edges;
      ahb.transfer(1'b1, REG_TWIDDLE, 32'h0000_7FFF, data, error);
      if (error)
        fail("TWIDDLE write gave ERROR in ON");
      ahb.write_word(REG_TWCTRL, 32'h1);
      for (int poll = 0; poll <= BUSY_POLLS; poll++) begin
        ahb.read_word(REG_STATUS, data);
        if (data[10] === 1'b0)
          break;
        if (poll == BUSY_POLLS)
          fail($sformatf("CMD_BUSY still set after %0d polls, STATUS %h", BUSY_POLLS, data));
      end
      $display("LOADED command done, STATUS %h", data);
      if (data[4] !== 1'b1 || data[11] !== 1'b0 || data[12] !== 1'b0)
        fail($sformatf("LOADED command ended with STATUS %h (TW_LOADED %b, CMD_REFUSED %b, CMD_LOST %b)",
                       data, data[4], data[11], data[12]));
      for (int g = 0; g < probe.gates; g++) begin
        $display("switched gate %0d: %0d edges during the command", g, gate_edges[g] - gate_before[g]);
        if (gate_edges[g] - gate_before[g] < IDLE_CYCLES / 10)
          fail($sformatf("switched gate %0d gives no clock in ON", g));
      end

      // Power-down closes the root gate through the spare stage
      falls_before = spare_falls;
      ahb.write_word(REG_POWER, 32'h0);
      wait_pstate(PSTATE_OFF, 1'b0, "power-down");
      repeat (4) @(posedge dsp_clk);
      root_before = root_edges;
      repeat (IDLE_CYCLES) @(posedge dsp_clk);
      $display("OFF at %0.1f ns, spare flop %b, %0d fall(s) since the request, %0d root gate edges in OFF",
               $realtime, probe.spare, spare_falls - falls_before, root_edges - root_before);
      if (probe.spare !== 1'b0 || spare_falls == falls_before)
        fail("spare flop did not fall on the way to OFF");
      if (root_edges != root_before)
        fail($sformatf("%0d root gate edges in OFF after power-down", root_edges - root_before));
    end

    if (errors == 0) begin
      $display("TRIAL PASS");
      $finish;
    end
    $display("TRIAL FAIL");
    $fatal(1, "%0d errors", errors);
  end

endmodule
