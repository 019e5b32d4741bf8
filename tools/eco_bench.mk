# ------------------------------------------------------------------
# eco_bench.mk  ECO bench sweeps on the 1.0 and the patched RTL
# ------------------------------------------------------------------

# Needs POPPY, KIT_MODELS and SRAM_MODELS from tools.mk. The sweeps
# of the bench patch must fail on the RTL of release 1.0 and pass on
# the patched RTL, where every other bench run must pass too.
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_BENCH_DIR    = build/eco_bench
ECO_SWEEP_RUNS   = cmd_reset_sweep snapshot_fault_sweep

.PHONY: eco-bench eco-bench-old eco-bench-new

eco-bench: eco-bench-old eco-bench-new

# $(call eco_bench_tree,FOLDER,PATCHES)
define eco_bench_tree
rm -rf $(1)
mkdir -p $(1)
cp -r rtl tb design.json $(1)/
for file in $(2); do \
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(1) -i $(abspath .)/$$file \
        || { echo "eco-bench: $$file does not apply"; exit 1; }; \
done
endef

# $(call eco_bench_sim,FOLDER,PLUSARGS,LOG)
define eco_bench_sim
$(POPPY) sim $(KIT_MODELS) $(addprefix $(1)/,$(SRAM_MODELS)) \
    $$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"] + d["bench"]["files"]))' $(1)/design.json $(1)) \
    --top $(BENCH_TOP) --seed 1 $(2) +period_ns=9.4354 > $(3) 2>&1
endef

# Bench patch alone: every sweep must end in BENCH FAIL
eco-bench-old:
	$(call eco_bench_tree,$(ECO_BENCH_DIR)/old,$(ECO_BENCH_PATCH))
	for run in $(ECO_SWEEP_RUNS); do \
	    log=$(ECO_BENCH_DIR)/old/$$run.log; \
	    if $(call eco_bench_sim,$(ECO_BENCH_DIR)/old,+test=$$run +stuck_cell,$$log); then \
	        echo "eco-bench-old: $$run passed on the 1.0 RTL"; exit 1; \
	    fi; \
	    grep -q '^BENCH FAIL' $$log || { tail -5 $$log; echo "eco-bench-old: $$run ended without BENCH FAIL"; exit 1; }; \
	    echo "$$run fails on the 1.0 RTL, as it must:"; grep -m3 'does not refuse\|no whole snapshot after' $$log; \
	done

# Both patches: every run of the patched design file must pass
eco-bench-new:
	$(call eco_bench_tree,$(ECO_BENCH_DIR)/new,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(ECO_BENCH_DIR)/new/design.json > $(ECO_BENCH_DIR)/new/runs.txt
	status=0; index=0; \
	while read -r run; do \
	    index=$$((index + 1)); log=$(ECO_BENCH_DIR)/new/run$$index.log; \
	    if $(call eco_bench_sim,$(ECO_BENCH_DIR)/new,$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done < $(ECO_BENCH_DIR)/new/runs.txt; \
	exit $$status
