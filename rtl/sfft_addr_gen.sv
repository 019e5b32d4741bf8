// ----------------------------------------------------------------------------
// sfft_addr_gen.sv  Transform read addresses, lanes and twiddle indices
// ----------------------------------------------------------------------------

module sfft_addr_gen
  import sfft_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Command
  input  logic                    start,
  input  logic                    profile,
  input  logic                    inverse,

  // Bank reads
  output logic [3:0]              rd_en,
  output logic [3:0][9:0]         rd_addr,
  output logic [3:0][1:0]         rd_lane,
  output logic [3:0]              rd_hold,
  output logic [3:0]              rd_dup,
  output logic [3:0]              rd_pack,

  // Operation
  output logic                    op_valid,
  output logic [1:0]              op_mode,
  output logic                    op_inverse,

  // Twiddle indices, multipliers 1 to 3
  output logic [2:0][12:0]        tw_u,
  output logic [2:0]              tw_en,

  // Status
  output logic                    busy,
  output logic                    done
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_RUN     = 2'd1;
  localparam logic [1:0] STATE_GAP     = 2'd2;
  localparam logic [1:0] STATE_FINISH  = 2'd3;

  localparam logic [1:0] SEGMENT_LOW   = 2'd0;
  localparam logic [1:0] SEGMENT_HIGH  = 2'd1;
  localparam logic [1:0] SEGMENT_TOP   = 2'd2;
  localparam logic [1:0] SEGMENT_CHAIN = 2'd3;

  localparam logic [1:0] STEP_PREFIX   = 2'd0;
  localparam logic [1:0] STEP_COMBO    = 2'd1;
  localparam logic [1:0] STEP_SUFFIX   = 2'd2;
  localparam logic [1:0] STEP_FINAL    = 2'd3;

  localparam logic [3:0] GAP_LAST      = 4'd11;
  localparam logic [3:0] TAIL_LAST     = 4'd13;

  // ==========================================================================
  // Sequencer (stage 0)
  // ==========================================================================

  logic [1:0]  state_q;
  logic        busy_q;
  logic        profile_q;
  logic        inverse_q;
  logic [2:0]  pass_q;
  logic [3:0]  gap_q;
  logic [9:0]  count_q;
  logic [1:0]  segment_q;
  logic [6:0]  q_q;
  logic        b_q;
  logic [1:0]  d_q;
  logic [1:0]  step_q;
  logic        level_q;
  logic [1:0]  j_q;
  logic        odd_q;
  logic [3:0]  tail_q;
  logic        done_q;

  // Pass kind
  logic        split_pass;
  logic [2:0]  radix_index;
  logic        radix2_pass;
  logic [2:0]  shift;
  logic        case_fft2048;
  logic        case_ifft2048;

  assign split_pass    = inverse_q ? (pass_q == 3'd0) : (pass_q == 3'd6);
  assign radix_index   = inverse_q ? (pass_q - 3'd1) : pass_q;
  assign radix2_pass   = profile_q && (radix_index == 3'd0) && !split_pass;
  assign shift         = 3'd5 - radix_index;
  assign case_fft2048  = profile_q && !inverse_q;
  assign case_ifft2048 = profile_q && inverse_q;

  // Counter limits
  logic        count_end;
  logic [1:0]  d_last;
  logic [6:0]  q_last;
  logic        d_end;
  logic        q_end;
  logic        top_end;
  logic        combo_end;
  logic        pass_end;

  assign count_end = profile_q ? (count_q == 10'd511) : (count_q == 10'd1023);
  assign d_last    = (case_fft2048 && segment_q == SEGMENT_LOW) ? 2'd1 : 2'd3;
  assign d_end     = d_q == d_last;
  assign top_end   = d_q == 2'd3;

  always_comb begin
    q_last = 7'd0;
    if (segment_q == SEGMENT_LOW) begin
      q_last = case_ifft2048 ? 7'd15 : 7'd127;
    end
    else if (segment_q == SEGMENT_HIGH) begin
      q_last = case_ifft2048 ? 7'd0 : 7'd7;
    end
    else if (!level_q) begin
      q_last = case_ifft2048 ? 7'd63 : 7'd31;
    end
    else begin
      q_last = case_ifft2048 ? 7'd3 : 7'd1;
    end
  end

  assign q_end     = q_q == q_last;
  assign combo_end = odd_q && (j_q == 2'd2) && q_end;

  always_comb begin
    if (split_pass) begin
      pass_end = (segment_q == SEGMENT_CHAIN) && (step_q == STEP_FINAL);
    end
    else begin
      pass_end = count_end;
    end
  end

  // State and pass counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= STATE_IDLE;
      busy_q    <= 1'b0;
      profile_q <= 1'b0;
      inverse_q <= 1'b0;
      pass_q    <= 3'd0;
      gap_q     <= 4'd0;
    end
    else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q   <= STATE_RUN;
            busy_q    <= 1'b1;
            profile_q <= profile;
            inverse_q <= inverse;
            pass_q    <= 3'd0;
          end
        end
        STATE_RUN: begin
          if (pass_end) begin
            pass_q <= pass_q + 3'd1;
            gap_q  <= 4'd0;
            if (pass_q == 3'd6) begin
              state_q <= STATE_FINISH;
            end
            else begin
              state_q <= STATE_GAP;
            end
          end
        end
        STATE_GAP: begin
          gap_q <= gap_q + 4'd1;
          if (gap_q == GAP_LAST) begin
            state_q <= STATE_RUN;
          end
        end
        default: begin
          if (tail_q == TAIL_LAST) begin
            state_q <= STATE_IDLE;
            busy_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Radix cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 10'd0;
    end
    else if (state_q == STATE_RUN && !split_pass) begin
      if (count_end) begin
        count_q <= 10'd0;
      end
      else begin
        count_q <= count_q + 10'd1;
      end
    end
  end

  // Split segment counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_q <= SEGMENT_LOW;
      q_q       <= 7'd0;
      b_q       <= 1'b0;
      d_q       <= 2'd1;
      step_q    <= STEP_PREFIX;
      level_q   <= 1'b0;
      j_q       <= 2'd0;
      odd_q     <= 1'b0;
    end
    else if (state_q == STATE_RUN && split_pass) begin
      case (segment_q)
        SEGMENT_LOW, SEGMENT_HIGH: begin
          if (!d_end) begin
            d_q <= d_q + 2'd1;
          end
          else begin
            d_q <= 2'd1;
            b_q <= !b_q;
            if (b_q) begin
              if (q_end) begin
                q_q <= 7'd0;
                if (segment_q == SEGMENT_LOW) begin
                  segment_q <= SEGMENT_HIGH;
                end
                else if (case_ifft2048) begin
                  segment_q <= SEGMENT_CHAIN;
                end
                else begin
                  segment_q <= SEGMENT_TOP;
                end
              end
              else begin
                q_q <= q_q + 7'd1;
              end
            end
          end
        end
        SEGMENT_TOP: begin
          if (top_end) begin
            d_q       <= 2'd1;
            segment_q <= SEGMENT_CHAIN;
          end
          else begin
            d_q <= d_q + 2'd1;
          end
        end
        default: begin
          case (step_q)
            STEP_PREFIX: begin
              step_q <= STEP_COMBO;
            end
            STEP_COMBO: begin
              odd_q <= !odd_q;
              if (odd_q) begin
                if (j_q == 2'd2) begin
                  j_q <= 2'd0;
                  if (q_end) begin
                    q_q     <= 7'd0;
                    level_q <= !level_q;
                  end
                  else begin
                    q_q <= q_q + 7'd1;
                  end
                end
                else begin
                  j_q <= j_q + 2'd1;
                end
              end
              if (combo_end && level_q) begin
                step_q <= case_ifft2048 ? STEP_SUFFIX : STEP_FINAL;
              end
            end
            STEP_SUFFIX: begin
              step_q <= STEP_FINAL;
            end
            default: begin
              step_q    <= STEP_PREFIX;
              segment_q <= SEGMENT_LOW;
            end
          endcase
        end
      endcase
    end
  end

  // ==========================================================================
  // Lane indices (stage 1)
  // ==========================================================================

  logic [11:0] points;
  logic [11:0] half;

  // 4096 wraps to 0 in twelve bits, which still gives M - k
  assign points = profile_q ? 12'd2048 : 12'd0;
  assign half   = profile_q ? 12'd1024 : 12'd2048;

  // Pair index of the direct segments and chain combinations
  logic        chain_parity;
  logic        use_odd_list;
  logic        pair_b;
  logic [1:0]  pair_d;
  logic [10:0] digits;
  logic [2:0]  pair_shift;
  logic [11:0] pair_first;
  logic [11:0] pair_flip;
  logic [11:0] top_unit;
  logic [11:0] set_first;
  logic [11:0] set_second;
  logic        set_first_valid;
  logic        set_second_valid;

  assign chain_parity = q_q[0] ^ q_q[2] ^ q_q[4] ^ q_q[6];
  assign use_odd_list = odd_q ^ chain_parity;

  // Combinations (b, d): odd list (0,1) (0,3) (1,2), even list (0,2) (1,1) (1,3)
  always_comb begin
    pair_b = b_q;
    pair_d = d_q;
    if (segment_q == SEGMENT_CHAIN) begin
      pair_b = (j_q != 2'd0) && !(use_odd_list && j_q == 2'd1);
      if (j_q == 2'd0) begin
        pair_d = use_odd_list ? 2'd1 : 2'd2;
      end
      else if (j_q == 2'd1) begin
        pair_d = use_odd_list ? 2'd3 : 2'd1;
      end
      else begin
        pair_d = use_odd_list ? 2'd2 : 2'd3;
      end
    end
  end

  // Digit position of d for each segment and transform
  always_comb begin
    pair_shift = 3'd0;
    case (segment_q)
      SEGMENT_LOW:  pair_shift = case_ifft2048 ? 3'd2 : 3'd0;
      SEGMENT_HIGH: pair_shift = case_ifft2048 ? 3'd6 : (case_fft2048 ? 3'd3 : 3'd4);
      default: begin
        if (!level_q) begin
          pair_shift = case_ifft2048 ? 3'd0 : (case_fft2048 ? 3'd1 : 3'd2);
        end
        else begin
          pair_shift = case_ifft2048 ? 3'd4 : (case_fft2048 ? 3'd5 : 3'd6);
        end
      end
    endcase
  end

  assign digits    = {q_q, 1'b0, pair_b, pair_d};
  assign pair_flip = 12'd8 << pair_shift;

  // The 2048-point FFT's low segment takes odd k = 8q + 2b + 1, flip bit 2
  always_comb begin
    if (case_fft2048 && segment_q == SEGMENT_LOW) begin
      pair_first = {2'b00, q_q, 1'b0, b_q, 1'b1};
    end
    else begin
      pair_first = 12'(digits) << pair_shift;
    end
  end

  assign top_unit = case_fft2048 ? 12'd128 : 12'd256;

  // Hold set or pair of this cycle
  always_comb begin
    set_first        = pair_first;
    set_second       = pair_first | (case_fft2048 && segment_q == SEGMENT_LOW ? 12'd4 : pair_flip);
    set_first_valid  = 1'b1;
    set_second_valid = 1'b1;
    if (segment_q == SEGMENT_TOP) begin
      case (d_q)
        2'd1: begin
          set_first  = top_unit;
          set_second = 12'(3 * top_unit);
        end
        2'd2: begin
          set_first  = 12'(5 * top_unit);
          set_second = 12'(7 * top_unit);
        end
        default: begin
          set_first  = 12'(2 * top_unit);
          set_second = 12'(6 * top_unit);
        end
      endcase
    end
    else if (segment_q == SEGMENT_CHAIN) begin
      case (step_q)
        STEP_PREFIX: begin
          set_first        = case_ifft2048 ? 12'd256 : (case_fft2048 ? 12'd512 : 12'd1024);
          set_second       = 12'd768;
          set_second_valid = case_ifft2048;
        end
        STEP_SUFFIX: begin
          set_first        = 12'd512;
          set_second_valid = 1'b0;
        end
        STEP_FINAL: begin
          set_first_valid  = 1'b0;
          set_second_valid = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // Stage 1 registers
  logic             valid1_q;
  logic             last1_q;
  logic [1:0]       mode1_q;
  logic             map1_q;
  logic [3:0]       lane_valid1_q;
  logic [3:0][11:0] lane_index1_q;
  logic [3:0]       lane_hold1_q;
  logic [3:0]       lane_dup1_q;
  logic             lane_pack1_q;
  logic [2:0]       tw_en1_q;
  logic [11:0]      tw_first1_q;
  logic [11:0]      tw_third1_q;
  logic             tw_radix4_1_q;
  logic [11:0]      previous_first_q;
  logic [11:0]      previous_second_q;
  logic             previous_first_valid_q;
  logic             previous_second_valid_q;

  // Radix lanes: the lane number is inserted as base-4 digit at shift
  logic [3:0][11:0] radix_lane_index;
  logic [11:0]      radix_low_mask;
  logic [11:0]      radix_base;
  logic [11:0]      radix_offset;
  logic [11:0]      radix_angle;

  assign radix_low_mask = (12'd1 << {shift, 1'b0}) - 12'd1;
  assign radix_offset   = {2'b00, count_q} & radix_low_mask;
  assign radix_base     = (({2'b00, count_q} & ~radix_low_mask) << 2) | radix_offset;
  assign radix_angle    = radix_offset << (4'd11 - {shift, 1'b0});

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      radix_lane_index[lane] = radix_base | (12'(lane) << {shift, 1'b0});
    end
  end

  logic chain_step;
  logic direct_step;

  assign chain_step  = split_pass && segment_q == SEGMENT_CHAIN;
  assign direct_step = split_pass && segment_q != SEGMENT_CHAIN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q                <= 1'b0;
      last1_q                 <= 1'b0;
      mode1_q                 <= MODE_R4;
      map1_q                  <= 1'b0;
      lane_valid1_q           <= 4'd0;
      lane_hold1_q            <= 4'd0;
      lane_dup1_q             <= 4'd0;
      lane_pack1_q            <= 1'b0;
      tw_en1_q                <= 3'd0;
      tw_radix4_1_q           <= 1'b0;
      previous_first_valid_q  <= 1'b0;
      previous_second_valid_q <= 1'b0;
    end
    else begin
      valid1_q      <= state_q == STATE_RUN;
      last1_q       <= state_q == STATE_RUN && pass_end && pass_q == 3'd6;
      map1_q        <= split_pass && !inverse_q;
      lane_hold1_q  <= 4'd0;
      lane_dup1_q   <= 4'd0;
      lane_pack1_q  <= 1'b0;
      tw_radix4_1_q <= 1'b0;
      if (state_q != STATE_RUN) begin
        lane_valid1_q <= 4'd0;
        tw_en1_q      <= 3'd0;
      end
      else if (split_pass) begin
        mode1_q <= MODE_SPLIT;
        if (direct_step) begin
          lane_valid1_q <= 4'b1111;
          tw_en1_q      <= 3'b101;
        end
        else begin
          previous_first_valid_q  <= set_first_valid;
          previous_second_valid_q <= set_second_valid;
          if (step_q == STEP_PREFIX) begin
            lane_valid1_q <= {set_second_valid, 1'b1, set_first_valid, 1'b1};
            lane_dup1_q   <= 4'b0101;
            lane_pack1_q  <= 1'b1;
            tw_en1_q      <= 3'b101;
          end
          else begin
            lane_valid1_q <= {set_second_valid, previous_second_valid_q, set_first_valid, previous_first_valid_q};
            tw_en1_q      <= {previous_second_valid_q, 1'b0, previous_first_valid_q};
          end
          lane_hold1_q <= 4'b1010;
        end
      end
      else if (radix2_pass) begin
        mode1_q       <= MODE_R2;
        lane_valid1_q <= 4'b1111;
        tw_en1_q      <= 3'b101;
      end
      else begin
        mode1_q       <= MODE_R4;
        lane_valid1_q <= 4'b1111;
        tw_en1_q      <= 3'b111;
        tw_radix4_1_q <= 1'b1;
      end
    end
  end

  // Stage 1 indices and twiddle bases; datapath registers without reset
  always_ff @(posedge clk) begin
    if (split_pass) begin
      if (chain_step) begin
        previous_first_q  <= set_first;
        previous_second_q <= set_second;
        lane_index1_q[1]  <= points - set_first;
        lane_index1_q[3]  <= points - set_second;
        if (step_q == STEP_PREFIX) begin
          lane_index1_q[0] <= 12'd0;
          lane_index1_q[2] <= half;
          tw_first1_q      <= 12'd0;
          tw_third1_q      <= half;
        end
        else begin
          lane_index1_q[0] <= previous_first_q;
          lane_index1_q[2] <= previous_second_q;
          tw_first1_q      <= previous_first_q;
          tw_third1_q      <= previous_second_q;
        end
      end
      else begin
        lane_index1_q[0] <= set_first;
        lane_index1_q[1] <= points - set_first;
        lane_index1_q[2] <= set_second;
        lane_index1_q[3] <= points - set_second;
        tw_first1_q      <= set_first;
        tw_third1_q      <= set_second;
      end
    end
    else if (radix2_pass) begin
      lane_index1_q[0] <= {2'b00, count_q[8:0], 1'b0};
      lane_index1_q[1] <= {2'b01, count_q[8:0], 1'b0};
      lane_index1_q[2] <= {2'b00, count_q[8:0], 1'b1};
      lane_index1_q[3] <= {2'b01, count_q[8:0], 1'b1};
      tw_first1_q      <= {count_q[8:0], 3'b000};
      tw_third1_q      <= {count_q[8:0], 3'b100};
    end
    else begin
      lane_index1_q    <= radix_lane_index;
      tw_first1_q      <= radix_angle;
      tw_third1_q      <= 12'd0;
    end
  end

  // ==========================================================================
  // Addresses and twiddle indices (stage 2)
  // ==========================================================================

  function automatic logic [11:0] word_address(input logic [11:0] index, input logic short_profile);
    logic [11:0] result;
    if (!short_profile) begin
      result = {index[1:0], index[3:2], index[5:4], index[7:6], index[9:8], index[11:10]};
    end
    else begin
      result = {1'b0, index[0], index[2:1], index[4:3], index[6:5], index[8:7], index[10:9]};
    end
    return result;
  endfunction

  function automatic logic [1:0] bank_number(input logic [11:0] address, input logic short_profile);
    logic [1:0] sum;
    sum = address[1:0] + address[3:2] + address[5:4] + address[7:6] + address[9:8];
    if (short_profile) begin
      sum = sum + {address[10], 1'b0};
    end
    else begin
      sum = sum + address[11:10];
    end
    return sum;
  endfunction

  logic             valid2_q;
  logic             last2_q;
  logic [1:0]       mode2_q;
  logic [3:0]       lane_valid2_q;
  logic [3:0][1:0]  lane_bank2_q;
  logic [3:0][9:0]  lane_row2_q;
  logic [3:0]       lane_hold2_q;
  logic [3:0]       lane_dup2_q;
  logic             lane_pack2_q;
  logic [2:0]       tw_en2_q;
  logic [2:0][12:0] tw_u2_q;

  logic [3:0][11:0] address1;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      address1[lane] = map1_q ? word_address(lane_index1_q[lane], profile_q) : lane_index1_q[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2_q      <= 1'b0;
      last2_q       <= 1'b0;
      mode2_q       <= MODE_R4;
      lane_valid2_q <= 4'd0;
      lane_hold2_q  <= 4'd0;
      lane_dup2_q   <= 4'd0;
      lane_pack2_q  <= 1'b0;
      tw_en2_q      <= 3'd0;
    end
    else begin
      valid2_q      <= valid1_q;
      last2_q       <= last1_q;
      mode2_q       <= mode1_q;
      lane_valid2_q <= lane_valid1_q;
      lane_hold2_q  <= lane_hold1_q;
      lane_dup2_q   <= lane_dup1_q;
      lane_pack2_q  <= lane_pack1_q;
      tw_en2_q      <= tw_en1_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank2_q[lane] <= bank_number(address1[lane], profile_q);
      lane_row2_q[lane]  <= address1[lane][11:2];
    end
    if (tw_radix4_1_q) begin
      tw_u2_q[0] <= {1'b0, tw_first1_q};
      tw_u2_q[1] <= {tw_first1_q, 1'b0};
      tw_u2_q[2] <= {1'b0, tw_first1_q} + {tw_first1_q, 1'b0};
    end
    else if (mode1_q == MODE_SPLIT) begin
      // Split angle k * 4096 / M + 2048
      tw_u2_q[0] <= (profile_q ? {tw_first1_q, 1'b0} : {1'b0, tw_first1_q}) + 13'd2048;
      tw_u2_q[1] <= 13'd0;
      tw_u2_q[2] <= (profile_q ? {tw_third1_q, 1'b0} : {1'b0, tw_third1_q}) + 13'd2048;
    end
    else begin
      tw_u2_q[0] <= {1'b0, tw_first1_q};
      tw_u2_q[1] <= 13'd0;
      tw_u2_q[2] <= {1'b0, tw_third1_q};
    end
  end

  // ==========================================================================
  // Bank outputs (stage 3)
  // ==========================================================================

  logic [3:0]       bank_en;
  logic [3:0][9:0]  bank_row;
  logic [3:0][1:0]  bank_lane;
  logic [3:0]       bank_hold;
  logic [3:0]       bank_dup;
  logic [3:0]       bank_pack;
  logic [3:0][3:0]  bank_select;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_en[bank]   = 1'b0;
      bank_row[bank]  = 10'd0;
      bank_lane[bank] = 2'd0;
      bank_hold[bank] = 1'b0;
      bank_dup[bank]  = 1'b0;
      bank_pack[bank] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_select[bank][lane] = lane_valid2_q[lane] && (lane_bank2_q[lane] == 2'(bank));
        if (bank_select[bank][lane]) begin
          bank_en[bank]   = 1'b1;
          bank_row[bank]  = bank_row[bank] | lane_row2_q[lane];
          bank_lane[bank] = bank_lane[bank] | 2'(lane);
          bank_hold[bank] = bank_hold[bank] | lane_hold2_q[lane];
          bank_dup[bank]  = bank_dup[bank] | lane_dup2_q[lane];
          bank_pack[bank] = bank_pack[bank] | (lane_pack2_q && lane == 0);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en      <= 4'd0;
      rd_addr    <= '0;
      rd_lane    <= '0;
      rd_hold    <= 4'd0;
      rd_dup     <= 4'd0;
      rd_pack    <= 4'd0;
      op_valid   <= 1'b0;
      op_mode    <= MODE_R4;
      op_inverse <= 1'b0;
      tw_u       <= '0;
      tw_en      <= 3'd0;
    end
    else begin
      rd_en      <= bank_en;
      rd_addr    <= bank_row;
      rd_lane    <= bank_lane;
      rd_hold    <= bank_hold;
      rd_dup     <= bank_dup;
      rd_pack    <= bank_pack;
      op_valid   <= valid2_q;
      op_mode    <= valid2_q ? mode2_q : MODE_R4;
      op_inverse <= valid2_q && inverse_q;
      for (int index = 0; index < 3; index++) begin
        tw_u[index] <= tw_en2_q[index] ? tw_u2_q[index] : 13'd0;
      end
      tw_en      <= tw_en2_q;
    end
  end

  // Done one edge after the write of the last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= 4'd0;
      done_q <= 1'b0;
    end
    else begin
      done_q <= tail_q == TAIL_LAST;
      if (last2_q) begin
        tail_q <= 4'd1;
      end
      else if (tail_q == TAIL_LAST) begin
        tail_q <= 4'd0;
      end
      else if (tail_q != 4'd0) begin
        tail_q <= tail_q + 4'd1;
      end
    end
  end

  assign busy = busy_q;
  assign done = done_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The schedule never reads one bank twice in a cycle
  for (genvar bank = 0; bank < 4; bank++) begin : bank_check
    assert property (@(posedge clk) disable iff (!rst_n) (bank_select[bank] & (bank_select[bank] - 4'd1)) == 4'd0)
      else $error("bank %0d read twice in one cycle", bank);
  end

endmodule
