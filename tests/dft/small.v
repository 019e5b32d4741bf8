// ------------------------------------------------------------------
// small.v  Hand-written scan netlist for the fault simulation checks
// ------------------------------------------------------------------
module small_scan (dsp_clk, hclk, dsp_rst_n, hresetn, test_mode, scan_en,
    scan_in, scan_out, a, b, c, y);
 input dsp_clk;
 input hclk;
 input dsp_rst_n;
 input hresetn;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input a;
 input b;
 input c;
 output y;
 wire si0, clk_d, gclk, rst_d, q0, q1, q2, q3, q3_n, q4, q5;
 wire d0, d1, d2, d3, d4, d4_open, tie_lo, floating, b_n, ram_din, ram_dout, out_open;

 // Clock and reset
 sg13g2_buf_2 clk_buf (.A(dsp_clk), .X(clk_d));
 sg13g2_slgcp_1 gate (.GATE(q0), .SCE(scan_en), .CLK(clk_d), .GCLK(gclk));
 sg13g2_buf_1 rst_buf (.A(dsp_rst_n), .X(rst_d));

 // Chain 0 on dsp_clk
 sg13g2_buf_1 in_buf (.A(scan_in[0]), .X(si0));
 sg13g2_sdfrbpq_1 f0 (.Q(q0), .CLK(clk_d), .RESET_B(rst_d), .SCD(si0), .D(d0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 f1 (.Q(q1), .CLK(gclk), .RESET_B(rst_d), .SCD(q0), .D(d1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 f2 (.Q(q2), .CLK(clk_d), .RESET_B(rst_d), .SCD(q1), .D(d2), .SCE(scan_en));
 sg13g2_buf_1 out_buf0 (.A(q2), .X(scan_out[0]));

 // Chain 1 on hclk, with an inverted scan path and a scan_out clamp
 sg13g2_sdfrbpq_1 f3 (.Q(q3), .CLK(hclk), .RESET_B(hresetn), .SCD(scan_in[1]), .D(d3), .SCE(scan_en));
 sg13g2_inv_1 scan_inv (.A(q3), .Y(q3_n));
 sg13g2_sdfrbpq_1 f4 (.Q(q4), .CLK(hclk), .RESET_B(hresetn), .SCD(q3_n), .D(d4), .SCE(scan_en));
 sg13g2_sdfrbpq_1 f5 (.Q(q5), .CLK(hclk), .RESET_B(hresetn), .SCD(q4), .D(ram_dout), .SCE(scan_en));
 sg13g2_or2_1 out_gate (.A(scan_en), .B(q3), .X(out_open));
 sg13g2_and2_1 out_clamp1 (.A(q5), .B(out_open), .X(scan_out[1]));

 // Logic
 sg13g2_xor2_1 x0 (.A(a), .B(q2), .X(d0));
 sg13g2_and2_1 g1 (.A(b), .B(q0), .X(d1));
 sg13g2_mux2_1 m2 (.A0(c), .A1(q1), .S(q4), .X(d2));
 sg13g2_tielo tlo (.L_LO(tie_lo));
 sg13g2_nand2_1 g3 (.A(a), .B(tie_lo), .Y(d3));
 sg13g2_or2_1 clamp (.A(test_mode), .B(q1), .X(d4_open));
 sg13g2_and2_1 g4 (.A(d4_open), .B(c), .X(d4));
 sg13g2_inv_1 dead (.A(b), .Y(b_n));
 sg13g2_nor2_1 unused (.A(a), .B(b_n), .Y(floating));
 sg13g2_buf_1 out_y (.A(q1), .X(y));

 // Macro
 sg13g2_and2_1 g5 (.A(b), .B(c), .X(ram_din));
 test_ram ram (.CLK(clk_d), .DIN(ram_din), .DOUT(ram_dout));
endmodule
