rtl/sfft_pkg.sv
tb/sfft_stuck_cell.sv
tb/sfft_sram_model.sv
tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv
tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv
rtl/sfft_addr_gen.sv
rtl/sfft_align.sv
rtl/sfft_bank_ram.sv
rtl/sfft_butterfly.sv
rtl/sfft_clock_gate.sv
rtl/sfft_cmd_rx.sv
rtl/sfft_cmult.sv
rtl/sfft_datapath.sv
rtl/sfft_float_pack.sv
rtl/sfft_float_unpack.sv
rtl/sfft_frame_addr.sv
rtl/sfft_mbist.sv
rtl/sfft_mbist_compare.sv
rtl/sfft_normalize.sv
rtl/sfft_reset_sync.sv
rtl/sfft_slot_ctrl.sv
rtl/sfft_stream_in.sv
rtl/sfft_stream_out.sv
rtl/sfft_sw.sv
rtl/sfft_sync.sv
rtl/sfft_twiddle_fold.sv
rtl/sfft_twiddle_ram.sv
rtl/sfft_xbar.sv
tests/unit/sw/sfft_sw_tb.sv
