// ----------------------------------------------------------------------------
// tb_addr_gen.sv  Prints the address generator's outputs every cycle
// ----------------------------------------------------------------------------

module tb_addr_gen;

  import sfft_pkg::*;

  logic             clk;
  logic             rst_n;
  logic             start;
  logic             profile;
  logic             inverse;
  logic [3:0]       rd_en;
  logic [3:0][9:0]  rd_addr;
  logic [3:0][1:0]  rd_lane;
  logic [3:0]       rd_hold;
  logic [3:0]       rd_dup;
  logic [3:0]       rd_pack;
  logic             op_valid;
  logic [1:0]       op_mode;
  logic             op_inverse;
  logic [2:0][12:0] tw_u;
  logic [2:0]       tw_en;
  logic             busy;
  logic             done;

  sfft_addr_gen dut (.*);

  initial begin
    clk = 1'b0;
    forever #4.7175 clk = !clk;
  end

  // One line per edge, from the edge after start to the done edge
  task automatic run_case(input logic short_profile, input logic backward, input int extra_start);
    int edges;
    profile = short_profile;
    inverse = backward;
    start   = 1'b1;
    @(posedge clk);
    #1;
    start   = 1'b0;
    profile = !short_profile;
    inverse = !backward;
    $display("CASE %0d %0d", short_profile ? 2048 : 4096, backward);
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      $display("%h %h %h %h %h %0d%0d%0d%0d %h %h %h %0d%0d%0d %h %h %h %h %0d%0d",
               rd_en, rd_addr[0], rd_addr[1], rd_addr[2], rd_addr[3],
               rd_lane[0], rd_lane[1], rd_lane[2], rd_lane[3],
               rd_hold, rd_dup, rd_pack, op_valid, op_mode, op_inverse,
               tw_u[0], tw_u[1], tw_u[2], tw_en, busy, done);
      // A start while busy must be ignored
      if (edges == extra_start) begin
        #1;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
    end while (!done && edges < 10000);
    $display("END");
    #1;
  endtask

  initial begin
    rst_n   = 1'b0;
    start   = 1'b0;
    profile = 1'b0;
    inverse = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    run_case(1'b0, 1'b0, 2000);
    run_case(1'b0, 1'b1, 0);
    repeat (5) @(posedge clk);
    #1;
    run_case(1'b1, 1'b0, 3);
    run_case(1'b1, 1'b1, 0);
    $finish;
  end

endmodule
