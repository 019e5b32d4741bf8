// ----------------------------------------------------------------------------
// tb_xbar.sv  Crossbar routing under roles that change every cycle
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_xbar;

  localparam real PERIOD  = 10.0;
  localparam int  BANKS   = 4;
  localparam int  BUFFERS = 3;

  logic                                 clk;
  logic                                 rst_n;
  logic [1:0]                           role_xform;
  logic [1:0]                           role_fill;
  logic [1:0]                           role_drain;

  logic [BANKS-1:0]                     xform_rd_en;
  logic [BANKS-1:0][9:0]                xform_rd_addr;
  logic [BANKS-1:0][31:0]               xform_rd_data;
  logic [BANKS-1:0]                     xform_wr_en;
  logic [BANKS-1:0][9:0]                xform_wr_addr;
  logic [BANKS-1:0][31:0]               xform_wr_data;
  logic [BANKS-1:0]                     fill_wr_en;
  logic [BANKS-1:0][9:0]                fill_wr_addr;
  logic [BANKS-1:0][31:0]               fill_wr_data;
  logic [BANKS-1:0]                     drain_rd_en;
  logic [BANKS-1:0][9:0]                drain_rd_addr;
  logic [BANKS-1:0][31:0]               drain_rd_data;

  int  errors;
  int  reads_checked;
  int  writes_checked;

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  buffer_harness u_buffers (.*);

  // ==========================================================================
  // Tasks
  // ==========================================================================

  // Preloaded word: buffer, bank and address in separate fields
  function automatic logic [31:0] pattern(input int buffer, input int bank, input int address);
    return {8'(buffer + 1), 8'(bank), 16'(address)};
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $time, text);
    end
  endtask

  // A random assignment of the three roles to the three buffers
  task automatic random_roles();
    int order [3];
    order = '{0, 1, 2};
    order.shuffle();
    role_xform = 2'(order[0]);
    role_fill  = 2'(order[1]);
    role_drain = 2'(order[2]);
  endtask

  task automatic idle_requests();
    xform_rd_en = '0;
    xform_wr_en = '0;
    fill_wr_en  = '0;
    drain_rd_en = '0;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Preload through the fill port, one buffer after another
  task automatic preload(input int words);
    logic [31:0] word;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      for (int address = 0; address < words; address++) begin
        @(negedge clk);
        role_fill  = 2'(buffer);
        role_xform = 2'((buffer + 1) % 3);
        role_drain = 2'((buffer + 2) % 3);
        fill_wr_en = '1;
        for (int bank = 0; bank < BANKS; bank++) begin
          fill_wr_addr[bank] = 10'(address);
          fill_wr_data[bank] = pattern(buffer, bank, address);
        end
      end
    end
    @(negedge clk);
    idle_requests();
    repeat (2) @(negedge clk);
    for (int index = 0; index < BUFFERS * BANKS; index++) begin
      for (int address = 0; address < words; address++) begin
        word = u_buffers.peek(index / BANKS, index % BANKS, address);
        if (word !== pattern(index / BANKS, index % BANKS, address)) begin
          fail($sformatf("preload of bank %0d word %0d holds %08h", index, address, word));
        end
      end
    end
  endtask

  // Reads on the transform and drain sides with new roles every cycle.
  // Data is checked after the capture edge, against the roles in force
  // when its address was at the macros.
  task automatic read_under_rotation(input int cycles, input int words);
    logic [31:0]  xform_expected [2][BANKS];
    logic [31:0]  drain_expected [2][BANKS];
    logic         valid [2];
    valid = '{1'b0, 1'b0};
    for (int cycle = 0; cycle < cycles + 2; cycle++) begin
      @(negedge clk);
      if (valid[1]) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          reads_checked++;
          if (xform_rd_data[bank] !== xform_expected[1][bank]) begin
            fail($sformatf("transform bank %0d read %08h, expected %08h", bank, xform_rd_data[bank], xform_expected[1][bank]));
          end
          if (drain_rd_data[bank] !== drain_expected[1][bank]) begin
            fail($sformatf("drain bank %0d read %08h, expected %08h", bank, drain_rd_data[bank], drain_expected[1][bank]));
          end
        end
      end
      valid[1]          = valid[0];
      xform_expected[1] = xform_expected[0];
      drain_expected[1] = drain_expected[0];

      random_roles();
      valid[0]    = (cycle < cycles);
      xform_rd_en = {BANKS{valid[0]}};
      drain_rd_en = {BANKS{valid[0]}};
      for (int bank = 0; bank < BANKS; bank++) begin
        xform_rd_addr[bank]     = 10'($urandom_range(0, words - 1));
        drain_rd_addr[bank]     = 10'($urandom_range(0, words - 1));
        xform_expected[0][bank] = pattern(role_xform, bank, xform_rd_addr[bank]);
        drain_expected[0][bank] = pattern(role_drain, bank, drain_rd_addr[bank]);
      end
    end
    idle_requests();
  endtask

  // Transform and fill writes in the same cycle with new roles every cycle
  task automatic write_under_rotation(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int           address;
      logic [31:0]  untouched [BANKS];
      @(negedge clk);
      random_roles();
      address     = 100 + cycle;
      xform_wr_en = '1;
      fill_wr_en  = '1;
      for (int bank = 0; bank < BANKS; bank++) begin
        untouched[bank]     = u_buffers.peek(role_drain, bank, address);
        xform_wr_addr[bank] = 10'(address);
        xform_wr_data[bank] = {8'hee, 8'(role_xform), 16'(address + bank)};
        fill_wr_addr[bank]  = 10'(address);
        fill_wr_data[bank]  = {8'hff, 8'(role_fill), 16'(address + bank)};
      end
      @(negedge clk);
      idle_requests();
      @(negedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        writes_checked++;
        if (u_buffers.peek(role_xform, bank, address) !== {8'hee, 8'(role_xform), 16'(address + bank)}) begin
          fail($sformatf("transform write missed buffer %0d bank %0d", role_xform, bank));
        end
        if (u_buffers.peek(role_fill, bank, address) !== {8'hff, 8'(role_fill), 16'(address + bank)}) begin
          fail($sformatf("fill write missed buffer %0d bank %0d", role_fill, bank));
        end
        if (u_buffers.peek(role_drain, bank, address) !== untouched[bank]) begin
          fail($sformatf("drain buffer %0d bank %0d written", role_drain, bank));
        end
      end
    end
  endtask

  initial begin
    errors         = 0;
    reads_checked  = 0;
    writes_checked = 0;
    rst_n          = 1'b0;
    role_xform     = 2'd0;
    role_fill      = 2'd1;
    role_drain     = 2'd2;
    xform_rd_addr  = '0;
    xform_wr_addr  = '0;
    xform_wr_data  = '0;
    fill_wr_addr   = '0;
    fill_wr_data   = '0;
    drain_rd_addr  = '0;
    idle_requests();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    preload(64);
    read_under_rotation(2000, 64);
    write_under_rotation(200);

    $display("reads checked %0d, writes checked %0d", reads_checked, writes_checked);
    if (reads_checked != 2000 * BANKS || writes_checked != 200 * BANKS) begin
      fail("check count differs from the traffic");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_xbar: %0d errors", errors);
    end
    $display("PASS tb_xbar");
    $finish;
  end

endmodule
