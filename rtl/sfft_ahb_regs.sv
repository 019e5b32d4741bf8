// ----------------------------------------------------------------------------
// sfft_ahb_regs.sv  AHB-Lite registers, command channel and status mirrors
// ----------------------------------------------------------------------------

module sfft_ahb_regs
  import sfft_pkg::*;
#(
  parameter int SNAP_W = 67
) (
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

  // Power sequencer
  output logic                    power_write,
  output logic                    power_write_on,
  input  logic                    power_on,
  input  logic [2:0]              power_state,
  input  logic                    fault_status,
  input  logic                    sw_powered,
  input  logic                    power_up,
  input  logic                    mirror_clear,

  // SW status, clamped
  input  logic                    sw_ready,
  output logic                    tw_loaded,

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
  input  logic [SNAP_W-1:0]       snap_data
);

  localparam logic [31:0] ID_VALUE = 32'h5F0F_1001;

  // Register word indices
  localparam logic [3:0] REG_ID     = 4'd0;
  localparam logic [3:0] REG_CTRL   = 4'd1;
  localparam logic [3:0] REG_SCALE  = 4'd2;
  localparam logic [3:0] REG_POWER  = 4'd3;
  localparam logic [3:0] REG_STATUS = 4'd4;
  localparam logic [3:0] REG_TWCTRL = 4'd5;
  localparam logic [3:0] REG_BIST   = 4'd6;
  localparam logic [3:0] REG_DONE   = 4'd7;
  localparam logic [3:0] REG_PARITY = 4'd8;
  localparam logic [3:0] REG_FRAME  = 4'd9;

  // SW access kinds
  localparam logic [1:0] SW_TWIDDLE = 2'd0;
  localparam logic [1:0] SW_TWCTRL  = 2'd1;
  localparam logic [1:0] SW_BIST    = 2'd2;

  // Command channel states
  localparam logic [1:0] CH_IDLE    = 2'd0;
  localparam logic [1:0] CH_REQ     = 2'd1;
  localparam logic [1:0] CH_RELEASE = 2'd2;

  localparam int WAIT_LIMIT    = 64;
  localparam int CHANNEL_LIMIT = 64;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic                           sw_ready_sync;
  logic                           cmd_ack_sync;
  logic                           snap_ack_sync;

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b0)
  ) u_sw_ready_sync (
    .clk                          (hclk),
    .rst_n                        (hresetn),
    .d                            (sw_ready),
    .q                            (sw_ready_sync)
  );

  // Acknowledges reset to 1, so that a handshake left open across hresetn
  // is seen to close before the next request
  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b1)
  ) u_cmd_ack_sync (
    .clk                          (hclk),
    .rst_n                        (hresetn),
    .d                            (cmd_ack),
    .q                            (cmd_ack_sync)
  );

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b1)
  ) u_snap_ack_sync (
    .clk                          (hclk),
    .rst_n                        (hresetn),
    .d                            (snap_ack),
    .q                            (snap_ack_sync)
  );

  // ==========================================================================
  // Registers and mirrors
  // ==========================================================================

  logic                           ctrl_enable;
  logic                           ctrl_profile;
  logic                           ctrl_parity_inject;
  logic [4:0]                     rx_scale;
  logic [4:0]                     tx_scale;

  logic [15:0]                    done_count;
  logic [15:0]                    parity_count;
  logic [15:0]                    frame_count;
  logic                           running;
  logic                           bist_busy;
  logic                           bist_done;
  logic                           bist_pass;
  logic [14:0]                    bist_fail;

  logic [1:0]                     channel_state;
  logic                           channel_idle;
  logic                           sw_link;
  logic                           cmd_failed;
  logic                           cmd_refused;
  logic                           config_write;
  logic                           config_dirty;
  logic                           config_pending;

  assign channel_idle = (channel_state == CH_IDLE);
  assign sw_link      = sw_powered & sw_ready_sync;

  // ==========================================================================
  // Address phase decode
  // ==========================================================================

  logic                           address_phase;
  logic                           word_access;
  logic                           register_page;
  logic                           twiddle_page;
  logic [3:0]                     address_index;
  logic                           read_legal;
  logic                           aon_write;
  logic                           sw_write;
  logic [1:0]                     address_kind;

  assign address_phase = hsel & htrans[1] & hready;
  assign word_access   = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign register_page = (haddr[13:6] == 8'd0);
  assign twiddle_page  = (haddr[13:12] == 2'b01);
  assign address_index = haddr[5:2];

  always_comb begin
    read_legal   = 1'b0;
    aon_write    = 1'b0;
    sw_write     = 1'b0;
    address_kind = SW_TWIDDLE;
    if (word_access && twiddle_page) begin
      sw_write = hwrite;
    end else if (word_access && register_page) begin
      case (address_index)
        REG_ID, REG_DONE, REG_PARITY, REG_FRAME: begin
          read_legal = ~hwrite;
        end
        REG_CTRL, REG_SCALE, REG_POWER, REG_STATUS: begin
          read_legal = ~hwrite;
          aon_write  = hwrite;
        end
        REG_TWCTRL: begin
          sw_write     = hwrite;
          address_kind = SW_TWCTRL;
        end
        REG_BIST: begin
          read_legal   = ~hwrite;
          sw_write     = hwrite;
          address_kind = SW_BIST;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // SW access rules
  // ==========================================================================

  // Table writes and BIST starts need an idle engine, the loaded flag does not.
  // A SW access right behind a power-down write is refused, because the
  // sequencer leaves ON only at the next edge.
  logic                           address_permitted;
  logic                           waiting_permitted;
  logic [1:0]                     access_kind;
  logic                           power_down_write;
  logic                           engine_idle;

  assign power_down_write  = power_write & ~power_write_on;
  assign engine_idle       = ~ctrl_enable & ~running;
  assign address_permitted = sw_link & ~cmd_failed & ~power_down_write & ((address_kind == SW_TWCTRL) | engine_idle);
  assign waiting_permitted = sw_link & ~cmd_failed & ((access_kind == SW_TWCTRL) | engine_idle);

  // ==========================================================================
  // Response
  // ==========================================================================

  logic                           read_phase;
  logic                           write_phase;
  logic                           sw_phase;
  logic                           waiting;
  logic [5:0]                     wait_count;
  logic [3:0]                     phase_index;
  logic [9:0]                     phase_address;
  logic                           channel_reserved;
  logic                           wait_abort;
  logic                           wait_done;
  logic                           sw_commit;
  logic                           sw_error;

  // A SW access behind a busy channel or an unsent configuration waits, and
  // leaves the wait with ERROR when SW drops out or the wait reaches
  // WAIT_LIMIT cycles
  assign channel_reserved = ~channel_idle | sw_phase | config_pending;
  assign wait_abort       = waiting & (~waiting_permitted | (wait_count == 6'(WAIT_LIMIT - 1)));
  assign wait_done        = waiting & ~wait_abort & channel_idle & ~config_dirty;
  assign sw_commit        = (sw_phase & hreadyout) | wait_done;
  assign sw_error         = wait_abort | (address_phase & sw_write & ~address_permitted);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      waiting   <= 1'b0;
    end else if (waiting) begin
      if (wait_abort) begin
        waiting   <= 1'b0;
        hresp     <= 1'b1;
      end else if (wait_done) begin
        waiting   <= 1'b0;
        hreadyout <= 1'b1;
      end
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else if (address_phase && !read_legal && !aon_write && !sw_write) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else if (address_phase && sw_write && !address_permitted) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else if (address_phase && sw_write && channel_reserved) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
      waiting   <= 1'b1;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      wait_count <= '0;
    end else if (waiting) begin
      wait_count <= wait_count + 6'd1;
    end else begin
      wait_count <= '0;
    end
  end

  // Data phase of an accepted transfer
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_phase  <= 1'b0;
      write_phase <= 1'b0;
      sw_phase    <= 1'b0;
    end else if (hreadyout && !waiting) begin
      read_phase  <= address_phase & read_legal;
      write_phase <= address_phase & aon_write;
      sw_phase    <= address_phase & sw_write & address_permitted & ~channel_reserved;
    end else begin
      read_phase  <= 1'b0;
      write_phase <= 1'b0;
      sw_phase    <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_index   <= REG_ID;
      phase_address <= '0;
      access_kind   <= SW_TWIDDLE;
    end else if (address_phase && hreadyout && !waiting) begin
      phase_index   <= address_index;
      phase_address <= haddr[11:2];
      access_kind   <= address_kind;
    end
  end

  // ==========================================================================
  // AON register writes
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable        <= 1'b0;
      ctrl_profile       <= 1'b0;
      ctrl_parity_inject <= 1'b0;
    end else if (write_phase && phase_index == REG_CTRL) begin
      ctrl_enable        <= hwdata[0];
      ctrl_profile       <= hwdata[1];
      ctrl_parity_inject <= hwdata[2];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rx_scale <= '0;
      tx_scale <= '0;
    end else if (write_phase && phase_index == REG_SCALE) begin
      rx_scale <= hwdata[4:0];
      tx_scale <= hwdata[12:8];
    end
  end

  assign power_write    = write_phase & (phase_index == REG_POWER);
  assign power_write_on = hwdata[0];

  // ==========================================================================
  // Command channel
  // ==========================================================================

  logic                           twiddle_launch;
  logic                           bist_launch;
  logic                           loaded_launch;
  logic                           config_launch;
  logic                           channel_from_bus;
  logic [5:0]                     channel_count;
  logic                           channel_abort;
  logic                           channel_answer;
  logic                           channel_refusal;

  assign twiddle_launch = sw_commit & (access_kind == SW_TWIDDLE);
  assign bist_launch    = sw_commit & (access_kind == SW_BIST) & hwdata[0];
  assign loaded_launch  = sw_commit & (access_kind == SW_TWCTRL) & hwdata[0];

  // Commands leave in bus order. A CTRL or SCALE write in its data phase
  // already holds back a SW access in its address phase, so that SW sees the
  // new configuration before the command that follows it on the bus.
  assign config_write   = write_phase & (phase_index == REG_CTRL || phase_index == REG_SCALE);
  assign config_pending = config_dirty | config_write;
  assign config_launch  = channel_idle & config_dirty & sw_link & ~sw_phase;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_dirty <= 1'b1;
    end else if (!sw_link || config_write) begin
      config_dirty <= 1'b1;
    end else if (config_launch) begin
      config_dirty <= 1'b0;
    end
  end

  // cmd_ok is stable while cmd_ack is high, so it is sampled directly once
  // the acknowledge has passed its synchronizer. Both are taken only while
  // SW is powered, because the status clamps close at the edge that leaves
  // ON and the synchronizer still shows the acknowledge for two cycles.
  assign channel_answer  = (channel_state == CH_REQ) & cmd_ack_sync & sw_powered;
  assign channel_refusal = channel_answer & ~cmd_ok & channel_from_bus;

  // SW ignores a request that is high when its reset ends, so a request
  // that got no acknowledge is withdrawn after CHANNEL_LIMIT cycles
  assign channel_abort = (channel_state == CH_REQ)
                       & ~channel_answer
                       & (~sw_link | (channel_count == 6'(CHANNEL_LIMIT - 1)));

  logic [1:0]                     channel_next;

  always_comb begin
    channel_next = channel_state;
    case (channel_state)
      CH_IDLE: begin
        if (twiddle_launch || bist_launch || loaded_launch || config_launch) begin
          channel_next = CH_REQ;
        end
      end
      CH_REQ: begin
        if (channel_answer || channel_abort) begin
          channel_next = CH_RELEASE;
        end
      end
      default: begin
        if (!cmd_ack_sync) begin
          channel_next = CH_IDLE;
        end
      end
    endcase
  end

  // cmd_req is a flop of its own, because it feeds a synchronizer in SW
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      channel_state <= CH_RELEASE;
      cmd_req       <= 1'b0;
    end else begin
      channel_state <= channel_next;
      cmd_req       <= (channel_next == CH_REQ);
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      channel_count <= '0;
    end else if (channel_state == CH_REQ) begin
      channel_count <= channel_count + 6'd1;
    end else begin
      channel_count <= '0;
    end
  end

  // Fields hold while the request is high
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cmd_type         <= CMD_TWIDDLE;
      cmd_addr         <= '0;
      cmd_data         <= '0;
      channel_from_bus <= 1'b0;
    end else if (twiddle_launch) begin
      cmd_type         <= CMD_TWIDDLE;
      cmd_addr         <= phase_address;
      cmd_data         <= hwdata;
      channel_from_bus <= 1'b1;
    end else if (bist_launch) begin
      cmd_type         <= CMD_BIST;
      cmd_addr         <= '0;
      cmd_data         <= hwdata;
      channel_from_bus <= 1'b1;
    end else if (loaded_launch) begin
      cmd_type         <= CMD_LOADED;
      cmd_addr         <= '0;
      cmd_data         <= hwdata;
      channel_from_bus <= 1'b1;
    end else if (config_launch) begin
      cmd_type         <= CMD_CONFIG;
      cmd_addr         <= '0;
      cmd_data         <= {19'd0, ctrl_parity_inject, tx_scale, rx_scale, ctrl_profile, ctrl_enable};
      channel_from_bus <= 1'b0;
    end
  end

  // A withdrawn or refused bus command is reported by ERROR on the next SW
  // access. Configuration is sent again by itself and does not count.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cmd_failed <= 1'b0;
    end else if (power_up) begin
      cmd_failed <= 1'b0;
    end else if ((channel_abort && channel_from_bus) || channel_refusal) begin
      cmd_failed <= 1'b1;
    end else if (sw_error) begin
      cmd_failed <= 1'b0;
    end
  end

  // Sticky refusal flag, cleared by writing 1 to its STATUS bit
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cmd_refused <= 1'b0;
    end else if (power_up) begin
      cmd_refused <= 1'b0;
    end else if (channel_refusal) begin
      cmd_refused <= 1'b1;
    end else if (write_phase && phase_index == REG_STATUS && hwdata[11]) begin
      cmd_refused <= 1'b0;
    end
  end

  // ==========================================================================
  // Loaded octant flag
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      tw_loaded <= 1'b0;
    end else if (power_up || bist_launch || fault_status) begin
      tw_loaded <= 1'b0;
    end else if (channel_answer && cmd_ok && cmd_type == CMD_LOADED) begin
      tw_loaded <= 1'b1;
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================

  // Copied only while SW is powered, as the command answer is
  logic                           snap_copy;

  assign snap_copy = snap_req & snap_ack_sync & sw_powered;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snap_req <= 1'b0;
    end else if (snap_copy) begin
      snap_req <= 1'b0;
    end else if (!snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      done_count   <= '0;
      parity_count <= '0;
      frame_count  <= '0;
      running      <= 1'b0;
      bist_busy    <= 1'b0;
      bist_done    <= 1'b0;
      bist_pass    <= 1'b0;
      bist_fail    <= '0;
    end else if (mirror_clear) begin
      done_count   <= '0;
      parity_count <= '0;
      frame_count  <= '0;
      running      <= 1'b0;
      bist_busy    <= 1'b0;
      bist_done    <= 1'b0;
      bist_pass    <= 1'b0;
      bist_fail    <= '0;
    end else if (snap_copy) begin
      done_count   <= snap_data[15:0];
      parity_count <= snap_data[31:16];
      frame_count  <= snap_data[47:32];
      running      <= snap_data[48];
      bist_busy    <= snap_data[49];
      bist_done    <= snap_data[50];
      bist_pass    <= snap_data[51];
      bist_fail    <= snap_data[66:52];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0]                    read_value;

  always_comb begin
    read_value = '0;
    case (phase_index)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        read_value[0] = ctrl_enable;
        read_value[1] = ctrl_profile;
        read_value[2] = ctrl_parity_inject;
      end
      REG_SCALE: begin
        read_value[4:0]  = rx_scale;
        read_value[12:8] = tx_scale;
      end
      REG_POWER: begin
        read_value[0] = power_on;
      end
      REG_STATUS: begin
        read_value[2:0] = power_state;
        read_value[3]   = sw_ready_sync;
        read_value[4]   = tw_loaded;
        read_value[5]   = fault_status;
        read_value[6]   = running;
        read_value[7]   = bist_busy;
        read_value[8]   = bist_done;
        read_value[9]   = bist_pass;
        read_value[10]  = ~channel_idle | (config_dirty & sw_link);
        read_value[11]  = cmd_refused;
      end
      REG_BIST: begin
        read_value[14:0] = bist_fail;
      end
      REG_DONE: begin
        read_value[15:0] = done_count;
      end
      REG_PARITY: begin
        read_value[15:0] = parity_count;
      end
      REG_FRAME: begin
        read_value[15:0] = frame_count;
      end
      default: begin
      end
    endcase
  end

  assign hrdata = read_phase ? read_value : '0;

endmodule
