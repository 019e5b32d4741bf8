// ----------------------------------------------------------------------------
// sfft_slot_ctrl.sv  Slot sequencing and buffer role rotation
// ----------------------------------------------------------------------------

module sfft_slot_ctrl
  import sfft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Configuration
  input  logic                    enable,
  input  logic                    profile,
  input  logic [4:0]              rx_scale,
  input  logic [4:0]              tx_scale,
  input  logic                    parity_inject,

  // Interlocks
  input  logic                    tw_loaded,
  input  logic                    bist_busy,
  output logic                    idle,
  output logic                    running,

  // Buffer roles
  output logic                    slot_transmit,
  output logic [1:0]              role_fill,
  output logic [1:0]              role_xform,
  output logic [1:0]              role_drain,

  // Fill
  output logic                    rx_samp_start,
  output logic                    tx_tone_start,
  output logic                    fill_profile,
  output logic                    fill_parity_inject,
  input  logic                    rx_samp_done,
  input  logic                    tx_tone_done,

  // Transform
  output logic                    xform_start,
  output logic                    xform_profile,
  output logic                    xform_inverse,
  input  logic                    xform_done,

  // Drain
  output logic                    rx_tone_start,
  output logic                    tx_samp_start,
  output logic                    drain_profile,
  output logic [4:0]              drain_scale,
  input  logic                    rx_tone_done,
  input  logic                    tx_samp_done,

  // Activity and events
  output logic                    rx_samp_active,
  output logic                    tx_tone_active,
  output logic                    rx_tone_active,
  output logic                    tx_samp_active,
  output logic                    xform_active,
  output logic                    frame_event,
  output logic                    done_event
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SLOT,
    STATE_GAP
  } state_t;

  state_t                         state;
  logic                           tw_loaded_sync;
  logic                           launch;
  logic                           slot_end;
  logic                           fill_finished;
  logic                           xform_finished;
  logic                           drain_finished;
  logic                           fill_done;
  logic                           drain_done;

  logic [2:0]                     buffer_filled;
  logic [2:0]                     buffer_transformed;
  logic [2:0]                     buffer_profile;
  logic [2:0]                     buffer_inverse;
  logic [2:0][4:0]                buffer_scale;
  logic                           xform_valid;
  logic                           drain_valid;

  // Buffer of a role. Roles never take the value 3.
  function automatic logic pick(input logic [2:0] flags, input logic [1:0] role);
    case (role)
      2'd1:    return flags[1];
      2'd2:    return flags[2];
      default: return flags[0];
    endcase
  endfunction

  function automatic logic [4:0] pick_scale(input logic [2:0][4:0] scales, input logic [1:0] role);
    case (role)
      2'd1:    return scales[1];
      2'd2:    return scales[2];
      default: return scales[0];
    endcase
  endfunction

  // ==========================================================================
  // Slot sequence
  // ==========================================================================

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b0)
  ) u_tw_loaded_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .d                            (tw_loaded),
    .q                            (tw_loaded_sync)
  );

  assign fill_done   = rx_samp_done | tx_tone_done;
  assign drain_done  = rx_tone_done | tx_samp_done;
  assign xform_valid = pick(buffer_filled, role_xform);
  assign drain_valid = pick(buffer_transformed, role_drain);

  // ENABLE is looked at only between slots
  assign launch   = (state != STATE_SLOT) & enable & tw_loaded_sync & ~bist_busy;
  assign slot_end = (state == STATE_SLOT) & fill_finished & xform_finished & drain_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (launch) begin
      state <= STATE_SLOT;
    end else if (slot_end) begin
      state <= STATE_GAP;
    end else if (state == STATE_GAP && !enable) begin
      state <= STATE_IDLE;
    end
  end

  assign idle    = (state == STATE_IDLE);
  assign running = ~idle;

  // Roles rotate fill -> transform -> drain -> fill. Leaving the slot
  // sequence puts them back where slot 0 expects them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_transmit <= 1'b0;
      role_fill     <= 2'd0;
      role_xform    <= 2'd2;
      role_drain    <= 2'd1;
    end else if (state == STATE_IDLE) begin
      slot_transmit <= 1'b0;
      role_fill     <= 2'd0;
      role_xform    <= 2'd2;
      role_drain    <= 2'd1;
    end else if (slot_end) begin
      slot_transmit <= ~slot_transmit;
      role_fill     <= role_drain;
      role_xform    <= role_fill;
      role_drain    <= role_xform;
    end
  end

  // ==========================================================================
  // Role completion
  // ==========================================================================

  // A role with no valid buffer is finished at launch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_finished  <= 1'b0;
      xform_finished <= 1'b0;
      drain_finished <= 1'b0;
    end else if (launch) begin
      fill_finished  <= 1'b0;
      xform_finished <= ~xform_valid;
      drain_finished <= ~drain_valid;
    end else begin
      fill_finished  <= fill_finished | fill_done;
      xform_finished <= xform_finished | xform_done;
      drain_finished <= drain_finished | drain_done;
    end
  end

  // Start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_samp_start <= 1'b0;
      tx_tone_start <= 1'b0;
      xform_start   <= 1'b0;
      rx_tone_start <= 1'b0;
      tx_samp_start <= 1'b0;
    end else begin
      rx_samp_start <= launch & ~slot_transmit;
      tx_tone_start <= launch & slot_transmit;
      xform_start   <= launch & xform_valid;
      rx_tone_start <= launch & ~slot_transmit & drain_valid;
      tx_samp_start <= launch & slot_transmit & drain_valid;
    end
  end

  // Activity, from start pulse to done pulse inclusive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_samp_active <= 1'b0;
      tx_tone_active <= 1'b0;
      rx_tone_active <= 1'b0;
      tx_samp_active <= 1'b0;
      xform_active   <= 1'b0;
    end else begin
      rx_samp_active <= (rx_samp_active & ~rx_samp_done) | (launch & ~slot_transmit);
      tx_tone_active <= (tx_tone_active & ~tx_tone_done) | (launch & slot_transmit);
      rx_tone_active <= (rx_tone_active & ~rx_tone_done) | (launch & ~slot_transmit & drain_valid);
      tx_samp_active <= (tx_samp_active & ~tx_samp_done) | (launch & slot_transmit & drain_valid);
      xform_active   <= (xform_active & ~xform_done) | (launch & xform_valid);
    end
  end

  // Events for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      done_event  <= 1'b0;
    end else begin
      frame_event <= fill_done & (state == STATE_SLOT);
      done_event  <= xform_done & (state == STATE_SLOT);
    end
  end

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  // Leaving the slot sequence discards every buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_filled      <= '0;
      buffer_transformed <= '0;
    end else if (state == STATE_IDLE) begin
      buffer_filled      <= '0;
      buffer_transformed <= '0;
    end else if (state == STATE_SLOT) begin
      if (fill_done) begin
        buffer_filled[role_fill] <= 1'b1;
      end
      if (xform_done) begin
        buffer_filled[role_xform]      <= 1'b0;
        buffer_transformed[role_xform] <= 1'b1;
      end
      if (drain_done) begin
        buffer_transformed[role_drain] <= 1'b0;
      end
    end
  end

  // Profile, direction and output scale follow a frame from its fill start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_profile     <= '0;
      buffer_inverse     <= '0;
      buffer_scale       <= '0;
      fill_parity_inject <= 1'b0;
    end else if (launch) begin
      buffer_profile[role_fill] <= profile;
      buffer_inverse[role_fill] <= slot_transmit;
      buffer_scale[role_fill]   <= slot_transmit ? tx_scale : rx_scale;
      fill_parity_inject        <= parity_inject;
    end
  end

  assign fill_profile  = pick(buffer_profile, role_fill);
  assign xform_profile = pick(buffer_profile, role_xform);
  assign xform_inverse = pick(buffer_inverse, role_xform);
  assign drain_profile = pick(buffer_profile, role_drain);
  assign drain_scale   = pick_scale(buffer_scale, role_drain);

endmodule
