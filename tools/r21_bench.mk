# ------------------------------------------------------------------
# r21_bench.mk  Release 2.1 bench on the 2.0 and 2.1 RTL
# ------------------------------------------------------------------

# Needs POPPY, KIT_MODELS and SRAM_MODELS from tools.mk and the tree
# and simulation recipes of eco_bench.mk. The clock stop sweep must
# fail on the RTL of release 2.0 and pass on that of release 2.1,
# where every other bench run must pass too.
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
R20_RTL_PATCH   ?= r20/rtl.patch
R20_BENCH_PATCH ?= r20/bench.patch
R21_RTL_PATCH   ?= r21/rtl.patch
R21_BENCH_PATCH ?= r21/bench.patch
R21_BENCH_DIR    = build/r21_bench
R21_BASE_PATCHES = $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(R20_RTL_PATCH) $(R20_BENCH_PATCH)

.PHONY: r21-bench r21-bench-old

# Bench patch on the 2.0 sources: the sweep must end in BENCH FAIL
# with a command reported done that never reached the tables
r21-bench-old:
	$(call eco_bench_tree,$(R21_BENCH_DIR)/old,$(R21_BASE_PATCHES) $(R21_BENCH_PATCH))
	log=$(R21_BENCH_DIR)/old/clock_stop_sweep.log; \
	if $(call eco_bench_sim,$(R21_BENCH_DIR)/old,+test=clock_stop_sweep,$$log); then \
	    echo "r21-bench-old: clock_stop_sweep passed on the 2.0 RTL"; exit 1; \
	fi; \
	grep -q '^BENCH FAIL' $$log || { tail -5 $$log; echo "r21-bench-old: no BENCH FAIL"; exit 1; }; \
	grep -q 'reported done without taking effect' $$log \
	    || { tail -5 $$log; echo "r21-bench-old: the sweep failed, but not on a stale answer"; exit 1; }; \
	echo "clock_stop_sweep fails on the 2.0 RTL, as it must:"; \
	grep -m3 'reported done without taking effect' $$log

# Every patch: every run of the patched design file must pass
r21-bench:
	$(call eco_bench_tree,$(R21_BENCH_DIR)/new,$(R21_BASE_PATCHES) $(R21_RTL_PATCH) $(R21_BENCH_PATCH))
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(R21_BENCH_DIR)/new/design.json > $(R21_BENCH_DIR)/new/runs.txt
	status=0; index=0; \
	while read -r run; do \
	    index=$$((index + 1)); log=$(R21_BENCH_DIR)/new/run$$index.log; \
	    if $(call eco_bench_sim,$(R21_BENCH_DIR)/new,$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done < $(R21_BENCH_DIR)/new/runs.txt; \
	exit $$status
