// ----------------------------------------------------------------------------
// sfft_xbar.sv  Buffer crossbar for transform, fill and drain
// ----------------------------------------------------------------------------

module sfft_xbar
  import sfft_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Buffer roles from the slot controller
  input  logic [1:0]                              role_xform,
  input  logic [1:0]                              role_fill,
  input  logic [1:0]                              role_drain,

  // Transform read side, per bank
  input  logic [BANKS-1:0]                        xform_rd_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]            xform_rd_addr,
  output logic [BANKS-1:0][WORD_W-1:0]            xform_rd_data,

  // Transform write side, per bank
  input  logic [BANKS-1:0]                        xform_wr_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]            xform_wr_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]            xform_wr_data,

  // Fill writes, per bank
  input  logic [BANKS-1:0]                        fill_wr_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]            fill_wr_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]            fill_wr_data,

  // Drain reads, per bank
  input  logic [BANKS-1:0]                        drain_rd_en,
  input  logic [BANKS-1:0][ADDR_W-1:0]            drain_rd_addr,
  output logic [BANKS-1:0][WORD_W-1:0]            drain_rd_data,

  // Bank wrappers, index buffer * 4 + bank
  output logic [BUFFERS*BANKS-1:0]                bank_rd_en,
  output logic [BUFFERS*BANKS-1:0][ADDR_W-1:0]    bank_rd_addr,
  input  logic [BUFFERS*BANKS-1:0][WORD_W-1:0]    bank_rd_data,
  output logic [BUFFERS*BANKS-1:0]                bank_wr_en,
  output logic [BUFFERS*BANKS-1:0][ADDR_W-1:0]    bank_wr_addr,
  output logic [BUFFERS*BANKS-1:0][WORD_W-1:0]    bank_wr_data
);

  logic [1:0]  xform_role_q1;
  logic [1:0]  xform_role_q2;
  logic [1:0]  drain_role_q1;
  logic [1:0]  drain_role_q2;

  // ==========================================================================
  // Port A, read requests
  // ==========================================================================

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_read_buffer
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_bank
      always_comb begin
        if (role_xform == 2'(buffer)) begin
          bank_rd_en[buffer*BANKS+bank]   = xform_rd_en[bank];
          bank_rd_addr[buffer*BANKS+bank] = xform_rd_addr[bank];
        end else if (role_drain == 2'(buffer)) begin
          bank_rd_en[buffer*BANKS+bank]   = drain_rd_en[bank];
          bank_rd_addr[buffer*BANKS+bank] = drain_rd_addr[bank];
        end else begin
          bank_rd_en[buffer*BANKS+bank]   = 1'b0;
          bank_rd_addr[buffer*BANKS+bank] = '0;
        end
      end
    end
  end

  // ==========================================================================
  // Port B, write registers beside the banks
  // ==========================================================================

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_write_buffer
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_write_bank
      always_comb begin
        if (role_xform == 2'(buffer)) begin
          bank_wr_en[buffer*BANKS+bank]   = xform_wr_en[bank];
          bank_wr_addr[buffer*BANKS+bank] = xform_wr_addr[bank];
          bank_wr_data[buffer*BANKS+bank] = xform_wr_data[bank];
        end else if (role_fill == 2'(buffer)) begin
          bank_wr_en[buffer*BANKS+bank]   = fill_wr_en[bank];
          bank_wr_addr[buffer*BANKS+bank] = fill_wr_addr[bank];
          bank_wr_data[buffer*BANKS+bank] = fill_wr_data[bank];
        end else begin
          bank_wr_en[buffer*BANKS+bank]   = 1'b0;
          bank_wr_addr[buffer*BANKS+bank] = '0;
          bank_wr_data[buffer*BANKS+bank] = '0;
        end
      end
    end
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  // Read data is selected with the role that was in force when the address
  // was at the macro pins, two edges earlier, so that a role change right
  // after a read cannot steer its data to the wrong user.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_role_q1 <= '0;
      xform_role_q2 <= '0;
      drain_role_q1 <= '0;
      drain_role_q2 <= '0;
    end else begin
      xform_role_q1 <= role_xform;
      xform_role_q2 <= xform_role_q1;
      drain_role_q1 <= role_drain;
      drain_role_q2 <= drain_role_q1;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_return
    always_comb begin
      case (xform_role_q2)
        2'd0:    xform_rd_data[bank] = bank_rd_data[0*BANKS+bank];
        2'd1:    xform_rd_data[bank] = bank_rd_data[1*BANKS+bank];
        2'd2:    xform_rd_data[bank] = bank_rd_data[2*BANKS+bank];
        default: xform_rd_data[bank] = '0;
      endcase
    end

    always_comb begin
      case (drain_role_q2)
        2'd0:    drain_rd_data[bank] = bank_rd_data[0*BANKS+bank];
        2'd1:    drain_rd_data[bank] = bank_rd_data[1*BANKS+bank];
        2'd2:    drain_rd_data[bank] = bank_rd_data[2*BANKS+bank];
        default: drain_rd_data[bank] = '0;
      endcase
    end
  end

  // ==========================================================================
  // Role checks
  // ==========================================================================

  xform_drain_apart     : assert property (@(posedge clk) disable iff (!rst_n) !((xform_rd_en != '0) && (drain_rd_en != '0) && (role_xform == role_drain)));
  xform_fill_apart      : assert property (@(posedge clk) disable iff (!rst_n) !((xform_wr_en != '0) && (fill_wr_en != '0) && (role_xform == role_fill)));
  xform_role_valid      : assert property (@(posedge clk) disable iff (!rst_n) !((xform_rd_en != '0) && (role_xform == 2'd3)));
  xform_write_role_valid: assert property (@(posedge clk) disable iff (!rst_n) !((xform_wr_en != '0) && (role_xform == 2'd3)));
  drain_role_valid      : assert property (@(posedge clk) disable iff (!rst_n) !((drain_rd_en != '0) && (role_drain == 2'd3)));
  fill_role_valid       : assert property (@(posedge clk) disable iff (!rst_n) !((fill_wr_en != '0) && (role_fill == 2'd3)));

endmodule
