# ------------------------------------------------------------------
# r30_trials.mk  Metal trials on a copy of the 3.0 layout
# ------------------------------------------------------------------

# Needs LAYPNR from tools.mk and GATE_LEFS, GATE_MODELS and GATE_SIM
# from gate_sim.mk. Every trial starts from a copy of the layout in
# R30_RESULTS and writes below TRIALS_HOME alone, so the layout itself
# is never changed.
TRIALS_SELF  := $(lastword $(MAKEFILE_LIST))

R30_RESULTS   ?= build/results/ihp-sg13g2/sorata_fft/r30
R30_RTL_PATCH ?= r30/rtl.patch
TRIALS_HOME   ?= build/r30_trials
TRIAL_THREADS ?= 4

# Layout settings, results folder and top module of the metal change,
# those of release 3.0 unless a later part names its own
TRIAL_CONFIG  ?= flow/r30/config.mk
TRIAL_DESIGN  ?= sorata_fft
TRIAL_VARIANT ?= r30

TRIAL_START    = $(TRIALS_HOME)/start
TRIAL_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TRIAL_ID       = $(shell sed -n "s/^+.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(R30_RTL_PATCH) | tr -d _)

# Net options of the layer check, from the nets that a switch log
# names as switched
trial_switched_nets = $$(sed -n 's/^trial_switch: \(.*\): [0-9]* pins, .*/--net \1/p' $(1))

.PHONY: r30-trials r30-trial-start r30-trial-p3 r30-trial-p3-gate-checks r30-trial-p3-power-off r30-trial-p3-branch r30-trial-id r30-trial-id-wrong r30-trial-pairs

# Each trial runs and reports even after another failed, and the
# target fails if any did. The sub-make reads this file as well where
# the top Makefile does not include it.
TRIALS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
              $(shell grep -qx 'include $(TRIALS_SELF)' $(firstword $(MAKEFILE_LIST)) || echo -f $(TRIALS_SELF))

r30-trials: r30-trial-start
	status=0; \
	for trial in r30-trial-p3 r30-trial-p3-gate-checks r30-trial-p3-power-off r30-trial-p3-branch r30-trial-id r30-trial-id-wrong; do \
	    $(TRIALS_MAKE) $$trial TRIAL_FRESH=0 || { echo "FAIL $$trial"; status=1; }; \
	done; \
	exit $$status

# ==================================================================
# Copy of the layout
# ==================================================================

TRIAL_FRESH ?= 1

r30-trial-start:
	test -f $(R30_RESULTS)/6_final.odb -a -f $(R30_RESULTS)/6_final.def -a -f $(R30_RESULTS)/6_final.v \
	    || { echo "r30-trial-start: no 3.0 layout in $(R30_RESULTS)"; exit 1; }
	test -n "$(TRIAL_ID)" || { echo "r30-trial-start: no ID_VALUE in $(R30_RTL_PATCH)"; exit 1; }
	if [ "$(TRIAL_FRESH)" = 1 ] || [ ! -f $(TRIAL_START)/6_final.odb ]; then \
	    rm -rf $(TRIAL_START) && mkdir -p $(TRIAL_START) && \
	    cp $(R30_RESULTS)/6_final.odb $(R30_RESULTS)/6_final.def $(R30_RESULTS)/6_final.v $(TRIAL_START)/ && \
	    sha256sum $(TRIAL_START)/6_final.def > $(TRIAL_START)/sha256.txt; \
	fi

# ==================================================================
# P3: an AON dsp_clk spare flop in the root gate's enable
# ==================================================================

# The edit list joins the spare flop to u_root_sync and is rerouted by
# the metal-only change of release 2.1. The spare group's clock gate
# is then switched to its tie-high on Metal2 alone.
P3_EDITS        ?= r30/trials/p3_edits.tcl
P3_BRANCH_EDITS ?= r30/trials/p3_branch_edits.tcl
P3_PAIRS        ?= u_aon.g_dsp_spare[1].u_spare
P3_SPARE        ?= u_aon.g_dsp_spare[1].u_spare.g_ff[6].g_drive_2.u_ff
P3_GATES        ?= u_aon.g_dsp_spare[1].u_spare.u_gate.u_cell

P3_HOME    = $(TRIALS_HOME)/p3
P3_RESULTS = $(P3_HOME)/results/ihp-sg13g2/$(TRIAL_DESIGN)/$(TRIAL_VARIANT)
P3_LOGS    = $(P3_HOME)/logs/ihp-sg13g2/$(TRIAL_DESIGN)/$(TRIAL_VARIANT)
P3_REPORTS = $(P3_HOME)/reports/ihp-sg13g2/$(TRIAL_DESIGN)/$(TRIAL_VARIANT)

P3_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TRIAL_CONFIG) WORK_HOME=$(P3_HOME) FLOW_VARIANT=$(TRIAL_VARIANT) \
            OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys)

r30-trial-p3: r30-trial-start
	rm -rf $(P3_HOME)
	mkdir -p $(P3_RESULTS) $(P3_LOGS) $(P3_REPORTS)
	TRIAL_START_DB=$(TRIAL_START)/6_final.odb TRIAL_LIST=$(P3_EDITS) TRIAL_EDITS=$(P3_HOME)/edits.tcl \
	    $(LAYPNR) -exit flow/r30/trial_edits.tcl > $(P3_LOGS)/trial_edits.log 2>&1 \
	    || { tail -5 $(P3_LOGS)/trial_edits.log; exit 1; }

	R21_START_DB=$(TRIAL_START)/6_final.odb R21_EDITS=$(P3_HOME)/edits.tcl R21_THREADS=$(TRIAL_THREADS) \
	ECO_MODES="func swoff shift capture" \
	    $(P3_LAYOUT) run RUN_SCRIPT=flow/r21/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco
	test -f $(P3_RESULTS)/6_1_fill.odb || { echo "r30-trial-p3: no database written, see $(P3_LOGS)/6_0_metal_eco.log"; exit 1; }
	mv $(P3_RESULTS)/6_1_fill.odb $(P3_RESULTS)/6_0_rewired.odb

	TRIAL_SWITCH_START_DB=$(P3_RESULTS)/6_0_rewired.odb TRIAL_SWITCH_START_DEF=$(P3_RESULTS)/6_0_rewired.def \
	TRIAL_SWITCH_DB=$(P3_RESULTS)/6_1_switched.odb TRIAL_SWITCH_DEF=$(P3_RESULTS)/6_1_switched.def \
	TRIAL_SWITCH_PAIRS='$(P3_PAIRS)' TRIAL_SWITCH_DRC=$(P3_REPORTS)/switch_drc.rpt TRIAL_SWITCH_THREADS=$(TRIAL_THREADS) \
	    $(LAYPNR) -exit flow/r30/trial_switch.tcl > $(P3_LOGS)/6_1_switch.log 2>&1 \
	    || { tail -20 $(P3_LOGS)/6_1_switch.log; exit 1; }
	python3 scripts/r21_id_layers.py --tech-lef $(TRIAL_TECH_LEF) $(P3_RESULTS)/6_0_rewired.def \
	    $(P3_RESULTS)/6_1_switched.def $(call trial_switched_nets,$(P3_LOGS)/6_1_switch.log) \
	    > $(P3_REPORTS)/switch_layers.txt || { cat $(P3_REPORTS)/switch_layers.txt; exit 1; }
	cat $(P3_REPORTS)/switch_layers.txt

	python3 scripts/r21_record.py --start $(TRIAL_START)/6_final.def --final $(P3_RESULTS)/6_1_switched.def \
	    --edits $(P3_HOME)/edits.tcl --tech-lef $(TRIAL_TECH_LEF) \
	    --timing-start $(P3_REPORTS)/r21_timing_start.txt --timing-final $(P3_REPORTS)/r21_timing_final.txt \
	    --out $(P3_REPORTS)/p3_record.txt

	TRIAL_DB=$(P3_RESULTS)/6_1_switched.odb TRIAL_NETLIST=$(P3_RESULTS)/6_1_switched.v \
	    $(LAYPNR) -exit flow/r30/trial_netlist.tcl > $(P3_LOGS)/netlist.log 2>&1 \
	    || { tail -5 $(P3_LOGS)/netlist.log; exit 1; }
	python3 scripts/r30_trial_sim.py $(P3_RESULTS)/6_1_switched.v $(GATE_MODELS) --simulate $(GATE_SIM) --top $(TRIAL_DESIGN) \
	    --id $(TRIAL_ID) --power --spare '$(P3_SPARE)' $(foreach gate,$(P3_GATES),--gate '$(gate)') \
	    --out $(P3_HOME)/sim

# Scan shift through every chain and the reset check of the sign-off
# scripts, on the changed netlist
r30-trial-p3-gate-checks:
	test -f $(P3_RESULTS)/6_1_switched.v || { echo "r30-trial-p3-gate-checks: run r30-trial-p3 first"; exit 1; }
	python3 scripts/scan_shift.py $(P3_RESULTS)/6_1_switched.v $(GATE_LEFS) $(GATE_MODELS) \
	    --simulate $(GATE_SIM) $(call gate_bench,scan_shift_tb.sv) --out $(P3_HOME)/scan_shift
	python3 scripts/reset_x_check.py $(P3_RESULTS)/6_1_switched.v $(GATE_MODELS) \
	    --simulate $(GATE_SIM) $(call gate_bench,reset_x_tb.sv) --out $(P3_HOME)/reset_x

# The power-off simulation of the sign-off scripts on the changed
# netlist, with every SW net unknown until the rail is up
r30-trial-p3-power-off:
	test -f $(P3_RESULTS)/6_1_switched.v || { echo "r30-trial-p3-power-off: run r30-trial-p3 first"; exit 1; }
	python3 scripts/power_off_sim.py $(P3_RESULTS)/6_1_switched.v --def $(P3_RESULTS)/6_1_switched.def \
	    $(GATE_LEFS) $(GATE_MODELS) --id $(TRIAL_ID) --simulate $(GATE_SIM) \
	    $(if $(POWER_OFF_CASES),--cases $(POWER_OFF_CASES)) $(call gate_bench,power_off_tb.sv) --out $(P3_HOME)/power_off

# The same change with the spare group's gate on sw_clk, applied to
# the netlist alone. Its power-up must stall before SW_READY.
P3_BRANCH_HOME = $(TRIALS_HOME)/p3_branch

r30-trial-p3-branch: r30-trial-start
	rm -rf $(P3_BRANCH_HOME)
	mkdir -p $(P3_BRANCH_HOME)
	TRIAL_START_DB=$(TRIAL_START)/6_final.odb TRIAL_LIST=$(P3_BRANCH_EDITS) TRIAL_EDITS=$(P3_BRANCH_HOME)/edits.tcl \
	    $(LAYPNR) -exit flow/r30/trial_edits.tcl > $(P3_BRANCH_HOME)/trial_edits.log 2>&1 \
	    || { tail -5 $(P3_BRANCH_HOME)/trial_edits.log; exit 1; }
	TRIAL_DB=$(TRIAL_START)/6_final.odb TRIAL_EDITS=$(P3_BRANCH_HOME)/edits.tcl TRIAL_NETLIST=$(P3_BRANCH_HOME)/branch.v \
	    $(LAYPNR) -exit flow/r30/trial_netlist.tcl > $(P3_BRANCH_HOME)/netlist.log 2>&1 \
	    || { tail -5 $(P3_BRANCH_HOME)/netlist.log; exit 1; }
	! python3 scripts/r30_trial_sim.py $(P3_BRANCH_HOME)/branch.v $(GATE_MODELS) --simulate $(GATE_SIM) --top $(TRIAL_DESIGN) \
	    --id $(TRIAL_ID) --power --spare '$(P3_SPARE)' $(foreach gate,$(P3_GATES),--gate '$(gate)') \
	    --out $(P3_BRANCH_HOME)/sim
	grep -q '^ERROR .* power-up: STATUS .* PSTATE 3 with SW_READY expected' $(P3_BRANCH_HOME)/sim/simulation.log \
	    || { echo "r30-trial-p3-branch: the power-up did not stall before SW_READY"; exit 1; }
	echo "PASS the spare stage on sw_clk stalls the power-up, as expected"

# ==================================================================
# Revision bits, one trial each
# ==================================================================

# Each bit alone moves to its other tie on a fresh copy of the layout,
# and the netlist must then read the ID with that bit flipped.
ID_BITS ?= 0 1 2 3 4 5 6 7
ID_HOME  = $(TRIALS_HOME)/id

r30-trial-id: r30-trial-start
	rm -rf $(ID_HOME)
	mkdir -p $(ID_HOME)
	for bit in $(ID_BITS); do \
	    folder=$(ID_HOME)/bit$$bit; \
	    mkdir -p $$folder; \
	    expected=$$(printf '%08X' $$(( 0x$(TRIAL_ID) ^ (1 << (8 + bit)) ))); \
	    if TRIAL_SWITCH_START_DB=$(TRIAL_START)/6_final.odb TRIAL_SWITCH_DB=$$folder/6_1_switched.odb \
	       TRIAL_SWITCH_DEF=$$folder/6_1_switched.def TRIAL_SWITCH_PAIRS="{bit $$bit}" \
	       TRIAL_SWITCH_DRC=$$folder/switch_drc.rpt TRIAL_SWITCH_THREADS=$(TRIAL_THREADS) \
	           $(LAYPNR) -exit flow/r30/trial_switch.tcl > $$folder/switch.log 2>&1 \
	       && python3 scripts/r21_id_layers.py --tech-lef $(TRIAL_TECH_LEF) $(TRIAL_START)/6_final.def \
	           $$folder/6_1_switched.def $(call trial_switched_nets,$$folder/switch.log) > $$folder/layers.txt 2>&1 \
	       && TRIAL_DB=$$folder/6_1_switched.odb TRIAL_NETLIST=$$folder/6_1_switched.v \
	           $(LAYPNR) -exit flow/r30/trial_netlist.tcl > $$folder/netlist.log 2>&1 \
	       && python3 scripts/r30_trial_sim.py $$folder/6_1_switched.v $(GATE_MODELS) --simulate $(GATE_SIM) --top $(TRIAL_DESIGN) \
	           --id $$expected --out $$folder/sim > $$folder/sim.txt 2>&1; \
	    then \
	        echo "PASS bit $$bit: $$(grep -h '^ID reads' $$folder/sim.txt)"; \
	    else \
	        echo "FAIL bit $$bit: $$(grep -h '^Error\|^FAIL\|^ERROR' $$folder/switch.log $$folder/layers.txt $$folder/sim.txt 2>/dev/null | head -1)"; \
	    fi; \
	done > $(ID_HOME)/summary.txt
	cat $(ID_HOME)/summary.txt
	! grep -q '^FAIL' $(ID_HOME)/summary.txt

# The ID check must fail on the unchanged netlist when bit 0 is
# expected flipped
r30-trial-id-wrong: r30-trial-start
	rm -rf $(ID_HOME)_wrong
	! python3 scripts/r30_trial_sim.py $(TRIAL_START)/6_final.v $(GATE_MODELS) --simulate $(GATE_SIM) --top $(TRIAL_DESIGN) \
	    --id $$(printf '%08X' $$(( 0x$(TRIAL_ID) ^ (1 << 8) ))) --out $(ID_HOME)_wrong
	grep -q '^ERROR .* ID reads' $(ID_HOME)_wrong/simulation.log \
	    || { echo "r30-trial-id-wrong: the ID check did not fail on the ID"; exit 1; }
	echo "PASS the ID check fails on an unswitched bit, as expected"

# ==================================================================
# Every switch pair alone
# ==================================================================

# Not part of r30-trials: each of the layout's switch pairs is tried
# on its own copy, and the target fails unless all of them switch.
PAIRS_HOME = $(TRIALS_HOME)/pairs

r30-trial-pairs: r30-trial-start
	rm -rf $(PAIRS_HOME)
	mkdir -p $(PAIRS_HOME)
	echo 'source flow/r30/landings.tcl; read_db $(TRIAL_START)/6_final.odb; foreach pair [landing::pairs] {puts "PAIR [lindex $$pair 0]"}' \
	    > $(PAIRS_HOME)/list.tcl
	$(LAYPNR) -exit $(PAIRS_HOME)/list.tcl 2>&1 | sed -n 's/^PAIR //p' > $(PAIRS_HOME)/pairs.txt
	test -s $(PAIRS_HOME)/pairs.txt
	while read -r label; do \
	    name=$$(echo "$$label" | tr -d '[] '); \
	    if TRIAL_SWITCH_START_DB=$(TRIAL_START)/6_final.odb TRIAL_SWITCH_DB=$(PAIRS_HOME)/$$name.odb \
	       TRIAL_SWITCH_PAIRS="{$$label}" TRIAL_SWITCH_DRC=$(PAIRS_HOME)/$$name.rpt TRIAL_SWITCH_THREADS=$(TRIAL_THREADS) \
	           $(LAYPNR) -exit flow/r30/trial_switch.tcl > $(PAIRS_HOME)/$$name.log 2>&1; then \
	        echo "PASS $$label"; \
	    else \
	        echo "FAIL $$label: $$(grep -h '^Error' $(PAIRS_HOME)/$$name.log | head -1 | sed 's/^Error: [^,]*, [0-9]* //')"; \
	    fi; \
	    rm -f $(PAIRS_HOME)/$$name.odb; \
	done < $(PAIRS_HOME)/pairs.txt > $(PAIRS_HOME)/summary.txt
	cat $(PAIRS_HOME)/summary.txt
	echo "$$(grep -c '^PASS' $(PAIRS_HOME)/summary.txt) of $$(wc -l < $(PAIRS_HOME)/pairs.txt) pairs switch"
	! grep -q '^FAIL' $(PAIRS_HOME)/summary.txt
