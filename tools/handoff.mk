# ------------------------------------------------------------------
# handoff.mk  Hand-off views of the final layout
# ------------------------------------------------------------------

HANDOFF      = build/handoff
HANDOFF_WORK = build/handoff_work

# Run-time views of the kit, read in place
CELL_LIBS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TECH_LEF     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
BANK        ?= RM_IHPSG13_2P_1024x32_c2_bm_bist
TABLE       ?= RM_IHPSG13_1P_1024x32_c2_bm_bist

VIEW_MODES   = func swoff
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The SRAMs' fast view is at -55 C, the cells' at -40 C
SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C   = typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C

TIMING_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/lib/sorata_fft_$(mode)_$(corner).lib))
MODE_SDC     = $(addprefix $(HANDOFF)/,constraints/sorata_fft.sdc constraints/func.sdc constraints/swoff.sdc \
                                        constraints/shift.sdc)

HANDOFF_VIEWS = $(HANDOFF)/gds/sorata_fft.gds $(HANDOFF)/lef/sorata_fft.lef $(TIMING_VIEWS) \
                $(HANDOFF)/verilog/sorata_fft.v $(HANDOFF)/spef/sorata_fft.spef $(MODE_SDC) \
                $(HANDOFF)/upf/sorata_fft.upf $(HANDOFF)/sorata_fft_pins.csv

VIEW_SESSION = $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/handoff.tcl

.PHONY: handoff handoff-check

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check

# The views are made from whatever final layout stands. Running the
# layout is left to the gds target, since it takes minutes.
$(RESULTS)/6_final.%:
	@echo "$@ is missing: run make gds first"; exit 1

# ==================================================================
# Copies
# ==================================================================

$(HANDOFF)/gds/sorata_fft.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/verilog/sorata_fft.v: $(RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# The kit's extraction rules hold one model, so one SPEF serves every corner
$(HANDOFF)/spef/sorata_fft.spef: $(RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/upf/sorata_fft.upf: upf/sorata_fft.upf
	mkdir -p $(@D)
	cp $< $@

# ==================================================================
# Abstract and pin order
# ==================================================================

$(HANDOFF)/lef/sorata_fft.lef: $(RESULTS)/6_final.odb flow/handoff.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW=abstract ODB_FILE=$< LEF_FILE=$@ $(VIEW_SESSION) > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }

$(HANDOFF)/sorata_fft_pins.csv: $(RESULTS)/6_final.def $(HANDOFF)/lef/sorata_fft.lef scripts/pin_order.py
	python3 scripts/pin_order.py $(RESULTS)/6_final.def $(HANDOFF)/lef/sorata_fft.lef -o $@ || { rm -f $@; exit 1; }

# ==================================================================
# Timing views, one session each
# ==================================================================

# The views' SDC leaves out the port driver, whose delay the timer
# would add to every arc of the model
$(HANDOFF_WORK)/views.sdc: constraints/sorata_fft.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(patsubst $(view_mode)_%,%,$*)
view_libs   = $(CELL_LIBS)/sg13g2_stdcell_$(view_corner).lib \
              $(SRAM_LIBS)/$(BANK)_$(SRAM_CORNER_$(view_corner)).lib \
              $(SRAM_LIBS)/$(TABLE)_$(SRAM_CORNER_$(view_corner)).lib

$(HANDOFF)/lib/sorata_fft_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(HANDOFF_WORK)/views.sdc flow/handoff.tcl
	mkdir -p $(@D)
	VIEW=timing ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef LIB_FILES="$(view_libs)" \
	    MODE=$(view_mode) VIEW_SDC=$(HANDOFF_WORK)/views.sdc LIBRARY_NAME=sorata_fft_$* TIMING_FILE=$@ \
	    $(VIEW_SESSION) > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_$*.log; rm -f $@; exit 1; }
	grep -h "^tns\|^wns" $(HANDOFF_WORK)/timing_$*.log | sed 's/^/$*: /'

# ==================================================================
# Checks
# ==================================================================

# The abstract and every Liberty view are read back by OpenROAD and
# its timer, and each view must hold the abstract's signal pins
handoff-check:
	VIEW=check TECH_LEF=$(TECH_LEF) LEF_FILE=$(HANDOFF)/lef/sorata_fft.lef TIMING_FILES="$(TIMING_VIEWS)" \
	    openroad -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_WORK)/check.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/check.log; exit 1; }
	grep -h "^Supply pin\|^Signal pins\|^Liberty" $(HANDOFF_WORK)/check.log
	test $$(($$(wc -l < $(HANDOFF)/sorata_fft_pins.csv) - 1)) -eq \
	     $$(sed -n 's/^Signal pins in the abstract: //p' $(HANDOFF_WORK)/check.log)
