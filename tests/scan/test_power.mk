# ------------------------------------------------------------------
# test_power.mk  Scan shift and capture power of the patterns
# ------------------------------------------------------------------

# Needs GATE_LEFS, CELL_MODELS and GATE_SIM from gate_sim.mk, the
# simulation and timer words of shelf_power.mk, corner_libs from
# handoff.mk and PATTERN_STIL from pattern.mk. TEST_POWER_LIMIT is the
# sign-off power_mw of the peak window of the same layout, and must be
# given.
TEST_POWER_RESULTS ?= $(HANDOFF_RESULTS)
TEST_POWER_SPEF    ?= $(HANDOFF)/spef
TEST_POWER_STIL    ?= $(PATTERN_STIL)
TEST_POWER_SDC     ?= constraints/r31
TEST_POWER_CORNERS ?= typ_1p20V_25C slow_1p08V_125C
TEST_POWER_SAMPLE  ?= 8
TEST_POWER_SEED    ?= 1
TEST_POWER_OUT     ?= build/checks/test_power
TEST_POWER_LIMIT   ?=
TEST_POWER_JOBS    ?= 4

TEST_POWER_VIEWS = $(foreach corner,$(TEST_POWER_CORNERS), \
                     --corner $(corner) $(TEST_POWER_SPEF)/$(HANDOFF_TOP)_$(corner).spef $(call corner_libs,$(corner)))

TEST_POWER = python3 scripts/test_power.py $(TEST_POWER_RESULTS) --stil $(TEST_POWER_STIL) \
             --lef $(TECH_LEF) $(GATE_LEFS) $(PATTERN_MODELS) $(TEST_POWER_VIEWS) \
             --shift-sdc $(TEST_POWER_SDC)/shift.sdc --capture-sdc $(TEST_POWER_SDC)/capture.sdc \
             --simulate $(GATE_SIM) --sim-options "$(SHELF_SIM_OPTIONS)" --random-start "$(SHELF_RANDOM_START)" \
             --macro-check $(MACRO_CHECK) --sta "$(SHELF_STA)" --jobs $(TEST_POWER_JOBS) \
             --sample $(TEST_POWER_SAMPLE) --seed $(TEST_POWER_SEED)

.PHONY: test-power test-power-bad

test-power: $(TEST_POWER_STIL)
	@test -n "$(TEST_POWER_LIMIT)" || { echo "test-power: set TEST_POWER_LIMIT to the peak window's power_mw"; exit 1; }
	$(TEST_POWER) --limit-mw $(TEST_POWER_LIMIT) --out $(TEST_POWER_OUT)

# The sessions of the last run are summed again against a limit 1 uW
# under its highest average, which must fail on that figure alone
test-power-bad:
	mkdir -p $(TEST_POWER_OUT)/bad
	limit=$$(awk -F, 'NR > 1 && $$6 > high { high = $$6 } END { if (high > 0) printf "%.6f", high - 0.001 }' \
	         $(TEST_POWER_OUT)/test_power_summary.csv) && test -n "$$limit" && \
	! $(TEST_POWER) --limit-mw $$limit --sessions $(TEST_POWER_OUT) --out $(TEST_POWER_OUT)/bad \
	    > $(TEST_POWER_OUT)/bad/test_power.log && \
	grep '^ERROR .* is not below the peak window' $(TEST_POWER_OUT)/bad/test_power.log && \
	test $$(grep -c '^ERROR ' $(TEST_POWER_OUT)/bad/test_power.log) -eq 1
	@echo "PASS test power check, the check fails on a limit under the measured power"
