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
CELL_LIBERTY    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_SIM_BATCH  ?= tools/gate_sim_batch.sh

# A macro enable at 1 while shifting fails the bench. Release 3.0 does
# not hold the enables in shift, so its runs take MACRO_CHECK=report.
MACRO_CHECK     ?= check
PATTERN_SAMPLE  ?= 32
PATTERN_SEED    ?= 1
FAULT_COUNT     ?= 200
FAULT_SEED      ?= 1
FAULT_JOBS      ?= 4

# The macros are stubbed by the bench, so only the cells' models are read
PATTERN_MODELS = --models $(CELL_MODELS)/sg13g2_udp.v --models $(CELL_MODELS)/sg13g2_stdcell.v

PATTERN_BENCH = python3 scripts/pattern_bench.py $(PATTERN_NETLIST) $(GATE_LEFS) $(PATTERN_MODELS) \
                --simulate $(GATE_SIM)
FAULT_CHECK   = python3 scripts/fault_check.py $(PATTERN_NETLIST) --stil $(PATTERN_STIL) \
                --liberty $(CELL_LIBERTY) $(GATE_LEFS) $(PATTERN_MODELS) --simulate $(GATE_SIM) \
                --batch $(GATE_SIM_BATCH) --seed $(FAULT_SEED) --jobs $(FAULT_JOBS)

.PHONY: stil pattern-bench pattern-bench-bad fault-check fault-check-bad

# ==================================================================
# STIL view
# ==================================================================

stil: $(PATTERN_STIL)

$(PATTERN_STIL): $(PATTERN_SET) scripts/stil_write.py
	mkdir -p $(dir $@)
	python3 scripts/stil_write.py $(PATTERN_SET) -o $@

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

# ==================================================================
# Fault verdicts
# ==================================================================

fault-check: $(PATTERN_STIL) $(FAULT_LIST)
	$(FAULT_CHECK) --faults $(FAULT_LIST) --count $(FAULT_COUNT) --out $(PATTERN_CHECKS)/fault_check

# The first 8 draws pass on the fault list as it stands, and the check
# must fail on a copy with the verdict of the first draw turned over: a
# detected fault becomes undetected, any other detected by pattern 1.
fault-check-bad: $(PATTERN_STIL) $(FAULT_LIST)
	$(FAULT_CHECK) --faults $(FAULT_LIST) --count 8 --out $(PATTERN_CHECKS)/fault_check_good8
	line=$$(head -1 $(PATTERN_CHECKS)/fault_check_good8/sample.txt) && test -n "$$line" && \
	awk -v line=$$line 'NR == line { if ($$4 == "DT") { $$4 = "UD"; $$5 = "-" } else { $$4 = "DT"; $$5 = 1 } } \
	                    { print }' $(FAULT_LIST) > $(PATTERN_CHECKS)/fault_list_bad.txt && \
	! cmp -s $(FAULT_LIST) $(PATTERN_CHECKS)/fault_list_bad.txt && \
	! $(FAULT_CHECK) --faults $(PATTERN_CHECKS)/fault_list_bad.txt --count 8 \
	    --out $(PATTERN_CHECKS)/fault_check_bad8 > $(PATTERN_CHECKS)/fault_check_bad8.log && \
	grep "^ERROR line $$line: " $(PATTERN_CHECKS)/fault_check_bad8.log && \
	grep -q '^FAIL 1 of 8 verdicts disagree' $(PATTERN_CHECKS)/fault_check_bad8.log
	@echo "PASS fault check test, the check fails on one turned-over verdict"
