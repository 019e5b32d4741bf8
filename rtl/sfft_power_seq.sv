// ----------------------------------------------------------------------------
// sfft_power_seq.sv  SW power sequencer and supply fault flop
// ----------------------------------------------------------------------------

module sfft_power_seq (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // Load switch
  input  logic                    pwr_good,
  output logic                    pwr_req,

  // POWER register
  input  logic                    power_write,
  input  logic                    power_write_on,
  output logic                    power_on,
  output logic [2:0]              power_state,
  output logic                    fault_status,

  // Stream gate
  input  logic                    data_open,
  output logic                    seq_open,

  // Clamps and SW reset
  output logic                    fault,
  output logic                    forced_close,

  // Register block
  output logic                    sw_powered,
  output logic                    power_up,
  output logic                    mirror_clear
);

  localparam logic [2:0] ST_OFF      = 3'd0;
  localparam logic [2:0] ST_WAIT_OFF = 3'd1;
  localparam logic [2:0] ST_UP       = 3'd2;
  localparam logic [2:0] ST_ON       = 3'd3;
  localparam logic [2:0] ST_DOWN     = 3'd4;
  localparam logic [2:0] ST_FAULT    = 3'd5;

  localparam int STOP_TIMEOUT = 64;

  logic [2:0]                     state;
  logic [2:0]                     state_next;
  logic                           pwr_good_sync;
  logic                           fault_sync;
  logic                           data_open_sync;
  logic                           armed;
  logic                           fault_set_n;
  logic                           supply_ok;
  logic                           restart;
  logic                           pwr_req_held;
  logic [5:0]                     stop_count;
  logic                           stop_waiting;
  logic                           fault_entry;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // pwr_good and the gate's state reset to 1, so that a rail or clamp left
  // up across hresetn is never taken as down before it has been sampled
  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b1)
  ) u_pwr_good_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .d                            (pwr_good),
    .q                            (pwr_good_sync)
  );

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b1)
  ) u_data_open_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .d                            (data_open),
    .q                            (data_open_sync)
  );

  sfft_sync #(
    .WIDTH                        (1),
    .RESET_VALUE                  (1'b0)
  ) u_fault_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .d                            (fault),
    .q                            (fault_sync)
  );

  // ==========================================================================
  // Supply fault flop
  // ==========================================================================

  // Raw pwr_good clears supply_ok through its asynchronous reset, so that a
  // fall shorter than an hclk period still closes the clamps and holds SW in
  // reset. armed is a single flop, so this reset cannot glitch while pwr_good
  // is high, and a release meets D equal to Q. The flop takes hresetn as
  // data, because the library has no flop with both set and clear.
  assign fault_set_n = ~(~pwr_good & armed & ~test_mode);
  assign restart     = (state == ST_OFF) & power_on;

  always_ff @(posedge clk or negedge fault_set_n) begin
    if (!fault_set_n) begin
      supply_ok <= 1'b0;
    end else begin
      supply_ok <= supply_ok | restart | ~rst_n;
    end
  end

  assign fault = ~supply_ok;

  // ==========================================================================
  // Stop timeout
  // ==========================================================================

  // A stop that the gate has not confirmed within STOP_TIMEOUT hclk cycles
  // means that dsp_clk is stopped. The clamps then close without a dsp_clk
  // edge, which is harmless because no edge samples the handshakes.
  assign stop_waiting = ~seq_open & data_open_sync & ~forced_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_count <= '0;
    end else if (stop_waiting) begin
      stop_count <= stop_count + 6'd1;
    end else begin
      stop_count <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_close <= 1'b0;
    end else if (restart) begin
      forced_close <= 1'b0;
    end else if (stop_waiting && stop_count == 6'(STOP_TIMEOUT - 1)) begin
      forced_close <= 1'b1;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      ST_OFF: begin
        if (power_on) begin
          state_next = ST_UP;
        end
      end
      ST_WAIT_OFF: begin
        if (!pwr_good_sync) begin
          state_next = ST_OFF;
        end
      end
      // The fault synchronizer still shows the cleared fault for two
      // cycles, so ON waits for it to fall before the fault flop is armed
      ST_UP: begin
        if (!power_on) begin
          state_next = ST_DOWN;
        end else if (pwr_good_sync && !fault_sync) begin
          state_next = ST_ON;
        end
      end
      ST_ON: begin
        if (fault_sync) begin
          state_next = ST_FAULT;
        end else if (!power_on) begin
          state_next = ST_DOWN;
        end
      end
      ST_DOWN: begin
        if (fault_sync) begin
          state_next = ST_FAULT;
        end else if (!data_open_sync || forced_close) begin
          state_next = ST_WAIT_OFF;
        end
      end
      ST_FAULT: begin
        if (!pwr_good_sync) begin
          state_next = ST_OFF;
        end
      end
      default: begin
        state_next = ST_WAIT_OFF;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_WAIT_OFF;
      pwr_req_held <= 1'b0;
      seq_open     <= 1'b0;
      armed        <= 1'b0;
      power_up     <= 1'b0;
      mirror_clear <= 1'b0;
    end else begin
      state        <= state_next;
      pwr_req_held <= (state_next == ST_UP) | (state_next == ST_ON) | (state_next == ST_DOWN);
      seq_open     <= (state_next == ST_ON);
      armed        <= (state_next == ST_ON) | (state_next == ST_DOWN);
      power_up     <= (state == ST_UP) & (state_next == ST_ON);
      mirror_clear <= (state == ST_OFF) & (state_next == ST_UP);
    end
  end

  // ==========================================================================
  // POWER register and status
  // ==========================================================================

  // Entering FAULT clears ON, so that only a new power-up request leaves it
  assign fault_entry = (state != ST_FAULT) & (state_next == ST_FAULT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_on <= 1'b0;
    end else if (fault_entry) begin
      power_on <= 1'b0;
    end else if (power_write) begin
      power_on <= power_write_on;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_status <= 1'b0;
    end else if (fault_entry) begin
      fault_status <= 1'b1;
    end else if (restart) begin
      fault_status <= 1'b0;
    end
  end

  assign power_state = state;
  assign sw_powered  = (state == ST_ON) & data_open_sync & pwr_good_sync & ~fault_sync;

  // Scan holds the load switch on
  assign pwr_req = test_mode | (pwr_req_held & ~fault);

endmodule
