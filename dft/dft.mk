# ------------------------------------------------------------------
# dft.mk  Scan patterns and stuck-at coverage of a gate netlist
# ------------------------------------------------------------------

# The netlist and thread defaults are the same as in the pattern tools'
# include, and the outputs land where the pattern bench looks for them
# (build/dft/patterns.json and build/dft/faults.txt).
DFT_BUILD    ?= build/dft
DFT_NETLIST  ?= build/results/ihp-sg13g2/sorata_fft/r31/6_final.v
DFT_THREADS  ?= 4
DFT_SEED     ?= 1
DFT_BACKTRACK_LIMIT ?= 100
DFT_SHIFT_PATTERNS  ?= 32

# DFT_IDEAL_SCAN=1 loads and unloads every flop directly, for trials of
# test points on a synthesized netlist that has no scan chains yet
DFT_IDEAL_SCAN ?=
DFT_IDEAL    = $(filter 1,$(DFT_IDEAL_SCAN))
DFT_OUT      ?= $(DFT_BUILD)$(if $(DFT_IDEAL),/ideal)

FAULTSIM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FAULTSIM_LIBERTY = $(FAULTSIM_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FAULTSIM_MACROS  = $(FAULTSIM_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
                   $(FAULTSIM_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

FAULTSIM        = $(DFT_BUILD)/bin/faultsim
FAULTSIM_MODEL  = python3 dft/netlist_model.py
FAULTSIM_REPORT = python3 dft/report.py

.PHONY: dft dft-engine dft-model dft-patterns dft-report dft-check

# ==================================================================
# Engine
# ==================================================================

dft-engine: $(FAULTSIM)

# No -march=native, so that the binary runs on every machine of the pool
$(FAULTSIM): dft/faultsim.cpp
	mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ dft/faultsim.cpp

# ==================================================================
# Model, patterns and report of DFT_NETLIST
# ==================================================================

dft: dft-report

dft-model: $(DFT_OUT)/model.txt

$(DFT_OUT)/model.txt: $(DFT_NETLIST) dft/netlist_model.py
	test -f $(DFT_NETLIST) || { echo "dft-model: no netlist $(DFT_NETLIST)"; exit 1; }
	mkdir -p $(DFT_OUT)
	$(FAULTSIM_MODEL) --netlist $(DFT_NETLIST) --liberty $(FAULTSIM_LIBERTY) \
	    $(foreach lib,$(FAULTSIM_MACROS),--macro-liberty $(lib)) $(if $(DFT_IDEAL),--ideal-scan) \
	    --out $@.tmp --summary $(DFT_OUT)/model.json
	mv $@.tmp $@

dft-patterns: $(DFT_OUT)/patterns.json

$(DFT_OUT)/patterns.json: $(DFT_OUT)/model.txt $(FAULTSIM)
	rm -f $@ $(DFT_OUT)/faults.txt $(DFT_OUT)/run.json
	$(FAULTSIM) --model $(DFT_OUT)/model.txt --threads $(DFT_THREADS) --seed $(DFT_SEED) \
	    --backtrack-limit $(DFT_BACKTRACK_LIMIT) --shift-patterns $(DFT_SHIFT_PATTERNS) --patterns $@.tmp --faults $(DFT_OUT)/faults.txt \
	    --summary $(DFT_OUT)/run.json 2> $(DFT_OUT)/faultsim.log \
	    || { cat $(DFT_OUT)/faultsim.log; exit 1; }
	tail -1 $(DFT_OUT)/faultsim.log
	mv $@.tmp $@

dft-report: $(DFT_OUT)/report.txt

$(DFT_OUT)/report.txt: $(DFT_OUT)/patterns.json dft/report.py
	$(FAULTSIM_REPORT) summary --faults $(DFT_OUT)/faults.txt --run $(DFT_OUT)/run.json \
	    --model $(DFT_OUT)/model.json --patterns $(DFT_OUT)/patterns.json --out $@ > /dev/null
	head -20 $@

# ==================================================================
# Checks on bad inputs
# ==================================================================

DFT_CHECK     = $(DFT_BUILD)/check
DFT_SMALL     = tests/dft/small.v
DFT_EXPECTED  = tests/dft/small_expected.txt
DFT_IDEAL_EXPECTED = tests/dft/small_ideal_expected.txt
DFT_SMALL_LIB = --liberty $(FAULTSIM_LIBERTY) --macro-liberty tests/dft/small_macro.lib

# The expected classes of the small netlist must match, and the same
# list with one detected fault expected as untestable and one
# untestable fault expected as detected must fail on exactly those two.
# Without the shift grading, the scan_out clamp fault that only a serial
# load detects must come out untestable and fail alone.
# The ideal scan mode must give its own classes, and the chain mode's
# list must fail against them on the faults that only the chain test
# detects. The model build must stop on a function it cannot read, on a
# clock path through a cell that is no buffer, inverter or clock gate,
# on a cell that no Liberty holds, and on a flop without scan pins
# outside the ideal scan mode. Each bad input is compared with its
# source first, so that an edit which finds nothing to change fails.
dft-check: $(FAULTSIM) dft/netlist_model.py dft/report.py $(DFT_SMALL) $(DFT_EXPECTED) $(DFT_IDEAL_EXPECTED)
	rm -rf $(DFT_CHECK)
	mkdir -p $(DFT_CHECK)
	$(FAULTSIM_MODEL) --netlist $(DFT_SMALL) $(DFT_SMALL_LIB) --out $(DFT_CHECK)/small.model > $(DFT_CHECK)/model.log
	$(FAULTSIM) --model $(DFT_CHECK)/small.model --threads 2 --faults $(DFT_CHECK)/small_faults.txt \
	    --patterns $(DFT_CHECK)/small_patterns.json 2> $(DFT_CHECK)/faultsim.log \
	    || { cat $(DFT_CHECK)/faultsim.log; exit 1; }
	$(FAULTSIM_REPORT) compare --faults $(DFT_CHECK)/small_faults.txt --expect $(DFT_EXPECTED)
	grep -q '"chain_test_cycles": 10,' $(DFT_CHECK)/small_patterns.json

	sed -e 's/^x0 \( *\)X \( *\)0  DT/x0 \1X \20  AU/' -e 's/^g5 \( *\)X \( *\)0  AU/g5 \1X \20  DT/' \
	    $(DFT_EXPECTED) > $(DFT_CHECK)/flipped.txt
	test $$(diff $(DFT_EXPECTED) $(DFT_CHECK)/flipped.txt | grep -c '^>') -eq 2
	! $(FAULTSIM_REPORT) compare --faults $(DFT_CHECK)/small_faults.txt --expect $(DFT_CHECK)/flipped.txt \
	    > $(DFT_CHECK)/flipped.log
	grep -q '^FAIL x0 X stuck-at 0: expected AU, simulated DT$$' $(DFT_CHECK)/flipped.log
	grep -q '^FAIL g5 X stuck-at 0: expected DT, simulated AU$$' $(DFT_CHECK)/flipped.log
	grep -q '^25 passed, 2 failed$$' $(DFT_CHECK)/flipped.log

	$(FAULTSIM) --model $(DFT_CHECK)/small.model --threads 2 --no-shift-grade --faults $(DFT_CHECK)/no_shift_faults.txt \
	    2> $(DFT_CHECK)/no_shift_faultsim.log || { cat $(DFT_CHECK)/no_shift_faultsim.log; exit 1; }
	! $(FAULTSIM_REPORT) compare --faults $(DFT_CHECK)/no_shift_faults.txt --expect $(DFT_EXPECTED) \
	    > $(DFT_CHECK)/no_shift.log
	grep -q '^FAIL out_gate A stuck-at 0: expected DT, simulated AU$$' $(DFT_CHECK)/no_shift.log
	grep -q '^26 passed, 1 failed$$' $(DFT_CHECK)/no_shift.log

	$(FAULTSIM_MODEL) --netlist $(DFT_SMALL) $(DFT_SMALL_LIB) --ideal-scan --out $(DFT_CHECK)/ideal.model \
	    > $(DFT_CHECK)/ideal_model.log
	$(FAULTSIM) --model $(DFT_CHECK)/ideal.model --threads 2 --faults $(DFT_CHECK)/ideal_faults.txt \
	    2> $(DFT_CHECK)/ideal_faultsim.log || { cat $(DFT_CHECK)/ideal_faultsim.log; exit 1; }
	$(FAULTSIM_REPORT) compare --faults $(DFT_CHECK)/ideal_faults.txt --expect $(DFT_IDEAL_EXPECTED)
	! $(FAULTSIM_REPORT) compare --faults $(DFT_CHECK)/small_faults.txt --expect $(DFT_IDEAL_EXPECTED) \
	    > $(DFT_CHECK)/ideal_against_chains.log
	grep -q '^FAIL scan_inv Y stuck-at 1: expected AU, simulated DT$$' $(DFT_CHECK)/ideal_against_chains.log
	grep -q '^3 passed, 5 failed$$' $(DFT_CHECK)/ideal_against_chains.log

	sed 's/sg13g2_xor2_1 x0 /test_xor x0 /' $(DFT_SMALL) > $(DFT_CHECK)/unparsed.v
	! cmp -s $(DFT_SMALL) $(DFT_CHECK)/unparsed.v
	! $(FAULTSIM_MODEL) --netlist $(DFT_CHECK)/unparsed.v $(DFT_SMALL_LIB) --liberty tests/dft/unparsed.lib \
	    --out $(DFT_CHECK)/unparsed.model 2> $(DFT_CHECK)/unparsed.log
	grep -q "FAIL unparsed function '(A^B'" $(DFT_CHECK)/unparsed.log

	sed 's/sg13g2_buf_2 clk_buf (.A(dsp_clk), .X(clk_d));/sg13g2_and2_1 clk_buf (.A(dsp_clk), .B(test_mode), .X(clk_d));/' \
	    $(DFT_SMALL) > $(DFT_CHECK)/clock_and.v
	! cmp -s $(DFT_SMALL) $(DFT_CHECK)/clock_and.v
	! $(FAULTSIM_MODEL) --netlist $(DFT_CHECK)/clock_and.v $(DFT_SMALL_LIB) \
	    --out $(DFT_CHECK)/clock_and.model 2> $(DFT_CHECK)/clock_and.log
	grep -q 'FAIL clock path from dsp_clk passes cell sg13g2_and2_1 (clk_buf)' $(DFT_CHECK)/clock_and.log

	sed 's/sg13g2_nor2_1 unused /sg13g2_nor2_9 unused /' $(DFT_SMALL) > $(DFT_CHECK)/unknown.v
	! cmp -s $(DFT_SMALL) $(DFT_CHECK)/unknown.v
	! $(FAULTSIM_MODEL) --netlist $(DFT_CHECK)/unknown.v $(DFT_SMALL_LIB) \
	    --out $(DFT_CHECK)/unknown.model 2> $(DFT_CHECK)/unknown.log
	grep -q 'FAIL unknown cell sg13g2_nor2_9' $(DFT_CHECK)/unknown.log

	sed 's/sg13g2_sdfrbpq_1 f2 (.Q(q2), .CLK(clk_d), .RESET_B(rst_d), .SCD(q1), .D(d2), .SCE(scan_en));/sg13g2_dfrbpq_1 f2 (.Q(q2), .CLK(clk_d), .RESET_B(rst_d), .D(d2));/' \
	    $(DFT_SMALL) > $(DFT_CHECK)/plain_flop.v
	! cmp -s $(DFT_SMALL) $(DFT_CHECK)/plain_flop.v
	! $(FAULTSIM_MODEL) --netlist $(DFT_CHECK)/plain_flop.v $(DFT_SMALL_LIB) \
	    --out $(DFT_CHECK)/plain_flop.model 2> $(DFT_CHECK)/plain_flop.log
	grep -q 'FAIL cell sg13g2_dfrbpq_1: flop without scan pins needs the ideal scan mode' $(DFT_CHECK)/plain_flop.log
	$(FAULTSIM_MODEL) --netlist $(DFT_CHECK)/plain_flop.v $(DFT_SMALL_LIB) --ideal-scan \
	    --out $(DFT_CHECK)/plain_flop_ideal.model > $(DFT_CHECK)/plain_flop_ideal.log
	@echo "PASS dft-check, the small netlist's classes match in both scan modes and every bad input fails"
