rtl/sfft_pkg.sv
rtl/sfft_twiddle_fold.sv
rtl/sfft_align.sv
rtl/sfft_butterfly.sv
rtl/sfft_cmult.sv
rtl/sfft_normalize.sv
rtl/sfft_datapath.sv
tests/unit/datapath/tb_sfft_datapath.sv
