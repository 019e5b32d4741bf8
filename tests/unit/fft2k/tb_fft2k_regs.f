tests/unit/fft2k/tb_fft2k_regs.sv
