// ----------------------------------------------------------------------------
// tb_stream.sv  Fill and drain round trip through the crossbar and banks
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_stream;

  localparam real PERIOD  = 10.0;
  localparam int  BANKS   = 4;
  localparam int  FRAMES  = 3;

  logic                                 clk;
  logic                                 rst_n;

  logic [1:0]                           role_xform;
  logic [1:0]                           role_fill;
  logic [1:0]                           role_drain;

  logic                                 in_start;
  logic                                 in_profile;
  logic                                 in_inject;
  logic                                 in_busy;
  logic                                 in_done;
  logic [127:0]                         in_data;
  logic                                 in_valid;
  logic                                 in_ready;

  logic                                 out_start;
  logic                                 out_profile;
  logic [4:0]                           out_scale;
  logic                                 out_busy;
  logic                                 out_done;
  logic [127:0]                         out_data;
  logic                                 out_valid;
  logic                                 out_ready;

  logic [BANKS-1:0]                     fill_wr_en;
  logic [BANKS-1:0][9:0]                fill_wr_addr;
  logic [BANKS-1:0][31:0]               fill_wr_data;
  logic [BANKS-1:0]                     drain_rd_en;
  logic [BANKS-1:0][9:0]                drain_rd_addr;
  logic [BANKS-1:0][31:0]               drain_rd_data;

  string          vector_dir;
  logic [127:0]   frame_in  [FRAMES][$];
  logic [127:0]   frame_out [FRAMES][$];
  int             errors;
  int             accepted;
  int             presented;
  int             in_first_cycle;
  int             in_last_cycle;
  int             out_first_cycle;
  int             out_last_cycle;
  int             cycle;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  sfft_stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (in_start),
    .profile        (in_profile),
    .parity_inject  (in_inject),
    .busy           (in_busy),
    .done           (in_done),
    .stream_data    (in_data),
    .stream_valid   (in_valid),
    .stream_ready   (in_ready),
    .wr_en          (fill_wr_en),
    .wr_addr        (fill_wr_addr),
    .wr_data        (fill_wr_data)
  );

  sfft_stream_out u_stream_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (out_start),
    .profile        (out_profile),
    .scale          (out_scale),
    .busy           (out_busy),
    .done           (out_done),
    .rd_en          (drain_rd_en),
    .rd_addr        (drain_rd_addr),
    .rd_data        (drain_rd_data),
    .stream_data    (out_data),
    .stream_valid   (out_valid),
    .stream_ready   (out_ready)
  );

  buffer_harness u_buffers (
    .xform_rd_en    ('0),
    .xform_rd_addr  ('0),
    .xform_rd_data  (),
    .xform_wr_en    ('0),
    .xform_wr_addr  ('0),
    .xform_wr_data  ('0),
    .*
  );

  // ==========================================================================
  // Tasks
  // ==========================================================================

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $time, text);
    end
  endtask

  task automatic read_frame(input string name, output logic [127:0] beats [$]);
    int            handle;
    logic [127:0]  value;
    beats.delete();
    handle = $fopen({vector_dir, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    while ($fscanf(handle, "%h\n", value) == 1) begin
      beats.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic set_roles(input int fill, input int xform, input int drain);
    @(negedge clk);
    role_fill  = 2'(fill);
    role_xform = 2'(xform);
    role_drain = 2'(drain);
  endtask

  // Offers the frame's beats with the given valid probability; a beat
  // counts as taken when valid and ready meet at a rising edge.
  task automatic fill_frame(input int frame, input logic profile, input logic inject, input int valid_percent);
    int beats;
    beats = frame_in[frame].size();
    @(negedge clk);
    in_profile = profile;
    in_inject  = inject;
    in_start   = 1'b1;
    @(negedge clk);
    in_start = 1'b0;
    accepted = 0;
    while (accepted < beats) begin
      in_valid = ($urandom_range(0, 99) < valid_percent);
      in_data  = in_valid ? frame_in[frame][accepted] : 128'(128'hdead_beef << $urandom_range(0, 90));
      if (in_valid && in_ready) begin
        if (accepted == 0) begin
          in_first_cycle = cycle;
        end
        in_last_cycle = cycle;
        accepted++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;

    // No beat past the frame
    repeat (3) begin
      in_valid = 1'b1;
      if (in_ready) begin
        fail("input ready after the last beat of the frame");
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    while (!in_done) begin
      @(negedge clk);
    end
  endtask

  // Takes the frame with the given ready probability and checks each beat
  task automatic drain_frame(input int frame, input logic profile, input logic [4:0] scale, input int ready_percent);
    int beats;
    beats = frame_out[frame].size();
    @(negedge clk);
    out_profile = profile;
    out_scale   = scale;
    out_start   = 1'b1;
    @(negedge clk);
    out_start = 1'b0;
    presented = 0;
    while (presented < beats) begin
      out_ready = ($urandom_range(0, 99) < ready_percent);
      if (out_valid && out_ready) begin
        if (out_data !== frame_out[frame][presented]) begin
          fail($sformatf("frame %0d beat %0d: %032h, expected %032h", frame, presented, out_data, frame_out[frame][presented]));
        end
        if (presented == 0) begin
          out_first_cycle = cycle;
        end
        out_last_cycle = cycle;
        presented++;
      end
      @(negedge clk);
    end
    repeat (20) begin
      out_ready = 1'b1;
      if (out_valid) begin
        fail("output valid after the last beat of the frame");
      end
      @(negedge clk);
    end
    out_ready = 1'b0;
    if (out_busy) begin
      fail("drain still busy after its frame");
    end
  endtask

  // Bank of a natural word address, digit sum modulo 4
  function automatic int bank_of(input int address, input logic profile);
    int sum;
    sum = 0;
    for (int digit = 0; digit < 5; digit++) begin
      sum += (address >> (2 * digit)) & 3;
    end
    sum += profile ? 2 * ((address >> 10) & 1) : (address >> 10) & 3;
    return sum % 4;
  endfunction

  // Lane 0 words carry odd parity when inverted, every other word even
  task automatic check_parity(input int buffer, input logic profile, input logic inject);
    int words;
    int wrong;
    words = profile ? 2048 : 4096;
    wrong = 0;
    for (int index = 0; index < words; index++) begin
      logic odd;
      odd = ^u_buffers.peek(buffer, bank_of(index, profile), index / 4);
      if (odd !== (inject && (index % 4 == 0))) begin
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%0d words of buffer %0d with the wrong parity", wrong, buffer));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Reset in mid-frame: ready and valid fall with the reset, nothing is
  // taken during it or in the first cycle after it.
  task automatic reset_in_traffic();
    int writes_seen;
    fork
      fill_frame(0, 1'b0, 1'b0, 100);
      drain_frame(1, 1'b0, 5'd3, 100);
    join_none
    repeat (200) @(posedge clk);
    #3.2;
    rst_n = 1'b0;
    #0.1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail("stream handshake outputs not cleared at reset");
    end
    disable fork;
    in_valid  = 1'b1;
    out_ready = 1'b1;
    writes_seen = 0;
    repeat (4) begin
      @(posedge clk);
      #1;
      writes_seen += int'(fill_wr_en != '0) + int'(drain_rd_en != '0);
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail("stream handshake outputs high in reset");
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) begin
      @(posedge clk);
      #1;
      writes_seen += int'(fill_wr_en != '0) + int'(drain_rd_en != '0);
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail("stream handshake outputs high after reset without a start");
      end
    end
    if (writes_seen != 0) begin
      fail("bank access during or right after reset");
    end
    if (u_stream_in.beat_count != 0) begin
      fail("input beat taken during or right after reset");
    end
    in_valid  = 1'b0;
    out_ready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors= directory");
    end
    for (int frame = 0; frame < FRAMES; frame++) begin
      read_frame($sformatf("frame%0d_in.hex", frame), frame_in[frame]);
      read_frame($sformatf("frame%0d_out.hex", frame), frame_out[frame]);
    end
    if (frame_in[0].size() != 1024 || frame_in[2].size() != 512 || frame_out[1].size() != 1024) begin
      $fatal(1, "stream vectors missing");
    end

    errors      = 0;
    cycle       = 0;
    rst_n       = 1'b0;
    in_start    = 1'b0;
    in_profile  = 1'b0;
    in_inject   = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    out_start   = 1'b0;
    out_profile = 1'b0;
    out_scale   = '0;
    out_ready   = 1'b0;
    role_fill   = 2'd0;
    role_xform  = 2'd1;
    role_drain  = 2'd2;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Frame 0 into buffer 0 with gaps
    set_roles(0, 1, 2);
    fill_frame(0, 1'b0, 1'b0, 60);
    check_parity(0, 1'b0, 1'b0);

    // Frame 1 into buffer 1 while buffer 0 drains under back-pressure
    set_roles(1, 2, 0);
    fork
      fill_frame(1, 1'b0, 1'b0, 75);
      drain_frame(0, 1'b0, 5'd0, 40);
    join

    // Full rate both ways, frame 2 on the 2048-point profile with parity inversion
    set_roles(2, 0, 1);
    fork
      fill_frame(2, 1'b1, 1'b1, 100);
      drain_frame(1, 1'b0, 5'd3, 100);
    join
    $display("full rate: input beats over %0d cycles, output beats over %0d cycles", in_last_cycle - in_first_cycle + 1, out_last_cycle - out_first_cycle + 1);
    if (in_last_cycle - in_first_cycle != 511) begin
      fail("input did not take one beat a cycle");
    end
    if (out_last_cycle - out_first_cycle != 1023) begin
      fail("output did not give one beat a cycle");
    end
    check_parity(2, 1'b1, 1'b1);

    set_roles(0, 1, 2);
    drain_frame(2, 1'b1, 5'd5, 50);

    // Reset in mid-traffic, then a clean round trip
    set_roles(0, 2, 1);
    reset_in_traffic();
    fill_frame(0, 1'b0, 1'b0, 90);
    set_roles(1, 2, 0);
    drain_frame(0, 1'b0, 5'd0, 70);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_stream: %0d errors", errors);
    end
    $display("PASS tb_stream");
    $finish;
  end

endmodule
