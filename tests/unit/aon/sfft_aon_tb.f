rtl/sfft_pkg.sv
rtl/sfft_sync.sv
rtl/sfft_reset_sync.sv
rtl/sfft_clamp.sv
rtl/sfft_stream_gate.sv
rtl/sfft_power_seq.sv
rtl/sfft_ahb_regs.sv
rtl/sfft_aon.sv
tests/unit/aon/sfft_aon_tb.sv
