// ----------------------------------------------------------------------------
// sfft_aon_tb.sv  Unit testbench of the always-on region
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sfft_aon_tb;

  import sfft_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime HCLK_HALF   = 10.0;
  localparam realtime DSP_HALF    = 4.7177;
  localparam realtime DSP_PERIOD  = 2 * DSP_HALF;
  localparam realtime RAIL_RISE   = 300.0;
  localparam realtime RAIL_FALL   = 600.0;

  localparam logic [13:0] A_ID      = 14'h000;
  localparam logic [13:0] A_CTRL    = 14'h004;
  localparam logic [13:0] A_SCALE   = 14'h008;
  localparam logic [13:0] A_POWER   = 14'h00C;
  localparam logic [13:0] A_STATUS  = 14'h010;
  localparam logic [13:0] A_TWCTRL  = 14'h014;
  localparam logic [13:0] A_BIST    = 14'h018;
  localparam logic [13:0] A_DONE    = 14'h01C;
  localparam logic [13:0] A_PARITY  = 14'h020;
  localparam logic [13:0] A_FRAME   = 14'h024;
  localparam logic [13:0] A_TWIDDLE = 14'h1000;

  localparam int PS_OFF      = 0;
  localparam int PS_WAIT_OFF = 1;
  localparam int PS_UP       = 2;
  localparam int PS_ON       = 3;
  localparam int PS_DOWN     = 4;
  localparam int PS_FAULT    = 5;

  localparam int ST_SW_READY = 3;
  localparam int ST_LOADED   = 4;
  localparam int ST_FAULT    = 5;
  localparam int ST_CMD_BUSY = 10;
  localparam int ST_REFUSED  = 11;
  localparam int WAIT_CHECK  = 40;

  // ==========================================================================
  // Clocks, resets and test inputs
  // ==========================================================================

  logic        hclk = 1'b0;
  logic        dsp_clk = 1'b0;
  logic        hresetn = 1'b1;
  logic        dsp_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        dsp_clk_run = 1'b1;
  int          break_mode = 0;
  int          failures = 0;

  always #(HCLK_HALF) hclk = ~hclk;

  // dsp_clk starts at an odd offset so that its edges walk across hclk
  initial begin
    #3.1;
    forever begin
      #(DSP_HALF);
      if (dsp_clk_run || dsp_clk) begin
        dsp_clk = ~dsp_clk;
      end
    end
  end

  // ==========================================================================
  // Supply model
  // ==========================================================================

  // The rail starts up, as left by an earlier session, and follows pwr_req
  // with a rise and a fall delay. pwr_good adds the glitches of the tests.
  logic        pwr_req;
  logic        rail = 1'b1;
  logic        pwr_drop = 1'b0;
  logic        pwr_good;
  realtime     pwr_good_fall_time = 0.0;
  realtime     pwr_req_rise_time = 0.0;

  assign pwr_good = rail & ~pwr_drop;

  always begin
    wait (pwr_req === 1'b0);
    #(RAIL_FALL);
    if (pwr_req === 1'b0) begin
      rail = 1'b0;
    end
    wait (pwr_req === 1'b1);
    #(RAIL_RISE);
    if (pwr_req === 1'b1) begin
      rail = 1'b1;
    end
  end

  always @(negedge pwr_good) begin
    pwr_good_fall_time = $realtime;
  end

  always @(posedge pwr_req) begin
    pwr_req_rise_time = $realtime;
  end

  // ==========================================================================
  // Bus
  // ==========================================================================

  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic               rx_samp_ready;
  logic [BEAT_W-1:0]  rx_tone_data;
  logic               rx_tone_valid;
  logic               tx_tone_ready;
  logic [BEAT_W-1:0]  tx_samp_data;
  logic               tx_samp_valid;
  logic [15:0]        scan_out;

  logic               seq_sw_reset;
  logic               tw_loaded;
  logic               cmd_req;
  logic [1:0]         cmd_type;
  logic [9:0]         cmd_addr;
  logic [31:0]        cmd_data;
  logic               snap_req;

  logic               sw_ready_out;
  logic               cmd_ack_out;
  logic               cmd_ok_out;
  logic               snap_ack_out;
  logic [66:0]        snap_out;
  logic               sw_handshake_out;
  logic [BEAT_W-1:0]  sw_data_out;
  logic [13:0]        sw_scan_out;

  sfft_aon dut (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (dsp_rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hreadyout),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .pwr_req            (pwr_req),
    .pwr_good           (pwr_good),
    .test_mode          (test_mode),
    .scan_out           (scan_out),
    .rx_samp_ready      (rx_samp_ready),
    .rx_tone_data       (rx_tone_data),
    .rx_tone_valid      (rx_tone_valid),
    .tx_tone_ready      (tx_tone_ready),
    .tx_samp_data       (tx_samp_data),
    .tx_samp_valid      (tx_samp_valid),
    .sw_rx_samp_ready   (sw_handshake_out),
    .sw_rx_tone_data    (sw_data_out),
    .sw_rx_tone_valid   (sw_handshake_out),
    .sw_tx_tone_ready   (sw_handshake_out),
    .sw_tx_samp_data    (~sw_data_out),
    .sw_tx_samp_valid   (sw_handshake_out),
    .sw_scan_out        (sw_scan_out),
    .seq_sw_reset       (seq_sw_reset),
    .tw_loaded          (tw_loaded),
    .sw_ready           (sw_ready_out),
    .cmd_req            (cmd_req),
    .cmd_type           (cmd_type),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .cmd_ack            (cmd_ack_out),
    .cmd_ok             (cmd_ok_out),
    .snap_req           (snap_req),
    .snap_ack           (snap_ack_out),
    .snap_done_count    (snap_out[15:0]),
    .snap_parity_count  (snap_out[31:16]),
    .snap_frame_count   (snap_out[47:32]),
    .snap_running       (snap_out[48]),
    .snap_bist_busy     (snap_out[49]),
    .snap_bist_done     (snap_out[50]),
    .snap_bist_pass     (snap_out[51]),
    .snap_bist_fail     (snap_out[66:52])
  );

  // ==========================================================================
  // SW region model
  // ==========================================================================

  logic               sw_rst_n;
  logic               sw_alive;
  logic               cmd_req_sync;
  logic               cmd_armed;
  logic               cmd_ack;
  logic               cmd_ok;
  logic               cmd_allowed;
  logic               sw_enable;
  logic               snap_req_sync;
  logic               snap_ack;
  logic [66:0]        snap_hold;
  logic [15:0]        beat_count;
  logic               sw_deaf = 1'b0;
  logic               sw_slot_busy = 1'b0;
  logic               sw_bist_busy = 1'b0;
  logic [66:0]        sw_status = '0;

  // Received commands
  logic [1:0]         rx_type [$];
  logic [9:0]         rx_addr [$];
  logic [31:0]        rx_data [$];
  logic               rx_ok [$];
  realtime            last_ack_time = 0.0;

  sfft_reset_sync u_sw_reset_sync (
    .clk        (dsp_clk),
    .rst_n      (dsp_rst_n & ~seq_sw_reset),
    .test_mode  (test_mode),
    .sync_rst_n (sw_rst_n)
  );

  always_ff @(posedge dsp_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      sw_alive   <= 1'b0;
      beat_count <= '0;
    end else begin
      sw_alive   <= 1'b1;
      beat_count <= beat_count + 16'd1;
    end
  end

  sfft_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_cmd_req_sync (
    .clk   (dsp_clk),
    .rst_n (sw_rst_n),
    .d     (cmd_req),
    .q     (cmd_req_sync)
  );

  // Refusal rules of the command receiver, with the slot and BIST state
  // set by the tests
  always_comb begin
    case (cmd_type)
      CMD_TWIDDLE: cmd_allowed = ~sw_enable & ~sw_slot_busy & ~sw_bist_busy;
      CMD_BIST:    cmd_allowed = ~sw_enable & ~sw_slot_busy & ~sw_bist_busy;
      CMD_LOADED:  cmd_allowed = ~sw_bist_busy;
      default:     cmd_allowed = 1'b1;
    endcase
  end

  always_ff @(posedge dsp_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      cmd_armed <= 1'b0;
      cmd_ack   <= 1'b0;
      cmd_ok    <= 1'b0;
      sw_enable <= 1'b0;
    end else begin
      if (!cmd_req_sync) begin
        cmd_armed <= 1'b1;
      end
      if (cmd_req_sync && cmd_armed && !cmd_ack && !sw_deaf) begin
        cmd_ack <= 1'b1;
        cmd_ok  <= cmd_allowed;
        if (cmd_type == CMD_CONFIG) begin
          sw_enable <= cmd_data[0];
        end
        rx_type.push_back(cmd_type);
        rx_addr.push_back(cmd_addr);
        rx_data.push_back(break_mode == 1 ? cmd_data ^ 32'h1 : cmd_data);
        rx_ok.push_back(cmd_allowed);
        last_ack_time = $realtime;
      end else if (!cmd_req_sync) begin
        cmd_ack <= 1'b0;
        cmd_ok  <= 1'b0;
      end
    end
  end

  sfft_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_snap_req_sync (
    .clk   (dsp_clk),
    .rst_n (sw_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  always_ff @(posedge dsp_clk or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      snap_ack  <= 1'b0;
      snap_hold <= '0;
    end else if (snap_req_sync && !snap_ack) begin
      snap_ack  <= 1'b1;
      snap_hold <= sw_status;
    end else if (!snap_req_sync) begin
      snap_ack  <= 1'b0;
    end
  end

  // Every net out of SW is unknown while its rail is down
  assign sw_ready_out     = rail ? sw_alive : 1'bx;
  assign cmd_ack_out      = rail ? cmd_ack : 1'bx;
  assign cmd_ok_out       = rail ? cmd_ok : 1'bx;
  assign snap_ack_out     = rail ? snap_ack : 1'bx;
  assign snap_out         = rail ? snap_hold : 'x;
  assign sw_handshake_out = rail ? sw_alive : 1'bx;
  assign sw_data_out      = rail ? {8{beat_count | 16'h8001}} : 'x;
  assign sw_scan_out      = rail ? 14'h2AAA : 'x;

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic expect_equal(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s is %08h, expected %08h", name, actual, expected));
    end
  endtask

  // Stream handshakes may change only at a dsp_clk edge, except where a
  // test closes the clamps without one
  realtime     last_dsp_edge = 0.0;
  logic        async_close_allowed = 1'b0;
  realtime     handshake_fall_time = 0.0;
  realtime     handshake_rise_time = 0.0;
  realtime     data_close_time = 0.0;
  realtime     sw_reset_time = 0.0;

  always @(posedge dsp_clk) begin
    last_dsp_edge = $realtime;
  end

  always @(rx_samp_ready or rx_tone_valid or tx_tone_ready or tx_samp_valid) begin
    if (hresetn !== 1'b0 || dsp_rst_n !== 1'b0) begin
      if ($realtime != last_dsp_edge && !async_close_allowed) begin
        fail("stream handshake changed between dsp_clk edges");
      end
    end
  end

  always @(negedge rx_samp_ready) begin
    handshake_fall_time = $realtime;
  end

  always @(posedge rx_samp_ready) begin
    handshake_rise_time = $realtime;
  end

  logic        data_passing;

  assign data_passing = |rx_tone_data;

  always @(negedge data_passing) begin
    data_close_time = $realtime;
  end

  always @(posedge seq_sw_reset) begin
    sw_reset_time = $realtime;
  end

  // The four handshakes share one clamp enable and, here, one SW level
  always @(negedge dsp_clk) begin
    if (rx_samp_ready !== rx_tone_valid || rx_samp_ready !== tx_tone_ready || rx_samp_ready !== tx_samp_valid) begin
      fail("stream handshakes disagree");
    end
    if (tx_samp_data !== ~rx_tone_data && rx_tone_data !== '0) begin
      fail("stream data clamps disagree");
    end
  end

  // No AON output may be unknown once both resets have acted
  logic        x_check = 1'b0;

  always @(negedge hclk) begin
    if (x_check) begin
      if ($isunknown({hrdata, hreadyout, hresp, pwr_req, seq_sw_reset, tw_loaded, cmd_req, cmd_type, cmd_addr, cmd_data, snap_req})) begin
        fail("unknown value on a bus, power or channel output");
      end
      if ($isunknown({rx_samp_ready, rx_tone_data, rx_tone_valid, tx_tone_ready, tx_samp_data, tx_samp_valid, scan_out})) begin
        fail("unknown value on a clamped output");
      end
    end
  end

  // ==========================================================================
  // Bus master
  // ==========================================================================

  typedef struct {
    logic [13:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        resp;
    int          waits;
  } transfer_t;

  transfer_t   transfers [64];
  int          transfer_count = 0;

  task automatic queue_transfer(input logic [13:0] addr, input logic write, input logic [31:0] wdata, input logic [2:0] size = 3'b010);
    transfers[transfer_count].addr  = addr;
    transfers[transfer_count].write = write;
    transfers[transfer_count].size  = size;
    transfers[transfer_count].wdata = wdata;
    transfers[transfer_count].rdata = '0;
    transfers[transfer_count].resp  = 1'b0;
    transfers[transfer_count].waits = 0;
    transfer_count++;
  endtask

  // Runs the queued transfers back to back, with each address phase in the
  // previous transfer's data phase, and checks the response protocol
  task automatic run_transfers();
    int next = 0;
    int data = -1;
    int shown;
    logic error_first = 1'b0;
    while (next < transfer_count || data >= 0) begin
      @(posedge hclk);
      #1;
      if (next < transfer_count) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = transfers[next].addr;
        hwrite = transfers[next].write;
        hsize  = transfers[next].size;
        shown  = next;
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        shown  = -1;
      end
      if (data >= 0) begin
        hwdata = transfers[data].wdata;
      end
      #(2 * HCLK_HALF - 2);
      if (data < 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          fail("slave not ready with no transfer in its data phase");
        end
      end else if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first) begin
          fail("ERROR response without its first cycle");
        end
        transfers[data].resp  = hresp;
        transfers[data].rdata = hrdata;
        error_first = 1'b0;
        data = -1;
      end else begin
        if (error_first) begin
          fail("ERROR response longer than two cycles");
        end
        if (hresp === 1'b1) begin
          error_first = 1'b1;
        end
        transfers[data].waits++;
        if (transfers[data].waits > 70) begin
          fail("bus wait not bounded");
          data = -1;
          next = transfer_count;
        end
      end
      if (hreadyout === 1'b1 && shown >= 0) begin
        data = shown;
        next++;
      end
    end
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic bus_write(input logic [13:0] addr, input logic [31:0] wdata, output logic resp);
    transfer_count = 0;
    queue_transfer(addr, 1'b1, wdata);
    run_transfers();
    resp = transfers[0].resp;
  endtask

  task automatic bus_read(input logic [13:0] addr, output logic [31:0] rdata, output logic resp);
    transfer_count = 0;
    queue_transfer(addr, 1'b0, '0);
    run_transfers();
    rdata = transfers[0].rdata;
    resp  = transfers[0].resp;
  endtask

  task automatic write_okay(input logic [13:0] addr, input logic [31:0] wdata);
    logic resp;
    bus_write(addr, wdata, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("write to %04h got ERROR", addr));
    end
  endtask

  task automatic write_error(input logic [13:0] addr, input logic [31:0] wdata);
    logic resp;
    bus_write(addr, wdata, resp);
    if (resp !== 1'b1) begin
      fail($sformatf("write to %04h got OKAY, expected ERROR", addr));
    end
  endtask

  task automatic read_expect(input logic [13:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] rdata;
    logic        resp;
    bus_read(addr, rdata, resp);
    if (resp !== 1'b0) begin
      fail($sformatf("read of %04h got ERROR", addr));
    end
    expect_equal($sformatf("read of %04h", addr), rdata & mask, expected & mask);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic resp;
    bus_read(A_STATUS, status, resp);
  endtask

  // Reads STATUS until its masked bits equal the value, or the tries run out.
  // A paced poll waits 100 ns between reads.
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input bit paced, output logic [31:0] status);
    int tries = 0;
    read_status(status);
    while ((status & mask) != value && tries < limit) begin
      if (paced) begin
        #100;
      end
      read_status(status);
      tries++;
    end
  endtask

  task automatic wait_state(input int state, input int limit_us);
    logic [31:0] status;
    poll_status(32'h7, 32'(state), limit_us * 10, 1'b1, status);
    if (int'(status[2:0]) != state) begin
      fail($sformatf("power state %0d, expected %0d", status[2:0], state));
    end
  endtask

  task automatic wait_sw_ready();
    logic [31:0] status;
    poll_status(32'h1 << ST_SW_READY, 32'h1 << ST_SW_READY, 100, 1'b1, status);
    if (!status[ST_SW_READY]) begin
      fail("SW_READY never set");
    end
  endtask

  // CMD_BUSY falls only after the acknowledge of the last command was seen
  task automatic wait_channel_idle();
    logic [31:0] status;
    poll_status(32'h1 << ST_CMD_BUSY, '0, 50, 1'b0, status);
    if (status[ST_CMD_BUSY]) begin
      fail("command channel stays busy");
    end
  endtask

  // One STATUS read with one flag checked
  task automatic expect_flag(input string name, input int index, input logic expected);
    logic [31:0] status;
    read_status(status);
    expect_equal(name, status[index], expected);
  endtask

  task automatic pulse_dsp_reset(input int cycles);
    @(posedge dsp_clk);
    dsp_rst_n = 1'b0;
    repeat (cycles) @(posedge dsp_clk);
    dsp_rst_n = 1'b1;
  endtask

  task automatic power_up();
    write_okay(A_POWER, 32'h1);
    wait_state(PS_ON, 5);
    wait_sw_ready();
  endtask

  // Handshakes fall at a dsp_clk edge, the data clamps and the SW reset
  // request one cycle later
  task automatic check_stop_order(input string name);
    realtime gap;
    gap = data_close_time - handshake_fall_time;
    if (gap < DSP_PERIOD - 0.01 || gap > DSP_PERIOD + 0.01) begin
      fail($sformatf("%s: data clamps closed %0.3f ns after the handshakes", name, gap));
    end
    if (sw_reset_time != data_close_time) begin
      fail($sformatf("%s: SW reset request not with the data clamps", name));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_and_stale_supply();
    logic [31:0] status;
    // Both resets fall at power-on, so that every simulator sees an edge
    #0.5;
    hresetn   = 1'b0;
    dsp_rst_n = 1'b0;

    // hreadyout is 1 in reset
    #1;
    if (hreadyout !== 1'b1 || pwr_req !== 1'b0) begin
      fail("hreadyout or pwr_req wrong in reset");
    end
    #95;
    @(posedge dsp_clk);
    dsp_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    x_check = 1'b1;
    read_expect(A_ID, 32'h5F0F_1001);
    read_status(status);
    expect_equal("state after hresetn", status[2:0], PS_WAIT_OFF);

    // SW accesses while SW is off end at once
    transfer_count = 0;
    queue_transfer(A_TWIDDLE, 1'b1, 32'h1234);
    queue_transfer(A_TWCTRL, 1'b1, 32'h1);
    queue_transfer(A_BIST, 1'b1, 32'h1);
    run_transfers();
    for (int i = 0; i < 3; i++) begin
      if (transfers[i].resp !== 1'b1 || transfers[i].waits != 1) begin
        fail($sformatf("SW access %0d while off: resp %0b after %0d waits", i, transfers[i].resp, transfers[i].waits));
      end
    end

    // A power-up request against the stale rail is held until pwr_good falls
    write_okay(A_POWER, 32'h1);
    read_expect(A_POWER, 32'h1);
    wait_state(PS_ON, 5);
    if (pwr_req_rise_time < pwr_good_fall_time) begin
      fail("pwr_req rose ahead of the stale pwr_good fell");
    end
    wait_sw_ready();
  endtask

  task automatic test_errors();
    transfer_count = 0;
    queue_transfer(A_CTRL, 1'b1, 32'h1, 3'b000);
    queue_transfer(A_ID, 1'b0, '0, 3'b001);
    queue_transfer(14'h006, 1'b0, '0);
    queue_transfer(14'h028, 1'b0, '0);
    queue_transfer(14'h03C, 1'b1, '0);
    queue_transfer(14'h2000, 1'b1, '0);
    queue_transfer(14'h3FFC, 1'b0, '0);
    queue_transfer(A_TWIDDLE + 14'h10, 1'b0, '0);
    queue_transfer(A_ID, 1'b1, 32'h0);
    queue_transfer(A_DONE, 1'b1, 32'h0);
    queue_transfer(A_TWCTRL, 1'b0, '0);
    queue_transfer(A_TWIDDLE, 1'b1, 32'h0, 3'b011);
    run_transfers();
    for (int i = 0; i < transfer_count; i++) begin
      if (transfers[i].resp !== 1'b1) begin
        fail($sformatf("illegal transfer %0d at %04h got OKAY", i, transfers[i].addr));
      end
    end
    read_expect(A_CTRL, 32'h0);
  endtask

  task automatic test_config();
    int received;
    received = rx_type.size();
    // Each read follows its write in the next cycle
    transfer_count = 0;
    queue_transfer(A_CTRL, 1'b1, 32'h6);
    queue_transfer(A_CTRL, 1'b0, '0);
    queue_transfer(A_SCALE, 1'b1, 32'h0000_0A05);
    queue_transfer(A_SCALE, 1'b0, '0);
    run_transfers();
    for (int i = 0; i < 4; i++) begin
      expect_equal("configuration transfer response", transfers[i].resp, 1'b0);
    end
    expect_equal("CTRL read behind its write", transfers[1].rdata, 32'h6);
    expect_equal("SCALE read behind its write", transfers[3].rdata, 32'h0000_0A05);
    #400;
    if (rx_type.size() == received || rx_type[$] != CMD_CONFIG) begin
      fail("configuration not sent");
    end else begin
      // [0] enable, [1] profile, [6:2] rx_scale, [11:7] tx_scale, [12] parity inject
      expect_equal("sent configuration", rx_data[$], {19'd0, 1'b1, 5'd10, 5'd5, 1'b1, 1'b0});
    end
    write_okay(A_CTRL, 32'h0);
    write_okay(A_SCALE, 32'h0);
  endtask

  task automatic test_twiddle_burst();
    int received;
    int total_waits = 0;
    logic [31:0] status;
    #400;
    received = rx_type.size();
    transfer_count = 0;
    for (int t = 0; t < 16; t++) begin
      queue_transfer(A_TWIDDLE + 14'(4 * (t * 61 % 1024)), 1'b1, 32'hC0DE_0000 + t,
                     break_mode == 2 ? 3'b001 : 3'b010);
    end
    queue_transfer(A_TWCTRL, 1'b1, 32'h1);
    run_transfers();
    for (int i = 0; i < transfer_count; i++) begin
      if (transfers[i].resp !== 1'b0) begin
        fail($sformatf("burst transfer %0d got ERROR", i));
      end
      total_waits += transfers[i].waits;
    end
    if (total_waits == 0) begin
      fail("back-to-back SW writes saw no wait state");
    end
    wait_channel_idle();
    if (rx_type.size() != received + 17) begin
      fail($sformatf("SW received %0d commands, expected 16 twiddle words and LOADED", rx_type.size() - received));
    end else begin
      for (int t = 0; t < 16; t++) begin
        expect_equal("twiddle command type", rx_type[received + t], CMD_TWIDDLE);
        expect_equal("twiddle address", rx_addr[received + t], t * 61 % 1024);
        expect_equal("twiddle data", rx_data[received + t], 32'hC0DE_0000 + t);
      end
      expect_equal("command after the burst", rx_type[received + 16], CMD_LOADED);
    end
    read_status(status);
    expect_equal("TW_LOADED after the burst", status[ST_LOADED], 1'b1);
    expect_equal("CMD_REFUSED after the burst", status[ST_REFUSED], 1'b0);

    // A write of 0 sends nothing
    received = rx_type.size();
    write_okay(A_TWCTRL, 32'h0);
    wait_channel_idle();
    expect_equal("commands sent for TWCTRL = 0", rx_type.size() - received, 0);
  endtask

  // A configuration write goes to SW ahead of every SW command behind it on
  // the bus
  task automatic test_config_order();
    int received;
    write_okay(A_CTRL, 32'h1);
    wait_channel_idle();
    expect_equal("SW copy of ENABLE", sw_enable, 1'b1);

    // Back to back, the twiddle write still sees the old ENABLE
    transfer_count = 0;
    queue_transfer(A_CTRL, 1'b1, 32'h0);
    queue_transfer(A_TWIDDLE + 14'h30, 1'b1, 32'h0000_3333);
    run_transfers();
    expect_equal("twiddle write in the data phase of ENABLE = 0", transfers[1].resp, 1'b1);
    write_okay(A_CTRL, 32'h1);
    wait_channel_idle();

    // With one transfer between them, the twiddle write waits for the
    // configuration
    received = rx_type.size();
    transfer_count = 0;
    queue_transfer(A_CTRL, 1'b1, 32'h0);
    queue_transfer(A_ID, 1'b0, '0);
    queue_transfer(A_TWIDDLE + 14'h30, 1'b1, 32'h0000_3333);
    run_transfers();
    expect_equal("CTRL write before a twiddle write", transfers[0].resp, 1'b0);
    expect_equal("twiddle write behind CTRL", transfers[2].resp, 1'b0);
    wait_channel_idle();
    if (rx_type.size() != received + 2) begin
      fail($sformatf("SW received %0d commands, expected configuration and twiddle", rx_type.size() - received));
    end else begin
      expect_equal("first command", rx_type[received], CMD_CONFIG);
      expect_equal("ENABLE sent", rx_data[received][0], 1'b0);
      expect_equal("second command", rx_type[received + 1], CMD_TWIDDLE);
      expect_equal("twiddle taken by SW", rx_ok[received + 1], 1'b1);
    end

    // Twiddle, SCALE, twiddle leave in that order
    received = rx_type.size();
    transfer_count = 0;
    queue_transfer(A_TWIDDLE + 14'h34, 1'b1, 32'h0000_4444);
    queue_transfer(A_SCALE, 1'b1, 32'h0000_0305);
    queue_transfer(A_TWIDDLE + 14'h38, 1'b1, 32'h0000_5555);
    run_transfers();
    for (int i = 0; i < 3; i++) begin
      expect_equal("mixed burst response", transfers[i].resp, 1'b0);
    end
    wait_channel_idle();
    if (rx_type.size() != received + 3) begin
      fail($sformatf("SW received %0d commands, expected 3", rx_type.size() - received));
    end else begin
      expect_equal("mixed burst, first", rx_type[received], CMD_TWIDDLE);
      expect_equal("mixed burst, second", rx_type[received + 1], CMD_CONFIG);
      expect_equal("mixed burst, scale sent", rx_data[received + 1][11:2], {5'd3, 5'd5});
      expect_equal("mixed burst, third", rx_type[received + 2], CMD_TWIDDLE);
      expect_equal("mixed burst, third data", rx_data[received + 2], 32'h0000_5555);
    end
    expect_flag("CMD_REFUSED after ordered commands", ST_REFUSED, 1'b0);

    // CMD_BUSY covers the unsent configuration
    transfer_count = 0;
    queue_transfer(A_SCALE, 1'b1, 32'h0);
    queue_transfer(A_STATUS, 1'b0, '0);
    run_transfers();
    expect_equal("CMD_BUSY right after a SCALE write", transfers[1].rdata[ST_CMD_BUSY], 1'b1);
    wait_channel_idle();
  endtask

  // SW refuses a command that AON let through. The transfer has ended with
  // OKAY, so the next SW access ends with ERROR and the flag stays set.
  task automatic test_refusal();
    int received;
    expect_flag("CMD_REFUSED before the refusal", ST_REFUSED, 1'b0);

    // Slot still active in SW
    sw_slot_busy = 1'b1;
    write_okay(A_TWIDDLE + 14'h40, 32'h66);
    wait_channel_idle();
    expect_flag("CMD_REFUSED after a refused twiddle", ST_REFUSED, 1'b1);
    sw_slot_busy = 1'b0;
    received = rx_type.size();
    write_error(A_TWIDDLE + 14'h40, 32'h66);
    expect_equal("commands sent for the access after a refusal", rx_type.size() - received, 0);
    write_okay(A_TWIDDLE + 14'h40, 32'h66);
    wait_channel_idle();
    expect_equal("twiddle after the reported refusal", rx_ok[$], 1'b1);
    expect_flag("CMD_REFUSED is sticky", ST_REFUSED, 1'b1);

    // Write 1 to clear, 0 has no effect
    write_okay(A_STATUS, 32'hFFFF_F7FF);
    expect_flag("CMD_REFUSED after writing 0", ST_REFUSED, 1'b1);
    write_okay(A_STATUS, 32'h1 << ST_REFUSED);
    expect_flag("CMD_REFUSED after writing 1", ST_REFUSED, 1'b0);

    // The access waiting behind a refused command takes the ERROR
    sw_slot_busy = 1'b1;
    transfer_count = 0;
    queue_transfer(A_TWIDDLE + 14'h44, 1'b1, 32'h77);
    queue_transfer(A_TWIDDLE + 14'h48, 1'b1, 32'h88);
    queue_transfer(A_TWIDDLE + 14'h4C, 1'b1, 32'h99);
    fork
      run_transfers();
      begin
        @(posedge cmd_ack);
        sw_slot_busy = 1'b0;
      end
    join
    expect_equal("posted write to a refusing SW", transfers[0].resp, 1'b0);
    expect_equal("write waiting behind a refusal", transfers[1].resp, 1'b1);
    if (transfers[1].waits >= WAIT_CHECK) begin
      fail($sformatf("refusal reported only after %0d wait states", transfers[1].waits));
    end
    expect_equal("write after the reported refusal", transfers[2].resp, 1'b0);
    wait_channel_idle();
    expect_equal("last command taken", rx_data[$], 32'h99);
    write_okay(A_STATUS, 32'h1 << ST_REFUSED);

    // BIST start while SW runs BIST
    sw_bist_busy = 1'b1;
    write_okay(A_BIST, 32'h1);
    wait_channel_idle();
    sw_bist_busy = 1'b0;
    expect_flag("CMD_REFUSED after a refused BIST start", ST_REFUSED, 1'b1);
    write_error(A_TWIDDLE, 32'h0);
    write_okay(A_STATUS, 32'h1 << ST_REFUSED);
  endtask

  // LOADED is a command, refused while BIST runs
  task automatic test_loaded_command();
    logic [31:0] status;
    expect_flag("TW_LOADED before LOADED", ST_LOADED, 1'b0);
    sw_bist_busy = 1'b1;
    write_okay(A_TWCTRL, 32'h1);
    wait_channel_idle();
    read_status(status);
    expect_equal("TW_LOADED after LOADED during BIST", status[ST_LOADED], 1'b0);
    expect_equal("CMD_REFUSED after LOADED during BIST", status[ST_REFUSED], 1'b1);
    write_error(A_TWCTRL, 32'h1);
    sw_bist_busy = 1'b0;
    write_okay(A_STATUS, 32'h1 << ST_REFUSED);

    // LOADED is taken while ENABLE is 1, and after the configuration
    transfer_count = 0;
    queue_transfer(A_CTRL, 1'b1, 32'h1);
    queue_transfer(A_TWCTRL, 1'b1, 32'h1);
    queue_transfer(A_STATUS, 1'b0, '0);
    run_transfers();
    expect_equal("TWCTRL write behind ENABLE", transfers[1].resp, 1'b0);
    expect_equal("CMD_BUSY right after TWCTRL", transfers[2].rdata[ST_CMD_BUSY], 1'b1);
    wait_channel_idle();
    expect_equal("command before LOADED", rx_type[$ - 1], CMD_CONFIG);
    expect_equal("LOADED command", rx_type[$], CMD_LOADED);
    read_status(status);
    expect_equal("TW_LOADED after LOADED", status[ST_LOADED], 1'b1);
    expect_equal("CMD_REFUSED after LOADED", status[ST_REFUSED], 1'b0);
    write_okay(A_CTRL, 32'h0);
    wait_channel_idle();

    // Leave a refusal behind for the power-up to clear
    sw_slot_busy = 1'b1;
    write_okay(A_TWIDDLE, 32'h0);
    wait_channel_idle();
    sw_slot_busy = 1'b0;
    write_error(A_TWIDDLE, 32'h0);
    expect_flag("CMD_REFUSED left set", ST_REFUSED, 1'b1);
  endtask

  task automatic test_snapshot();
    sw_status = {15'h5A5A, 1'b1, 1'b1, 1'b0, 1'b0, 16'h0042, 16'hFFFF, 16'h1234};
    #1000;
    read_expect(A_DONE, 32'h1234);
    read_expect(A_PARITY, 32'hFFFF);
    read_expect(A_FRAME, 32'h0042);
    read_expect(A_BIST, 32'h5A5A);
    read_expect(A_STATUS, 32'h0000_031B, 32'h0000_07FF);
  endtask

  task automatic test_sw_rules();
    int received;
    // ENABLE and RUNNING forbid table writes and BIST starts
    write_okay(A_CTRL, 32'h1);
    write_error(A_TWIDDLE, 32'h0);
    write_error(A_BIST, 32'h1);
    write_okay(A_CTRL, 32'h0);
    sw_status[48] = 1'b1;
    #1000;
    write_error(A_TWIDDLE + 14'h4, 32'h0);
    write_error(A_BIST, 32'h1);
    sw_status[48] = 1'b0;
    #1000;

    // BIST start goes to SW and clears the loaded flag
    received = rx_type.size();
    write_okay(A_BIST, 32'h1);
    #400;
    if (rx_type.size() != received + 1 || rx_type[$] != CMD_BIST) begin
      fail("BIST start not sent");
    end
    expect_flag("TW_LOADED after BIST start", ST_LOADED, 1'b0);
  endtask

  task automatic test_channel_timeout();
    int received;
    #400;
    sw_deaf = 1'b1;
    transfer_count = 0;
    queue_transfer(A_TWIDDLE + 14'h8, 1'b1, 32'h11);
    queue_transfer(A_TWIDDLE + 14'hC, 1'b1, 32'h22);
    run_transfers();
    if (transfers[0].resp !== 1'b0) begin
      fail("first write to a silent SW should be posted");
    end
    if (transfers[1].resp !== 1'b1 || transfers[1].waits != 65) begin
      fail($sformatf("write behind a silent SW: resp %0b after %0d cycles", transfers[1].resp, transfers[1].waits));
    end
    sw_deaf = 1'b0;
    #400;

    // The withdrawn word is reported once, then the channel works again
    received = rx_type.size();
    write_error(A_TWIDDLE + 14'h8, 32'h11);
    write_okay(A_TWIDDLE + 14'h8, 32'h11);
    #400;
    if (rx_type.size() != received + 1 || rx_data[$] != 32'h11) begin
      fail("channel did not recover after the timeout");
    end
  endtask

  task automatic test_dsp_reset_in_flight();
    int received;
    logic resp;
    int attempts = 0;
    #400;
    transfer_count = 0;
    queue_transfer(A_TWIDDLE + 14'h20, 1'b1, 32'hAA);
    queue_transfer(A_TWIDDLE + 14'h24, 1'b1, 32'hBB);
    fork
      run_transfers();
      begin
        #30;
        pulse_dsp_reset(3);
      end
    join
    if (transfers[1].resp !== 1'b1) begin
      fail("write behind a command lost in a dsp_rst_n pulse got OKAY");
    end
    wait_sw_ready();

    // The channel recovers within a few accesses
    received = rx_type.size();
    resp = 1'b1;
    while (resp && attempts < 3) begin
      bus_write(A_TWIDDLE + 14'h24, 32'hBB, resp);
      attempts++;
    end
    #400;
    if (resp || rx_data[$] != 32'hBB) begin
      fail("channel did not recover after dsp_rst_n");
    end
  endtask

  task automatic test_power_down();
    #300;
    transfer_count = 0;
    queue_transfer(A_POWER, 1'b1, 32'h0);
    queue_transfer(A_TWIDDLE, 1'b1, 32'h0);
    run_transfers();
    if (transfers[1].resp !== 1'b1 || transfers[1].waits != 1) begin
      fail("SW access during power-down not refused at once");
    end
    wait_state(PS_OFF, 5);
    check_stop_order("power-down");
    if (rx_tone_data !== '0 || rx_samp_ready !== 1'b0 || scan_out !== 16'h0 || seq_sw_reset !== 1'b1) begin
      fail("clamps open after power-down");
    end
  endtask

  task automatic test_glitch();
    logic [31:0] status;
    power_up();
    expect_flag("CMD_REFUSED after power-up", ST_REFUSED, 1'b0);
    write_okay(A_TWCTRL, 32'h1);
    #500;
    if (rx_samp_ready !== 1'b1 || rx_tone_data === '0) begin
      fail("streams not open received the glitch");
    end

    // 10 ns low between two hclk edges
    @(posedge hclk);
    #5;
    async_close_allowed = 1'b1;
    pwr_drop = 1'b1;
    #1;
    if (rx_samp_ready !== 1'b0 || rx_tone_data !== '0 || seq_sw_reset !== 1'b1 || pwr_req !== 1'b0) begin
      fail("pwr_good glitch did not close the clamps at once");
    end
    #9;
    pwr_drop = 1'b0;
    #200;
    if (rx_samp_ready !== 1'b0 || seq_sw_reset !== 1'b1 || pwr_req !== 1'b0) begin
      fail("clamps or SW reset released after the glitch");
    end
    read_status(status);
    expect_equal("state after the glitch", status[2:0], PS_FAULT);
    expect_equal("FAULT after the glitch", status[ST_FAULT], 1'b1);
    expect_equal("TW_LOADED after the glitch", status[ST_LOADED], 1'b0);
    read_expect(A_POWER, 32'h0);
    write_error(A_TWIDDLE, 32'h0);

    // Left only through a full power-down and a new request
    wait_state(PS_OFF, 5);
    expect_flag("FAULT in OFF", ST_FAULT, 1'b1);
    async_close_allowed = 1'b0;

    // A rail that comes back by itself is taken once the fault has cleared
    rail = 1'b1;
    #100;
    power_up();
    expect_flag("FAULT after power-up", ST_FAULT, 1'b0);
    #500;
    if (rx_samp_ready !== 1'b1) begin
      fail("streams not open after recovery");
    end
  endtask

  task automatic test_rail_loss();
    #300;
    async_close_allowed = 1'b1;
    rail = 1'b0;
    #1;
    if (rx_samp_ready !== 1'b0 || seq_sw_reset !== 1'b1) begin
      fail("rail loss did not close the clamps at once");
    end
    wait_state(PS_OFF, 5);
    expect_flag("FAULT after rail loss", ST_FAULT, 1'b1);
    async_close_allowed = 1'b0;
    power_up();
  endtask

  task automatic test_hresetn_alone();
    logic [31:0] status;
    #500;
    if (rx_samp_ready !== 1'b1) begin
      fail("streams not open received hresetn");
    end
    #7.3;
    hresetn = 1'b0;
    #1;
    if (pwr_req !== 1'b0 || hreadyout !== 1'b1) begin
      fail("pwr_req or hreadyout wrong in hresetn");
    end
    #100;
    check_stop_order("hresetn");
    @(negedge hclk);
    hresetn = 1'b1;

    // An access in the first cycle after reset
    read_expect(A_ID, 32'h5F0F_1001);
    read_status(status);
    expect_equal("state after hresetn alone", status[2:0], PS_WAIT_OFF);
    wait_state(PS_OFF, 5);
    power_up();
  endtask

  task automatic test_stopped_dsp_clk();
    #500;
    @(negedge dsp_clk);
    dsp_clk_run = 1'b0;
    #50;
    async_close_allowed = 1'b1;
    write_okay(A_POWER, 32'h0);
    #(40 * 2 * HCLK_HALF);
    if (rx_samp_ready !== 1'b1) begin
      fail("stream stop acted without dsp_clk received its timeout");
    end
    #(40 * 2 * HCLK_HALF);
    if (rx_samp_ready !== 1'b0 || rx_tone_data !== '0 || seq_sw_reset !== 1'b1) begin
      fail("clamps open after the stop timeout");
    end
    wait_state(PS_OFF, 5);
    dsp_clk_run = 1'b1;
    #100;
    async_close_allowed = 1'b0;
    power_up();
  endtask

  task automatic test_scan_mode();
    #500;
    async_close_allowed = 1'b1;
    test_mode = 1'b1;
    #1;
    if (pwr_req !== 1'b1 || seq_sw_reset !== 1'b0) begin
      fail("test_mode does not hold pwr_req and release the SW reset");
    end

    // A pwr_good fall while armed sets no fault
    pwr_drop = 1'b1;
    #30;
    pwr_drop = 1'b0;
    if (pwr_req !== 1'b1 || rx_samp_ready !== 1'b1) begin
      fail("pwr_good fall acted in test_mode");
    end
    expect_flag("FAULT in test_mode", ST_FAULT, 1'b0);

    // Clamps stay open with the sequencer powered down
    write_okay(A_POWER, 32'h0);
    wait_state(PS_WAIT_OFF, 2);
    #500;
    if (scan_out !== {2'b00, 14'h2AAA} || rx_samp_ready !== 1'b1 || pwr_req !== 1'b1) begin
      fail("clamps or pwr_req not held in test_mode");
    end
    test_mode = 1'b0;
    #1;
    if (scan_out !== 16'h0 || rx_samp_ready !== 1'b0 || pwr_req !== 1'b0 || seq_sw_reset !== 1'b1) begin
      fail("clamps not closed after test_mode");
    end
    wait_state(PS_OFF, 5);
    async_close_allowed = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // +break=1 corrupts the words that SW receives and +break=2 sends the
  // table burst as halfwords, so that the checks are seen to fail
  initial begin
    if (!$value$plusargs("break=%d", break_mode)) begin
      break_mode = 0;
    end

    test_reset_and_stale_supply();
    test_errors();
    test_config();
    test_twiddle_burst();
    test_snapshot();
    test_sw_rules();
    test_config_order();
    test_refusal();
    test_loaded_command();
    test_channel_timeout();
    test_dsp_reset_in_flight();
    test_power_down();
    test_glitch();
    test_rail_loss();
    test_hresetn_alone();
    test_stopped_dsp_clk();
    test_scan_mode();

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
