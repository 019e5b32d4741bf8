# ------------------------------------------------------------------
# pattern.mk  Scan pattern view, netlist bench and fault verdicts
# ------------------------------------------------------------------

# Needs GATE_LEFS, CELL_MODELS and GATE_SIM from gate_sim.mk. The
# pattern set file and the fault list come from the fault simulation.
PATTERN_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
PATTERN_SET     ?= build/dft/patterns.json
FAULT_LIST      ?= build/dft/faults.txt
PATTERN_STIL    ?= build/dft/sorata_fft_patterns.stil
PATTERN_CHECKS  ?= build/checks/patterns
PATTERN_TOP     ?= sorata_fft
GATE_SIM_BATCH  ?= tools/gate_sim_batch.sh

# A macro enable at 1 while scan_en or test_mode is 1 fails the bench.
# Release 3.0 does not hold the enables in test, so its runs take
# MACRO_CHECK=report.
MACRO_CHECK     ?= check
PATTERN_SAMPLE  ?= 32
PATTERN_SEED    ?= 1
FAULT_PER_KIND  ?= 100
FAULT_SEED      ?= 1
FAULT_JOBS      ?= 4

# The macros are stubbed by the bench, so only the cells' models are read
PATTERN_MODELS = --models $(CELL_MODELS)/sg13g2_udp.v --models $(CELL_MODELS)/sg13g2_stdcell.v

PATTERN_BENCH = python3 scripts/pattern_bench.py $(PATTERN_NETLIST) $(GATE_LEFS) $(PATTERN_MODELS) \
                --simulate $(GATE_SIM)
FAULT_CHECK   = python3 scripts/fault_check.py $(PATTERN_NETLIST) --stil $(PATTERN_STIL) $(GATE_LEFS) \
                $(PATTERN_MODELS) --batch $(GATE_SIM_BATCH) --seed $(FAULT_SEED) --jobs $(FAULT_JOBS)

.PHONY: stil pattern-bench pattern-bench-bad pattern-bench-small-bad fault-check fault-check-bad \
        fault-check-shift-bad

# ==================================================================
# STIL view
# ==================================================================

stil: $(PATTERN_STIL)

$(PATTERN_STIL): $(PATTERN_SET) scripts/stil_write.py
	mkdir -p $(dir $@)
	python3 scripts/stil_write.py $(PATTERN_SET) --design $(PATTERN_TOP) -o $@

# ==================================================================
# Netlist bench
# ==================================================================

# Every pattern loaded in parallel, and a seeded sample through the
# chains after the chain test
pattern-bench: $(PATTERN_STIL)
	$(PATTERN_BENCH) --stil $(PATTERN_STIL) --sample $(PATTERN_SAMPLE) --seed $(PATTERN_SEED) \
	    --macro-check $(MACRO_CHECK) --out $(PATTERN_CHECKS)/bench

# The unload of pattern 1 is strobed in the load of pattern 2. Its first
# compared scan_out bit is flipped in a copy of the view, and the bench
# must fail on that bit alone. The macro check only reports here, so
# that nothing else can fail the run.
pattern-bench-bad: $(PATTERN_STIL)
	mkdir -p $(PATTERN_CHECKS)/bench_bad
	awk '/"pattern_2": Call/ { inside = 1 } \
	     inside && /"scan_out\[/ && match($$0, /= *X*[LH]/) { \
	         at = RSTART + RLENGTH - 1; bit = substr($$0, at, 1); \
	         $$0 = substr($$0, 1, at - 1) (bit == "L" ? "H" : "L") substr($$0, at + 1); inside = 0; done++ } \
	     { print } END { exit done != 1 }' $(PATTERN_STIL) > $(PATTERN_CHECKS)/bench_bad/flipped.stil
	! cmp -s $(PATTERN_STIL) $(PATTERN_CHECKS)/bench_bad/flipped.stil
	! $(PATTERN_BENCH) --stil $(PATTERN_CHECKS)/bench_bad/flipped.stil --runs parallel --last-pattern 1 \
	    --macro-check report --out $(PATTERN_CHECKS)/bench_bad > $(PATTERN_CHECKS)/bench_bad/bench.log
	grep '^ERROR pattern 1 ' $(PATTERN_CHECKS)/bench_bad/parallel.log
	grep -q '; 1 mismatches, 0 load errors' $(PATTERN_CHECKS)/bench_bad/parallel.log
	@echo "PASS pattern bench test, the bench fails on one flipped expected bit"

# The fault simulation's small netlist, with a LEF of its one macro
# written here, must pass the bench, and a copy of its view with the
# first known scan_out strobe of a capture flipped must fail on that bit
# alone. Needs DFT_SMALL, DFT_SMALL_LIB and FAULTSIM from dft.mk.
PATTERN_SMALL = $(PATTERN_CHECKS)/small

pattern-bench-small-bad: $(FAULTSIM) $(DFT_SMALL) scripts/stil_write.py scripts/stil_read.py scripts/pattern_bench.py
	rm -rf $(PATTERN_SMALL)
	mkdir -p $(PATTERN_SMALL)
	$(FAULTSIM_MODEL) --netlist $(DFT_SMALL) $(DFT_SMALL_LIB) --out $(PATTERN_SMALL)/model > $(PATTERN_SMALL)/model.log
	$(FAULTSIM) --model $(PATTERN_SMALL)/model --threads 2 --faults $(PATTERN_SMALL)/faults.txt \
	    --patterns $(PATTERN_SMALL)/patterns.json 2> $(PATTERN_SMALL)/faultsim.log \
	    || { cat $(PATTERN_SMALL)/faultsim.log; exit 1; }
	python3 scripts/stil_write.py $(PATTERN_SMALL)/patterns.json -o $(PATTERN_SMALL)/small.stil
	printf '%s\n' 'MACRO test_ram' '  PIN CLK' '    DIRECTION INPUT ;' '  END CLK' '  PIN DIN' \
	    '    DIRECTION INPUT ;' '  END DIN' '  PIN DOUT' '    DIRECTION OUTPUT ;' '  END DOUT' 'END test_ram' \
	    > $(PATTERN_SMALL)/test_ram.lef
	python3 scripts/pattern_bench.py $(DFT_SMALL) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PATTERN_SMALL)/test_ram.lef $(PATTERN_MODELS) --simulate $(GATE_SIM) --stil $(PATTERN_SMALL)/small.stil \
	    --out $(PATTERN_SMALL)/good > $(PATTERN_SMALL)/good.log || { cat $(PATTERN_SMALL)/good.log; exit 1; }
	grep -q '; 0 mismatches, 0 load errors' $(PATTERN_SMALL)/good/parallel.log

	awk '!done && /Call "capture_/ && match($$0, /"_so" = X*[LH]/) { \
	         at = RSTART + RLENGTH - 1; bit = substr($$0, at, 1); \
	         $$0 = substr($$0, 1, at - 1) (bit == "L" ? "H" : "L") substr($$0, at + 1); done++ } \
	     { print } END { exit done != 1 }' $(PATTERN_SMALL)/small.stil > $(PATTERN_SMALL)/flipped.stil
	! cmp -s $(PATTERN_SMALL)/small.stil $(PATTERN_SMALL)/flipped.stil
	! python3 scripts/pattern_bench.py $(DFT_SMALL) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PATTERN_SMALL)/test_ram.lef $(PATTERN_MODELS) --simulate $(GATE_SIM) \
	    --stil $(PATTERN_SMALL)/flipped.stil --runs parallel --out $(PATTERN_SMALL)/bad > $(PATTERN_SMALL)/bad.log
	grep '^ERROR pattern [0-9]* ([a-z_]*): scan_out\[[0-9]\] = ' $(PATTERN_SMALL)/bad/parallel.log
	grep -q '; 1 mismatches, 0 load errors' $(PATTERN_SMALL)/bad/parallel.log
	@echo "PASS pattern bench small test, the small netlist passes and fails on one flipped scan_out strobe"

# ==================================================================
# Fault verdicts
# ==================================================================

# Each kind of fault (credited to the chain test, detected by a capture,
# and not detected) is drawn apart, FAULT_PER_KIND of each
fault-check: $(PATTERN_STIL) $(FAULT_LIST)
	$(FAULT_CHECK) --faults $(FAULT_LIST) --per-kind $(FAULT_PER_KIND) --out $(PATTERN_CHECKS)/fault_check

# Four chain and four capture faults pass on the fault list as it stands.
# The same eight must fail on a copy of the list in which the first, a
# chain test fault, is listed undetected, and with the branch probe's
# fault forced on its instance port on the original net, which the
# simulator applies to the whole net, as a stem.
fault-check-bad: $(PATTERN_STIL) $(FAULT_LIST)
	$(FAULT_CHECK) --faults $(FAULT_LIST) --kinds chain,capture --per-kind 4 --out $(PATTERN_CHECKS)/fault_check_good8
	line=$$(head -1 $(PATTERN_CHECKS)/fault_check_good8/sample.txt) && test -n "$$line" && \
	awk -v line=$$line 'NR == line && $$4 == "DT" && $$5 == 0 { $$4 = "UD"; $$5 = "-"; done++ } { print } \
	                    END { exit done != 1 }' $(FAULT_LIST) > $(PATTERN_CHECKS)/fault_list_bad.txt && \
	! $(FAULT_CHECK) --faults $(PATTERN_CHECKS)/fault_list_bad.txt --sample $(PATTERN_CHECKS)/fault_check_good8/sample.txt \
	    --port-force-probe --out $(PATTERN_CHECKS)/fault_check_bad8 > $(PATTERN_CHECKS)/fault_check_bad8.log && \
	grep "^ERROR line $$line: " $(PATTERN_CHECKS)/fault_check_bad8.log && \
	grep '^ERROR branch probe ' $(PATTERN_CHECKS)/fault_check_bad8.log && \
	grep -q '^FAIL 1 of 8 verdicts disagree, 1 other failures' $(PATTERN_CHECKS)/fault_check_bad8.log
	@echo "PASS fault check test, the check fails on one turned-over verdict and on a stem injection"

# The first fault that the list credits to the serial load or unload of a
# pattern after the chain test, with one capture fault of the first
# patterns, passes through the chains. The same two must fail on a copy of
# the list in which the first is listed undetected, which then runs the
# chain test and the shift-graded patterns through the chains as well.
FAULT_SHIFT_CHECK = $(PATTERN_CHECKS)/fault_check_shift

fault-check-shift-bad: $(PATTERN_STIL) $(FAULT_LIST)
	rm -rf $(FAULT_SHIFT_CHECK)
	mkdir -p $(FAULT_SHIFT_CHECK)
	awk '$$4 == "DT" && $$5 > 0 && $$7 == "shift" { print NR; exit }' $(FAULT_LIST) > $(FAULT_SHIFT_CHECK)/sample.txt
	awk '$$4 == "DT" && $$5 > 0 && $$5 <= 4 && $$7 == "-" { print NR; exit }' $(FAULT_LIST) >> $(FAULT_SHIFT_CHECK)/sample.txt
	test $$(wc -l < $(FAULT_SHIFT_CHECK)/sample.txt) -eq 2
	$(FAULT_CHECK) --faults $(FAULT_LIST) --sample $(FAULT_SHIFT_CHECK)/sample.txt --out $(FAULT_SHIFT_CHECK)/good
	line=$$(head -1 $(FAULT_SHIFT_CHECK)/sample.txt) && \
	awk -v line=$$line 'NR == line && $$7 == "shift" { $$4 = "UD"; $$5 = "-"; $$7 = "other"; done++ } { print } \
	                    END { exit done != 1 }' $(FAULT_LIST) > $(FAULT_SHIFT_CHECK)/fault_list_bad.txt && \
	! $(FAULT_CHECK) --faults $(FAULT_SHIFT_CHECK)/fault_list_bad.txt --sample $(FAULT_SHIFT_CHECK)/sample.txt \
	    --out $(FAULT_SHIFT_CHECK)/bad > $(FAULT_SHIFT_CHECK)/bad.log && \
	grep "^ERROR line $$line: " $(FAULT_SHIFT_CHECK)/bad.log && \
	grep -q '^FAIL 1 of 2 verdicts disagree, 0 other failures' $(FAULT_SHIFT_CHECK)/bad.log
	@echo "PASS fault check shift test, the check fails on a shift-credited fault listed undetected"
