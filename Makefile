# ------------------------------------------------------------------
# Makefile  Sorata-FFT build, checks and hand-off views
# ------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/sorata_fft.toml

.DEFAULT_GOAL := place

# Hand-off views are those of release 3.1, the scan patterns included.
# Those of earlier releases are written with HANDOFF_RESULTS set to their
# results folder and HANDOFF_SDC to their constraints.
HANDOFF_RESULTS ?= build/results/ihp-sg13g2/sorata_fft/r31
HANDOFF_SDC     ?= constraints/r31

include tools/tools.mk
include tools/gate_sim.mk
include tools/handoff.mk
include tools/units.mk
include tools/sram.mk
include tests/sram/sram.mk
include tools/shelf_power.mk
include tools/eco_bench.mk
include tools/eco.mk
include tools/r20.mk
include tools/r20_layout.mk
include tools/r21.mk
include tools/r21_bench.mk
include tools/r30.mk
include tools/r30_layout.mk
include tools/r30_bench.mk
include tools/r30_trials.mk
include tools/r31.mk
include tools/r31_layout.mk
include tools/fft2k_layout.mk
include tools/fft2k.mk
include tools/dft_tools.mk
include dft/dft.mk
include tests/scan/pattern.mk
include tests/scan/test_power.mk
include tools/fft2k_test.mk
include tools/fft2k_bench.mk
include tools/fft2k_side.mk
include tools/mend_bench.mk

.PHONY: ci model cases docs bench early floorplan-check tm2-spacing own-checks signoff release drc-extra clean \
        eco eco-own-checks eco-release eco-frozen eco-drc-extra \
        r20 r20-build r20-own-checks r20-release r20-drc-extra \
        r21 r21-own-checks r21-release r21-drc-extra \
        r30 r30-build r30-own-checks r30-release r30-drc-extra \
        r30-ci r30-signoff-bench r30-floorplan-check r30-equivalence r30-early \
        r31 r31-build r31-own-checks r31-test r31-release r31-drc-extra r31-trials \
        r31-ci r31-signoff-bench r31-floorplan-check r31-equivalence r31-early \
        fft2k fft2k-checks fft2k-cmult-proof fft2k-slot-gate-proof fft2k-seq-gate-proof fft2k-release fft2k-drc-extra fft2k-signoff-bench fft2k-signoff-sources fft2k-ci

# ==================================================================
# Model and documents
# ==================================================================

model:
	$(PYTHON) model/check_schedule.py

cases:
	$(PYTHON) model/gen_cases.py

docs:
	$(PYTHON) scripts/check_docs.py doc/*.rst eco/*.rst r20/*.rst r21/*.rst r30/*.rst r31/*.rst runs/*.rst tb/*.rst tests/unit/README.rst tests/side_by_side/README.rst fft2k/*.rst tools/README.rst

# ==================================================================
# Sign-off groups run at every landing
# ==================================================================

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def

# Release 3.1 keeps its bench, its sign-off groups and the fault
# simulation's bad-input checks at every landing. Its synthesis, flow
# through placement and test logic bad patches moved out to make r31-ci
# when the 2K part's flow through placement joined, to keep CI near its
# aim. The patterns and the netlist bench of a final netlist run in make
# r31-test and make fft2k-test, outside CI, because they take about half
# an hour.
ci: tools-present model docs units sram-lockstep sram-lockstep-bad eco-bench r21-bench-old r21-bench r30-bench \
    r31-bench r31-sequencer-bad r31-handshake-bad r31-signoff-bench dft-check pattern-bench-small-bad fft2k-ci \
    fft2k-sequencer-bad fft2k-handshake-bad r31-answer-bad fft2k-answer-bad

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

# ==================================================================
# Release 1.1: the functional ECO on the layout of release 1.0
# ==================================================================

ECO_CONFIG := signoff/sorata_fft_eco.toml
ECO_CHECKS  = build/checks_eco

# Rebuilds release 1.0, applies the ECO to its routed database, and
# signs off the patched layout with the own checks run on it too
eco: gds
	$(MAKE) --no-print-directory eco-build
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(ECO_RESULTS) CHECKS=$(ECO_CHECKS) \
	    ID_SOURCE=$(ECO_SRC)/rtl/sfft_ahb_regs.sv

# The frozen table of the ECO lists each start cell that the ECO
# removes, written from the ECO's record
eco-frozen:
	python3 scripts/eco_frozen.py $(ECO_REPORTS)/eco_record.txt -o signoff/sorata_fft_eco_frozen.toml

eco-release:
	$(SIGNOFF) run $(ECO_CONFIG) --release --out build/signoff/eco_release

# The kit's extra DRC rules, which the configuration leaves out above
# 10,000 cells, once on the layout that stands. It takes over an hour.
build/drc_extra.toml: $(CONFIG)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

drc-extra: build/drc_extra.toml
	$(SIGNOFF) run build/drc_extra.toml --only drc --out build/signoff/drc_extra

# The same on the ECO's layout, after make eco
build/drc_extra_eco.toml: $(ECO_CONFIG)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

eco-drc-extra: build/drc_extra_eco.toml
	$(SIGNOFF) run build/drc_extra_eco.toml --only drc --out build/signoff/eco_drc_extra

# ==================================================================
# Release 2.0: the base with spare cells
# ==================================================================

R20_CONFIG := signoff/sorata_fft_r20.toml
R20_CHECKS  = build/checks_r20

# Its frozen table compares with release 1.0's final layout, which is
# built first if it is missing. Run after make eco, whose rebuild of
# release 1.0 clears every layout variant.
$(RESULTS)/6_final.def:
	$(MAKE) --no-print-directory gds

r20-build: r20-synth
	$(MAKE) --no-print-directory r20-gds
	$(MAKE) --no-print-directory r20-spare-check r20-utilization

r20: $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory r20-build
	status=0; \
	$(SIGNOFF) run $(R20_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r20-own-checks || status=1; \
	exit $$status

r20-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(R20_RESULTS) CHECKS=$(R20_CHECKS) \
	    ID_SOURCE=$(R20_SRC)/rtl/sfft_ahb_regs.sv

r20-release:
	$(SIGNOFF) run $(R20_CONFIG) --release --out build/signoff/r20_release

build/drc_extra_r20.toml: $(R20_CONFIG)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

r20-drc-extra: build/drc_extra_r20.toml
	$(SIGNOFF) run build/drc_extra_r20.toml --only drc --out build/signoff/r20_drc_extra

# ==================================================================
# Release 2.1: the metal-only change on the 2.0 layout
# ==================================================================

R21_SIGNOFF := signoff/sorata_fft_r21.toml
R21_CHECKS   = build/checks_r21

# Its frozen table compares with release 2.0's final layout, which is
# built first if it is missing
$(R20_RESULTS)/6_final.def:
	$(MAKE) --no-print-directory r20-build

r21: $(R20_RESULTS)/6_final.def
	$(MAKE) --no-print-directory r21-synth
	$(MAKE) --no-print-directory r21-build
	status=0; \
	$(SIGNOFF) run $(R21_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r21-own-checks || status=1; \
	exit $$status

r21-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(R21_RESULTS) CHECKS=$(R21_CHECKS) \
	    ID_SOURCE=$(R21_SRC)/rtl/sfft_ahb_regs.sv

r21-release:
	$(SIGNOFF) run $(R21_SIGNOFF) --release --out build/signoff/r21_release

build/drc_extra_r21.toml: $(R21_SIGNOFF)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

r21-drc-extra: build/drc_extra_r21.toml
	$(SIGNOFF) run build/drc_extra_r21.toml --only drc --out build/signoff/r21_drc_extra

# ==================================================================
# Release 3.0: the base with clock gating
# ==================================================================

R30_CONFIG := signoff/sorata_fft_r30.toml
R30_CHECKS  = build/checks_r30

# Its frozen table compares with release 1.0's final layout, which is
# built first if it is missing
r30-build: r30-synth
	$(MAKE) --no-print-directory r30-gds
	$(MAKE) --no-print-directory r30-spare-check r30-utilization

r30: $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory r30-build
	status=0; \
	$(SIGNOFF) run $(R30_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r30-own-checks || status=1; \
	exit $$status

r30-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(R30_RESULTS) CHECKS=$(R30_CHECKS) \
	    ID_SOURCE=$(R30_SRC)/rtl/sfft_ahb_regs.sv \
	    CLOCK_MODES="$(foreach mode,func swoff shift,$(mode)=constraints/r30/$(mode).sdc)"

r30-release:
	$(SIGNOFF) run $(R30_CONFIG) --release --out build/signoff/r30_release

build/drc_extra_r30.toml: $(R30_CONFIG)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

r30-drc-extra: build/drc_extra_r30.toml
	$(SIGNOFF) run build/drc_extra_r30.toml --only drc --out build/signoff/r30_drc_extra

# At every landing: the 3.0 bench on the RTL, on the bad RTL patches and
# on the 2.1 RTL, the sign-off groups of the sources, and the flow
# through placement with the floorplan check, equivalence and the early
# sign-off run
r30-signoff-bench: r30-src
	$(SIGNOFF) run $(R30_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/r30_ci

r30-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(R30_RESULTS)/3_place.def flow/r30/config.mk

r30-equivalence:
	$(MAKE) --no-print-directory eqcheck RTL_FILES="$(R30_RTL_FILES)" SYNTH_DIR=$(R30_SYNTH_DIR) \
	    EQ_ODB=$(R30_RESULTS)/3_place.odb EQ_DIR=$(abspath $(shell mkdir -p build && realpath build))/eqcheck_r30

r30-early:
	$(SIGNOFF) run $(R30_CONFIG) --early $(R30_RESULTS)/3_place.def --out build/signoff/r30_early

r30-ci: r30-bench r30-bench-bad r30-bench-21 r30-signoff-bench
	$(MAKE) --no-print-directory r30-synth
	$(MAKE) --no-print-directory r30-place
	$(MAKE) --no-print-directory r30-floorplan-check r30-equivalence r30-early

# ==================================================================
# Release 3.1: scan patterns and stuck-at coverage
# ==================================================================

R31_CONFIG := signoff/sorata_fft_r31.toml
R31_CHECKS  = build/checks_r31
R31_DFT     = build/dft/r31

# Coverage that the patterns must reach on the final netlist, in percent
R31_MIN_COVERAGE = 98.0

# Its frozen table compares with release 1.0's final layout, which is
# built first if it is missing
r31-build: r31-synth
	$(MAKE) --no-print-directory r31-gds
	$(MAKE) --no-print-directory r31-spare-check r31-utilization

r31: $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory r31-build
	status=0; \
	$(SIGNOFF) run $(R31_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r31-own-checks || status=1; \
	exit $$status

r31-own-checks:
	$(MAKE) --no-print-directory own-checks RESULTS=$(R31_RESULTS) CHECKS=$(R31_CHECKS) \
	    ID_SOURCE=$(R31_SRC)/rtl/sfft_ahb_regs.sv \
	    CLOCK_MODES="$(foreach mode,func swoff shift,$(mode)=constraints/r31/$(mode).sdc)"

# Patterns and coverage of the final netlist, the STIL view and the
# netlist bench. The verdict check on a sample of faults (fault-check)
# runs apart, on release 3.0's netlist for the baseline, because it takes
# about an hour.
R31_TEST_VARIABLES = DFT_NETLIST=$(R31_RESULTS)/6_final.v DFT_OUT=$(R31_DFT) \
                     PATTERN_NETLIST=$(R31_RESULTS)/6_final.v PATTERN_SET=$(R31_DFT)/patterns.json \
                     FAULT_LIST=$(R31_DFT)/faults.txt PATTERN_STIL=$(R31_DFT)/sorata_fft_patterns.stil \
                     PATTERN_CHECKS=$(R31_CHECKS)/patterns

r31-test:
	$(MAKE) --no-print-directory dft-report $(R31_TEST_VARIABLES)
	awk -v bar=$(R31_MIN_COVERAGE) '$$1 == "test" && $$2 == "coverage" { found = 1; figure = $$3 } \
	     END { if (!found) { print "r31-test: no test coverage in the report"; exit 1 } \
	           printf "test coverage %.2f %%, at least %.1f %% needed\n", figure, bar; exit !(figure >= bar) }' \
	    $(R31_DFT)/report.txt
	$(MAKE) --no-print-directory pattern-bench $(R31_TEST_VARIABLES)

r31-release:
	$(SIGNOFF) run $(R31_CONFIG) --release --out build/signoff/r31_release

build/drc_extra_r31.toml: $(R31_CONFIG)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

r31-drc-extra: build/drc_extra_r31.toml
	$(SIGNOFF) run build/drc_extra_r31.toml --only drc --out build/signoff/r31_drc_extra

# The P3 edit lists of release 3.0 name the root gate's synchronizer
# flop as 3.0's synthesis named it. The handshake mend's clear of that
# synchronizer changes the flop's name suffix, so
# $(call trial_edit_lists,NETLIST,FOLDER) copies both lists into FOLDER
# with the one name that NETLIST holds.
TRIAL_EDIT_LISTS_30 = r30/trials/p3_edits.tcl r30/trials/p3_branch_edits.tcl

define trial_edit_lists
mkdir -p $(2)
flop=$$(grep -o 'u_aon\.u_root_sync\.q\$$_DFF_[A-Z0-9]*_' $(1) | sort -u); \
test $$(echo "$$flop" | wc -w) -eq 1 || { echo "trial edit lists: not one root synchronizer flop in $(1): $$flop"; exit 1; }; \
for list in $(TRIAL_EDIT_LISTS_30); do \
    sed "s/u_aon\.u_root_sync\.q\$$_DFF_PP0_/$$flop/g" $$list > $(2)/$$(basename $$list); \
    grep -qF "$$flop/Q" $(2)/$$(basename $$list) || { echo "trial edit lists: $$list names no root synchronizer flop"; exit 1; }; \
done
endef

# The trials in metal of release 3.0, on a copy of the 3.1 layout
r31-trials:
	$(call trial_edit_lists,$(R31_RESULTS)/6_final.v,build/r31_trials/edit_lists)
	$(MAKE) --no-print-directory r30-trials r30-trial-pairs R30_RESULTS=$(R31_RESULTS) \
	    R30_RTL_PATCH=$(R31_RTL_PATCH) TRIALS_HOME=build/r31_trials \
	    P3_EDITS=build/r31_trials/edit_lists/p3_edits.tcl P3_BRANCH_EDITS=build/r31_trials/edit_lists/p3_branch_edits.tcl

# At every landing
r31-signoff-bench: r31-src
	$(SIGNOFF) run $(R31_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/r31_ci

r31-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(R31_RESULTS)/3_place.def flow/r31/config.mk

r31-equivalence:
	$(MAKE) --no-print-directory eqcheck RTL_FILES="$(R31_RTL_FILES)" SYNTH_DIR=$(R31_SYNTH_DIR) \
	    EQ_ODB=$(R31_RESULTS)/3_place.odb EQ_DIR=$(abspath $(shell mkdir -p build && realpath build))/eqcheck_r31

r31-early:
	$(SIGNOFF) run $(R31_CONFIG) --early $(R31_RESULTS)/3_place.def --out build/signoff/r31_early

r31-ci: r31-bench r31-test-logic-bad r31-signoff-bench dft-check pattern-bench-small-bad
	$(MAKE) --no-print-directory r31-synth
	$(MAKE) --no-print-directory r31-place
	$(MAKE) --no-print-directory r31-floorplan-check r31-equivalence r31-early

# ==================================================================
# Sorata-FFT-2K release 1.0
# ==================================================================

# Synthesis, the layout and the whole sign-off of the 2K part, then the
# project's own checks on its final layout. SIGNOFF_ARGS takes --record
# as for the full part.
fft2k:
	$(MAKE) --no-print-directory fft2k-synth
	$(MAKE) --no-print-directory fft2k-gds
	status=0; \
	$(SIGNOFF) run $(FFT2K_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory fft2k-checks || status=1; \
	exit $$status

# Proof that the surviving twiddle multiplier mutant changes no output,
# and its failure on bit 14, which carries into the rounded product
fft2k-cmult-proof: fft2k-src
	$(PYTHON) scripts/cmult_unit_proof.py $(FFT2K_SRC)/rtl --bit 2
	$(PYTHON) scripts/cmult_unit_proof.py $(FFT2K_SRC)/rtl --bit 14 | grep '^FAIL re_sin bit 14'

# Proofs that the slot and sequencer gates hide no register change while
# closed, each with a bad run that must fail on the named register
fft2k-slot-gate-proof: fft2k-src
	TMPDIR=/tmp $(PYTHON) scripts/gate_hold_proof.py $(FFT2K_SRC)/rtl --unit slot --timeout 300
	TMPDIR=/tmp $(PYTHON) scripts/gate_hold_proof.py $(FFT2K_SRC)/rtl --unit slot --timeout 300 \
	    --drop-term '~slot_quiet' | grep 'failed assertion .*hold.u_slot_ctrl.role_fill'

fft2k-seq-gate-proof: fft2k-src
	TMPDIR=/tmp $(PYTHON) scripts/gate_hold_proof.py $(FFT2K_SRC)/rtl --unit seq --timeout 300 \
	    --exclude u_pwr_good_sync
	TMPDIR=/tmp $(PYTHON) scripts/gate_hold_proof.py $(FFT2K_SRC)/rtl --unit seq --timeout 300 \
	    | grep 'failed assertion .*hold.u_pwr_good_sync.q'

# Netlist simulations, clock report and TopMetal2 spacing, then the
# floorplan, read capture (with its bad run), spare, region and
# utilization checks
fft2k-checks:
	status=0; \
	for check in fft2k-own-checks fft2k-floorplan-check fft2k-read-capture-check fft2k-read-capture-check-bad \
	             fft2k-spare-check fft2k-region-check fft2k-utilization; do \
	    $(MAKE) --no-print-directory $$check || { echo "fft2k-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

fft2k-release:
	$(SIGNOFF) run $(FFT2K_SIGNOFF) --release --out build/signoff/fft2k_release

build/drc_extra_fft2k.toml: $(FFT2K_SIGNOFF)
	mkdir -p build
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

fft2k-drc-extra: build/drc_extra_fft2k.toml
	$(SIGNOFF) run build/drc_extra_fft2k.toml --only drc --out build/signoff/fft2k_drc_extra

# Sign-off's groups of the sources, the mutant group with them
fft2k-signoff-bench: fft2k-src
	$(SIGNOFF) run $(FFT2K_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/fft2k_ci

# At every landing: the same groups but the mutant group, whose verdict
# on mutant 9 changes from run to run (its proof is cut at sign-off's
# fixed CPU limit, signoff/pending); the multiplier proof that stands in
# for it runs beside them. The whole sign-off still runs the mutant group
fft2k-signoff-sources: fft2k-src
	$(SIGNOFF) run $(FFT2K_SIGNOFF) --only lock,design,bench,coverage --out build/signoff/fft2k_ci

fft2k-ci: fft2k-bench fft2k-bench-bad fft2k-units fft2k-units-bad fft2k-side-by-side fft2k-side-by-side-bad \
          fft2k-test-logic-bad fft2k-signoff-sources fft2k-cmult-proof
	$(MAKE) --no-print-directory fft2k-synth
	$(MAKE) --no-print-directory fft2k-place
	$(MAKE) --no-print-directory fft2k-floorplan-check fft2k-floorplan-check-bad fft2k-equivalence fft2k-early

clean:
	rm -rf build/*
