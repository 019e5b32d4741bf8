# ------------------------------------------------------------------
# fft2k_test.mk  Netlist checks, scan test and hand-off of 2K
# ------------------------------------------------------------------

# Needs the recipes of gate_sim.mk, handoff.mk, shelf_power.mk, dft.mk,
# pattern.mk, test_power.mk and r30_trials.mk, and the 2K sources that
# make fft2k-src writes. Each target runs the release 3.1 recipe in a
# sub-make, with the 2K top module, macros, cases and folders given as
# variables.
FFT2K_HOME    ?= build
FFT2K_DIR     ?= $(FFT2K_HOME)/fft2k
FFT2K_SRC     ?= $(FFT2K_DIR)/src
FFT2K_RESULTS ?= $(FFT2K_HOME)/results/ihp-sg13g2/sorata_fft_2k/base

FFT2K_TOP   ?= sorata_fft_2k
FFT2K_BANK  ?= RM_IHPSG13_2P_512x32_c2_bm_bist
FFT2K_TABLE ?= RM_IHPSG13_1P_512x32_c2_bm_bist

# The final layout unless another folder, netlist or DEF is given,
# such as the placed one for an early run. The 2K part takes release
# 3.1's mode constraints.
FFT2K_TEST_RESULTS ?= $(FFT2K_RESULTS)
FFT2K_TEST_NETLIST ?= $(FFT2K_TEST_RESULTS)/6_final.v
FFT2K_TEST_DEF     ?= $(FFT2K_TEST_RESULTS)/6_final.def
FFT2K_TEST_SDC     ?= constraints/r31
FFT2K_TEST_UPF     ?= upf/sorata_fft.upf
FFT2K_TEST_THREADS ?= 4

FFT2K_CHECKS  ?= $(FFT2K_DIR)/checks
FFT2K_HANDOFF  = $(FFT2K_DIR)/handoff
FFT2K_DFT      = $(FFT2K_DIR)/dft
FFT2K_DFT_OUT ?= $(FFT2K_DFT)/final
FFT2K_STIL     = $(FFT2K_DFT_OUT)/$(FFT2K_TOP)_patterns.stil

FFT2K_ID_SOURCE = $(FFT2K_SRC)/rtl/sfft_ahb_regs.sv
FFT2K_ID        = $(shell sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(FFT2K_ID_SOURCE) 2>/dev/null | tr -d _)

.PHONY: fft2k-test-inputs fft2k-own-checks fft2k-test fft2k-test-bad fft2k-coverage-estimate fft2k-fault-check \
        fft2k-test-power fft2k-test-power-bad fft2k-shelf-power fft2k-handoff fft2k-trials \
        fft2k-placed-netlist

# ==================================================================
# Inputs of the netlist benches
# ==================================================================

# The netlist benches are locked and instantiate sorata_fft, so each is
# copied with the 2K top in its place, on exactly one line. The
# power-off bench reads the workload by its fixed names, so the 2K
# workload is copied under them, beside the full part's octant, which
# the 2K part loads unchanged.
FFT2K_BENCHES  = $(FFT2K_CHECKS)/inputs/benches
FFT2K_CASES    = $(FFT2K_CHECKS)/inputs/cases
FFT2K_WORKLOAD ?= tests/cases/fft2k_workload
FFT2K_OCTANT   ?= tests/cases/twiddle.hex

fft2k-test-inputs:
	test -s $(FFT2K_ID_SOURCE) || { echo "fft2k-test: no 2K sources in $(FFT2K_SRC), run make fft2k-src first"; exit 1; }
	test -n "$(FFT2K_ID)" || { echo "fft2k-test: no ID_VALUE in $(FFT2K_ID_SOURCE)"; exit 1; }
	rm -rf $(FFT2K_CHECKS)/inputs
	mkdir -p $(FFT2K_BENCHES) $(FFT2K_CASES)
	for bench in scan_shift_tb reset_x_tb power_off_tb shelf_power_tb; do \
	    sed 's/^  sorata_fft dut ($$/  $(FFT2K_TOP) dut (/' tests/gate/$$bench.sv > $(FFT2K_BENCHES)/$$bench.sv; \
	    test $$(diff tests/gate/$$bench.sv $(FFT2K_BENCHES)/$$bench.sv | grep -c '^>') -eq 1 \
	        || { echo "fft2k-test: tests/gate/$$bench.sv does not instantiate sorata_fft on one line"; exit 1; }; \
	done
	for kind in frames rx_samp rx_tone tx_tone tx_samp; do \
	    test -s $(FFT2K_WORKLOAD)_$$kind.hex || { echo "fft2k-test: no $(FFT2K_WORKLOAD)_$$kind.hex"; exit 1; }; \
	    cp $(FFT2K_WORKLOAD)_$$kind.hex $(FFT2K_CASES)/workload_$$kind.hex; \
	done
	cp $(FFT2K_OCTANT) $(FFT2K_CASES)/twiddle.hex

# Recipe words of every netlist simulation of the 2K part
FFT2K_GATE_VARIABLES = RESULTS=$(FFT2K_TEST_RESULTS) FINAL_NETLIST=$(FFT2K_TEST_NETLIST) FINAL_DEF=$(FFT2K_TEST_DEF) \
                       BANK=$(FFT2K_BANK) TABLE=$(FFT2K_TABLE) ID_SOURCE=$(FFT2K_ID_SOURCE) \
                       GATE_BENCHES=$(FFT2K_BENCHES) POWER_OFF_CASES=$(FFT2K_CASES) CHECKS=$(FFT2K_CHECKS)

# ==================================================================
# Own checks of the final layout
# ==================================================================

# Scan shift through every chain, the reset X check, the power-off run
# at test_mode 0, where the clamp test bits act on nothing, the clock
# report with extracted wires and the TopMetal2 spacing. A placed
# netlist takes FFT2K_OWN_CHECKS="scan-shift reset-x-check power-off-sim".
FFT2K_OWN_CHECKS ?= own-checks

fft2k-own-checks: fft2k-test-inputs
	$(MAKE) --no-print-directory $(FFT2K_OWN_CHECKS) $(FFT2K_GATE_VARIABLES) \
	    CLOCK_MODES="$(foreach mode,func swoff shift,$(mode)=$(FFT2K_TEST_SDC)/$(mode).sdc)"

# ==================================================================
# Patterns, coverage and netlist bench
# ==================================================================

FFT2K_MIN_COVERAGE = 98.0
FFT2K_FAULT_JOBS  ?= 4

FFT2K_FAULTSIM_MACROS = $(FAULTSIM_LIB_DIR)/sg13g2_sram/lib/$(FFT2K_BANK)_typ_1p20V_25C.lib \
                        $(FAULTSIM_LIB_DIR)/sg13g2_sram/lib/$(FFT2K_TABLE)_typ_1p20V_25C.lib

FFT2K_TEST_VARIABLES = DFT_BUILD=$(FFT2K_DFT) DFT_NETLIST=$(FFT2K_TEST_NETLIST) DFT_OUT=$(FFT2K_DFT_OUT) \
                       DFT_THREADS=$(FFT2K_TEST_THREADS) FAULTSIM_MACROS="$(FFT2K_FAULTSIM_MACROS)" \
                       PATTERN_NETLIST=$(FFT2K_TEST_NETLIST) PATTERN_SET=$(FFT2K_DFT_OUT)/patterns.json \
                       FAULT_LIST=$(FFT2K_DFT_OUT)/faults.txt PATTERN_STIL=$(FFT2K_STIL) PATTERN_TOP=$(FFT2K_TOP) \
                       PATTERN_CHECKS=$(FFT2K_CHECKS)/patterns BANK=$(FFT2K_BANK) TABLE=$(FFT2K_TABLE) \
                       FAULT_JOBS=$(FFT2K_FAULT_JOBS)

# Test coverage of a fault simulation report against a bar in percent
define fft2k_coverage_gate
	awk -v bar=$(1) '$$1 == "test" && $$2 == "coverage" { found = 1; figure = $$3 } \
	     END { if (!found) { print "fft2k-test: no test coverage in the report"; exit 1 } \
	           printf "test coverage %.2f %%, at least %.1f %% needed\n", figure, bar; exit !(figure >= bar) }' $(2)
endef

fft2k-test:
	$(MAKE) --no-print-directory dft-report $(FFT2K_TEST_VARIABLES)
	$(call fft2k_coverage_gate,$(FFT2K_MIN_COVERAGE),$(FFT2K_DFT_OUT)/report.txt)
	$(MAKE) --no-print-directory pattern-bench $(FFT2K_TEST_VARIABLES)

# The coverage gate must fail on a bar above the figure and on a report
# without the figure, and the netlist bench on one flipped expected bit
fft2k-test-bad:
	test -s $(FFT2K_DFT_OUT)/report.txt || { echo "fft2k-test-bad: run make fft2k-test first"; exit 1; }
	mkdir -p $(FFT2K_CHECKS)/coverage_bad
	bar=$$(awk '$$1 == "test" && $$2 == "coverage" { printf "%.2f", $$3 + 0.01 }' $(FFT2K_DFT_OUT)/report.txt); \
	test -n "$$bar" && ! $(call fft2k_coverage_gate,$$bar,$(FFT2K_DFT_OUT)/report.txt)
	grep -v '^test coverage' $(FFT2K_DFT_OUT)/report.txt > $(FFT2K_CHECKS)/coverage_bad/report.txt
	! cmp -s $(FFT2K_DFT_OUT)/report.txt $(FFT2K_CHECKS)/coverage_bad/report.txt
	! $(call fft2k_coverage_gate,$(FFT2K_MIN_COVERAGE),$(FFT2K_CHECKS)/coverage_bad/report.txt)
	$(MAKE) --no-print-directory pattern-bench-bad $(FFT2K_TEST_VARIABLES)
	@echo "PASS fft2k-test-bad, the coverage gate and the netlist bench fail on their bad inputs"

# The fault simulation alone, for a figure on an earlier netlist. A
# synthesized netlist has no chains and takes DFT_IDEAL_SCAN=1, which
# loads and unloads every flop directly.
fft2k-coverage-estimate:
	$(MAKE) --no-print-directory dft-report $(FFT2K_TEST_VARIABLES)

# Verdicts of the fault list on a sample of each kind, 100 as the
# specification asks unless a smaller trial is given
FFT2K_FAULT_PER_KIND ?= 100

fft2k-fault-check:
	$(MAKE) --no-print-directory fault-check $(FFT2K_TEST_VARIABLES) FAULT_PER_KIND=$(FFT2K_FAULT_PER_KIND)

# Netlist of the placed database, without physical cells
fft2k-placed-netlist:
	test -s $(FFT2K_TEST_RESULTS)/3_place.odb || { echo "fft2k-placed-netlist: no $(FFT2K_TEST_RESULTS)/3_place.odb"; exit 1; }
	TRIAL_DB=$(FFT2K_TEST_RESULTS)/3_place.odb TRIAL_NETLIST=$(FFT2K_TEST_RESULTS)/3_place.v \
	    $(LAYPNR) -exit flow/r30/trial_netlist.tcl > $(FFT2K_TEST_RESULTS)/3_place_netlist.log 2>&1 \
	    || { tail -5 $(FFT2K_TEST_RESULTS)/3_place_netlist.log; exit 1; }
	test -s $(FFT2K_TEST_RESULTS)/3_place.v

# ==================================================================
# Hand-off views
# ==================================================================

# GDS, LEF with the three supply pins, Liberty of both power states,
# UPF, netlists, SPEF, SDC by mode, pin order, scan chains and STIL.
# The view sessions are the full part's script with its block name,
# on six lines, replaced by the 2K top.
FFT2K_SESSION = $(FFT2K_DIR)/handoff_work/handoff.tcl

FFT2K_HANDOFF_VARIABLES = HANDOFF=$(FFT2K_HANDOFF) HANDOFF_WORK=$(FFT2K_DIR)/handoff_work \
                          HANDOFF_RESULTS=$(FFT2K_TEST_RESULTS) HANDOFF_SDC=$(FFT2K_TEST_SDC) HANDOFF_TOP=$(FFT2K_TOP) \
                          HANDOFF_TOP_SOURCE=$(FFT2K_SRC)/rtl/$(FFT2K_TOP).sv HANDOFF_UPF=$(FFT2K_TEST_UPF) \
                          BANK=$(FFT2K_BANK) TABLE=$(FFT2K_TABLE) DFT_BUILD=$(FFT2K_DFT) \
                          DFT_THREADS=$(FFT2K_TEST_THREADS) FAULTSIM_MACROS="$(FFT2K_FAULTSIM_MACROS)" \
                          SCAN_VIEW_TEST=$(FFT2K_CHECKS)/scan_view HANDOFF_SESSION=$(FFT2K_SESSION)

fft2k-handoff:
	test -s $(FFT2K_SRC)/rtl/$(FFT2K_TOP).sv || { echo "fft2k-handoff: no 2K sources, run make fft2k-src first"; exit 1; }
	mkdir -p $(dir $(FFT2K_SESSION))
	sed 's/\<sorata_fft\>/$(FFT2K_TOP)/g' flow/handoff.tcl > $(FFT2K_SESSION).new
	test $$(diff flow/handoff.tcl $(FFT2K_SESSION).new | grep -c '^>') -eq 6 \
	    || { echo "fft2k-handoff: the block name of flow/handoff.tcl is not on six lines"; exit 1; }
	cmp -s $(FFT2K_SESSION).new $(FFT2K_SESSION) || cp $(FFT2K_SESSION).new $(FFT2K_SESSION)
	$(MAKE) --no-print-directory handoff $(FFT2K_HANDOFF_VARIABLES)

# ==================================================================
# Power in test and on the shelf
# ==================================================================

# Both read the hand-off parasitics. The limit of the test power is the
# peak window's power_mw of the 2K sign-off run, taken from its report,
# or else from its recorded row, unless given.
FFT2K_SIGNOFF_REPORT ?= build/signoff/sorata_fft_2k/report.json
FFT2K_PEAK_POWER     ?= $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"]["value"])' \
                                $(FFT2K_SIGNOFF_REPORT) 2>/dev/null \
                            || awk -F, '$$1 == "sorata_fft_2k" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

FFT2K_POWER_VARIABLES = HANDOFF=$(FFT2K_HANDOFF) HANDOFF_TOP=$(FFT2K_TOP) BANK=$(FFT2K_BANK) TABLE=$(FFT2K_TABLE) \
                        GATE_BENCHES=$(FFT2K_BENCHES) ID_SOURCE=$(FFT2K_ID_SOURCE) \
                        SHELF_SIM_OPTIONS="--threads $(FFT2K_TEST_THREADS)" SHELF_JOBS=$(FFT2K_TEST_THREADS) \
                        TEST_POWER_JOBS=$(FFT2K_TEST_THREADS)

FFT2K_TEST_POWER_VARIABLES = TEST_POWER_RESULTS=$(FFT2K_TEST_RESULTS) TEST_POWER_SPEF=$(FFT2K_HANDOFF)/spef \
                             TEST_POWER_STIL=$(FFT2K_STIL) TEST_POWER_SDC=$(FFT2K_TEST_SDC) \
                             TEST_POWER_OUT=$(FFT2K_CHECKS)/test_power

fft2k-test-power:
	test -n "$(FFT2K_PEAK_POWER)" || { echo "fft2k-test-power: no 2K power_mw in $(FFT2K_SIGNOFF_REPORT) or runs/signoff.csv, give FFT2K_PEAK_POWER"; exit 1; }
	$(MAKE) --no-print-directory test-power $(FFT2K_TEST_VARIABLES) $(FFT2K_POWER_VARIABLES) $(FFT2K_TEST_POWER_VARIABLES) \
	    TEST_POWER_LIMIT=$(FFT2K_PEAK_POWER)

# The sessions of the last run, summed again against a limit just under
# their highest average, must fail on that figure alone
fft2k-test-power-bad:
	$(MAKE) --no-print-directory test-power-bad $(FFT2K_TEST_VARIABLES) $(FFT2K_POWER_VARIABLES) $(FFT2K_TEST_POWER_VARIABLES)

fft2k-shelf-power: fft2k-test-inputs
	$(MAKE) --no-print-directory shelf-power $(FFT2K_POWER_VARIABLES) SHELF_RESULTS=$(FFT2K_TEST_RESULTS) \
	    SHELF_SPEF=$(FFT2K_HANDOFF)/spef SHELF_OUT=$(FFT2K_CHECKS)/shelf_power

# ==================================================================
# Trials in metal
# ==================================================================

# The P3 change, each revision bit and every tie pair of release 3.0's
# trials, on a copy of the 2K layout
fft2k-trials: fft2k-test-inputs
	$(call trial_edit_lists,$(FFT2K_TEST_RESULTS)/6_final.v,$(FFT2K_DIR)/trials/edit_lists)
	$(MAKE) --no-print-directory r30-trials r30-trial-pairs R30_RESULTS=$(FFT2K_TEST_RESULTS) TRIAL_ID=$(FFT2K_ID) \
	    P3_EDITS=$(FFT2K_DIR)/trials/edit_lists/p3_edits.tcl P3_BRANCH_EDITS=$(FFT2K_DIR)/trials/edit_lists/p3_branch_edits.tcl \
	    TRIALS_HOME=$(FFT2K_DIR)/trials TRIAL_CONFIG=flow/fft2k/config.mk TRIAL_DESIGN=$(FFT2K_TOP) TRIAL_VARIANT=base \
	    TRIAL_THREADS=$(FFT2K_TEST_THREADS) BANK=$(FFT2K_BANK) TABLE=$(FFT2K_TABLE) GATE_BENCHES=$(FFT2K_BENCHES) \
	    POWER_OFF_CASES=$(FFT2K_CASES)
