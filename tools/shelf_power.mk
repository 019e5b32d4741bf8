# ------------------------------------------------------------------
# shelf_power.mk  Shelf and idle power of a final layout
# ------------------------------------------------------------------

# Another layout, such as an ECO's, is measured with SHELF_RESULTS and
# SHELF_SPEF pointing at its results and its per-corner SPEF folder.
SHELF_RESULTS ?= $(RESULTS)
SHELF_SPEF    ?= $(HANDOFF)/spef
SHELF_OUT     ?= build/checks/shelf_power
SHELF_CORNERS ?= typ_1p20V_25C slow_1p08V_125C
SHELF_POLL    ?= 16
SHELF_WINDOW  ?= 20000

SHELF_SDC     ?=
SHELF_JOBS    ?= 4

SHELF_SIM_OPTIONS  = --threads 4
SHELF_RANDOM_START = --two-state=random:7 --two-state-module $(HANDOFF_TOP)
SHELF_STA          = openroad -no_init -no_splash -threads 1 -exit

SHELF_VIEWS = $(foreach corner,$(SHELF_CORNERS), \
                --corner $(corner) $(SHELF_SPEF)/$(HANDOFF_TOP)_$(corner).spef $(call corner_libs,$(corner)))

# Peak window of a sign-off run, broken down on the layout it judged
PEAK_SIGNOFF ?= build/signoff/sorata_fft
PEAK_RESULTS ?= $(RESULTS)
PEAK_OUT     ?= build/checks/peak_power

.PHONY: shelf-power peak-breakdown

shelf-power:
	python3 scripts/shelf_power.py $(SHELF_RESULTS) --lef $(TECH_LEF) $(GATE_LEFS) $(GATE_MODELS) $(SHELF_VIEWS) \
	    --simulate $(GATE_SIM) --sim-options "$(SHELF_SIM_OPTIONS)" --random-start "$(SHELF_RANDOM_START)" \
	    --sta "$(SHELF_STA)" --id $(BLOCK_ID) --jobs $(SHELF_JOBS) --poll-cycles $(SHELF_POLL) --window-ns $(SHELF_WINDOW) \
	    $(if $(SHELF_SDC),--sdc $(SHELF_SDC)) $(call gate_bench,shelf_power_tb.sv) --out $(SHELF_OUT)
	python3 scripts/power_breakdown.py $(SHELF_RESULTS) --lef $(TECH_LEF) $(GATE_LEFS) --shelf $(SHELF_OUT)

peak-breakdown:
	python3 scripts/power_breakdown.py $(PEAK_RESULTS) --lef $(TECH_LEF) $(GATE_LEFS) --signoff $(PEAK_SIGNOFF) \
	    --out $(PEAK_OUT)
