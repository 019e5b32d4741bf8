// ----------------------------------------------------------------------------
// tb_sfft_datapath.sv  Datapath unit bench driven from a cycle file
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sfft_datapath #(
  parameter int PRODUCT_W = sfft_pkg::PRODUCT_W
);

  // ==========================================================================
  // One line of the cycle file
  // ==========================================================================

  typedef struct packed {
    logic [3:0]          rd_en;
    logic [3:0][9:0]     rd_addr;
    logic [3:0][1:0]     rd_lane;
    logic [3:0]          rd_hold;
    logic [3:0]          rd_dup;
    logic [3:0]          rd_pack;
    logic                op_valid;
    logic [1:0]          op_mode;
    logic                op_inverse;
    logic [2:0][12:0]    tw_u;
    logic [3:0][31:0]    rd_data;
    logic [2:0][31:0]    tw_data;
  } cycle_t;

  localparam int LINE_W  = 336;
  localparam int DRAIN   = 24;
  localparam int TIMEOUT = 200000;

  logic                     clk;
  logic                     rst_n;
  logic [3:0]               wr_en;
  logic [3:0][9:0]          wr_addr;
  logic [3:0][31:0]         wr_data;
  logic                     parity_error;
  logic [2:0]               parity_errors;

  cycle_t                   cycles [$];
  cycle_t                   current;
  cycle_t                   previous;
  string                    cycle_file;
  int                       cycle;
  int                       last_cycle;

  // Control of cycle c and read data of cycle c-1 are driven together
  sfft_datapath #(
    .PRODUCT_W (PRODUCT_W)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_en         (current.rd_en),
    .rd_addr       (current.rd_addr),
    .rd_lane       (current.rd_lane),
    .rd_hold       (current.rd_hold),
    .rd_dup        (current.rd_dup),
    .rd_pack       (current.rd_pack),
    .op_valid      (current.op_valid),
    .op_mode       (current.op_mode),
    .op_inverse    (current.op_inverse),
    .tw_u          (current.tw_u),
    .rd_data       (previous.rd_data),
    .tw_data       (previous.tw_data),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .parity_error  (parity_error),
    .parity_errors (parity_errors)
  );

  // ==========================================================================
  // Clock, reset and cycle file
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    int            handle;
    logic [LINE_W-1:0] line;
    if (!$value$plusargs("cycles=%s", cycle_file)) begin
      $fatal(1, "no +cycles=FILE given");
    end
    handle = $fopen(cycle_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", cycle_file);
    end
    while ($fscanf(handle, "%h\n", line) == 1) begin
      cycles.push_back(cycle_t'(line));
    end
    $fclose(handle);
    if (cycles.size() == 0) begin
      $fatal(1, "%s holds no cycles", cycle_file);
    end
    last_cycle = cycles.size() + DRAIN;
    $display("WIDTH %0d", PRODUCT_W);
    $display("CYCLES %0d", cycles.size());
  end

  initial begin
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // ==========================================================================
  // Drive and record
  // ==========================================================================

  initial begin
    current  = '0;
    previous = '0;
    cycle    = -1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (cycle >= 0) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (wr_en[bank]) begin
            $display("WRITE %0d %0d %03x %08x", cycle, bank, wr_addr[bank], wr_data[bank]);
          end
        end
        if (parity_error || parity_errors != 0) begin
          $display("PARITY %0d %0d %0d", cycle, parity_errors, parity_error);
        end
      end
      previous <= current;
      current  <= (cycle + 1 < cycles.size()) ? cycles[cycle+1] : '0;
      cycle    <= cycle + 1;
      if (cycle == last_cycle) begin
        $display("DONE %0d", cycle);
        $finish;
      end
    end
  end

  initial begin
    #(TIMEOUT * 10);
    $fatal(1, "watchdog expired");
  end

endmodule
