// ----------------------------------------------------------------------------
// tb_bank.sv  Bank and twiddle wrapper timing and random traffic
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_bank;

  localparam real PERIOD = 10.0;
  localparam int  WORDS  = 1024;

  logic         clk;
  logic         rst_n;

  logic         bank_rd_en;
  logic [9:0]   bank_rd_addr;
  logic [31:0]  bank_rd_data;
  logic         bank_wr_en;
  logic [9:0]   bank_wr_addr;
  logic [31:0]  bank_wr_data;

  logic         table_rd_en;
  logic [9:0]   table_rd_addr;
  logic [31:0]  table_rd_data;
  logic         table_wr_en;
  logic [9:0]   table_wr_addr;
  logic [31:0]  table_wr_data;

  logic [31:0]  bank_shadow  [WORDS];
  logic [31:0]  table_shadow [WORDS];

  int  errors;
  int  bank_reads_checked;
  int  table_reads_checked;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  sfft_bank_ram u_bank (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rd_en               (bank_rd_en),
    .rd_addr             (bank_rd_addr),
    .rd_data             (bank_rd_data),
    .wr_en               (bank_wr_en),
    .wr_addr             (bank_wr_addr),
    .wr_data             (bank_wr_data),
    .bist_en             (1'b0),
    .bist_guard          (1'b0),
    .bist_read           (1'b0),
    .bist_write          (1'b0),
    .bist_addr           ('0),
    .bist_data_invert    (1'b0),
    .bist_compare        (1'b0),
    .bist_expect_invert  (1'b0),
    .bist_clear          (1'b0),
    .bist_fail           ()
  );

  sfft_twiddle_ram u_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rd_en               (table_rd_en),
    .rd_addr             (table_rd_addr),
    .rd_data             (table_rd_data),
    .wr_en               (table_wr_en),
    .wr_addr             (table_wr_addr),
    .wr_data             (table_wr_data),
    .bist_en             (1'b0),
    .bist_guard          (1'b0),
    .bist_read           (1'b0),
    .bist_write          (1'b0),
    .bist_addr           ('0),
    .bist_data_invert    (1'b0),
    .bist_compare        (1'b0),
    .bist_expect_invert  (1'b0),
    .bist_clear          (1'b0),
    .bist_fail           ()
  );

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $time, text);
    end
  endtask

  // ==========================================================================
  // Enables only while accessing
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_bank.u_macro.A_MEN !== bank_rd_en || u_bank.u_macro.A_REN !== bank_rd_en || u_bank.u_macro.A_WEN !== 1'b0) begin
        fail("bank port A enables differ from the read request");
      end
      if (u_bank.u_macro.B_MEN !== u_bank.write_en_q || u_bank.u_macro.B_WEN !== u_bank.write_en_q || u_bank.u_macro.B_REN !== 1'b0) begin
        fail("bank port B enables differ from the write register");
      end
      if (u_table.u_macro.A_MEN !== (table_rd_en | u_table.write_en_q)) begin
        fail("table enable differs from its requests");
      end
      if (u_bank.u_macro.A_DLY !== 1'b1 || u_bank.u_macro.B_DLY !== 1'b1 || u_table.u_macro.A_DLY !== 1'b1) begin
        fail("DLY not tied high");
      end
    end
  end

  // ==========================================================================
  // Directed edge timing
  // ==========================================================================

  task automatic directed_timing();
    logic [31:0] old_word;

    // Write: register loaded at the first edge, macro written at the second
    old_word = u_bank.u_macro.u_array.memory[10'd100];
    @(negedge clk);
    bank_wr_en   = 1'b1;
    bank_wr_addr = 10'd100;
    bank_wr_data = 32'h0bad_f00d;
    @(posedge clk);
    #1;
    bank_wr_en = 1'b0;
    if (u_bank.u_macro.u_array.memory[10'd100] !== old_word) begin
      fail("bank written at the edge that loads the write register");
    end
    @(posedge clk);
    #1;
    if (u_bank.u_macro.u_array.memory[10'd100] !== 32'h0bad_f00d) begin
      fail("bank not written at the second edge");
    end
    bank_shadow[100] = 32'h0bad_f00d;

    // Read: address sampled at edge 0, data in the capture register at edge 1
    @(negedge clk);
    bank_rd_en   = 1'b1;
    bank_rd_addr = 10'd100;
    old_word       = bank_rd_data;
    @(posedge clk);
    #1;
    bank_rd_en = 1'b0;
    if (bank_rd_data !== old_word) begin
      fail("capture register changed at the address edge");
    end
    @(posedge clk);
    #1;
    if (bank_rd_data !== 32'h0bad_f00d) begin
      fail($sformatf("read data %08h at edge 1, expected 0badf00d", bank_rd_data));
    end
    repeat (3) @(posedge clk);
    #1;
    if (bank_rd_data !== 32'h0bad_f00d) begin
      fail("capture register did not hold the last read");
    end

    // Twiddle table: load then read back
    @(negedge clk);
    table_wr_en   = 1'b1;
    table_wr_addr = 10'd1023;
    table_wr_data = 32'h7fff_0001;
    @(negedge clk);
    table_wr_en = 1'b0;
    @(negedge clk);
    table_rd_en   = 1'b1;
    table_rd_addr = 10'd1023;
    @(negedge clk);
    table_rd_en = 1'b0;
    @(posedge clk);
    #1;
    if (table_rd_data !== 32'h7fff_0001) begin
      fail($sformatf("table read %08h, expected 7fff0001", table_rd_data));
    end
    table_shadow[1023] = 32'h7fff_0001;
  endtask

  // ==========================================================================
  // Random traffic against a shadow copy
  // ==========================================================================

  // Reads are checked two edges after the address edge. A bank read never
  // meets a write to the same word at the macro, and the table sees loads
  // and reads in separate phases, as in the design.
  task automatic random_traffic(input int cycles);
    logic [9:0]   pending_write_addr;
    logic [31:0]  pending_write_data;
    logic         pending_write;
    logic [9:0]   read_addr_q  [2];
    logic         read_en_q    [2];
    logic [31:0]  expected_q   [2];

    pending_write = 1'b0;
    read_en_q     = '{1'b0, 1'b0};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Check the read whose address edge was two edges ago
      if (read_en_q[1]) begin
        bank_reads_checked++;
        if (bank_rd_data !== expected_q[1]) begin
          fail($sformatf("bank read of %0d gave %08h, expected %08h", read_addr_q[1], bank_rd_data, expected_q[1]));
        end
      end

      // Macro write of the previous request lands at the coming edge
      bank_wr_en   = ($urandom_range(0, 1) == 1);
      bank_wr_addr = 10'($urandom_range(0, 31));
      bank_wr_data = $urandom();
      bank_rd_en   = ($urandom_range(0, 1) == 1);
      bank_rd_addr = 10'($urandom_range(0, 31));
      if (pending_write && bank_rd_addr == pending_write_addr) begin
        bank_rd_en = 1'b0;
      end

      read_en_q[1]   = read_en_q[0];
      read_addr_q[1] = read_addr_q[0];
      expected_q[1]  = expected_q[0];
      read_en_q[0]   = bank_rd_en;
      read_addr_q[0] = bank_rd_addr;
      expected_q[0]  = bank_shadow[bank_rd_addr];

      if (pending_write) begin
        bank_shadow[pending_write_addr] = pending_write_data;
      end
      pending_write      = bank_wr_en;
      pending_write_addr = bank_wr_addr;
      pending_write_data = bank_wr_data;
    end
    @(negedge clk);
    bank_wr_en = 1'b0;
    bank_rd_en = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // Addresses step by 7 so that the loads are spread over the table
  task automatic table_traffic(input int words);
    logic [9:0] address;
    for (int i = 0; i < words; i++) begin
      @(negedge clk);
      address       = 10'(i * 7);
      table_wr_en   = 1'b1;
      table_wr_addr = address;
      table_wr_data = $urandom();
      table_shadow[address] = table_wr_data;
    end
    @(negedge clk);
    table_wr_en = 1'b0;
    @(negedge clk);
    for (int i = 0; i < words + 2; i++) begin
      if (i >= 2) begin
        address = 10'((i - 2) * 7);
        table_reads_checked++;
        if (table_rd_data !== table_shadow[address]) begin
          fail($sformatf("table read of %0d gave %08h, expected %08h", address, table_rd_data, table_shadow[address]));
        end
      end
      table_rd_en   = (i < words);
      table_rd_addr = 10'(i * 7);
      @(negedge clk);
    end
    table_rd_en = 1'b0;
  endtask

  initial begin
    errors              = 0;
    bank_reads_checked  = 0;
    table_reads_checked = 0;
    rst_n         = 1'b0;
    bank_rd_en    = 1'b0;
    bank_rd_addr  = '0;
    bank_wr_en    = 1'b0;
    bank_wr_addr  = '0;
    bank_wr_data  = '0;
    table_rd_en   = 1'b0;
    table_rd_addr = '0;
    table_wr_en   = 1'b0;
    table_wr_addr = '0;
    table_wr_data = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Known contents for the random phase
    for (int address = 0; address < 32; address++) begin
      @(negedge clk);
      bank_wr_en   = 1'b1;
      bank_wr_addr = 10'(address);
      bank_wr_data = 32'(address) * 32'h0101_0101;
      bank_shadow[address] = bank_wr_data;
    end
    @(negedge clk);
    bank_wr_en = 1'b0;
    @(negedge clk);

    directed_timing();
    random_traffic(4000);
    table_traffic(300);

    $display("bank reads checked %0d, table reads checked %0d", bank_reads_checked, table_reads_checked);
    if (bank_reads_checked < 1000 || table_reads_checked != 300) begin
      fail("too few reads checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_bank: %0d errors", errors);
    end
    $display("PASS tb_bank");
    $finish;
  end

endmodule
