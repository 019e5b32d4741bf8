// ----------------------------------------------------------------------------
// sfft_stream_out.sv  Drain reads to output stream
// ----------------------------------------------------------------------------

module sfft_stream_out
  import sfft_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Frame control, sampled at start
  input  logic                          start,
  input  logic                          profile,
  input  logic [EXP_W-1:0]              scale,
  output logic                          busy,
  output logic                          done,

  // Drain reads, per bank
  output logic [BANKS-1:0]              rd_en,
  output logic [BANKS-1:0][ADDR_W-1:0]  rd_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]  rd_data,

  // Stream port
  output logic [BEAT_W-1:0]             stream_data,
  output logic                          stream_valid,
  input  logic                          stream_ready
);

  // A read issued at one edge reaches the skid buffer three edges later and
  // the output register at the fourth, so five beats in flight sustain one
  // beat a cycle. Every issued beat holds a place until it is taken, so the
  // skid buffer never overflows. Words are stored as read and converted on
  // the way to the output register. DEPTH must stay a power of two for the
  // pointers to wrap.
  localparam int CAPACITY = 5;
  localparam int DEPTH    = CAPACITY - 1;
  localparam int PTR_W    = $clog2(DEPTH);

  logic                             profile_q;
  logic [EXP_W-1:0]                 scale_q;
  logic [ADDR_W-1:0]                issue_count;
  logic                             issue_left;
  logic [2:0]                       pending;
  logic                             pop;
  logic                             issue;

  logic [BANKS-1:0][1:0]            lane_bank;
  logic [BANKS-1:0][ADDR_W-1:0]     lane_addr;
  logic [BANKS-1:0][1:0]            lane_bank_q1;
  logic [BANKS-1:0][1:0]            lane_bank_q2;
  logic [BANKS-1:0][1:0]            lane_bank_q3;
  logic                             read_valid_q1;
  logic                             read_valid_q2;
  logic                             read_valid_q3;

  logic [BANKS-1:0][WORD_W-1:0]     lane_word;
  logic [DEPTH-1:0][BEAT_W-1:0]     skid_data;
  logic [PTR_W-1:0]                 write_ptr;
  logic [PTR_W-1:0]                 read_ptr;
  logic [2:0]                       skid_count;
  logic                             skid_pop;
  logic                             output_load;
  logic [BEAT_W-1:0]                head;
  logic [BEAT_W-1:0]                converted;

  // ==========================================================================
  // Frame control and read issue
  // ==========================================================================

  assign pop   = stream_valid & stream_ready;
  assign issue = issue_left & ((pending < 3'(CAPACITY)) | pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      issue_left  <= 1'b0;
      issue_count <= '0;
      pending     <= '0;
      profile_q   <= 1'b0;
      scale_q     <= '0;
    end else begin
      done    <= 1'b0;
      pending <= pending + 3'(issue) - 3'(pop);

      if (start && !busy) begin
        busy        <= 1'b1;
        issue_left  <= 1'b1;
        issue_count <= '0;
        profile_q   <= profile;
        scale_q     <= scale;
      end else if (issue) begin
        issue_count <= issue_count + 1'b1;
        if (issue_count == {~profile_q, 9'h1ff}) begin
          issue_left <= 1'b0;
        end
      end

      if (busy && !issue_left && (pending == 3'd1) && pop) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Digit-reversed addresses of the beat's four words
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane_addr
    sfft_frame_addr u_frame_addr (
      .index     ({issue_count, 2'(lane)}),
      .profile   (profile_q),
      .reversed  (1'b1),
      .bank      (lane_bank[lane]),
      .addr      (lane_addr[lane])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en        <= '0;
      rd_addr      <= '0;
      lane_bank_q1 <= '0;
    end else begin
      rd_en <= {BANKS{issue}};
      if (issue) begin
        lane_bank_q1 <= lane_bank;
        for (int lane = 0; lane < BANKS; lane++) begin
          rd_addr[lane_bank[lane]] <= lane_addr[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Lane map follows the read to the capture registers beside the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q1 <= 1'b0;
      read_valid_q2 <= 1'b0;
      read_valid_q3 <= 1'b0;
      lane_bank_q2  <= '0;
      lane_bank_q3  <= '0;
    end else begin
      read_valid_q1 <= issue;
      read_valid_q2 <= read_valid_q1;
      read_valid_q3 <= read_valid_q2;
      lane_bank_q2  <= lane_bank_q1;
      lane_bank_q3  <= lane_bank_q2;
    end
  end

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    assign lane_word[lane] = rd_data[lane_bank_q3[lane]];
  end

  // ==========================================================================
  // Skid buffer and output register
  // ==========================================================================

  assign output_load = ~stream_valid | stream_ready;
  assign skid_pop    = output_load & (skid_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      skid_count   <= '0;
      stream_valid <= 1'b0;
    end else begin
      skid_count <= skid_count + 3'(read_valid_q3) - 3'(skid_pop);

      if (read_valid_q3) begin
        write_ptr <= write_ptr + 1'b1;
      end

      if (skid_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end

      if (output_load) begin
        stream_valid <= (skid_count != 3'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q3) begin
      skid_data[write_ptr] <= lane_word;
    end
  end

  assign head = skid_data[read_ptr];

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_convert
    sfft_float_unpack u_unpack (
      .word       (head[32*lane +: 32]),
      .scale      (scale_q),
      .sample_re  (converted[32*lane +: 16]),
      .sample_im  (converted[32*lane+16 +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      stream_data <= converted;
    end
  end

  start_while_busy: assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));
  skid_overflow:    assert property (@(posedge clk) disable iff (!rst_n) !(read_valid_q3 && !skid_pop && (skid_count == 3'(DEPTH))));

endmodule
