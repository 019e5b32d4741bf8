// ----------------------------------------------------------------------------
// side_tb.sv  Side-by-side trace testbench of one part
// ----------------------------------------------------------------------------

`ifndef SIDE_TOP
`define SIDE_TOP sorata_fft
`endif

module side_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real DSP_PERIOD  = 9.4354;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SAMPLE_LEAD = 0.2;
  localparam real DRIVE_DELAY = 1.0;
  localparam real RAIL_RAMP   = 1000.0;

  localparam int  STORE_BEATS    = 65536;
  localparam int  STORE_PACE     = 262144;
  localparam int  STORE_COMMANDS = 4096;
  localparam int  WAIT_LIMIT     = 100;

  localparam logic [13:0] REG_ID      = 14'h000;
  localparam logic [13:0] REG_CTRL    = 14'h004;
  localparam logic [13:0] REG_POWER   = 14'h00C;
  localparam logic [13:0] REG_STATUS  = 14'h010;
  localparam logic [13:0] REG_TWCTRL  = 14'h014;
  localparam logic [13:0] REG_TWIDDLE = 14'h1000;

  string  stimulus;
  string  octant_file;
  string  trace_name;
  int     rx_beats;
  int     tx_beats;
  int     pace_cycles;
  int     command_count;
  int     barrier;
  int     end_cycle;
  int     dsp_offset_ps;
  int     hclk_offset_ps;
  int     stimulus_seed;
  int     flip_word;
  int     flip_bit;
  int     trace;
  int     error_count = 0;

  logic [127:0] rx_store      [STORE_BEATS];
  logic [127:0] tx_store      [STORE_BEATS];
  logic [3:0]   pace          [STORE_PACE];
  logic [95:0]  command_store [STORE_COMMANDS];
  logic [31:0]  octant        [1024];
  logic [9:0]   octant_order  [1024];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [127:0] rx_samp_data  = '0;
  logic         rx_samp_valid = 1'b0;
  wire          rx_samp_ready;
  wire  [127:0] rx_tone_data;
  wire          rx_tone_valid;
  logic         rx_tone_ready = 1'b0;
  logic [127:0] tx_tone_data  = '0;
  logic         tx_tone_valid = 1'b0;
  wire          tx_tone_ready;
  wire  [127:0] tx_samp_data;
  wire          tx_samp_valid;
  logic         tx_samp_ready = 1'b0;
  logic         dsp_clk       = 1'b0;
  logic         dsp_rst_n     = 1'b1;
  logic         hclk          = 1'b0;
  logic         hresetn       = 1'b1;
  logic         hsel          = 1'b0;
  logic [13:0]  haddr         = '0;
  logic [1:0]   htrans        = 2'b00;
  logic         hwrite        = 1'b0;
  logic [2:0]   hsize         = 3'd2;
  logic [31:0]  hwdata        = '0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;
  wire          pwr_req;
  logic         pwr_good      = 1'b0;

  // One slave on the bus
  assign hready = hreadyout;

  `SIDE_TOP dut (.*);

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns %s", $realtime, message);
    $fdisplay(trace, "# ERROR %s", message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Outputs are read just before each rising edge and inputs change 1 ns
  // after it, so no read races the design
  event   dsp_sample;
  event   hclk_sample;
  longint dsp_cycle  = 0;
  longint hclk_cycle = 0;
  bit     clocks_run = 1'b0;

  initial begin : dsp_clock_source
    wait (clocks_run);
    #(real'(dsp_offset_ps) / 1000.0);
    forever begin
      #(DSP_PERIOD / 2.0 - SAMPLE_LEAD);
      -> dsp_sample;
      #(SAMPLE_LEAD);
      dsp_cycle++;
      dsp_clk = 1'b1;
      #(DSP_PERIOD / 2.0);
      dsp_clk = 1'b0;
    end
  end

  initial begin : hclk_source
    wait (clocks_run);
    #(real'(hclk_offset_ps) / 1000.0);
    forever begin
      #(HCLK_PERIOD / 2.0 - SAMPLE_LEAD);
      -> hclk_sample;
      #(SAMPLE_LEAD);
      hclk_cycle++;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // ==========================================================================
  // Load switch
  // ==========================================================================

  always @(posedge pwr_req) begin
    #(RAIL_RAMP);
    if (pwr_req === 1'b1)
      pwr_good = 1'b1;
  end

  always @(negedge pwr_req) begin
    #(RAIL_RAMP);
    if (pwr_req !== 1'b1)
      pwr_good = 1'b0;
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Inputs offer the next beat whenever the pace allows, and outputs are
  // ready by the pace alone, so both runs see the same neighbor
  int  rx_in_beat     = 0;
  int  tx_in_beat     = 0;
  int  rx_out_beats   = 0;
  int  tx_out_beats   = 0;
  bit  streams_armed  = 1'b0;

  always @(dsp_sample) begin
    if (streams_armed) begin
      if ($isunknown({rx_samp_ready, rx_tone_valid, tx_tone_ready, tx_samp_valid}))
        fail($sformatf("stream handshake unknown at dsp_clk cycle %0d", dsp_cycle + 1));
      if (rx_samp_valid && rx_samp_ready === 1'b1)
        rx_in_beat++;
      if (tx_tone_valid && tx_tone_ready === 1'b1)
        tx_in_beat++;
      if (rx_tone_valid === 1'b1 && rx_tone_ready) begin
        if ($isunknown(rx_tone_data))
          fail($sformatf("rx_tone beat %0d unknown", rx_out_beats));
        $fdisplay(trace, "BEAT rx_tone %0d %032h", dsp_cycle + 1, rx_tone_data);
        rx_out_beats++;
      end
      if (tx_samp_valid === 1'b1 && tx_samp_ready) begin
        if ($isunknown(tx_samp_data))
          fail($sformatf("tx_samp beat %0d unknown", tx_out_beats));
        $fdisplay(trace, "BEAT tx_samp %0d %032h", dsp_cycle + 1, tx_samp_data);
        tx_out_beats++;
      end
    end
  end

  always @(posedge dsp_clk) begin
    logic [3:0] allowed;
    #(DRIVE_DELAY);
    allowed = (streams_armed && dsp_cycle < pace_cycles) ? pace[dsp_cycle] : 4'b0000;
    rx_samp_valid = allowed[0] && rx_in_beat < rx_beats;
    rx_samp_data  = (rx_in_beat < rx_beats) ? rx_store[rx_in_beat] : '0;
    rx_tone_ready = allowed[1];
    tx_tone_valid = allowed[2] && tx_in_beat < tx_beats;
    tx_tone_data  = (tx_in_beat < tx_beats) ? tx_store[tx_in_beat] : '0;
    tx_samp_ready = allowed[3];
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Transfers are pipelined: the next address phase goes out during the
  // data phase of the one before
  typedef struct {
    bit          write;
    logic [13:0] address;
    logic [31:0] data;
    bit          traced;
    int          id;
  } request_t;

  request_t    queue[$];
  request_t    address_phase;
  request_t    data_phase;
  bit          address_busy = 1'b0;
  bit          data_busy    = 1'b0;
  int          data_waits   = 0;
  int          issued       = 0;
  int          completed    = 0;
  bit          done_error  [int];
  logic [31:0] done_data   [int];

  function automatic void complete(input bit error, input logic [31:0] data);
    done_error[data_phase.id] = error;
    done_data[data_phase.id]  = data;
    completed++;
    if (!data_phase.write && !error && $isunknown(data))
      fail($sformatf("read of %h unknown", data_phase.address));
    if (data_phase.traced && data_phase.write)
      $fdisplay(trace, "WRITE %0d %04h %08h %s", hclk_cycle + 1, data_phase.address, data_phase.data,
                error ? "ERROR" : "OKAY");
    if (data_phase.traced && !data_phase.write)
      $fdisplay(trace, "READ %0d %04h %08h %s", hclk_cycle + 1, data_phase.address, error ? 32'h0 : data,
                error ? "ERROR" : "OKAY");
  endfunction

  always @(hclk_sample) begin
    if (hresetn === 1'b1 && clocks_run) begin
      if (hreadyout === 1'b1) begin
        if (data_busy)
          complete(hresp === 1'b1, hrdata);
        data_busy = address_busy;
        data_phase = address_phase;
        data_waits = 0;
        address_busy = 1'b0;
      end else if (hreadyout === 1'b0) begin
        data_waits++;
        if (data_waits > WAIT_LIMIT) begin
          fail($sformatf("bus hangs on %h", data_phase.address));
          $finish;
        end
      end else begin
        fail("hreadyout unknown");
      end
    end
  end

  always @(posedge hclk) begin
    #(DRIVE_DELAY);
    if (!address_busy && queue.size() > 0) begin
      address_phase = queue.pop_front();
      address_busy  = 1'b1;
    end
    hsel   = address_busy;
    htrans = address_busy ? 2'b10 : 2'b00;
    haddr  = address_busy ? address_phase.address : 14'h0;
    hwrite = address_busy && address_phase.write;
    hsize  = 3'd2;
    hwdata = (data_busy && data_phase.write) ? data_phase.data : 32'h0;
  end

  function automatic int issue(input bit write, input logic [13:0] address, input logic [31:0] data,
                               input bit traced);
    request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.traced  = traced;
    request.id      = issued;
    issued++;
    queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_done(input int id, output bit error, output logic [31:0] data);
    while (completed <= id)
      @(posedge hclk);
    error = done_error[id];
    data  = done_data[id];
    done_error.delete(id);
    done_data.delete(id);
  endtask

  task automatic write_okay(input logic [13:0] address, input logic [31:0] data, input string what);
    bit          error;
    logic [31:0] unused;
    wait_done(issue(1'b1, address, data, 1'b0), error, unused);
    if (error)
      fail($sformatf("%s: write of %h to %h ended with ERROR", what, data, address));
  endtask

  task automatic read_okay(input logic [13:0] address, output logic [31:0] data, input string what);
    bit error;
    wait_done(issue(1'b0, address, 32'h0, 1'b0), error, data);
    if (error)
      fail($sformatf("%s: read of %h ended with ERROR", what, address));
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what, output logic [31:0] status);
    for (int poll = 0; poll < limit; poll++) begin
      read_okay(REG_STATUS, status, what);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS %h after %0d reads", what, status, limit));
  endtask

  // ==========================================================================
  // Bring-up as the firmware driver does it
  // ==========================================================================

  task automatic bring_up();
    logic [31:0] status;
    logic [31:0] value;
    int          first;
    bit          error;
    int          refused;

    read_okay(REG_ID, value, "ID after reset");
    $fdisplay(trace, "# ID %08h", value);

    write_okay(REG_POWER, 32'h1, "power-up");
    wait_status(32'h0000_000F, 32'h0000_000B, 4000, "power-up to ON and SW_READY", status);

    // Back to back, in the stimulus order
    first   = issued;
    refused = 0;
    for (int index = 0; index < 1024; index++)
      void'(issue(1'b1, REG_TWIDDLE + {2'b00, octant_order[index], 2'b00}, octant[octant_order[index]], 1'b0));
    for (int index = 0; index < 1024; index++) begin
      wait_done(first + index, error, value);
      refused += error;
    end
    if (refused != 0)
      fail($sformatf("octant load: %0d of 1024 words ended with ERROR", refused));

    write_okay(REG_TWCTRL, 32'h1, "octant loaded");
    wait_status(32'h0000_0400, 32'h0, 1000, "LOADED sent", status);
    if (status[4] !== 1'b1 || status[11] !== 1'b0)
      fail($sformatf("STATUS %h after the octant load, TW_LOADED 1 and CMD_REFUSED 0 expected", status));

    // PROFILE 1 and ENABLE 0; the 2K part reads 1 there whatever is written
    write_okay(REG_CTRL, 32'h2, "profile");
    read_okay(REG_CTRL, value, "CTRL after the profile write");
    $fdisplay(trace, "# CTRL %08h", value);
    $fdisplay(trace, "# bring-up ended at hclk cycle %0d", hclk_cycle);
  endtask

  // ==========================================================================
  // Commands at fixed cycles
  // ==========================================================================

  task automatic run_commands();
    longint at;
    logic [95:0] command;
    for (int index = 0; index < command_count; index++) begin
      command = command_store[index];
      at = longint'(barrier) + longint'(command[95:64]);
      while (hclk_cycle < at)
        @(posedge hclk);
      void'(issue(command[56], command[45:32], command[31:0], 1'b1));
    end
    while (hclk_cycle < longint'(barrier) + longint'(end_cycle))
      @(posedge hclk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("trace=%s", trace_name)
        || !$value$plusargs("octant=%s", octant_file) || !$value$plusargs("rx_beats=%d", rx_beats)
        || !$value$plusargs("tx_beats=%d", tx_beats) || !$value$plusargs("pace_cycles=%d", pace_cycles)
        || !$value$plusargs("commands=%d", command_count) || !$value$plusargs("barrier=%d", barrier)
        || !$value$plusargs("end_cycle=%d", end_cycle) || !$value$plusargs("dsp_offset_ps=%d", dsp_offset_ps)
        || !$value$plusargs("hclk_offset_ps=%d", hclk_offset_ps)
        || !$value$plusargs("stimulus_seed=%d", stimulus_seed)) begin
      $display("ERROR a run setting is missing");
      $fatal(1, "settings");
    end
    if (rx_beats > STORE_BEATS || tx_beats > STORE_BEATS || pace_cycles > STORE_PACE
        || command_count > STORE_COMMANDS) begin
      $display("ERROR the stimulus does not fit the testbench stores");
      $fatal(1, "stores");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_name);
    $fdisplay(trace, "# stimulus seed %0d", stimulus_seed);

    $readmemh({stimulus, "/rx_samp.hex"}, rx_store, 0, rx_beats - 1);
    $readmemh({stimulus, "/tx_tone.hex"}, tx_store, 0, tx_beats - 1);
    $readmemh({stimulus, "/pace.hex"}, pace, 0, pace_cycles - 1);
    $readmemh({stimulus, "/commands.hex"}, command_store, 0, command_count - 1);
    $readmemh(octant_file, octant);
    $readmemh({stimulus, "/octant_order.hex"}, octant_order);
    if ($isunknown(rx_store[rx_beats - 1]) || $isunknown(tx_store[tx_beats - 1])
        || $isunknown(pace[pace_cycles - 1]) || $isunknown(command_store[command_count - 1])
        || $isunknown(octant[1023]) || $isunknown(octant_order[1023]))
      fail("stimulus or octant file shorter than its count");

    // A changed octant word, for the runs that must differ
    if ($value$plusargs("flip_word=%d", flip_word)) begin
      if (!$value$plusargs("flip_bit=%d", flip_bit))
        flip_bit = 14;
      octant[flip_word][flip_bit] = !octant[flip_word][flip_bit];
      $fdisplay(trace, "# octant word %0d bit %0d inverted", flip_word, flip_bit);
    end

    // Both resets fall after time 0 so that their fall is an edge
    #(1.0);
    dsp_rst_n  = 1'b0;
    hresetn    = 1'b0;
    clocks_run = 1'b1;
    fork
      begin
        repeat (21) @(posedge dsp_clk);
        #(DRIVE_DELAY / 2.0);
        dsp_rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge hclk);
        #(DRIVE_DELAY / 2.0);
        hresetn = 1'b1;
      end
    join
    streams_armed = 1'b1;

    bring_up();
    if (hclk_cycle >= barrier)
      fail($sformatf("bring-up ended at hclk cycle %0d, after the barrier at %0d", hclk_cycle, barrier));
    run_commands();

    $fdisplay(trace, "# rx_samp beats taken %0d of %0d, tx_tone beats taken %0d of %0d", rx_in_beat, rx_beats,
              tx_in_beat, tx_beats);
    if (queue.size() != 0 || address_busy || data_busy)
      fail("bus commands still open at the end");
    $fdisplay(trace, "END %0d %0d errors %0d", dsp_cycle, hclk_cycle, error_count);
    $fclose(trace);
    $display("side run ended at dsp_clk cycle %0d, hclk cycle %0d: %0d rx_tone and %0d tx_samp beats, %0d errors",
             dsp_cycle, hclk_cycle, rx_out_beats, tx_out_beats, error_count);
    $finish;
  end

endmodule
