// ----------------------------------------------------------------------------
// sfft_sw_tb.sv  SW region smoke test through its AON-side ports
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sfft_sw_tb;

  import sfft_pkg::*;

  localparam int RX_BEATS      = 3 * 1024;
  localparam int TX_BEATS      = 2 * 1024;
  localparam int SLOT_LIMIT    = 7400;
  localparam int CYCLE_LIMIT   = 120000;
  localparam int SHOW_LIMIT    = 8;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic                 dsp_clk = 1'b0;
  logic                 hclk    = 1'b0;

  always #4.7175 dsp_clk = ~dsp_clk;

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  logic                 dsp_rst_n;
  logic                 test_mode;
  logic                 scan_en;
  logic [13:0]          scan_in;
  logic [13:0]          scan_out;
  logic [BEAT_W-1:0]    rx_samp_data;
  logic                 rx_samp_valid;
  logic                 rx_samp_ready;
  logic [BEAT_W-1:0]    rx_tone_data;
  logic                 rx_tone_valid;
  logic                 rx_tone_ready;
  logic [BEAT_W-1:0]    tx_tone_data;
  logic                 tx_tone_valid;
  logic                 tx_tone_ready;
  logic [BEAT_W-1:0]    tx_samp_data;
  logic                 tx_samp_valid;
  logic                 tx_samp_ready;
  logic                 seq_sw_reset;
  logic                 tw_loaded;
  logic                 sw_ready;
  logic                 cmd_req;
  logic [1:0]           cmd_type;
  logic [9:0]           cmd_addr;
  logic [31:0]          cmd_data;
  logic                 cmd_ack;
  logic                 cmd_ok;
  logic                 snap_req;
  logic                 snap_ack;
  logic [15:0]          snap_done_count;
  logic [15:0]          snap_parity_count;
  logic [15:0]          snap_frame_count;
  logic                 snap_running;
  logic                 snap_bist_busy;
  logic                 snap_bist_done;
  logic                 snap_bist_pass;
  logic [14:0]          snap_bist_fail;
  logic [66:0]          snap_before;

  sfft_sw dut (
    .dsp_clk            (dsp_clk),
    .dsp_rst_n          (dsp_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .rx_samp_data       (rx_samp_data),
    .rx_samp_valid      (rx_samp_valid),
    .rx_samp_ready      (rx_samp_ready),
    .rx_tone_data       (rx_tone_data),
    .rx_tone_valid      (rx_tone_valid),
    .rx_tone_ready      (rx_tone_ready),
    .tx_tone_data       (tx_tone_data),
    .tx_tone_valid      (tx_tone_valid),
    .tx_tone_ready      (tx_tone_ready),
    .tx_samp_data       (tx_samp_data),
    .tx_samp_valid      (tx_samp_valid),
    .tx_samp_ready      (tx_samp_ready),
    .seq_sw_reset       (seq_sw_reset),
    .tw_loaded          (tw_loaded),
    .sw_ready           (sw_ready),
    .cmd_req            (cmd_req),
    .cmd_type           (cmd_type),
    .cmd_addr           (cmd_addr),
    .cmd_data           (cmd_data),
    .cmd_ack            (cmd_ack),
    .cmd_ok             (cmd_ok),
    .snap_req           (snap_req),
    .snap_ack           (snap_ack),
    .snap_done_count    (snap_done_count),
    .snap_parity_count  (snap_parity_count),
    .snap_frame_count   (snap_frame_count),
    .snap_running       (snap_running),
    .snap_bist_busy     (snap_bist_busy),
    .snap_bist_done     (snap_bist_done),
    .snap_bist_pass     (snap_bist_pass),
    .snap_bist_fail     (snap_bist_fail)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [BEAT_W-1:0]    rx_samp_beats [RX_BEATS];
  logic [BEAT_W-1:0]    tx_tone_beats [TX_BEATS];
  logic [BEAT_W-1:0]    rx_tone_expect [RX_BEATS];
  logic [BEAT_W-1:0]    tx_samp_expect [TX_BEATS];
  logic [31:0]          twiddle_words [1024];
  logic [31:0]          params [8];

  string                vectors;
  int                   rx_in_count;
  int                   tx_in_count;
  int                   rx_out_count;
  int                   tx_out_count;
  int                   errors;

  // Counts a failed check and shows the first few
  task automatic fail(input string message);
    errors++;
    if (errors <= SHOW_LIMIT) begin
      $display("%0t  FAIL  %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Neighbor streams
  // ==========================================================================

  int                   cycle;
  int                   rx_in_index;
  int                   tx_in_index;
  int                   rx_out_index;
  int                   tx_out_index;
  logic                 rx_samp_ready_q;
  logic                 tx_tone_ready_q;
  int                   frame_starts [$];

  assign rx_samp_valid = dsp_rst_n && (rx_in_index < rx_in_count);
  assign rx_samp_data  = rx_samp_beats[rx_in_index % RX_BEATS];
  assign tx_tone_valid = dsp_rst_n && (tx_in_index < tx_in_count);
  assign tx_tone_data  = tx_tone_beats[tx_in_index % TX_BEATS];
  assign rx_tone_ready = 1'b1;
  assign tx_samp_ready = 1'b1;

  always @(posedge dsp_clk) begin
    cycle           <= cycle + 1;
    rx_samp_ready_q <= rx_samp_ready;
    tx_tone_ready_q <= tx_tone_ready;

    // First beat of a frame: ready was low in the cycle before
    if ((rx_samp_valid && rx_samp_ready && !rx_samp_ready_q) || (tx_tone_valid && tx_tone_ready && !tx_tone_ready_q)) begin
      frame_starts.push_back(cycle);
    end

    if (rx_samp_valid && rx_samp_ready) begin
      rx_in_index <= rx_in_index + 1;
    end

    if (tx_tone_valid && tx_tone_ready) begin
      tx_in_index <= tx_in_index + 1;
    end

    if (dsp_rst_n && rx_tone_valid && rx_tone_ready) begin
      if (rx_out_index >= rx_out_count) begin
        fail($sformatf("rx_tone beat %0d beyond the expected frames", rx_out_index));
      end else if (rx_tone_data !== rx_tone_expect[rx_out_index]) begin
        fail($sformatf("rx_tone beat %0d is %h, expected %h", rx_out_index, rx_tone_data, rx_tone_expect[rx_out_index]));
      end
      rx_out_index <= rx_out_index + 1;
    end

    if (dsp_rst_n && tx_samp_valid && tx_samp_ready) begin
      if (tx_out_index >= tx_out_count) begin
        fail($sformatf("tx_samp beat %0d beyond the expected frames", tx_out_index));
      end else if (tx_samp_data !== tx_samp_expect[tx_out_index]) begin
        fail($sformatf("tx_samp beat %0d is %h, expected %h", tx_out_index, tx_samp_data, tx_samp_expect[tx_out_index]));
      end
      tx_out_index <= tx_out_index + 1;
    end
  end

  // Handshake outputs are never unknown once reset has acted
  always @(negedge dsp_clk) begin
    if (dsp_rst_n && $isunknown({rx_samp_ready, rx_tone_valid, tx_tone_ready, tx_samp_valid, cmd_ack, cmd_ok, snap_ack, sw_ready})) begin
      fail("unknown handshake output");
    end
  end

  // ==========================================================================
  // AON side of the command channel and snapshot
  // ==========================================================================

  logic                 cmd_ack_meta;
  logic                 cmd_ack_sync;
  logic                 snap_ack_meta;
  logic                 snap_ack_sync;

  always @(posedge hclk) begin
    cmd_ack_meta  <= cmd_ack;
    cmd_ack_sync  <= cmd_ack_meta;
    snap_ack_meta <= snap_ack;
    snap_ack_sync <= snap_ack_meta;
  end

  task automatic wait_cmd_ack(input logic level);
    int waited;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (cmd_ack_sync !== level && waited < 64);
    if (cmd_ack_sync !== level) begin
      fail($sformatf("cmd_ack did not reach %0b", level));
    end
  endtask

  // cmd_ok is read once the synchronized acknowledge is high, as AON does
  task automatic command(input logic [1:0] kind, input logic [9:0] address, input logic [31:0] data, input logic expect_ok);
    @(posedge hclk);
    cmd_type <= kind;
    cmd_addr <= address;
    cmd_data <= data;
    @(posedge hclk);
    cmd_req <= 1'b1;
    wait_cmd_ack(1'b1);
    if (cmd_ok !== expect_ok) begin
      fail($sformatf("command %0d at %0d answered cmd_ok %b, expected %b", kind, address, cmd_ok, expect_ok));
    end
    cmd_req <= 1'b0;
    wait_cmd_ack(1'b0);
    if (cmd_ok !== 1'b0) begin
      fail("cmd_ok high after the acknowledge fell");
    end
  endtask

  function automatic logic [31:0] config_word(input logic enable, input logic profile, input logic [4:0] rx_scale, input logic [4:0] tx_scale);
    return {19'd0, 1'b0, tx_scale, rx_scale, profile, enable};
  endfunction

  // Snapshot copy, taken once the acknowledge is seen
  logic [15:0]          done_count;
  logic [15:0]          parity_count;
  logic [15:0]          frame_count;
  logic                 running;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_pass;
  logic [14:0]          bist_fail;

  task automatic snapshot();
    int waited;
    @(posedge hclk);
    snap_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (snap_ack_sync !== 1'b1 && waited < 64);
    if (snap_ack_sync !== 1'b1) begin
      fail("snap_ack did not rise");
    end
    done_count   = snap_done_count;
    parity_count = snap_parity_count;
    frame_count  = snap_frame_count;
    running      = snap_running;
    bist_busy    = snap_bist_busy;
    bist_done    = snap_bist_done;
    bist_pass    = snap_bist_pass;
    bist_fail    = snap_bist_fail;
    snap_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (snap_ack_sync !== 1'b0 && waited < 64);
    if (snap_ack_sync !== 1'b0) begin
      fail("snap_ack did not fall");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int                   ready_edges;
  int                   waited;
  int                   slot_length;
  int                   slot_longest;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({vectors, "/rx_samp.hex"}, rx_samp_beats);
    $readmemh({vectors, "/tx_tone.hex"}, tx_tone_beats);
    $readmemh({vectors, "/rx_tone.hex"}, rx_tone_expect);
    $readmemh({vectors, "/tx_samp.hex"}, tx_samp_expect);
    $readmemh({vectors, "/twiddle.hex"}, twiddle_words);
    $readmemh({vectors, "/params.hex"}, params);

    rx_in_count  = (params[0] != 0 ? 512 : 1024) + 2 * (params[3] != 0 ? 512 : 1024);
    tx_in_count  = 2 * (params[3] != 0 ? 512 : 1024);
    rx_out_count = int'(params[6]);
    tx_out_count = int'(params[7]);

    errors          = 0;
    cycle           = 0;
    rx_in_index     = 0;
    tx_in_index     = 0;
    rx_out_index    = 0;
    tx_out_index    = 0;
    dsp_rst_n       = 1'b0;
    test_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    seq_sw_reset    = 1'b1;
    tw_loaded       = 1'b0;
    cmd_req         = 1'b0;
    cmd_type        = '0;
    cmd_addr        = '0;
    cmd_data        = '0;
    snap_req        = 1'b0;

    // Reset: outputs low, sw_ready held until both resets end
    repeat (10) @(posedge dsp_clk);
    if ({sw_ready, cmd_ack, cmd_ok, snap_ack, rx_samp_ready, tx_tone_ready, rx_tone_valid, tx_samp_valid} !== '0) begin
      fail("SW output not low in reset");
    end
    dsp_rst_n <= 1'b1;

    // A request still high when the reset ends is never executed
    @(posedge hclk);
    cmd_type <= CMD_CONFIG;
    cmd_data <= config_word(1'b1, 1'b0, 5'd0, 5'd0);
    @(posedge hclk);
    cmd_req <= 1'b1;
    repeat (20) @(posedge dsp_clk);
    if (sw_ready !== 1'b0) begin
      fail("sw_ready high while the sequencer holds SW in reset");
    end
    seq_sw_reset <= 1'b0;
    ready_edges = 0;
    do begin
      @(posedge dsp_clk);
      ready_edges++;
    end while (sw_ready !== 1'b1 && ready_edges < 100);
    $display("sw_ready after %0d edges", ready_edges);
    if (ready_edges < 10) begin
      fail("sw_ready rose too early");
    end
    repeat (40) @(posedge dsp_clk);
    if (cmd_ack !== 1'b0) begin
      fail("request from before the reset was acknowledged");
    end
    cmd_req <= 1'b0;

    // Memory BIST on all fifteen macros. Table writes, the loaded flag and a
    // second start are refused while it runs.
    command(CMD_BIST, '0, '0, 1'b1);
    command(CMD_LOADED, '0, 32'h1, 1'b0);
    command(CMD_TWIDDLE, 10'd7, 32'h0000_0000, 1'b0);
    command(CMD_BIST, '0, '0, 1'b0);
    waited = 0;
    do begin
      repeat (100) @(posedge hclk);
      snapshot();
      waited++;
    end while (!bist_done && waited < 50);
    $display("BIST done %0b pass %0b fail map %h", bist_done, bist_pass, bist_fail);
    if (!bist_done || !bist_pass || bist_fail !== '0 || bist_busy) begin
      fail("memory BIST did not pass");
    end

    // Twiddle octant, then the first configuration with the octant not yet loaded
    for (int address = 0; address < 1024; address++) begin
      command(CMD_TWIDDLE, 10'(address), twiddle_words[address], 1'b1);
    end
    command(CMD_LOADED, '0, 32'h1, 1'b1);
    command(CMD_CONFIG, '0, config_word(1'b1, params[0][0], params[1][4:0], params[2][4:0]), 1'b1);
    repeat (50) @(posedge dsp_clk);
    if (rx_samp_ready || tx_tone_ready) begin
      fail("slot started without the loaded octant");
    end

    // Enabled, so this table write must be refused
    command(CMD_TWIDDLE, 10'd100, 32'h0000_0000, 1'b0);

    // The second configuration arrives during the first fill
    tw_loaded <= 1'b1;
    wait (rx_in_index == 100);
    command(CMD_CONFIG, '0, config_word(1'b1, params[3][0], params[4][4:0], params[5][4:0]), 1'b1);

    // BIST start while running is refused, the loaded flag is not
    command(CMD_BIST, '0, '0, 1'b0);
    command(CMD_LOADED, '0, 32'h1, 1'b1);

    waited = 0;
    while ((rx_out_index < rx_out_count || tx_out_index < tx_out_count) && cycle < CYCLE_LIMIT) begin
      @(posedge dsp_clk);
    end
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("timeout with %0d of %0d rx_tone and %0d of %0d tx_samp beats", rx_out_index, rx_out_count, tx_out_index, tx_out_count));
    end

    // Counters: five frames filled, the fifth transform runs in the last slot
    waited = 0;
    do begin
      repeat (20) @(posedge hclk);
      snapshot();
      waited++;
    end while (done_count != 16'd5 && waited < 400);
    $display("done %0d frames %0d parity %0d running %0b bist busy %0b", done_count, frame_count, parity_count, running, bist_busy);
    if (done_count != 16'd5 || frame_count != 16'd5 || parity_count != 16'd0 || !running || bist_busy) begin
      fail("status snapshot differs");
    end

    // Slot lengths, from the first beat of one input frame to the next
    slot_longest = 0;
    for (int slot = 0; slot + 1 < frame_starts.size(); slot++) begin
      slot_length = frame_starts[slot + 1] - frame_starts[slot];
      $display("slot %0d  %0d cycles", slot, slot_length);
      if (slot_length > slot_longest) begin
        slot_longest = slot_length;
      end
    end
    if (frame_starts.size() != 5) begin
      fail($sformatf("%0d frame starts seen, 5 expected", frame_starts.size()));
    end
    if (slot_longest > SLOT_LIMIT) begin
      fail($sformatf("longest slot %0d cycles, limit %0d", slot_longest, SLOT_LIMIT));
    end

    // dsp_rst_n alone in mid-slot, between two clock edges. The holding
    // register keeps the last capture, which AON may still be copying.
    @(posedge dsp_clk);
    #3.0;
    snap_before = {snap_done_count, snap_parity_count, snap_frame_count, snap_running, snap_bist_busy, snap_bist_done, snap_bist_pass, snap_bist_fail};
    dsp_rst_n = 1'b0;
    #0.5;
    if ({sw_ready, cmd_ack, cmd_ok, snap_ack, rx_samp_ready, tx_tone_ready, rx_tone_valid, tx_samp_valid} !== '0) begin
      fail("SW output not low at once in dsp_rst_n");
    end
    if ({snap_done_count, snap_parity_count, snap_frame_count, snap_running, snap_bist_busy, snap_bist_done, snap_bist_pass, snap_bist_fail} !== snap_before
        || snap_done_count != 16'd5) begin
      fail("snapshot holding register changed by dsp_rst_n");
    end
    repeat (3) @(posedge dsp_clk);
    dsp_rst_n <= 1'b1;

    // No event survives the reset and no slot starts without a new ENABLE
    wait (sw_ready === 1'b1);
    snapshot();
    if (done_count != 16'd0 || frame_count != 16'd0 || running || bist_done || bist_pass) begin
      fail("status after dsp_rst_n not cleared");
    end
    repeat (100) @(posedge dsp_clk);
    if (rx_samp_ready || tx_tone_ready || rx_tone_valid || tx_samp_valid) begin
      fail("stream active after dsp_rst_n without ENABLE");
    end

    if (errors != 0) begin
      $fatal(1, "sfft_sw_tb FAIL, %0d errors", errors);
    end
    $display("sfft_sw_tb PASS, %0d rx_tone and %0d tx_samp beats, longest slot %0d cycles", rx_out_index, tx_out_index, slot_longest);
    $finish;
  end

  // Watchdog
  initial begin
    #(CYCLE_LIMIT * 12.0 * 1ns);
    $fatal(1, "sfft_sw_tb FAIL, watchdog");
  end

endmodule
