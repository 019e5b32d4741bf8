// ----------------------------------------------------------------------------
// sfft_cmd_rx.sv  Command receiver, status snapshot and SW counters
// ----------------------------------------------------------------------------

module sfft_cmd_rx
  import sfft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Command channel
  input  logic                    cmd_req,
  input  logic [1:0]              cmd_type,
  input  logic [9:0]              cmd_addr,
  input  logic [31:0]             cmd_data,
  output logic                    cmd_ack,
  output logic                    cmd_ok,

  // Configuration
  output logic                    enable,
  output logic                    profile,
  output logic [4:0]              rx_scale,
  output logic [4:0]              tx_scale,
  output logic                    parity_inject,

  // Twiddle table writes
  output logic                    tw_wr_en,
  output logic [ADDR_W-1:0]       tw_wr_addr,
  output logic [WORD_W-1:0]       tw_wr_data,

  // Memory BIST
  output logic                    bist_start,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic                    bist_pass,
  input  logic [14:0]             bist_fail,

  // Slot controller
  input  logic                    slot_idle,
  input  logic                    running,
  input  logic                    frame_event,
  input  logic                    done_event,
  input  logic [2:0]              parity_errors,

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

  // ==========================================================================
  // Command channel
  // ==========================================================================

  // A request that is already high when reset ends belongs to a transfer
  // that the AON side has closed or will close with ERROR. The synchronizer
  // therefore resets to 1, and no command runs until the request was seen low.
  logic                           cmd_req_sync;
  logic                           cmd_armed;
  logic                           cmd_execute;
  logic                           bist_active;
  logic                           engine_free;
  logic                           cmd_allowed;

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b1)
  ) u_cmd_req_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .d                            (cmd_req),
    .q                            (cmd_req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_armed <= 1'b0;
    end else if (!cmd_req_sync) begin
      cmd_armed <= 1'b1;
    end
  end

  assign cmd_execute = cmd_req_sync & cmd_armed & ~cmd_ack;

  // Four-phase acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else if (cmd_execute) begin
      cmd_ack <= 1'b1;
    end else if (!cmd_req_sync) begin
      cmd_ack <= 1'b0;
    end
  end

  // Refusal rules
  assign bist_active = bist_busy | bist_start;
  assign engine_free = slot_idle & ~enable & ~bist_active;

  always_comb begin
    case (cmd_type)
      CMD_TWIDDLE: cmd_allowed = engine_free;
      CMD_BIST:    cmd_allowed = engine_free;
      CMD_LOADED:  cmd_allowed = ~bist_active;
      default:     cmd_allowed = 1'b1;
    endcase
  end

  // A refused command is acknowledged with cmd_ok low and has no effect.
  // cmd_ok is only meaningful while cmd_ack is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ok <= 1'b0;
    end else if (cmd_execute) begin
      cmd_ok <= cmd_allowed;
    end else if (!cmd_req_sync) begin
      cmd_ok <= 1'b0;
    end
  end

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      profile       <= 1'b0;
      rx_scale      <= '0;
      tx_scale      <= '0;
      parity_inject <= 1'b0;
    end else if (cmd_execute && cmd_type == CMD_CONFIG) begin
      enable        <= cmd_data[0];
      profile       <= cmd_data[1];
      rx_scale      <= cmd_data[6:2];
      tx_scale      <= cmd_data[11:7];
      parity_inject <= cmd_data[12];
    end
  end

  // Twiddle write, broadcast to the three tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_wr_en <= 1'b0;
    end else begin
      tw_wr_en <= cmd_execute & cmd_allowed & (cmd_type == CMD_TWIDDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_execute) begin
      tw_wr_addr <= cmd_addr;
      tw_wr_data <= cmd_data;
    end
  end

  // BIST start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= cmd_execute & cmd_allowed & (cmd_type == CMD_BIST);
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [15:0]                    done_count;
  logic [15:0]                    parity_count;
  logic [15:0]                    frame_count;
  logic [16:0]                    parity_sum;

  assign parity_sum = {1'b0, parity_count} + {14'd0, parity_errors};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
    end else if (done_event) begin
      done_count <= done_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_event) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Parity errors saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_count <= '0;
    end else if (parity_sum[16]) begin
      parity_count <= 16'hFFFF;
    end else begin
      parity_count <= parity_sum[15:0];
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  logic                           snap_req_sync;
  logic                           snap_capture;

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b0)
  ) u_snap_req_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .d                            (snap_req),
    .q                            (snap_req_sync)
  );

  assign snap_capture = snap_req_sync & ~snap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_capture) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // The holding register has no reset, so that a SW reset cannot change it
  // while AON copies it. AON's synchronizer still shows the acknowledge for
  // up to two hclk cycles after the reset.
  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_done_count   <= done_count;
      snap_parity_count <= parity_count;
      snap_frame_count  <= frame_count;
      snap_running      <= running;
      snap_bist_busy    <= bist_busy;
      snap_bist_done    <= bist_done;
      snap_bist_pass    <= bist_pass;
      snap_bist_fail    <= bist_fail;
    end
  end

endmodule
