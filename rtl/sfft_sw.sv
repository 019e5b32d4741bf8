// ----------------------------------------------------------------------------
// sfft_sw.sv  SW region top: datapath, memories, streams
// ----------------------------------------------------------------------------

module sfft_sw
  import sfft_pkg::*;
(
  input  logic                    dsp_clk,
  input  logic                    dsp_rst_n,

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [13:0]             scan_in,
  output logic [13:0]             scan_out,

  // Receive samples in
  input  logic [BEAT_W-1:0]       rx_samp_data,
  input  logic                    rx_samp_valid,
  output logic                    rx_samp_ready,

  // Receive tones out
  output logic [BEAT_W-1:0]       rx_tone_data,
  output logic                    rx_tone_valid,
  input  logic                    rx_tone_ready,

  // Transmit tones in
  input  logic [BEAT_W-1:0]       tx_tone_data,
  input  logic                    tx_tone_valid,
  output logic                    tx_tone_ready,

  // Transmit samples out
  output logic [BEAT_W-1:0]       tx_samp_data,
  output logic                    tx_samp_valid,
  input  logic                    tx_samp_ready,

  // Sequencer
  input  logic                    seq_sw_reset,
  input  logic                    tw_loaded,
  output logic                    sw_ready,

  // Command channel
  input  logic                    cmd_req,
  input  logic [1:0]              cmd_type,
  input  logic [9:0]              cmd_addr,
  input  logic [31:0]             cmd_data,
  output logic                    cmd_ack,
  output logic                    cmd_ok,

  // Status snapshot
  input  logic                    snap_req,
  output logic                    snap_ack,
  output logic [15:0]             snap_done_count,
  output logic [15:0]             snap_parity_count,
  output logic [15:0]             snap_frame_count,
  output logic                    snap_running,
  output logic                    snap_bist_busy,
  output logic                    snap_bist_done,
  output logic                    snap_bist_pass,
  output logic [14:0]             snap_bist_fail
);

  localparam int MACROS = BUFFERS * BANKS + 3;

  // Reset and clocks
  logic                                   rst_n;
  logic                                   reset_request_n;
  logic [2:0]                             ready_count;
  logic                                   xform_clk;
  logic                                   rx_samp_clk;
  logic                                   tx_tone_clk;
  logic                                   rx_tone_clk;
  logic                                   tx_samp_clk;

  // Configuration
  logic                                   enable;
  logic                                   profile;
  logic [4:0]                             rx_scale;
  logic [4:0]                             tx_scale;
  logic                                   parity_inject;

  // Slot control
  logic                                   slot_idle;
  logic                                   running;
  logic                                   slot_transmit;
  logic [1:0]                             role_fill;
  logic [1:0]                             role_xform;
  logic [1:0]                             role_drain;
  logic                                   rx_samp_start;
  logic                                   tx_tone_start;
  logic                                   fill_profile;
  logic                                   fill_parity_inject;
  logic                                   rx_samp_done;
  logic                                   tx_tone_done;
  logic                                   xform_start;
  logic                                   xform_profile;
  logic                                   xform_inverse;
  logic                                   xform_done;
  logic                                   rx_tone_start;
  logic                                   tx_samp_start;
  logic                                   drain_profile;
  logic [4:0]                             drain_scale;
  logic                                   rx_tone_done;
  logic                                   tx_samp_done;
  logic                                   rx_samp_active;
  logic                                   tx_tone_active;
  logic                                   rx_tone_active;
  logic                                   tx_samp_active;
  logic                                   xform_active;
  logic                                   frame_event;
  logic                                   done_event;

  // Transform
  logic [BANKS-1:0]                       xform_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0]           xform_rd_addr;
  logic [BANKS-1:0][WORD_W-1:0]           xform_rd_data;
  logic [BANKS-1:0][1:0]                  xform_rd_lane;
  logic [BANKS-1:0]                       xform_rd_hold;
  logic [BANKS-1:0]                       xform_rd_dup;
  logic [BANKS-1:0]                       xform_rd_pack;
  logic                                   op_valid;
  logic [1:0]                             op_mode;
  logic                                   op_inverse;
  logic [2:0][ANGLE_W-1:0]                tw_u;
  logic [2:0]                             tw_en;
  logic [BANKS-1:0]                       aligned_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0]           aligned_rd_addr;
  logic [BANKS-1:0][1:0]                  aligned_rd_lane;
  logic [BANKS-1:0]                       aligned_rd_hold;
  logic [BANKS-1:0]                       aligned_rd_dup;
  logic [BANKS-1:0]                       aligned_rd_pack;
  logic                                   aligned_op_valid;
  logic [1:0]                             aligned_op_mode;
  logic                                   aligned_op_inverse;
  logic [2:0][ANGLE_W-1:0]                aligned_tw_u;
  logic [BANKS-1:0]                       xform_wr_en;
  logic [BANKS-1:0][ADDR_W-1:0]           xform_wr_addr;
  logic [BANKS-1:0][WORD_W-1:0]           xform_wr_data;
  logic [2:0]                             parity_errors;
  logic [2:0]                             parity_counted;

  // Twiddle tables
  logic [2:0]                             tw_rd_en;
  logic [2:0][ADDR_W-1:0]                 tw_rd_addr;
  logic [2:0][WORD_W-1:0]                 tw_rd_data;
  logic                                   tw_wr_en;
  logic [ADDR_W-1:0]                      tw_wr_addr;
  logic [WORD_W-1:0]                      tw_wr_data;

  // Fill and drain
  logic [BANKS-1:0]                       rx_fill_wr_en;
  logic [BANKS-1:0][ADDR_W-1:0]           rx_fill_wr_addr;
  logic [BANKS-1:0][WORD_W-1:0]           rx_fill_wr_data;
  logic [BANKS-1:0]                       tx_fill_wr_en;
  logic [BANKS-1:0][ADDR_W-1:0]           tx_fill_wr_addr;
  logic [BANKS-1:0][WORD_W-1:0]           tx_fill_wr_data;
  logic [BANKS-1:0]                       fill_wr_en;
  logic [BANKS-1:0][ADDR_W-1:0]           fill_wr_addr;
  logic [BANKS-1:0][WORD_W-1:0]           fill_wr_data;
  logic [BANKS-1:0]                       rx_drain_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0]           rx_drain_rd_addr;
  logic [BANKS-1:0]                       tx_drain_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0]           tx_drain_rd_addr;
  logic [BANKS-1:0]                       drain_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0]           drain_rd_addr;
  logic [BANKS-1:0][WORD_W-1:0]           drain_rd_data;

  // Bank wrappers, index buffer * 4 + bank
  logic [BUFFERS*BANKS-1:0]               bank_rd_en;
  logic [BUFFERS*BANKS-1:0][ADDR_W-1:0]   bank_rd_addr;
  logic [BUFFERS*BANKS-1:0][WORD_W-1:0]   bank_rd_data;
  logic [BUFFERS*BANKS-1:0]               bank_wr_en;
  logic [BUFFERS*BANKS-1:0][ADDR_W-1:0]   bank_wr_addr;
  logic [BUFFERS*BANKS-1:0][WORD_W-1:0]   bank_wr_data;

  // Memory BIST
  logic                                   bist_start;
  logic                                   bist_busy;
  logic                                   bist_done;
  logic                                   bist_pass;
  logic [MACROS-1:0]                      bist_fail_map;
  logic [MACROS-1:0]                      macro_fail;
  logic                                   bist_en;
  logic                                   bist_guard;
  logic                                   bist_read;
  logic                                   bist_write;
  logic [ADDR_W-1:0]                      bist_addr;
  logic                                   bist_data_invert;
  logic                                   bist_compare;
  logic                                   bist_expect_invert;
  logic                                   bist_clear;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // seq_sw_reset is held low under test_mode, so scan sees dsp_rst_n alone
  assign reset_request_n = dsp_rst_n & ~seq_sw_reset;

  sfft_reset_sync u_reset_sync (
    .clk                          (dsp_clk),
    .rst_n                        (reset_request_n),
    .test_mode                    (test_mode),
    .sync_rst_n                   (rst_n)
  );

  // sw_ready rises eight cycles after the reset ends, so that even a short
  // reset stays visible to the hclk synchronizer for at least three edges.
  always_ff @(posedge dsp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
      sw_ready    <= 1'b0;
    end else if (!sw_ready) begin
      ready_count <= ready_count + 3'd1;
      sw_ready    <= (ready_count == 3'd7);
    end
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Each enable is a slot controller flop that rises with the unit's start
  // pulse and falls the cycle after its done pulse.
  sfft_clock_gate u_xform_gate (
    .clk                          (dsp_clk),
    .enable                       (xform_active),
    .scan_en                      (scan_en),
    .gclk                         (xform_clk)
  );

  sfft_clock_gate u_rx_samp_gate (
    .clk                          (dsp_clk),
    .enable                       (rx_samp_active),
    .scan_en                      (scan_en),
    .gclk                         (rx_samp_clk)
  );

  sfft_clock_gate u_tx_tone_gate (
    .clk                          (dsp_clk),
    .enable                       (tx_tone_active),
    .scan_en                      (scan_en),
    .gclk                         (tx_tone_clk)
  );

  sfft_clock_gate u_rx_tone_gate (
    .clk                          (dsp_clk),
    .enable                       (rx_tone_active),
    .scan_en                      (scan_en),
    .gclk                         (rx_tone_clk)
  );

  sfft_clock_gate u_tx_samp_gate (
    .clk                          (dsp_clk),
    .enable                       (tx_samp_active),
    .scan_en                      (scan_en),
    .gclk                         (tx_samp_clk)
  );

  // ==========================================================================
  // Command channel and slot control
  // ==========================================================================

  // A stopped datapath holds its last outputs, so parity counts are taken
  // only while its clock runs.
  assign parity_counted = xform_active ? parity_errors : 3'd0;

  sfft_cmd_rx u_cmd_rx (
    .clk                          (dsp_clk),
    .rst_n                        (rst_n),
    .cmd_req                      (cmd_req),
    .cmd_type                     (cmd_type),
    .cmd_addr                     (cmd_addr),
    .cmd_data                     (cmd_data),
    .cmd_ack                      (cmd_ack),
    .cmd_ok                       (cmd_ok),
    .enable                       (enable),
    .profile                      (profile),
    .rx_scale                     (rx_scale),
    .tx_scale                     (tx_scale),
    .parity_inject                (parity_inject),
    .tw_wr_en                     (tw_wr_en),
    .tw_wr_addr                   (tw_wr_addr),
    .tw_wr_data                   (tw_wr_data),
    .bist_start                   (bist_start),
    .bist_busy                    (bist_busy),
    .bist_done                    (bist_done),
    .bist_pass                    (bist_pass),
    .bist_fail                    (bist_fail_map),
    .slot_idle                    (slot_idle),
    .running                      (running),
    .frame_event                  (frame_event),
    .done_event                   (done_event),
    .parity_errors                (parity_counted),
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

  sfft_slot_ctrl u_slot_ctrl (
    .clk                          (dsp_clk),
    .rst_n                        (rst_n),
    .enable                       (enable),
    .profile                      (profile),
    .rx_scale                     (rx_scale),
    .tx_scale                     (tx_scale),
    .parity_inject                (parity_inject),
    .tw_loaded                    (tw_loaded),
    .bist_busy                    (bist_busy),
    .idle                         (slot_idle),
    .running                      (running),
    .slot_transmit                (slot_transmit),
    .role_fill                    (role_fill),
    .role_xform                   (role_xform),
    .role_drain                   (role_drain),
    .rx_samp_start                (rx_samp_start),
    .tx_tone_start                (tx_tone_start),
    .fill_profile                 (fill_profile),
    .fill_parity_inject           (fill_parity_inject),
    .rx_samp_done                 (rx_samp_done),
    .tx_tone_done                 (tx_tone_done),
    .xform_start                  (xform_start),
    .xform_profile                (xform_profile),
    .xform_inverse                (xform_inverse),
    .xform_done                   (xform_done),
    .rx_tone_start                (rx_tone_start),
    .tx_samp_start                (tx_samp_start),
    .drain_profile                (drain_profile),
    .drain_scale                  (drain_scale),
    .rx_tone_done                 (rx_tone_done),
    .tx_samp_done                 (tx_samp_done),
    .rx_samp_active               (rx_samp_active),
    .tx_tone_active               (tx_tone_active),
    .rx_tone_active               (rx_tone_active),
    .tx_samp_active               (tx_samp_active),
    .xform_active                 (xform_active),
    .frame_event                  (frame_event),
    .done_event                   (done_event)
  );

  // ==========================================================================
  // Transform
  // ==========================================================================

  sfft_addr_gen u_addr_gen (
    .clk                          (dsp_clk),
    .rst_n                        (rst_n),
    .start                        (xform_start),
    .profile                      (xform_profile),
    .inverse                      (xform_inverse),
    .rd_en                        (xform_rd_en),
    .rd_addr                      (xform_rd_addr),
    .rd_lane                      (xform_rd_lane),
    .rd_hold                      (xform_rd_hold),
    .rd_dup                       (xform_rd_dup),
    .rd_pack                      (xform_rd_pack),
    .op_valid                     (op_valid),
    .op_mode                      (op_mode),
    .op_inverse                   (op_inverse),
    .tw_u                         (tw_u),
    .tw_en                        (tw_en),
    .busy                         (),
    .done                         (xform_done)
  );

  // Read data reaches the datapath two edges after the address generator's
  // outputs change, one edge later than the datapath takes its control. This
  // stage realigns them, so a result is written twelve edges after its read.
  always_ff @(posedge xform_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_rd_en    <= '0;
      aligned_op_valid <= 1'b0;
    end else begin
      aligned_rd_en    <= xform_rd_en;
      aligned_op_valid <= op_valid;
    end
  end

  always_ff @(posedge xform_clk) begin
    aligned_rd_addr    <= xform_rd_addr;
    aligned_rd_lane    <= xform_rd_lane;
    aligned_rd_hold    <= xform_rd_hold;
    aligned_rd_dup     <= xform_rd_dup;
    aligned_rd_pack    <= xform_rd_pack;
    aligned_op_mode    <= op_mode;
    aligned_op_inverse <= op_inverse;
    aligned_tw_u       <= tw_u;
  end

  sfft_datapath u_datapath (
    .clk                          (xform_clk),
    .rst_n                        (rst_n),
    .rd_en                        (aligned_rd_en),
    .rd_addr                      (aligned_rd_addr),
    .rd_lane                      (aligned_rd_lane),
    .rd_hold                      (aligned_rd_hold),
    .rd_dup                       (aligned_rd_dup),
    .rd_pack                      (aligned_rd_pack),
    .op_valid                     (aligned_op_valid),
    .op_mode                      (aligned_op_mode),
    .op_inverse                   (aligned_op_inverse),
    .tw_u                         (aligned_tw_u),
    .rd_data                      (xform_rd_data),
    .tw_data                      (tw_rd_data),
    .wr_en                        (xform_wr_en),
    .wr_addr                      (xform_wr_addr),
    .wr_data                      (xform_wr_data),
    .parity_error                 (),
    .parity_errors                (parity_errors)
  );

  // Octant word address of each twiddle index. Odd octants read the table
  // backwards from word 1023, even ones from word 0 with angle 0 not stored.
  // Multiples of 90 degrees need no read, the fold makes them exactly.
  for (genvar q = 0; q < 3; q++) begin : g_twiddle_addr
    assign tw_rd_en[q]   = tw_en[q] & (tw_u[q][10] | (tw_u[q][9:0] != '0));
    assign tw_rd_addr[q] = tw_u[q][10] ? ~tw_u[q][9:0] : tw_u[q][9:0] - 10'd1;
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  sfft_stream_in u_rx_samp (
    .clk                          (rx_samp_clk),
    .rst_n                        (rst_n),
    .start                        (rx_samp_start),
    .profile                      (fill_profile),
    .parity_inject                (fill_parity_inject),
    .busy                         (),
    .done                         (rx_samp_done),
    .stream_data                  (rx_samp_data),
    .stream_valid                 (rx_samp_valid),
    .stream_ready                 (rx_samp_ready),
    .wr_en                        (rx_fill_wr_en),
    .wr_addr                      (rx_fill_wr_addr),
    .wr_data                      (rx_fill_wr_data)
  );

  sfft_stream_in u_tx_tone (
    .clk                          (tx_tone_clk),
    .rst_n                        (rst_n),
    .start                        (tx_tone_start),
    .profile                      (fill_profile),
    .parity_inject                (fill_parity_inject),
    .busy                         (),
    .done                         (tx_tone_done),
    .stream_data                  (tx_tone_data),
    .stream_valid                 (tx_tone_valid),
    .stream_ready                 (tx_tone_ready),
    .wr_en                        (tx_fill_wr_en),
    .wr_addr                      (tx_fill_wr_addr),
    .wr_data                      (tx_fill_wr_data)
  );

  sfft_stream_out u_rx_tone (
    .clk                          (rx_tone_clk),
    .rst_n                        (rst_n),
    .start                        (rx_tone_start),
    .profile                      (drain_profile),
    .scale                        (drain_scale),
    .busy                         (),
    .done                         (rx_tone_done),
    .rd_en                        (rx_drain_rd_en),
    .rd_addr                      (rx_drain_rd_addr),
    .rd_data                      (drain_rd_data),
    .stream_data                  (rx_tone_data),
    .stream_valid                 (rx_tone_valid),
    .stream_ready                 (rx_tone_ready)
  );

  sfft_stream_out u_tx_samp (
    .clk                          (tx_samp_clk),
    .rst_n                        (rst_n),
    .start                        (tx_samp_start),
    .profile                      (drain_profile),
    .scale                        (drain_scale),
    .busy                         (),
    .done                         (tx_samp_done),
    .rd_en                        (tx_drain_rd_en),
    .rd_addr                      (tx_drain_rd_addr),
    .rd_data                      (drain_rd_data),
    .stream_data                  (tx_samp_data),
    .stream_valid                 (tx_samp_valid),
    .stream_ready                 (tx_samp_ready)
  );

  // Only the stream of the slot's direction moves
  always_comb begin
    if (slot_transmit) begin
      fill_wr_en    = tx_fill_wr_en;
      fill_wr_addr  = tx_fill_wr_addr;
      fill_wr_data  = tx_fill_wr_data;
      drain_rd_en   = tx_drain_rd_en;
      drain_rd_addr = tx_drain_rd_addr;
    end else begin
      fill_wr_en    = rx_fill_wr_en;
      fill_wr_addr  = rx_fill_wr_addr;
      fill_wr_data  = rx_fill_wr_data;
      drain_rd_en   = rx_drain_rd_en;
      drain_rd_addr = rx_drain_rd_addr;
    end
  end

  // ==========================================================================
  // Buffers and twiddle tables
  // ==========================================================================

  sfft_xbar u_xbar (
    .clk                          (dsp_clk),
    .rst_n                        (rst_n),
    .role_xform                   (role_xform),
    .role_fill                    (role_fill),
    .role_drain                   (role_drain),
    .xform_rd_en                  (xform_rd_en),
    .xform_rd_addr                (xform_rd_addr),
    .xform_rd_data                (xform_rd_data),
    .xform_wr_en                  (xform_wr_en),
    .xform_wr_addr                (xform_wr_addr),
    .xform_wr_data                (xform_wr_data),
    .fill_wr_en                   (fill_wr_en),
    .fill_wr_addr                 (fill_wr_addr),
    .fill_wr_data                 (fill_wr_data),
    .drain_rd_en                  (drain_rd_en),
    .drain_rd_addr                (drain_rd_addr),
    .drain_rd_data                (drain_rd_data),
    .bank_rd_en                   (bank_rd_en),
    .bank_rd_addr                 (bank_rd_addr),
    .bank_rd_data                 (bank_rd_data),
    .bank_wr_en                   (bank_wr_en),
    .bank_wr_addr                 (bank_wr_addr),
    .bank_wr_data                 (bank_wr_data)
  );

  for (genvar index = 0; index < BUFFERS * BANKS; index++) begin : g_bank
    sfft_bank_ram u_bank (
      .clk                        (dsp_clk),
      .rst_n                      (rst_n),
      .rd_en                      (bank_rd_en[index]),
      .rd_addr                    (bank_rd_addr[index]),
      .rd_data                    (bank_rd_data[index]),
      .wr_en                      (bank_wr_en[index]),
      .wr_addr                    (bank_wr_addr[index]),
      .wr_data                    (bank_wr_data[index]),
      .bist_en                    (bist_en),
      .bist_guard                 (bist_guard),
      .bist_read                  (bist_read),
      .bist_write                 (bist_write),
      .bist_addr                  (bist_addr),
      .bist_data_invert           (bist_data_invert),
      .bist_compare               (bist_compare),
      .bist_expect_invert         (bist_expect_invert),
      .bist_clear                 (bist_clear),
      .bist_fail                  (macro_fail[index])
    );
  end

  for (genvar q = 0; q < 3; q++) begin : g_twiddle
    sfft_twiddle_ram u_twiddle (
      .clk                        (dsp_clk),
      .rst_n                      (rst_n),
      .rd_en                      (tw_rd_en[q]),
      .rd_addr                    (tw_rd_addr[q]),
      .rd_data                    (tw_rd_data[q]),
      .wr_en                      (tw_wr_en),
      .wr_addr                    (tw_wr_addr),
      .wr_data                    (tw_wr_data),
      .bist_en                    (bist_en),
      .bist_guard                 (bist_guard),
      .bist_read                  (bist_read),
      .bist_write                 (bist_write),
      .bist_addr                  (bist_addr),
      .bist_data_invert           (bist_data_invert),
      .bist_compare               (bist_compare),
      .bist_expect_invert         (bist_expect_invert),
      .bist_clear                 (bist_clear),
      .bist_fail                  (macro_fail[BUFFERS*BANKS+q])
    );
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  sfft_mbist #(
    .MACROS                       (MACROS)
  ) u_mbist (
    .clk                          (dsp_clk),
    .rst_n                        (rst_n),
    .start                        (bist_start),
    .busy                         (bist_busy),
    .done                         (bist_done),
    .pass                         (bist_pass),
    .fail_map                     (bist_fail_map),
    .macro_fail                   (macro_fail),
    .bist_en                      (bist_en),
    .bist_guard                   (bist_guard),
    .bist_read                    (bist_read),
    .bist_write                   (bist_write),
    .bist_addr                    (bist_addr),
    .bist_data_invert             (bist_data_invert),
    .bist_compare                 (bist_compare),
    .bist_expect_invert           (bist_expect_invert),
    .bist_clear                   (bist_clear)
  );

endmodule
