# ------------------------------------------------------------------
# Makefile  Sorata-FFT build, checks and hand-off views
# ------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/sorata_fft.toml

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/gate_sim.mk
include tools/handoff.mk
include tools/units.mk
include tools/sram.mk
include tests/sram/sram.mk
include tools/shelf_power.mk
include tools/eco_bench.mk

.PHONY: ci model cases docs bench early floorplan-check tm2-spacing own-checks signoff release drc-extra clean

# ==================================================================
# Model and documents
# ==================================================================

model:
	$(PYTHON) model/check_schedule.py

cases:
	$(PYTHON) model/gen_cases.py

docs:
	$(PYTHON) scripts/check_docs.py doc/*.rst

# ==================================================================
# Sign-off groups run at every landing
# ==================================================================

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def

ci: tools-present model docs units sram-lockstep sram-lockstep-bad bench place floorplan-check equivalence early

# ==================================================================
# Full sign-off from a clean build
# ==================================================================

tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(RESULTS)/6_final.gds

own-checks: gate-checks tm2-spacing

# Both halves run, and either failing fails the target. SIGNOFF_ARGS
# takes --record for a run whose figures are to be recorded.
SIGNOFF_ARGS ?=

signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The release bars on the layout that stands, after make signoff
release:
	$(SIGNOFF) run $(CONFIG) --release --out build/signoff/release

# The kit's extra DRC rules, which the configuration leaves out above
# 10,000 cells, once on the layout that stands. It takes over an hour.
build/drc_extra.toml: $(CONFIG)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

drc-extra: build/drc_extra.toml
	$(SIGNOFF) run build/drc_extra.toml --only drc --out build/signoff/drc_extra

clean:
	rm -rf build/*
