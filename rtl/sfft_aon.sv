// ----------------------------------------------------------------------------
// sfft_aon.sv  Always-on region: bus, sequencer, clamps
// ----------------------------------------------------------------------------

module sfft_aon
  import sfft_pkg::*;
(
  // Clocks and resets
  input  logic                    dsp_clk,
  input  logic                    dsp_rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,

  // AHB-Lite
  input  logic                    hsel,
  input  logic [13:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  // Power
  output logic                    pwr_req,
  input  logic                    pwr_good,

  // Test
  input  logic                    test_mode,
  output logic [15:0]             scan_out,

  // Stream outputs to the ports
  output logic                    rx_samp_ready,
  output logic [BEAT_W-1:0]       rx_tone_data,
  output logic                    rx_tone_valid,
  output logic                    tx_tone_ready,
  output logic [BEAT_W-1:0]       tx_samp_data,
  output logic                    tx_samp_valid,

  // Stream outputs from SW, unclamped
  input  logic                    sw_rx_samp_ready,
  input  logic [BEAT_W-1:0]       sw_rx_tone_data,
  input  logic                    sw_rx_tone_valid,
  input  logic                    sw_tx_tone_ready,
  input  logic [BEAT_W-1:0]       sw_tx_samp_data,
  input  logic                    sw_tx_samp_valid,
  input  logic [13:0]             sw_scan_out,

  // Sequencer
  output logic                    seq_sw_reset,
  output logic                    tw_loaded,
  input  logic                    sw_ready,

  // Command channel
  output logic                    cmd_req,
  output logic [1:0]              cmd_type,
  output logic [9:0]              cmd_addr,
  output logic [31:0]             cmd_data,
  input  logic                    cmd_ack,
  input  logic                    cmd_ok,

  // Status snapshot
  output logic                    snap_req,
  input  logic                    snap_ack,
  input  logic [15:0]             snap_done_count,
  input  logic [15:0]             snap_parity_count,
  input  logic [15:0]             snap_frame_count,
  input  logic                    snap_running,
  input  logic                    snap_bist_busy,
  input  logic                    snap_bist_done,
  input  logic                    snap_bist_pass,
  input  logic [14:0]             snap_bist_fail
);

  // ==========================================================================
  // Power sequencer
  // ==========================================================================

  logic                           power_write;
  logic                           power_write_on;
  logic                           power_on;
  logic [2:0]                     power_state;
  logic                           fault_status;
  logic                           fault;
  logic                           forced_close;
  logic                           seq_open;
  logic                           sw_powered;
  logic                           power_up;
  logic                           mirror_clear;
  logic                           hs_open;
  logic                           data_open;

  sfft_power_seq u_power_seq (
    .clk                          (hclk),
    .rst_n                        (hresetn),
    .test_mode                    (test_mode),
    .pwr_good                     (pwr_good),
    .pwr_req                      (pwr_req),
    .power_write                  (power_write),
    .power_write_on               (power_write_on),
    .power_on                     (power_on),
    .power_state                  (power_state),
    .fault_status                 (fault_status),
    .data_open                    (data_open),
    .seq_open                     (seq_open),
    .fault                        (fault),
    .forced_close                 (forced_close),
    .sw_powered                   (sw_powered),
    .power_up                     (power_up),
    .mirror_clear                 (mirror_clear)
  );

  // ==========================================================================
  // Stream stop on dsp_clk
  // ==========================================================================

  // A supply fault or a stop timeout resets the gate without a dsp_clk edge.
  // The clamps then stay closed until the sequencer opens them again through
  // the synchronizer.
  logic                           gate_request_n;

  assign gate_request_n = dsp_rst_n & ~((fault | forced_close) & ~test_mode);

  sfft_stream_gate u_stream_gate (
    .clk                          (dsp_clk),
    .rst_n                        (gate_request_n),
    .test_mode                    (test_mode),
    .open_request                 (seq_open),
    .hs_open                      (hs_open),
    .data_open                    (data_open)
  );

  // ==========================================================================
  // Clamp enables and SW reset request
  // ==========================================================================

  logic                           hs_clamp_open;
  logic                           data_clamp_open;
  logic                           status_clamp_open;

  assign hs_clamp_open     = test_mode | hs_open;
  assign data_clamp_open   = test_mode | data_open;
  assign seq_sw_reset      = ~test_mode & ~data_open;

  // The status nets are read on hclk, so their clamps follow the sequencer's
  // ON state. They close at the hclk edge that leaves ON, before the stream
  // stop resets SW. Only a supply fault closes them between hclk edges.
  assign status_clamp_open = test_mode | (seq_open & ~fault);

  // ==========================================================================
  // Clamps
  // ==========================================================================

  // Stream handshakes
  sfft_clamp #(.WIDTH(1)) u_clamp_rx_samp_ready (
    .data_in                      (sw_rx_samp_ready),
    .open                         (hs_clamp_open),
    .data_out                     (rx_samp_ready)
  );

  sfft_clamp #(.WIDTH(1)) u_clamp_rx_tone_valid (
    .data_in                      (sw_rx_tone_valid),
    .open                         (hs_clamp_open),
    .data_out                     (rx_tone_valid)
  );

  sfft_clamp #(.WIDTH(1)) u_clamp_tx_tone_ready (
    .data_in                      (sw_tx_tone_ready),
    .open                         (hs_clamp_open),
    .data_out                     (tx_tone_ready)
  );

  sfft_clamp #(.WIDTH(1)) u_clamp_tx_samp_valid (
    .data_in                      (sw_tx_samp_valid),
    .open                         (hs_clamp_open),
    .data_out                     (tx_samp_valid)
  );

  // Stream data
  sfft_clamp #(.WIDTH(BEAT_W)) u_clamp_rx_tone_data (
    .data_in                      (sw_rx_tone_data),
    .open                         (data_clamp_open),
    .data_out                     (rx_tone_data)
  );

  sfft_clamp #(.WIDTH(BEAT_W)) u_clamp_tx_samp_data (
    .data_in                      (sw_tx_samp_data),
    .open                         (data_clamp_open),
    .data_out                     (tx_samp_data)
  );

  // SW scan chains
  logic [13:0]                    sw_scan_out_clamped;

  sfft_clamp #(.WIDTH(14)) u_clamp_scan_out (
    .data_in                      (sw_scan_out),
    .open                         (data_clamp_open),
    .data_out                     (sw_scan_out_clamped)
  );

  // AON chains 14 and 15 stay low until the flow stitches them
  assign scan_out = {2'b00, sw_scan_out_clamped};

  // Status and channel acknowledges
  logic                           sw_ready_clamped;
  logic                           cmd_ack_clamped;
  logic                           cmd_ok_clamped;
  logic                           snap_ack_clamped;

  sfft_clamp #(.WIDTH(1)) u_clamp_sw_ready (
    .data_in                      (sw_ready),
    .open                         (status_clamp_open),
    .data_out                     (sw_ready_clamped)
  );

  sfft_clamp #(.WIDTH(1)) u_clamp_cmd_ack (
    .data_in                      (cmd_ack),
    .open                         (status_clamp_open),
    .data_out                     (cmd_ack_clamped)
  );

  sfft_clamp #(.WIDTH(1)) u_clamp_cmd_ok (
    .data_in                      (cmd_ok),
    .open                         (status_clamp_open),
    .data_out                     (cmd_ok_clamped)
  );

  sfft_clamp #(.WIDTH(1)) u_clamp_snap_ack (
    .data_in                      (snap_ack),
    .open                         (status_clamp_open),
    .data_out                     (snap_ack_clamped)
  );

  // Snapshot holding register
  localparam int SNAP_W = 3 * 16 + 4 + 15;

  logic [SNAP_W-1:0]              snap_data;
  logic [SNAP_W-1:0]              snap_data_clamped;

  assign snap_data = {snap_bist_fail,
                      snap_bist_pass,
                      snap_bist_done,
                      snap_bist_busy,
                      snap_running,
                      snap_frame_count,
                      snap_parity_count,
                      snap_done_count};

  sfft_clamp #(.WIDTH(SNAP_W)) u_clamp_snap_data (
    .data_in                      (snap_data),
    .open                         (status_clamp_open),
    .data_out                     (snap_data_clamped)
  );

  // ==========================================================================
  // Registers and channels
  // ==========================================================================

  sfft_ahb_regs #(
    .SNAP_W                       (SNAP_W)
  ) u_ahb_regs (
    .hclk                         (hclk),
    .hresetn                      (hresetn),
    .hsel                         (hsel),
    .haddr                        (haddr),
    .htrans                       (htrans),
    .hwrite                       (hwrite),
    .hsize                        (hsize),
    .hwdata                       (hwdata),
    .hready                       (hready),
    .hrdata                       (hrdata),
    .hreadyout                    (hreadyout),
    .hresp                        (hresp),
    .power_write                  (power_write),
    .power_write_on               (power_write_on),
    .power_on                     (power_on),
    .power_state                  (power_state),
    .fault_status                 (fault_status),
    .sw_powered                   (sw_powered),
    .power_up                     (power_up),
    .mirror_clear                 (mirror_clear),
    .sw_ready                     (sw_ready_clamped),
    .tw_loaded                    (tw_loaded),
    .cmd_req                      (cmd_req),
    .cmd_type                     (cmd_type),
    .cmd_addr                     (cmd_addr),
    .cmd_data                     (cmd_data),
    .cmd_ack                      (cmd_ack_clamped),
    .cmd_ok                       (cmd_ok_clamped),
    .snap_req                     (snap_req),
    .snap_ack                     (snap_ack_clamped),
    .snap_data                    (snap_data_clamped)
  );

endmodule
