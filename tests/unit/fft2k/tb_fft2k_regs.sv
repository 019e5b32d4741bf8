// ----------------------------------------------------------------------------
// tb_fft2k_regs.sv  ID, CTRL and twiddle window of the 2K registers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_fft2k_regs;

  import sfft_pkg::*;

  localparam realtime     HCLK_HALF  = 10.0;
  localparam logic [31:0] ID_2K      = 32'h5F0F_1002;
  localparam logic [13:0] A_ID       = 14'h000;
  localparam logic [13:0] A_CTRL     = 14'h004;
  localparam logic [13:0] A_TWIDDLE  = 14'h1000;
  localparam int          CMD_DELAY  = 3;

  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  int   failures = 0;
  int   checks = 0;

  always #(HCLK_HALF) hclk = ~hclk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        cmd_req;
  logic [1:0]  cmd_type;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_ack;
  logic        cmd_busy;
  logic        snap_req;
  logic        snap_ack;
  logic        tw_loaded;
  logic        power_write;
  logic        power_write_on;

  sfft_ahb_regs dut (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (3'b010),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .power_write     (power_write),
    .power_write_on  (power_write_on),
    .power_on        (1'b1),
    .power_state     (3'd3),
    .fault_status    (1'b0),
    .sw_powered      (1'b1),
    .power_up        (1'b0),
    .mirror_clear    (1'b0),
    .root_open       (1'b1),
    .sw_ready        (1'b1),
    .tw_loaded       (tw_loaded),
    .cmd_req         (cmd_req),
    .cmd_type        (cmd_type),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_ack         (cmd_ack),
    .cmd_nak         (1'b0),
    .cmd_busy        (cmd_busy),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_data       ('0)
  );

  // ==========================================================================
  // SW side
  // ==========================================================================

  // Every command is accepted CMD_DELAY edges after its request rises, and
  // the answer falls with the request. Commands are kept for the checks.
  int          cmd_age;
  logic [1:0]  seen_type [$];
  logic [9:0]  seen_addr [$];
  logic [31:0] seen_data [$];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cmd_age  <= 0;
      cmd_ack  <= 1'b0;
      cmd_busy <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      cmd_busy <= cmd_req | cmd_ack;
      snap_ack <= snap_req;
      if (!cmd_req) begin
        cmd_age <= 0;
        cmd_ack <= 1'b0;
      end else if (!cmd_ack) begin
        cmd_age <= cmd_age + 1;
        if (cmd_age == CMD_DELAY) begin
          cmd_ack <= 1'b1;
          seen_type.push_back(cmd_type);
          seen_addr.push_back(cmd_addr);
          seen_data.push_back(cmd_data);
        end
      end
    end
  end

  // ==========================================================================
  // Bus master
  // ==========================================================================

  // Inputs change at the falling edge, and hreadyout seen there holds at
  // the rising edge that follows
  task automatic transfer(input logic [13:0] address, input logic write, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge hclk);
    read_data = hrdata;
    error     = hresp;
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic        error;
    transfer(address, 1'b0, '0, value, error);
    check(!error && value === expected,
          $sformatf("%s reads 0x%08h (error %b), expected 0x%08h", name, value, error, expected));
  endtask

  task automatic write_expect(input logic [13:0] address, input logic [31:0] data, input logic error_expected,
                              input string name);
    logic [31:0] value;
    logic        error;
    transfer(address, 1'b1, data, value, error);
    check(error === error_expected,
          $sformatf("write of 0x%08h to %s ends with %s", data, name, error ? "ERROR" : "OKAY"));
  endtask

  // Waits until every command under way has been answered
  task automatic settle();
    repeat (4) @(negedge hclk);
    while (cmd_req || cmd_busy) @(negedge hclk);
    repeat (4) @(negedge hclk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    logic [31:0] written;
    int          twiddle_words [4];
    int          first;

    twiddle_words = '{6, 7, 700, 701};
    // The reset falls after time 0, so that its edge reaches every flop
    #1;
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    settle();

    // ID and CTRL after reset
    read_expect(A_ID, ID_2K, "ID");
    read_expect(A_CTRL, 32'h2, "CTRL after reset");

    // PROFILE reads 1 whatever is written, the other bits follow the write
    for (int value = 0; value < 8; value++) begin
      write_expect(A_CTRL, 32'(value), 1'b0, "CTRL");
      settle();
      read_expect(A_CTRL, 32'(value) | 32'h2, $sformatf("CTRL after writing %0d", value));
    end
    read_expect(A_ID, ID_2K, "ID after CTRL writes");

    // Every configuration command carries PROFILE = 1
    first = 0;
    for (int index = 0; index < seen_type.size(); index++) begin
      if (seen_type[index] == CMD_CONFIG) begin
        first++;
        check(seen_data[index][1] === 1'b1,
              $sformatf("configuration command %0d carries PROFILE %b", index, seen_data[index][1]));
      end
    end
    check(first >= 8, $sformatf("%0d configuration commands seen, at least 8 expected", first));

    // Twiddle window: odd and even words below and above 512 are sent
    // alike, and refused alike while ENABLE is 1
    write_expect(A_CTRL, 32'h0, 1'b0, "CTRL");
    settle();
    first = seen_type.size();
    foreach (twiddle_words[k]) begin
      written = 32'h0A5A_0000 | 32'(twiddle_words[k]);
      write_expect(A_TWIDDLE + 14'(4 * twiddle_words[k]), written, 1'b0, $sformatf("twiddle word %0d", twiddle_words[k]));
      settle();
    end
    check(seen_type.size() == first + 4, $sformatf("%0d twiddle commands sent, 4 expected", seen_type.size() - first));
    foreach (twiddle_words[k]) begin
      if (first + k < seen_type.size()) begin
        check(seen_type[first + k] == CMD_TWIDDLE && seen_addr[first + k] == 10'(twiddle_words[k])
              && seen_data[first + k] == (32'h0A5A_0000 | 32'(twiddle_words[k])),
              $sformatf("twiddle command for word %0d has type %0d, word %0d", twiddle_words[k],
                        seen_type[first + k], seen_addr[first + k]));
      end
    end

    write_expect(A_CTRL, 32'h1, 1'b0, "CTRL");
    settle();
    first = seen_type.size();
    foreach (twiddle_words[k]) begin
      write_expect(A_TWIDDLE + 14'(4 * twiddle_words[k]), 32'h1234_5678, 1'b1,
                   $sformatf("twiddle word %0d with ENABLE 1", twiddle_words[k]));
      settle();
    end
    check(seen_type.size() == first, "a twiddle command was sent while ENABLE was 1");
    write_expect(A_CTRL, 32'h0, 1'b0, "CTRL");
    settle();

    // Reset brings PROFILE back to 1 and ENABLE to 0
    write_expect(A_CTRL, 32'h5, 1'b0, "CTRL");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    settle();
    read_expect(A_CTRL, 32'h2, "CTRL after a second reset");

    if (failures == 0 && checks > 20) begin
      $display("tb_fft2k_regs: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d of %0d checks failed)", failures, checks);
      $error("tb_fft2k_regs failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $error("tb_fft2k_regs hung");
    $finish;
  end

endmodule
