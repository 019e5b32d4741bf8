rtl/sfft_clock_gate.sv
tests/unit/aon/sfft_clock_gate_tb.sv
