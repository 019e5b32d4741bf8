// ----------------------------------------------------------------------------
// sorata_fft.sv  Sorata-FFT top: SW and AON regions
// ----------------------------------------------------------------------------

module sorata_fft (
  // Receive samples in
  input  logic [127:0]            rx_samp_data,
  input  logic                    rx_samp_valid,
  output logic                    rx_samp_ready,

  // Receive tones out
  output logic [127:0]            rx_tone_data,
  output logic                    rx_tone_valid,
  input  logic                    rx_tone_ready,

  // Transmit tones in
  input  logic [127:0]            tx_tone_data,
  input  logic                    tx_tone_valid,
  output logic                    tx_tone_ready,

  // Transmit samples out
  output logic [127:0]            tx_samp_data,
  output logic                    tx_samp_valid,
  input  logic                    tx_samp_ready,

  // Stream clock and reset
  input  logic                    dsp_clk,
  input  logic                    dsp_rst_n,

  // AHB-Lite
  input  logic                    hclk,
  input  logic                    hresetn,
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

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,

  // Power
  output logic                    pwr_req,
  input  logic                    pwr_good
);

  // ==========================================================================
  // Region nets
  // ==========================================================================

  logic                           sw_rx_samp_ready;
  logic [127:0]                   sw_rx_tone_data;
  logic                           sw_rx_tone_valid;
  logic                           sw_tx_tone_ready;
  logic [127:0]                   sw_tx_samp_data;
  logic                           sw_tx_samp_valid;
  logic [13:0]                    sw_scan_out;

  logic                           seq_sw_reset;
  logic                           tw_loaded;
  logic                           sw_ready;

  logic                           cmd_req;
  logic [1:0]                     cmd_type;
  logic [9:0]                     cmd_addr;
  logic [31:0]                    cmd_data;
  logic                           cmd_ack;
  logic                           cmd_ok;

  logic                           snap_req;
  logic                           snap_ack;
  logic [15:0]                    snap_done_count;
  logic [15:0]                    snap_parity_count;
  logic [15:0]                    snap_frame_count;
  logic                           snap_running;
  logic                           snap_bist_busy;
  logic                           snap_bist_done;
  logic                           snap_bist_pass;
  logic [14:0]                    snap_bist_fail;

  // ==========================================================================
  // Switched region
  // ==========================================================================

  // scan_in[15:14] feed the AON chains, which the flow stitches
  sfft_sw u_sw (
    .dsp_clk                      (dsp_clk),
    .dsp_rst_n                    (dsp_rst_n),
    .test_mode                    (test_mode),
    .scan_en                      (scan_en),
    .scan_in                      (scan_in[13:0]),
    .scan_out                     (sw_scan_out),
    .rx_samp_data                 (rx_samp_data),
    .rx_samp_valid                (rx_samp_valid),
    .rx_samp_ready                (sw_rx_samp_ready),
    .rx_tone_data                 (sw_rx_tone_data),
    .rx_tone_valid                (sw_rx_tone_valid),
    .rx_tone_ready                (rx_tone_ready),
    .tx_tone_data                 (tx_tone_data),
    .tx_tone_valid                (tx_tone_valid),
    .tx_tone_ready                (sw_tx_tone_ready),
    .tx_samp_data                 (sw_tx_samp_data),
    .tx_samp_valid                (sw_tx_samp_valid),
    .tx_samp_ready                (tx_samp_ready),
    .seq_sw_reset                 (seq_sw_reset),
    .tw_loaded                    (tw_loaded),
    .sw_ready                     (sw_ready),
    .cmd_req                      (cmd_req),
    .cmd_type                     (cmd_type),
    .cmd_addr                     (cmd_addr),
    .cmd_data                     (cmd_data),
    .cmd_ack                      (cmd_ack),
    .cmd_ok                       (cmd_ok),
    .snap_req                     (snap_req),
    .snap_ack                     (snap_ack),
    .snap_done_count              (snap_done_count),
    .snap_parity_count            (snap_parity_count),
    .snap_frame_count             (snap_frame_count),
    .snap_running                 (snap_running),
    .snap_bist_busy               (snap_bist_busy),
    .snap_bist_done               (snap_bist_done),
    .snap_bist_pass               (snap_bist_pass),
    .snap_bist_fail               (snap_bist_fail)
  );

  // ==========================================================================
  // Always-on region
  // ==========================================================================

  sfft_aon u_aon (
    .dsp_clk                      (dsp_clk),
    .dsp_rst_n                    (dsp_rst_n),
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
    .pwr_req                      (pwr_req),
    .pwr_good                     (pwr_good),
    .test_mode                    (test_mode),
    .scan_out                     (scan_out),
    .rx_samp_ready                (rx_samp_ready),
    .rx_tone_data                 (rx_tone_data),
    .rx_tone_valid                (rx_tone_valid),
    .tx_tone_ready                (tx_tone_ready),
    .tx_samp_data                 (tx_samp_data),
    .tx_samp_valid                (tx_samp_valid),
    .sw_rx_samp_ready             (sw_rx_samp_ready),
    .sw_rx_tone_data              (sw_rx_tone_data),
    .sw_rx_tone_valid             (sw_rx_tone_valid),
    .sw_tx_tone_ready             (sw_tx_tone_ready),
    .sw_tx_samp_data              (sw_tx_samp_data),
    .sw_tx_samp_valid             (sw_tx_samp_valid),
    .sw_scan_out                  (sw_scan_out),
    .seq_sw_reset                 (seq_sw_reset),
    .tw_loaded                    (tw_loaded),
    .sw_ready                     (sw_ready),
    .cmd_req                      (cmd_req),
    .cmd_type                     (cmd_type),
    .cmd_addr                     (cmd_addr),
    .cmd_data                     (cmd_data),
    .cmd_ack                      (cmd_ack),
    .cmd_ok                       (cmd_ok),
    .snap_req                     (snap_req),
    .snap_ack                     (snap_ack),
    .snap_done_count              (snap_done_count),
    .snap_parity_count            (snap_parity_count),
    .snap_frame_count             (snap_frame_count),
    .snap_running                 (snap_running),
    .snap_bist_busy               (snap_bist_busy),
    .snap_bist_done               (snap_bist_done),
    .snap_bist_pass               (snap_bist_pass),
    .snap_bist_fail               (snap_bist_fail)
  );

endmodule
