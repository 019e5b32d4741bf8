# ----------------------------------------------------------------------------
# Makefile  Memory, crossbar and stream unit tests
# ----------------------------------------------------------------------------

ROOT        ?= $(abspath ../../..)
BUILD_DIR   ?= $(ROOT)/build/unit/memstream
PDK_ROOT    ?= /opt/pdk
VERILATOR   ?= verilator
PYTHON      ?= python3
SEED        ?= 1
JOBS        ?= 4

RTL         := $(ROOT)/rtl
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VECTORS     := $(BUILD_DIR)/vectors

BANK_MODEL  := $(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TABLE_MODEL := $(SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

CONVERT_SRC := $(RTL)/sfft_float_pack.sv $(RTL)/sfft_float_unpack.sv $(RTL)/sfft_frame_addr.sv
MEMORY_SRC  := $(RTL)/sfft_mbist_compare.sv $(RTL)/sfft_bank_ram.sv $(RTL)/sfft_twiddle_ram.sv
BUFFER_SRC  := $(BANK_MODEL) $(MEMORY_SRC) $(RTL)/sfft_xbar.sv buffer_harness.sv

# The kit's models are read with FUNCTIONAL, without their timing checks
VFLAGS      := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               +define+FUNCTIONAL -j $(JOBS)

TESTS       := convert bank mbist xbar stream

# ============================================================================
# Sources per test
# ============================================================================

convert_SRC := $(CONVERT_SRC)
bank_SRC    := $(BANK_MODEL) $(TABLE_MODEL) $(MEMORY_SRC)
mbist_SRC   := $(BANK_MODEL) $(TABLE_MODEL) $(MEMORY_SRC) $(RTL)/sfft_mbist.sv
xbar_SRC    := $(BUFFER_SRC)
stream_SRC  := $(BUFFER_SRC) $(CONVERT_SRC) $(RTL)/sfft_stream_in.sv $(RTL)/sfft_stream_out.sv

# ============================================================================
# Rules
# ============================================================================

.PHONY: all $(TESTS) clean

all: $(TESTS)

$(VECTORS)/pack.hex: golden.py
	$(PYTHON) golden.py $(VECTORS) $(SEED)

$(TESTS): %: $(VECTORS)/pack.hex
	rm -rf $(BUILD_DIR)/$@
	$(VERILATOR) $(VFLAGS) --top-module tb_$@ -Mdir $(BUILD_DIR)/$@ \
	  $(RTL)/sfft_pkg.sv $($@_SRC) tb_$@.sv > $(BUILD_DIR)/$@.build.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/$@.build.log; exit 1)
	$(BUILD_DIR)/$@/Vtb_$@ +vectors=$(VECTORS) +verilator+seed+$(SEED) | tee $(BUILD_DIR)/$@.log
	grep -q "^PASS tb_$@" $(BUILD_DIR)/$@.log

clean:
	rm -rf $(BUILD_DIR)
