# ------------------------------------------------------------------
# handoff.mk  Hand-off views of the final layout
# ------------------------------------------------------------------

HANDOFF      = build/handoff

# The layout whose views are written, the standing one unless given,
# and the folder of its release's mode constraints
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_SDC     ?= constraints
HANDOFF_WORK = build/handoff_work

# Top module, its sources and the session script that names its block,
# the full part's unless a derivative names its own
HANDOFF_TOP        ?= sorata_fft
HANDOFF_TOP_SOURCE ?= rtl/sorata_fft.sv
HANDOFF_UPF        ?= upf/sorata_fft.upf
HANDOFF_BASE_SDC   ?= constraints/sorata_fft.sdc
HANDOFF_SESSION    ?= flow/handoff.tcl

# Run-time views of the kit, read in place
CELL_LIBS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TECH_LEF     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
RCX_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
BANK        ?= RM_IHPSG13_2P_1024x32_c2_bm_bist
TABLE       ?= RM_IHPSG13_1P_1024x32_c2_bm_bist

VIEW_MODES   = func swoff
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_MODES    = func swoff shift capture

# Power state of the UPF that each timing view stands for
VIEW_STATE_func  = powered
VIEW_STATE_swoff = sw_off

# The SRAMs' fast view is at -55 C, the cells' at -40 C
SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C   = typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

# The kit's extraction rules are nominal only. The slow and fast SPEF
# scale every capacitance by the factors that sign-off applies for its
# max and min RC corners, so that the views see sign-off's parasitics.
# Resistance is not scaled.
RC_SCALE_slow_1p08V_125C = 1.12
RC_SCALE_typ_1p20V_25C   = 1
RC_SCALE_fast_1p32V_m40C = 0.88

corner_libs = $(CELL_LIBS)/sg13g2_stdcell_$(1).lib \
              $(SRAM_LIBS)/$(BANK)_$(SRAM_CORNER_$(1)).lib \
              $(SRAM_LIBS)/$(TABLE)_$(SRAM_CORNER_$(1)).lib

TIMING_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/lib/$(HANDOFF_TOP)_$(mode)_$(corner).lib))
SPEF_VIEWS   = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/spef/$(HANDOFF_TOP)_$(corner).spef)
MODE_SDC     = $(foreach mode,$(SDC_MODES),$(HANDOFF)/constraints/$(mode).sdc)
NETLISTS     = $(HANDOFF)/verilog/$(HANDOFF_TOP).v $(HANDOFF)/verilog/$(HANDOFF_TOP)_pg.v
SCAN_VIEW    = $(HANDOFF)/$(HANDOFF_TOP)_scan_chains.txt
PATTERN_VIEW = $(HANDOFF)/$(HANDOFF_TOP)_patterns.stil

HANDOFF_VIEWS = $(HANDOFF)/gds/$(HANDOFF_TOP).gds $(HANDOFF)/lef/$(HANDOFF_TOP).lef $(TIMING_VIEWS) $(NETLISTS) \
                $(SPEF_VIEWS) $(MODE_SDC) $(HANDOFF)/upf/$(HANDOFF_TOP).upf $(HANDOFF)/$(HANDOFF_TOP)_pins.csv \
                $(SCAN_VIEW) $(PATTERN_VIEW)

VIEW_SESSION = $(LAYPNR) -no_init -no_splash -threads 4 -exit $(HANDOFF_SESSION)

.PHONY: handoff handoff-check scan-view-check

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check
	@ls -l $(HANDOFF_VIEWS) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# The views are made from whatever final layout stands. Running the
# layout is left to the gds target, since it takes minutes.
$(HANDOFF_RESULTS)/6_final.%:
	@echo "$@ is missing: run make eco first, or make gds with HANDOFF_RESULTS=$(RESULTS)"; exit 1

# ==================================================================
# Copies
# ==================================================================

$(HANDOFF)/gds/$(HANDOFF_TOP).gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/verilog/$(HANDOFF_TOP).v: $(HANDOFF_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/upf/$(HANDOFF_TOP).upf: $(HANDOFF_UPF)
	mkdir -p $(@D)
	cp $< $@

# ==================================================================
# Layout views
# ==================================================================

$(HANDOFF)/lef/$(HANDOFF_TOP).lef: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SESSION)
	mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW=abstract ODB_FILE=$< LEF_FILE=$@ $(VIEW_SESSION) > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }

# West to east in the order of the top module's port list
$(HANDOFF)/$(HANDOFF_TOP)_pins.csv: $(HANDOFF_RESULTS)/6_final.def $(HANDOFF)/lef/$(HANDOFF_TOP).lef $(HANDOFF_TOP_SOURCE) \
                                    scripts/pin_order.py
	python3 scripts/pin_order.py $(HANDOFF_RESULTS)/6_final.def $(HANDOFF)/lef/$(HANDOFF_TOP).lef --top $(HANDOFF_TOP_SOURCE) -o $@ \
	    || { rm -f $@; exit 1; }

$(HANDOFF)/verilog/$(HANDOFF_TOP)_pg.v: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SESSION)
	mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW=netlist ODB_FILE=$< NETLIST_FILE=$@ $(VIEW_SESSION) > $(HANDOFF_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/netlist.log; rm -f $@; exit 1; }

# Chains traced in the final netlist, with each flop's place in the layout
$(SCAN_VIEW): $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_RESULTS)/6_final.def scripts/scan_chains.py scripts/scan_shift.py \
              scripts/gate_netlist.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py write $(HANDOFF_RESULTS)/6_final.v --def $(HANDOFF_RESULTS)/6_final.def $(GATE_LEFS) -o $@ \
	    || { rm -f $@; exit 1; }

$(HANDOFF_WORK)/supplies.txt: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SESSION)
	mkdir -p $(@D)
	VIEW=supplies ODB_FILE=$< SUPPLY_FILE=$@ $(VIEW_SESSION) > $(HANDOFF_WORK)/supplies.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/supplies.log; rm -f $@; exit 1; }

# ==================================================================
# Parasitics, one file for each corner
# ==================================================================

$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SESSION)
	mkdir -p $(@D)
	VIEW=parasitics ODB_FILE=$< RCX_RULES=$(RCX_RULES) SPEF_FILE=$@ $(VIEW_SESSION) > $(HANDOFF_WORK)/parasitics.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/parasitics.log; rm -f $@; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$' $@ || { echo "$@: capacitance unit is not 1 PF"; rm -f $@; exit 1; }

$(HANDOFF)/spef/$(HANDOFF_TOP)_%.spef: $(HANDOFF_WORK)/nominal.spef
	mkdir -p $(@D)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(RC_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(RC_SCALE_$*) PF$$' $@ || { echo "$@: no corner scale"; rm -f $@; exit 1; }

# ==================================================================
# Timing views, one session each
# ==================================================================

# The views' SDC leaves out the port driver, whose delay the timer
# would add to every arc of the model
$(HANDOFF_WORK)/views.sdc: $(HANDOFF_BASE_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

.PRECIOUS: $(HANDOFF_WORK)/raw_%.lib

view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(patsubst $(view_mode)_%,%,$*)

$(HANDOFF_WORK)/raw_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(SPEF_VIEWS) $(HANDOFF_WORK)/views.sdc $(HANDOFF_SESSION)
	VIEW=timing ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF)/spef/$(HANDOFF_TOP)_$(view_corner).spef \
	    LIB_FILES="$(call corner_libs,$(view_corner))" MODE=$(view_mode) VIEW_SDC=$(HANDOFF_WORK)/views.sdc \
	    LIBRARY_NAME=$(HANDOFF_TOP)_$* TIMING_FILE=$@ \
	    $(VIEW_SESSION) > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_$*.log; rm -f $@; exit 1; }
	grep -h "^tns\|^wns" $(HANDOFF_WORK)/timing_$*.log | sed 's/^/$*: /'

# Supply pins and relations come from the layout's supply table and
# the power state of the UPF
$(HANDOFF)/lib/$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/raw_%.lib $(HANDOFF_WORK)/supplies.txt $(HANDOFF_UPF) \
                                      scripts/liberty_supplies.py scripts/pin_supplies.py
	mkdir -p $(@D)
	python3 scripts/liberty_supplies.py $< $(HANDOFF_WORK)/supplies.txt $(HANDOFF_UPF) \
	    $(VIEW_STATE_$(view_mode)) -o $@ || { rm -f $@; exit 1; }

# ==================================================================
# Constraints of each mode, resolved
# ==================================================================

# Port budgets and clamp pins are resolved on the layout at the slow
# corner, so that the files need nothing but the block's netlist. The
# resolved file, read back alone, must give the committed file's slack.
$(HANDOFF)/constraints/%.sdc: $(HANDOFF_SDC)/%.sdc $(HANDOFF_BASE_SDC) $(HANDOFF_RESULTS)/6_final.odb \
                              $(HANDOFF)/spef/$(HANDOFF_TOP)_slow_1p08V_125C.spef $(HANDOFF_SESSION)
	mkdir -p $(@D) $(HANDOFF_WORK)
	for view in constraints resolved; do \
	    VIEW=$$view ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF)/spef/$(HANDOFF_TOP)_slow_1p08V_125C.spef \
	        LIB_FILES="$(call corner_libs,slow_1p08V_125C)" MODE_SDC=$< \
	        RESOLVED_SDC=$(HANDOFF_WORK)/resolved_$*.sdc \
	        $(VIEW_SESSION) > $(HANDOFF_WORK)/$${view}_$*.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/$${view}_$*.log; rm -f $@; exit 1; }; \
	    grep '^worst slack' $(HANDOFF_WORK)/$${view}_$*.log > $(HANDOFF_WORK)/$${view}_$*.slack; \
	done
	sed 's/^/$*: /' $(HANDOFF_WORK)/constraints_$*.slack
	test -s $(HANDOFF_WORK)/constraints_$*.slack
	cmp $(HANDOFF_WORK)/constraints_$*.slack $(HANDOFF_WORK)/resolved_$*.slack
	{ sed -n '1,/^$$/p' $<; \
	  echo "# Written by make handoff from $< on the final layout. The port"; \
	  echo "# budgets refer to the register nearest the mean clock arrival at the"; \
	  echo "# slow corner, and case analysis names the pins found there."; \
	  echo; \
	  cat $(HANDOFF_WORK)/resolved_$*.sdc; } > $@
	if grep -n '^ *source\|/opt/' $@; then rm -f $@; exit 1; fi

# ==================================================================
# Checks
# ==================================================================

# The timer reads back the abstract and every Liberty view. The script
# then holds the views to the layout: supply pins and relations of each
# Liberty, pin order, supply pins and obstructions of the abstract,
# supply connections of the netlist, and the corner scale of each SPEF.
handoff-check: scan-view-check scan-view-test
	VIEW=check TECH_LEF=$(TECH_LEF) LEF_FILE=$(HANDOFF)/lef/$(HANDOFF_TOP).lef TIMING_FILES="$(TIMING_VIEWS)" \
	    openroad -no_init -no_splash -exit $(HANDOFF_SESSION) > $(HANDOFF_WORK)/check.log 2>&1 \
	    || { grep -v STA-1111 $(HANDOFF_WORK)/check.log | tail -20; exit 1; }
	grep -h "^Supply pin\|^Signal pins\|^Liberty" $(HANDOFF_WORK)/check.log
	test $$(($$(wc -l < $(HANDOFF)/$(HANDOFF_TOP)_pins.csv) - 1)) -eq \
	     $$(sed -n 's/^Signal pins in the abstract: //p' $(HANDOFF_WORK)/check.log)
	python3 scripts/check_views.py --supplies $(HANDOFF_WORK)/supplies.txt --upf $(HANDOFF_UPF) \
	    --def $(HANDOFF_RESULTS)/6_final.def --lef $(HANDOFF)/lef/$(HANDOFF_TOP).lef --pins $(HANDOFF)/$(HANDOFF_TOP)_pins.csv \
	    --netlist $(HANDOFF)/verilog/$(HANDOFF_TOP)_pg.v --top $(HANDOFF_TOP) \
	    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	        --liberty $(VIEW_STATE_$(mode)) $(HANDOFF)/lib/$(HANDOFF_TOP)_$(mode)_$(corner).lib)) \
	    $(foreach corner,$(VIEW_CORNERS),--spef $(RC_SCALE_$(corner)) $(HANDOFF)/spef/$(HANDOFF_TOP)_$(corner).spef)

# The scan view, held to the netlist that is handed off
scan-view-check: $(SCAN_VIEW) $(HANDOFF)/verilog/$(HANDOFF_TOP).v
	python3 scripts/scan_chains.py check $(SCAN_VIEW) $(HANDOFF)/verilog/$(HANDOFF_TOP).v \
	    --def $(HANDOFF_RESULTS)/6_final.def $(GATE_LEFS)

include tests/scan/scan_view.mk

# Scan patterns of the hand-off netlist, generated afresh from it. The
# fault simulation is repeatable, so they equal those of the release's
# own test run.
HANDOFF_DFT = $(HANDOFF_WORK)/dft

$(PATTERN_VIEW): $(HANDOFF_RESULTS)/6_final.v scripts/stil_write.py
	mkdir -p $(@D)
	$(MAKE) --no-print-directory dft-patterns DFT_NETLIST=$(HANDOFF_RESULTS)/6_final.v DFT_OUT=$(HANDOFF_DFT)
	python3 scripts/stil_write.py $(HANDOFF_DFT)/patterns.json --design $(HANDOFF_TOP) -o $@
