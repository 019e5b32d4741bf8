// ----------------------------------------------------------------------------
// sfft_stream_in.sv  Input stream to fill writes
// ----------------------------------------------------------------------------

module sfft_stream_in
  import sfft_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Frame control, sampled at start
  input  logic                          start,
  input  logic                          profile,
  input  logic                          parity_inject,
  output logic                          busy,
  output logic                          done,

  // Stream port
  input  logic [BEAT_W-1:0]             stream_data,
  input  logic                          stream_valid,
  output logic                          stream_ready,

  // Fill writes, per bank
  output logic [BANKS-1:0]              wr_en,
  output logic [BANKS-1:0][ADDR_W-1:0]  wr_addr,
  output logic [BANKS-1:0][WORD_W-1:0]  wr_data
);

  logic                             profile_q;
  logic                             inject_q;
  logic [ADDR_W-1:0]                beat_count;
  logic                             accept;
  logic                             last_beat;

  logic [BEAT_W-1:0]                beat_q;
  logic [ADDR_W-1:0]                beat_index_q;
  logic                             beat_valid_q;
  logic                             beat_last_q;

  logic [BANKS-1:0][WORD_W-1:0]     lane_word;
  logic [1:0]                       rotation;
  logic [ADDR_W-1:0]                bank_addr;
  logic                             write_last_q;
  logic                             loaded_last_q;

  // ==========================================================================
  // Frame control
  // ==========================================================================

  assign accept    = stream_valid & stream_ready;
  assign last_beat = (beat_count == {~profile_q, 9'h1ff});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_ready <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      profile_q    <= 1'b0;
      inject_q     <= 1'b0;
      beat_count   <= '0;
    end else begin
      done <= loaded_last_q;

      if (start && !busy) begin
        stream_ready <= 1'b1;
        busy         <= 1'b1;
        profile_q    <= profile;
        inject_q     <= parity_inject;
        beat_count   <= '0;
      end else if (accept) begin
        beat_count <= beat_count + 1'b1;
        if (last_beat) begin
          stream_ready <= 1'b0;
        end
      end

      if (loaded_last_q) begin
        busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_last_q  <= 1'b0;
    end else begin
      beat_valid_q <= accept;
      beat_last_q  <= accept & last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_q       <= stream_data;
      beat_index_q <= beat_count;
    end
  end

  // ==========================================================================
  // Conversion and bank rotation
  // ==========================================================================

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    logic [WORD_W-1:0] packed_word;

    sfft_float_pack u_pack (
      .sample_re  (beat_q[32*lane +: 16]),
      .sample_im  (beat_q[32*lane+16 +: 16]),
      .word       (packed_word)
    );

    // Lane 0 parity is inverted on request to exercise the error path
    if (lane == 0) begin : g_inject
      assign lane_word[lane] = packed_word ^ {inject_q, 31'b0};
    end else begin : g_plain
      assign lane_word[lane] = packed_word;
    end
  end

  // The four natural addresses of a beat share one bank address and take
  // the banks in rotation, starting from the bank of lane 0.
  sfft_frame_addr u_frame_addr (
    .index     ({beat_index_q, 2'b00}),
    .profile   (profile_q),
    .reversed  (1'b0),
    .bank      (rotation),
    .addr      (bank_addr)
  );

  // ==========================================================================
  // Write outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en         <= '0;
      write_last_q  <= 1'b0;
      loaded_last_q <= 1'b0;
    end else begin
      wr_en         <= {BANKS{beat_valid_q}};
      write_last_q  <= beat_last_q;
      loaded_last_q <= write_last_q;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (beat_valid_q) begin
        wr_addr[bank] <= bank_addr;
        wr_data[bank] <= lane_word[2'(bank) - rotation];
      end
    end
  end

  start_while_busy: assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));

endmodule
