// ----------------------------------------------------------------------------
// sfft_datapath.sv  Butterfly, twiddle multipliers and normalize pipeline
// ----------------------------------------------------------------------------

module sfft_datapath
  import sfft_pkg::BANKS,
         sfft_pkg::ADDR_W,
         sfft_pkg::WORD_W,
         sfft_pkg::ANGLE_W,
         sfft_pkg::MANT_W,
         sfft_pkg::EXP_W,
         sfft_pkg::TW_W,
         sfft_pkg::MODE_R4,
         sfft_pkg::MODE_SPLIT;
#(
  parameter int PRODUCT_W = sfft_pkg::PRODUCT_W
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // Read control, edge 0
  input  logic [BANKS-1:0]                   rd_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]       rd_addr,
  input  logic [BANKS-1:0][1:0]              rd_lane,
  input  logic [BANKS-1:0]                   rd_hold,
  input  logic [BANKS-1:0]                   rd_dup,
  input  logic [BANKS-1:0]                   rd_pack,
  input  logic                               op_valid,
  input  logic [1:0]                         op_mode,
  input  logic                               op_inverse,
  input  logic [2:0][ANGLE_W-1:0]            tw_u,

  // Read data, edge 1
  input  logic [BANKS-1:0][WORD_W-1:0]       rd_data,
  input  logic [2:0][WORD_W-1:0]             tw_data,

  // Write side, loaded beside the banks at edge 11
  output logic [BANKS-1:0]                   wr_en,
  output logic [BANKS-1:0][ADDR_W-1:0]       wr_addr,
  output logic [BANKS-1:0][WORD_W-1:0]       wr_data,

  // Parity events
  output logic                               parity_error,
  output logic [2:0]                         parity_errors
);

  // ==========================================================================
  // Widths and stage records
  // ==========================================================================

  localparam int ALIGN_W     = PRODUCT_W - 1;
  localparam int BUTTERFLY_W = PRODUCT_W + 1;
  localparam int VALUE_W     = PRODUCT_W + 2;
  localparam int TAG_W       = 4;
  localparam int BOUND       = 13;

  typedef struct packed {
    logic                  valid;
    logic [1:0]            mode;
    logic                  inverse;
    logic [1:0]            pack;
    logic [1:0][EXP_W-1:0] group_exp;
  } op_t;

  typedef struct packed {
    logic signed [TW_W-1:0] w_re;
    logic signed [TW_W-1:0] w_im;
    logic                   unit;
    logic [1:0]             turns;
  } twiddle_t;

  // Cycle of the earliest read behind a lane. The tags feed only the
  // assertions, so synthesis removes them.
  typedef struct packed {
    logic             valid;
    logic [TAG_W-1:0] cycle;
  } tag_t;

  function automatic logic [EXP_W-1:0] larger(input logic [EXP_W-1:0] a, input logic [EXP_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [TAG_W-1:0] older(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b, input logic [TAG_W-1:0] now);
    return (TAG_W'(now - a) >= TAG_W'(now - b)) ? a : b;
  endfunction

  // ==========================================================================
  // Control delay line, edges 1 to 9
  // ==========================================================================

  logic [TAG_W-1:0]      cycle_count;
  logic [BANKS-1:0]      late_now;
  logic [BANKS-1:0][1:0] lane_now;

  logic [9:1][BANKS-1:0]             ctl_en;
  logic [9:1][BANKS-1:0][ADDR_W-1:0] ctl_addr;
  logic [8:1][BANKS-1:0][1:0]        ctl_lane;
  logic [8:1][BANKS-1:0]             ctl_late;

  logic [BANKS-1:0]        read_hold;
  logic [BANKS-1:0]        read_dup;
  logic [BANKS-1:0]        read_pack;
  logic                    read_valid;
  logic [1:0]              read_mode;
  logic                    read_inverse;
  logic [2:0][ANGLE_W-1:0] read_angle;
  logic [TAG_W-1:0]        read_tag;

  // The split pipeline is one stage shorter. Its results wait one cycle for
  // the write, except those of held words, which were read a cycle earlier.
  assign late_now = {BANKS{op_mode == MODE_SPLIT}} & ~rd_hold;

  // A singleton writes the even lane's result
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_now[bank] = (rd_dup[bank] || rd_pack[bank]) ? {rd_lane[bank][1], 1'b0} : rd_lane[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count  <= '0;
      ctl_en       <= '0;
      ctl_lane     <= '0;
      ctl_late     <= '0;
      read_hold    <= '0;
      read_dup     <= '0;
      read_pack    <= '0;
      read_valid   <= 1'b0;
      read_mode    <= MODE_R4;
      read_inverse <= 1'b0;
      read_tag     <= '0;
    end else begin
      cycle_count  <= cycle_count + 1'b1;
      ctl_en       <= {ctl_en[8:1], rd_en};
      ctl_lane     <= {ctl_lane[7:1], lane_now};
      ctl_late     <= {ctl_late[7:1], late_now};
      read_hold    <= rd_hold;
      read_dup     <= rd_dup;
      read_pack    <= rd_pack;
      read_valid   <= op_valid;
      read_mode    <= op_mode;
      read_inverse <= op_inverse;
      read_tag     <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    ctl_addr   <= {ctl_addr[8:1], rd_addr};
    read_angle <= tw_u;
  end

  // ==========================================================================
  // Lane assembly, parity and twiddle fold, edge 2
  // ==========================================================================

  logic                   radix4_now;
  logic [3:0][BANKS-1:0]  direct_select;
  logic [1:0][BANKS-1:0]  hold_take;
  logic [3:0]             hold_select;
  logic [3:0]             lane_fed;
  logic [3:0][WORD_W-1:0] lane_word;
  logic [1:0][WORD_W-1:0] held_word;
  logic [1:0]             held_lane;
  logic [1:0]             pair_packed;
  logic [3:0][MANT_W-1:0] lane_re;
  logic [3:0][MANT_W-1:0] lane_im;
  logic [3:0][EXP_W-1:0]  lane_exp;
  logic [1:0][EXP_W-1:0]  pair_max;
  logic [BANKS-1:0]       parity_bad;
  op_t                    op_now;
  tag_t                   tag_now [4];
  logic [1:0][TAG_W-1:0]  pair_oldest;

  logic [1:0]             pair_full;
  logic [1:0]             pair_lane;
  logic [1:0][TAG_W-1:0]  pair_tag;
  logic [1:0][WORD_W-1:0] pair_word;

  logic signed [TW_W-1:0] fold_re [3];
  logic signed [TW_W-1:0] fold_im [3];
  logic [2:0]             fold_unit;
  logic [1:0]             fold_turns [3];
  twiddle_t               twiddle_now [3];

  logic [3:0][MANT_W-1:0] lane_re_s2;
  logic [3:0][MANT_W-1:0] lane_im_s2;
  logic [3:0][EXP_W-1:0]  lane_exp_s2;
  logic [BANKS-1:0]       parity_bad_s2;
  op_t                    op_s2;
  twiddle_t               tw_s2 [3];
  tag_t                   tag_s2 [4];

  assign radix4_now = (read_mode == MODE_R4);

  // Bank to lane rotation. A singleton word feeds both lanes of its pair.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_dup[bank] || read_pack[bank]) begin
          direct_select[lane][bank] = ctl_en[1][bank] && !read_hold[bank] && (ctl_lane[1][bank][1] == 1'(lane / 2));
        end else begin
          direct_select[lane][bank] = ctl_en[1][bank] && !read_hold[bank] && (ctl_lane[1][bank] == 2'(lane));
        end
      end
    end
  end

  // Pairing registers
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      held_word[pair] = '0;
      held_lane[pair] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        hold_take[pair][bank] = ctl_en[1][bank] && read_hold[bank] && (ctl_lane[1][bank][1] == 1'(pair));
        held_word[pair]       = held_word[pair] | (rd_data[bank] & {WORD_W{hold_take[pair][bank]}});
        held_lane[pair]       = held_lane[pair] | (ctl_lane[1][bank][0] & hold_take[pair][bank]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_full <= '0;
      pair_lane <= '0;
      pair_tag  <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (|hold_take[pair]) begin
          pair_full[pair] <= 1'b1;
          pair_lane[pair] <= held_lane[pair];
          pair_tag[pair]  <= read_tag;
        end else if (hold_select[2*pair] || hold_select[2*pair+1]) begin
          pair_full[pair] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (|hold_take[pair]) begin
        pair_word[pair] <= held_word[pair];
      end
    end
  end

  // Lane words
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      hold_select[lane] = !(|direct_select[lane]) && pair_full[lane/2] && (pair_lane[lane/2] == 1'(lane % 2));
      lane_fed[lane]    = (|direct_select[lane]) || hold_select[lane];
      lane_word[lane]   = pair_word[lane/2] & {WORD_W{hold_select[lane]}};
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_word[lane] = lane_word[lane] | (rd_data[bank] & {WORD_W{direct_select[lane][bank]}});
      end
    end
  end

  // The inverse k = 0 word splits into (DC, 0) and (Nyquist, 0)
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_packed[pair] = |(direct_select[2*pair] & read_pack);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (pair_packed[lane/2] && read_inverse) begin
        lane_re[lane] = (lane % 2 == 1) ? lane_word[lane][2*MANT_W-1:MANT_W] : lane_word[lane][MANT_W-1:0];
        lane_im[lane] = '0;
      end else begin
        lane_re[lane] = lane_word[lane][MANT_W-1:0];
        lane_im[lane] = lane_word[lane][2*MANT_W-1:MANT_W];
      end
      lane_exp[lane] = lane_word[lane][2*MANT_W+EXP_W-1:2*MANT_W];
    end
  end

  // Group exponent
  assign pair_max[0] = larger(lane_exp[0], lane_exp[1]);
  assign pair_max[1] = larger(lane_exp[2], lane_exp[3]);

  always_comb begin
    op_now.valid        = read_valid;
    op_now.mode         = read_mode;
    op_now.inverse      = read_inverse;
    op_now.pack         = pair_packed & {2{!read_inverse}};
    op_now.group_exp[0] = radix4_now ? larger(pair_max[0], pair_max[1]) : pair_max[0];
    op_now.group_exp[1] = radix4_now ? larger(pair_max[0], pair_max[1]) : pair_max[1];
  end

  // Read tags
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_oldest[pair] = read_tag;
      if (hold_select[2*pair] || hold_select[2*pair+1]) begin
        pair_oldest[pair] = older(pair_tag[pair], read_tag, cycle_count);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (radix4_now) begin
        tag_now[lane].valid = read_valid && (&lane_fed);
        tag_now[lane].cycle = older(pair_oldest[0], pair_oldest[1], cycle_count);
      end else begin
        tag_now[lane].valid = read_valid && lane_fed[2*(lane/2)] && lane_fed[2*(lane/2)+1];
        tag_now[lane].cycle = pair_oldest[lane/2];
      end
    end
  end

  // Parity check
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      parity_bad[bank] = ctl_en[1][bank] && (^rd_data[bank]);
    end
  end

  // Twiddle fold. Outside radix-4, multiplier 2 gets a unit twiddle and
  // passes its lane through unchanged.
  for (genvar q = 0; q < 3; q++) begin : g_fold
    sfft_twiddle_fold u_fold (
      .angle      (read_angle[q]),
      .table_word (tw_data[q]),
      .inverse    (read_inverse),
      .w_re       (fold_re[q]),
      .w_im       (fold_im[q]),
      .unit       (fold_unit[q]),
      .unit_turns (fold_turns[q])
    );

    always_comb begin
      twiddle_now[q].w_re  = fold_re[q];
      twiddle_now[q].w_im  = fold_im[q];
      twiddle_now[q].unit  = fold_unit[q] || (q == 1 && !radix4_now);
      twiddle_now[q].turns = (q == 1 && !radix4_now) ? 2'd0 : fold_turns[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_s2         <= '0;
      parity_bad_s2 <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        tag_s2[lane] <= '0;
      end
    end else begin
      op_s2         <= op_now;
      parity_bad_s2 <= parity_bad;
      tag_s2        <= tag_now;
    end
  end

  always_ff @(posedge clk) begin
    lane_re_s2  <= lane_re;
    lane_im_s2  <= lane_im;
    lane_exp_s2 <= lane_exp;
    tw_s2       <= twiddle_now;
  end

  // ==========================================================================
  // Exponent alignment, edge 3
  // ==========================================================================

  logic signed [ALIGN_W-1:0] aligned_re [4];
  logic signed [ALIGN_W-1:0] aligned_im [4];
  logic signed [ALIGN_W-1:0] aligned_re_s3 [4];
  logic signed [ALIGN_W-1:0] aligned_im_s3 [4];
  op_t                       op_s3;
  twiddle_t                  tw_s3 [3];
  tag_t                      tag_s3 [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_align
    sfft_align #(
      .PRODUCT_W (PRODUCT_W)
    ) u_align (
      .mant_re    (lane_re_s2[lane]),
      .mant_im    (lane_im_s2[lane]),
      .shift      (op_s2.group_exp[lane/2] - lane_exp_s2[lane]),
      .aligned_re (aligned_re[lane]),
      .aligned_im (aligned_im[lane])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_s3 <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        tag_s3[lane] <= '0;
      end
    end else begin
      op_s3  <= op_s2;
      tag_s3 <= tag_s2;
    end
  end

  always_ff @(posedge clk) begin
    aligned_re_s3 <= aligned_re;
    aligned_im_s3 <= aligned_im;
    tw_s3         <= tw_s2;
  end

  // Parity count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error  <= 1'b0;
      parity_errors <= '0;
    end else begin
      parity_error  <= |parity_bad_s2;
      parity_errors <= 3'(parity_bad_s2[0]) + 3'(parity_bad_s2[1]) + 3'(parity_bad_s2[2]) + 3'(parity_bad_s2[3]);
    end
  end

  // ==========================================================================
  // Add levels, edges 4 and 5
  // ==========================================================================

  logic signed [BUTTERFLY_W-1:0] butterfly_re [4];
  logic signed [BUTTERFLY_W-1:0] butterfly_im [4];
  op_t                           op_s4;
  op_t                           op_s5;
  twiddle_t                      tw_s4 [3];
  twiddle_t                      tw_s5 [3];
  tag_t                          tag_s4 [4];
  tag_t                          tag_s5 [4];
  logic                          skip;
  op_t                           op_second;
  op_t                           op_mult;
  twiddle_t                      tw_mult [3];
  tag_t                          tag_mult [4];

  sfft_butterfly #(
    .PRODUCT_W (PRODUCT_W)
  ) u_butterfly (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (op_s3.valid),
    .mode     (op_s3.mode),
    .inverse  (op_s3.inverse),
    .in_re    (aligned_re_s3),
    .in_im    (aligned_im_s3),
    .out_re   (butterfly_re),
    .out_im   (butterfly_im)
  );

  // Split operations skip the second level, as inside the butterfly
  assign skip = op_s4.valid && (op_s4.mode == MODE_SPLIT);

  always_comb begin
    op_second       = op_s4;
    op_second.valid = op_s4.valid && !skip;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_s4 <= '0;
      op_s5 <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        tag_s4[lane] <= '0;
        tag_s5[lane] <= '0;
      end
    end else begin
      op_s4  <= op_s3;
      op_s5  <= op_second;
      tag_s4 <= tag_s3;
      tag_s5 <= tag_s4;
    end
  end

  always_ff @(posedge clk) begin
    tw_s4 <= tw_s3;
    tw_s5 <= tw_s4;
  end

  always_comb begin
    op_mult  = skip ? op_s4 : op_s5;
    tw_mult  = skip ? tw_s4 : tw_s5;
    tag_mult = skip ? tag_s4 : tag_s5;
  end

  // ==========================================================================
  // Twiddle multiply, edges 6 and 7
  // ==========================================================================

  logic signed [VALUE_W-1:0]     product_re [3];
  logic signed [VALUE_W-1:0]     product_im [3];
  logic signed [BUTTERFLY_W-1:0] lane0_re_s6;
  logic signed [BUTTERFLY_W-1:0] lane0_im_s6;
  logic signed [BUTTERFLY_W-1:0] lane0_re_s7;
  logic signed [BUTTERFLY_W-1:0] lane0_im_s7;
  op_t                           op_s6;
  op_t                           op_s7;
  tag_t                          tag_s6 [4];
  tag_t                          tag_s7 [4];

  for (genvar q = 0; q < 3; q++) begin : g_mult
    sfft_cmult #(
      .IN_W (BUTTERFLY_W)
    ) u_cmult (
      .clk        (clk),
      .x_re       (butterfly_re[q+1]),
      .x_im       (butterfly_im[q+1]),
      .w_re       (tw_mult[q].w_re),
      .w_im       (tw_mult[q].w_im),
      .unit       (tw_mult[q].unit),
      .unit_turns (tw_mult[q].turns),
      .y_re       (product_re[q]),
      .y_im       (product_im[q])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_s6 <= '0;
      op_s7 <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        tag_s6[lane] <= '0;
        tag_s7[lane] <= '0;
      end
    end else begin
      op_s6  <= op_mult;
      op_s7  <= op_s6;
      tag_s6 <= tag_mult;
      tag_s7 <= tag_s6;
    end
  end

  always_ff @(posedge clk) begin
    lane0_re_s6 <= butterfly_re[0];
    lane0_im_s6 <= butterfly_im[0];
    lane0_re_s7 <= lane0_re_s6;
    lane0_im_s7 <= lane0_im_s6;
  end

  // ==========================================================================
  // Split post-add, edge 8
  // ==========================================================================

  logic signed [VALUE_W-1:0] even_re [2];
  logic signed [VALUE_W-1:0] even_im [2];
  logic signed [VALUE_W-1:0] odd_re [2];
  logic signed [VALUE_W-1:0] odd_im [2];
  logic signed [VALUE_W-1:0] sum_re [2];
  logic signed [VALUE_W-1:0] sum_im [2];
  logic signed [VALUE_W-1:0] diff_re [2];
  logic signed [VALUE_W-1:0] diff_im [2];
  logic signed [VALUE_W-1:0] result_re [4];
  logic signed [VALUE_W-1:0] result_im [4];
  logic signed [VALUE_W-1:0] value_re_s8 [4];
  logic signed [VALUE_W-1:0] value_im_s8 [4];
  op_t                       op_s8;
  tag_t                      tag_s8 [4];

  // Even part E and product D * W of each pair
  assign even_re[0] = VALUE_W'(lane0_re_s7);
  assign even_im[0] = VALUE_W'(lane0_im_s7);
  assign odd_re[0]  = product_re[0];
  assign odd_im[0]  = product_im[0];
  assign even_re[1] = product_re[1];
  assign even_im[1] = product_im[1];
  assign odd_re[1]  = product_re[2];
  assign odd_im[1]  = product_im[2];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      sum_re[pair]  = even_re[pair] + odd_re[pair];
      sum_im[pair]  = even_im[pair] + odd_im[pair];
      diff_re[pair] = even_re[pair] - odd_re[pair];
      diff_im[pair] = even_im[pair] - odd_im[pair];
    end
  end

  // Split results E + DW and conj(E - DW). The packed k = 0 word keeps both
  // real parts.
  always_comb begin
    if (op_s7.mode == MODE_SPLIT) begin
      for (int pair = 0; pair < 2; pair++) begin
        result_re[2*pair]   = sum_re[pair];
        result_im[2*pair]   = op_s7.pack[pair] ? diff_re[pair] : sum_im[pair];
        result_re[2*pair+1] = diff_re[pair];
        result_im[2*pair+1] = -diff_im[pair];
      end
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        result_re[2*pair]   = even_re[pair];
        result_im[2*pair]   = even_im[pair];
        result_re[2*pair+1] = odd_re[pair];
        result_im[2*pair+1] = odd_im[pair];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_s8 <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        tag_s8[lane] <= '0;
      end
    end else begin
      op_s8  <= op_s7;
      tag_s8 <= tag_s7;
    end
  end

  always_ff @(posedge clk) begin
    value_re_s8 <= result_re;
    value_im_s8 <= result_im;
  end

  // ==========================================================================
  // Lane to bank rotation and normalize, edges 9 and 10
  // ==========================================================================

  logic signed [VALUE_W-1:0] value_re_late [4];
  logic signed [VALUE_W-1:0] value_im_late [4];
  logic [1:0][EXP_W-1:0]     group_exp_late;
  tag_t                      tag_late [4];
  logic signed [VALUE_W-1:0] bank_re [BANKS];
  logic signed [VALUE_W-1:0] bank_im [BANKS];
  logic [EXP_W-1:0]          bank_exp [BANKS];
  tag_t                      bank_tag [BANKS];
  tag_t                      tag_s9 [BANKS];
  tag_t                      tag_s10 [BANKS];

  // One cycle late copy for the second read of a split pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        tag_late[lane] <= '0;
      end
    end else begin
      tag_late <= tag_s8;
    end
  end

  always_ff @(posedge clk) begin
    value_re_late  <= value_re_s8;
    value_im_late  <= value_im_s8;
    group_exp_late <= op_s8.group_exp;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (ctl_late[8][bank]) begin
        bank_re[bank]  = value_re_late[ctl_lane[8][bank]];
        bank_im[bank]  = value_im_late[ctl_lane[8][bank]];
        bank_exp[bank] = group_exp_late[ctl_lane[8][bank][1]];
        bank_tag[bank] = tag_late[ctl_lane[8][bank]];
      end else begin
        bank_re[bank]  = value_re_s8[ctl_lane[8][bank]];
        bank_im[bank]  = value_im_s8[ctl_lane[8][bank]];
        bank_exp[bank] = op_s8.group_exp[ctl_lane[8][bank][1]];
        bank_tag[bank] = tag_s8[ctl_lane[8][bank]];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_normalize
    sfft_normalize #(
      .PRODUCT_W (PRODUCT_W)
    ) u_normalize (
      .clk      (clk),
      .value_re (bank_re[bank]),
      .value_im (bank_im[bank]),
      .exponent (bank_exp[bank]),
      .word     (wr_data[bank])
    );
  end

  // ==========================================================================
  // Write control, edge 10
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        tag_s9[bank]  <= '0;
        tag_s10[bank] <= '0;
      end
    end else begin
      wr_en   <= ctl_en[9];
      tag_s9  <= bank_tag;
      tag_s10 <= tag_s9;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= ctl_addr[9];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The bank write follows this output by two edges and must come within 13
  // cycles of the earliest read behind the word.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bound
    assert property (@(posedge clk) disable iff (!rst_n) !wr_en[bank] || tag_s10[bank].valid);
    assert property (@(posedge clk) disable iff (!rst_n) !wr_en[bank] || (TAG_W'(cycle_count + 2'd2 - tag_s10[bank].cycle) <= BOUND));
  end

  // One word a lane, and a held word pairs in the next cycle
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n) (direct_select[lane] & (direct_select[lane] - 1'b1)) == '0);
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_check
    assert property (@(posedge clk) disable iff (!rst_n) (hold_take[pair] & (hold_take[pair] - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) !pair_full[pair] || hold_select[2*pair] || hold_select[2*pair+1]);
  end

  // A split operation must not overtake one in the second add level
  assert property (@(posedge clk) disable iff (!rst_n) !(skip && op_s5.valid));

endmodule
