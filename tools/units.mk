# ------------------------------------------------------------------
# units.mk  Unit testbenches of the RTL in the simulator
# ------------------------------------------------------------------

# Needs POPPY and KIT_MODELS from tools.mk, which the Makefile
# includes first. Every simulation is stopped after UNIT_SECONDS, so
# a hung bench fails instead of holding up the run.
UNIT_DIR      = build/unit
UNIT_SEED    ?= 1
UNIT_SECONDS ?= 30
UNIT_WIDTHS  ?= 14 18
UNIT_BENCHES  = addr-gen aon datapath memstream sw
UNIT_SIM      = timeout $(UNIT_SECONDS) $(POPPY) sim --seed $(UNIT_SEED) --timescale 1ns/1ps

# A run that must exit 0 and print its pass line
# $(call unit_pass,LOG,PASS LINE,SIMULATOR ARGUMENTS)
define unit_pass
$(UNIT_SIM) $(3) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL: $(1)"; exit 1; }
grep -q '$(2)' $(1) || { tail -20 $(1); echo "FAIL: no '$(2)' in $(1)"; exit 1; }
endef

# A run on a broken input that the bench must catch
# $(call unit_fail,LOG,SIMULATOR ARGUMENTS)
define unit_fail
! $(UNIT_SIM) $(2) > $(1) 2>&1 || { echo "FAIL: $(1) passed on a broken input"; exit 1; }
grep -q 'BENCH FAIL' $(1) || { tail -20 $(1); echo "FAIL: $(1) ended without BENCH FAIL"; exit 1; }
endef

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

# Every bench runs, and any failure fails the target
units:
	status=0; \
	for bench in $(UNIT_BENCHES); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory unit-$$bench; then result=PASS; else result=FAIL; status=1; fi; \
	    echo "unit-$$bench $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# ==================================================================
# Address generator against the model schedule
# ==================================================================

unit-addr-gen:
	mkdir -p $(UNIT_DIR)/addr_gen
	$(UNIT_SIM) -f tests/unit/addr_gen/tb_addr_gen.f --top tb_addr_gen > $(UNIT_DIR)/addr_gen/sim.log 2>&1 \
	    || { tail -20 $(UNIT_DIR)/addr_gen/sim.log; exit 1; }
	python3 tests/unit/addr_gen/addr_gen_check.py $(UNIT_DIR)/addr_gen/sim.log

# ==================================================================
# AON registers, sequencer and clock gate
# ==================================================================

unit-aon:
	mkdir -p $(UNIT_DIR)/aon
	$(call unit_pass,$(UNIT_DIR)/aon/sfft_aon_tb.log,BENCH PASS,$(KIT_MODELS) -nospecify -f tests/unit/aon/sfft_aon_tb.f --top sfft_aon_tb)
	$(call unit_pass,$(UNIT_DIR)/aon/sfft_clock_gate_tb.log,BENCH PASS,$(KIT_MODELS) -nospecify -f tests/unit/aon/sfft_clock_gate_tb.f --top sfft_clock_gate_tb)
	$(call unit_fail,$(UNIT_DIR)/aon/sfft_aon_tb_break1.log,$(KIT_MODELS) -nospecify -f tests/unit/aon/sfft_aon_tb.f --top sfft_aon_tb +break=1)
	$(call unit_fail,$(UNIT_DIR)/aon/sfft_aon_tb_break2.log,$(KIT_MODELS) -nospecify -f tests/unit/aon/sfft_aon_tb.f --top sfft_aon_tb +break=2)
	$(call unit_fail,$(UNIT_DIR)/aon/sfft_clock_gate_tb_break1.log,$(KIT_MODELS) -nospecify -f tests/unit/aon/sfft_clock_gate_tb.f --top sfft_clock_gate_tb +break=1)

# ==================================================================
# Datapath at the design's width and at the widest
# ==================================================================

unit-datapath:
	for width in $(UNIT_WIDTHS); do \
	    folder=$(UNIT_DIR)/datapath/width_$$width; \
	    python3 tests/unit/datapath/datapath_check.py generate --width $$width --seed $(UNIT_SEED) --out $$folder || exit 1; \
	    $(UNIT_SIM) -f tests/unit/datapath/tb_sfft_datapath.f --top tb_sfft_datapath -GPRODUCT_W=$$width \
	        +cycles=$$folder/cycles.hex > $$folder/sim.log 2>&1 || { tail -20 $$folder/sim.log; exit 1; }; \
	    python3 tests/unit/datapath/datapath_check.py check --width $$width --seed $(UNIT_SEED) --log $$folder/sim.log || exit 1; \
	done

# ==================================================================
# Banks, tables, BIST, crossbar and stream converters
# ==================================================================

MEMSTREAM_DIR = $(UNIT_DIR)/memstream

unit-memstream:
	python3 tests/unit/memstream/golden.py $(MEMSTREAM_DIR)/vectors $(UNIT_SEED)
	$(call unit_pass,$(MEMSTREAM_DIR)/convert.log,^PASS tb_convert,-f tests/unit/memstream/tb_convert.f --top tb_convert +vectors=$(MEMSTREAM_DIR)/vectors)
	$(call unit_pass,$(MEMSTREAM_DIR)/bank.log,^PASS tb_bank,-f tests/unit/memstream/tb_bank.f --top tb_bank +vectors=$(MEMSTREAM_DIR)/vectors)
	$(call unit_pass,$(MEMSTREAM_DIR)/mbist.log,^PASS tb_mbist,-f tests/unit/memstream/tb_mbist.f --top tb_mbist +vectors=$(MEMSTREAM_DIR)/vectors)
	$(call unit_pass,$(MEMSTREAM_DIR)/xbar.log,^PASS tb_xbar,-f tests/unit/memstream/tb_xbar.f --top tb_xbar +vectors=$(MEMSTREAM_DIR)/vectors)
	$(call unit_pass,$(MEMSTREAM_DIR)/stream.log,^PASS tb_stream,-f tests/unit/memstream/tb_stream.f --top tb_stream +vectors=$(MEMSTREAM_DIR)/vectors)

# ==================================================================
# SW region, frames through every unit
# ==================================================================

unit-sw:
	python3 tests/unit/sw/make_vectors.py --out $(UNIT_DIR)/sw/vectors
	$(call unit_pass,$(UNIT_DIR)/sw/frames.log,^sfft_sw_tb PASS,$(KIT_MODELS) -nospecify -f tests/unit/sw/sfft_sw_tb.f --top sfft_sw_tb +vectors=$(UNIT_DIR)/sw/vectors/frames)
	$(call unit_pass,$(UNIT_DIR)/sw/config.log,^sfft_sw_tb PASS,$(KIT_MODELS) -nospecify -f tests/unit/sw/sfft_sw_tb.f --top sfft_sw_tb +vectors=$(UNIT_DIR)/sw/vectors/config)
