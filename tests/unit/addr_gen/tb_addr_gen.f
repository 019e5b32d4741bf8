rtl/sfft_pkg.sv
rtl/sfft_addr_gen.sv
tests/unit/addr_gen/tb_addr_gen.sv
