rtl/sfft_pkg.sv
tb/sfft_stuck_cell.sv
tb/sfft_sram_model.sv
tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv
tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv
rtl/sfft_mbist_compare.sv
rtl/sfft_bank_ram.sv
rtl/sfft_twiddle_ram.sv
rtl/sfft_xbar.sv
tests/unit/memstream/buffer_harness.sv
tests/unit/memstream/tb_xbar.sv
