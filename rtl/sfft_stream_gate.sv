// ----------------------------------------------------------------------------
// sfft_stream_gate.sv  Stream stop and clamp release on dsp_clk
// ----------------------------------------------------------------------------

module sfft_stream_gate (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    open_request,
  output logic                    hs_open,
  output logic                    data_open
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n combines dsp_rst_n with the fault flop and the stop timeout, which
  // are hclk flops. They still close the clamps at once, and only their
  // release waits for two dsp_clk edges.
  logic                           gate_rst_n;

  sfft_reset_sync u_reset_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .test_mode                    (test_mode),
    .sync_rst_n                   (gate_rst_n)
  );

  // ==========================================================================
  // Open level
  // ==========================================================================

  logic                           open_sync;

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b0)
  ) u_open_sync (
    .clk                          (clk),
    .rst_n                        (gate_rst_n),
    .d                            (open_request),
    .q                            (open_sync)
  );

  // On a stop the handshakes fall at one edge and the data clamps and the SW
  // reset request follow at the next, so the neighbor never sees a valid or
  // ready change between edges. On a start both open at the same edge, since
  // the SW reset synchronizer still holds every SW handshake low.
  //
  // With dsp_clk stopped a stop request waits here, until the sequencer's
  // timeout resets these flops. Nothing samples the handshakes then.
  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      hs_open   <= 1'b0;
      data_open <= 1'b0;
    end else begin
      hs_open   <= open_sync;
      data_open <= open_sync | hs_open;
    end
  end

endmodule
