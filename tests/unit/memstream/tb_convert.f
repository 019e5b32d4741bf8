rtl/sfft_pkg.sv
rtl/sfft_float_pack.sv
rtl/sfft_float_unpack.sv
rtl/sfft_frame_addr.sv
tests/unit/memstream/tb_convert.sv
