// ----------------------------------------------------------------------------
// sfft_mbist.sv  March C- controller for all fifteen macros
// ----------------------------------------------------------------------------

module sfft_mbist
  import sfft_pkg::*;
#(
  parameter int MACROS = 15
)
(
  input  logic               clk,
  input  logic               rst_n,

  // Command and status
  input  logic               start,
  output logic               busy,
  output logic               done,
  output logic               pass,
  output logic [MACROS-1:0]  fail_map,

  // Sticky compare results, one per macro
  input  logic [MACROS-1:0]  macro_fail,

  // Broadcast march control
  output logic               bist_en,
  output logic               bist_guard,
  output logic               bist_read,
  output logic               bist_write,
  output logic [ADDR_W-1:0]  bist_addr,
  output logic               bist_data_invert,
  output logic               bist_compare,
  output logic               bist_expect_invert,
  output logic               bist_clear
);

  localparam logic [ADDR_W-1:0] LAST_ADDR = '1;

  // March C-, 10N cycles, each access in its own cycle so that the
  // single-port tables keep step with the banks (read on A, write on B):
  //   0 up (w0)  1 up (r0,w1)  2 up (r1,w0)  3 down (r0,w1)  4 down (r1,w0)  5 up (r0)
  // Data 1 is the inverted background, and odd addresses invert it again.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_LEAVE
  } state_t;

  state_t             state;
  logic               enable_request;
  logic               enable_stage;
  logic [2:0]         element;
  logic               second_access;
  logic [ADDR_W-1:0]  address;
  logic [1:0]         drain_count;
  logic               has_read;
  logic               has_write;
  logic               read_polarity;
  logic               write_polarity;
  logic               descending;
  logic               access_is_read;
  logic               address_done;
  logic               element_done;
  logic               march_done;
  logic               next_descending;
  logic               read_polarity_q;
  logic               read_issue_q;
  logic               expect_invert_q;

  // ==========================================================================
  // BIST_EN sequencing
  // ==========================================================================

  // The macros allow no access in the cycle before and the cycle after a
  // change of BIST_EN. rst_n clears enable_request and the march enables at
  // once, but bist_en follows enable_request through two flops without an
  // asynchronous reset, so a reset in mid-run drops BIST_MEN first and
  // BIST_EN two edges later, with a whole cycle between them even when the
  // reset lands just before an edge. bist_guard holds the functional MEN low
  // over the same window, also after the reset has ended. These three flops
  // are clean from the third edge of a reset.
  always_ff @(posedge clk) begin
    enable_stage <= enable_request;
    bist_en      <= enable_stage;
    bist_guard   <= enable_request | enable_stage | bist_en;
  end

  // ==========================================================================
  // March sequencer
  // ==========================================================================

  // Element decode
  assign has_read       = (element != 3'd0);
  assign has_write      = (element != LAST_ELEMENT);
  assign read_polarity  = (element == 3'd2) || (element == 3'd4);
  assign write_polarity = (element == 3'd1) || (element == 3'd3);
  assign descending     = (element == 3'd3) || (element == 3'd4);

  // Step decode
  assign access_is_read  = has_read && !second_access;
  assign address_done    = !(has_read && has_write) || second_access;
  assign element_done    = address_done && (descending ? (address == '0) : (address == LAST_ADDR));
  assign march_done      = element_done && (element == LAST_ELEMENT);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      enable_request <= 1'b0;
      element        <= '0;
      second_access  <= 1'b0;
      address        <= '0;
      drain_count    <= '0;
      busy           <= 1'b0;
      done           <= 1'b0;
      pass           <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state          <= STATE_ENTER;
            enable_request <= 1'b1;
            busy           <= 1'b1;
            done           <= 1'b0;
            pass           <= 1'b0;
          end
        end

        // March starts once BIST_EN has been high for one edge
        STATE_ENTER: begin
          element       <= '0;
          second_access <= 1'b0;
          address       <= '0;
          if (bist_en) begin
            state <= STATE_MARCH;
          end
        end

        STATE_MARCH: begin
          if (march_done) begin
            state       <= STATE_DRAIN;
            drain_count <= '0;
          end else if (element_done) begin
            element       <= element + 3'd1;
            second_access <= 1'b0;
            address       <= next_descending ? LAST_ADDR : '0;
          end else if (address_done) begin
            second_access <= 1'b0;
            address       <= descending ? (address - 1'b1) : (address + 1'b1);
          end else begin
            second_access <= 1'b1;
          end
        end

        // Last compare lands three edges after the last read
        STATE_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state          <= STATE_LEAVE;
            enable_request <= 1'b0;
          end
        end

        STATE_LEAVE: begin
          if (!enable_stage && !bist_en && !bist_guard) begin
            state <= STATE_IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
            pass  <= (macro_fail == '0);
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Broadcast control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read          <= 1'b0;
      bist_write         <= 1'b0;
      bist_addr          <= '0;
      bist_data_invert   <= 1'b0;
      read_polarity_q    <= 1'b0;
      read_issue_q       <= 1'b0;
      expect_invert_q    <= 1'b0;
      bist_compare       <= 1'b0;
      bist_expect_invert <= 1'b0;
      bist_clear         <= 1'b0;
    end else begin
      bist_read          <= (state == STATE_MARCH) && access_is_read;
      bist_write         <= (state == STATE_MARCH) && !access_is_read;
      bist_addr          <= address;
      bist_data_invert   <= write_polarity ^ address[0];
      read_polarity_q    <= read_polarity ^ address[0];
      read_issue_q       <= bist_read;
      expect_invert_q    <= read_polarity_q;
      bist_compare       <= read_issue_q;
      bist_expect_invert <= expect_invert_q;
      bist_clear         <= (state == STATE_IDLE) && start;
    end
  end

  // Fail map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= '0;
    end else begin
      fail_map <= macro_fail;
    end
  end

endmodule
