# ------------------------------------------------------------------
# fft2k_layout.mk  Layout stages and checks of Sorata-FFT-2K
# ------------------------------------------------------------------

# The 2K netlist is laid out with flow/fft2k/config.mk in the variant
# base of sorata_fft_2k, under FFT2K_HOME. FFT2K_NETLIST=FILE lays
# out another netlist, FFT2K_LAYOUT_THREADS sets the router's threads.
FFT2K_HOME    ?= build
FFT2K_NETLIST ?= $(FFT2K_HOME)/fft2k/synth/sorata_fft_2k.v
FFT2K_LAYOUT_THREADS ?= 6
FFT2K_CONFIG   = flow/fft2k/config.mk
FFT2K_SIGNOFF  = signoff/sorata_fft_2k.toml

FFT2K_RESULTS = $(FFT2K_HOME)/results/ihp-sg13g2/sorata_fft_2k/base
FFT2K_LOGS    = $(FFT2K_HOME)/logs/ihp-sg13g2/sorata_fft_2k/base
FFT2K_REPORTS = $(FFT2K_HOME)/reports/ihp-sg13g2/sorata_fft_2k/base
FFT2K_FOLDERS = $(foreach kind,results logs reports objects,$(FFT2K_HOME)/$(kind)/ihp-sg13g2/sorata_fft_2k/base)
FFT2K_STAMPS  = $(FFT2K_HOME)/fft2k/layout_inputs
FFT2K_CHECKS  = $(FFT2K_HOME)/fft2k/checks

FFT2K_BANK  = $(shell sed -n 's/^export BANK_MACRO *= *//p' $(FFT2K_CONFIG))
FFT2K_TABLE = $(shell sed -n 's/^export TABLE_MACRO *= *//p' $(FFT2K_CONFIG))

FFT2K_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FFT2K_CONFIG) WORK_HOME=$(FFT2K_HOME) FFT2K_NETLIST=$(FFT2K_NETLIST) \
               NUM_CORES=$(FFT2K_LAYOUT_THREADS) \
               OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys) \
               -o $(abspath $(FFT2K_RESULTS))/1_2_yosys.v -o $(abspath $(FFT2K_RESULTS))/1_2_yosys.sdc \
               -o $(FFT2K_RESULTS)/1_2_yosys.v -o $(FFT2K_RESULTS)/1_2_yosys.sdc

# Each stage starts from the database that the stage before it saved,
# which the flow must take as it stands
fft2k_from = $(foreach file,$(1),-o $(abspath $(FFT2K_RESULTS))/$(file) -o $(FFT2K_RESULTS)/$(file))

.PHONY: fft2k-place fft2k-cts fft2k-global-route fft2k-route fft2k-route-eco fft2k-landing-check fft2k-finish \
        fft2k-gds fft2k-picture fft2k-placed-picture fft2k-congestion-picture fft2k-floorplan-check fft2k-floorplan-check-bad fft2k-region-check fft2k-spare-check fft2k-tm2-spacing \
        fft2k-utilization fft2k-placed-timing fft2k-early fft2k-read-capture-check fft2k-read-capture-check-bad fft2k-clock-report \
        fft2k-slack fft2k-layout-inputs

# ==================================================================
# Inputs by content
# ==================================================================

# Every script, setting and constraint that a stage reads. A stage is
# redone when the checksum of its inputs, its predecessor's database
# among them, differs from that of its last run.
# Pictures, checks, trials and the hand-off views are no input.
FFT2K_FLOW_FILES = $(sort $(FFT2K_CONFIG) flow/config.mk flow/r31/config.mk \
                   $(filter-out %picture.tcl %_check.tcl flow/eco%.tcl flow/handoff.tcl flow/r30/trial_%.tcl, \
                       $(wildcard flow/*.tcl flow/fft2k/*.tcl flow/r20/*.tcl flow/r30/*.tcl flow/r31/*.tcl)) \
                   $(wildcard constraints/*.sdc constraints/r30/*.sdc constraints/r31/*.sdc constraints/fft2k/*.sdc))

# Writes the checksum of the files in $(2) to $(1), and touches $(1)
# only where the checksum changed
define fft2k_stamp
	mkdir -p $(FFT2K_STAMPS)
	cat $(2) | sha256sum > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(FFT2K_STAMPS)/place: FORCE
	test -s $(FFT2K_NETLIST) || { echo "fft2k-place: no netlist at $(FFT2K_NETLIST)"; exit 1; }
	$(call fft2k_stamp,$@,$(FFT2K_NETLIST) $(FFT2K_FLOW_FILES))

$(FFT2K_STAMPS)/cts: $(FFT2K_RESULTS)/3_place.odb FORCE
	$(call fft2k_stamp,$@,$< $(FFT2K_FLOW_FILES))

$(FFT2K_STAMPS)/global_route: $(FFT2K_RESULTS)/4_cts.odb FORCE
	$(call fft2k_stamp,$@,$< $(FFT2K_FLOW_FILES))

$(FFT2K_STAMPS)/route: $(FFT2K_RESULTS)/5_1_grt.odb FORCE
	$(call fft2k_stamp,$@,$< $(FFT2K_FLOW_FILES))

$(FFT2K_STAMPS)/route_eco: $(FFT2K_RESULTS)/5_3_fillcell.odb FORCE
	$(call fft2k_stamp,$@,$< $(FFT2K_FLOW_FILES))

$(FFT2K_STAMPS)/finish: $(FFT2K_RESULTS)/5_4_eco.odb FORCE
	$(call fft2k_stamp,$@,$< $(FFT2K_FLOW_FILES))

FORCE:

# ==================================================================
# Placement
# ==================================================================

$(FFT2K_RESULTS)/3_place.odb: $(FFT2K_STAMPS)/place
	rm -rf $(FFT2K_FOLDERS)
	mkdir -p $(FFT2K_RESULTS)
	cp $(FFT2K_NETLIST) $(FFT2K_RESULTS)/1_2_yosys.v
	cp constraints/r31/flow.sdc $(FFT2K_RESULTS)/1_2_yosys.sdc
	$(FFT2K_LAYOUT) place
	cp $(FFT2K_RESULTS)/3_5_place_dp.def $(FFT2K_RESULTS)/3_place.def

fft2k-place: $(FFT2K_RESULTS)/3_place.odb

# ==================================================================
# Clock tree, routing and post-route repair
# ==================================================================

$(FFT2K_RESULTS)/4_cts.odb: $(FFT2K_STAMPS)/cts
	$(FFT2K_LAYOUT) $(call fft2k_from,3_place.odb 3_place.sdc) clean_cts cts

fft2k-cts: $(FFT2K_RESULTS)/4_cts.odb

# Global routing alone, to judge overflow and timing before the
# detailed route
$(FFT2K_RESULTS)/5_1_grt.odb: $(FFT2K_STAMPS)/global_route
	$(FFT2K_LAYOUT) $(call fft2k_from,4_cts.odb 4_cts.sdc) clean_route grt

fft2k-global-route: $(FFT2K_RESULTS)/5_1_grt.odb

$(FFT2K_RESULTS)/5_3_fillcell.odb: $(FFT2K_STAMPS)/route
	rm -f $(FFT2K_RESULTS)/5_2_route.odb $(FFT2K_RESULTS)/5_3_fillcell.odb $(FFT2K_RESULTS)/5_route.odb
	$(FFT2K_LAYOUT) $(call fft2k_from,5_1_grt.odb 5_1_grt.sdc) route

fft2k-route: $(FFT2K_RESULTS)/5_3_fillcell.odb

# Release 3.1's post-route repair, on the filled routed database. The
# flow's run target hides the tool's exit status, so the database it
# writes is the test of success.
$(FFT2K_RESULTS)/5_4_eco.odb: $(FFT2K_STAMPS)/route_eco
	rm -f $@
	$(FFT2K_LAYOUT) run RUN_SCRIPT=flow/r31/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@ || { echo "fft2k-route-eco: no database written, see $(FFT2K_LOGS)/5_4_eco.log"; exit 1; }
	cp $@ $(FFT2K_RESULTS)/5_route.odb

fft2k-route-eco: $(FFT2K_RESULTS)/5_4_eco.odb

# Router check of the switch ties' landings, on the repaired database
fft2k-landing-check: $(FFT2K_RESULTS)/5_4_eco.odb
	rm -f $(FFT2K_REPORTS)/landings.rpt
	$(FFT2K_LAYOUT) run RUN_SCRIPT=flow/r30/landing_check.tcl RUN_LOG_NAME_STEM=5_5_landing_check
	grep -q "^Router check: .* 0 faults at the landings" $(FFT2K_REPORTS)/landings.rpt \
	    || { echo "fft2k-landing-check: see $(FFT2K_LOGS)/5_5_landing_check.log"; exit 1; }

$(FFT2K_RESULTS)/6_final.odb: $(FFT2K_STAMPS)/finish
	$(FFT2K_LAYOUT) $(call fft2k_from,5_route.odb 5_route.sdc) clean_finish finish
	test -f $(FFT2K_RESULTS)/6_final.gds

fft2k-finish: $(FFT2K_RESULTS)/6_final.odb

# ==================================================================
# Pictures
# ==================================================================

# The viewer's exit status tells nothing, so the picture is the test.
# FFT2K_PICTURE_DEF=3_place.def draws the placement instead.
FFT2K_PICTURE_DEF ?= 6_final.def
FFT2K_PICTURE      = $(FFT2K_RESULTS)/$(basename $(FFT2K_PICTURE_DEF)).png

fft2k-picture:
	rm -f $(FFT2K_PICTURE)
	DEF_FILE=$(FFT2K_RESULTS)/$(FFT2K_PICTURE_DEF) IMAGE_FILE=$(FFT2K_PICTURE) QT_QPA_PLATFORM=offscreen \
	    BANK_MACRO=$(FFT2K_BANK) TABLE_MACRO=$(FFT2K_TABLE) \
	    openroad -gui flow/fft2k/picture.tcl > $(FFT2K_LOGS)/picture.log 2>&1 \
	    || { tail -5 $(FFT2K_LOGS)/picture.log; exit 1; }
	test -f $(FFT2K_PICTURE) || { tail -5 $(FFT2K_LOGS)/picture.log; exit 1; }

fft2k-placed-picture:
	$(MAKE) --no-print-directory fft2k-picture FFT2K_PICTURE_DEF=3_place.def

# Congestion of the placement, from the viewer's own global route
fft2k-congestion-picture:
	rm -f $(FFT2K_RESULTS)/3_place_congestion.png
	DEF_FILE=$(FFT2K_RESULTS)/3_place.def IMAGE_FILE=$(FFT2K_RESULTS)/3_place_congestion.png CONGESTION=1 \
	    QT_QPA_PLATFORM=offscreen BANK_MACRO=$(FFT2K_BANK) TABLE_MACRO=$(FFT2K_TABLE) \
	    openroad -gui flow/fft2k/picture.tcl > $(FFT2K_LOGS)/congestion_picture.log 2>&1 \
	    || { tail -5 $(FFT2K_LOGS)/congestion_picture.log; exit 1; }
	test -f $(FFT2K_RESULTS)/3_place_congestion.png || { tail -5 $(FFT2K_LOGS)/congestion_picture.log; exit 1; }

# ==================================================================
# Checks of the placed and final layouts
# ==================================================================

fft2k-floorplan-check:
	$(PYTHON) scripts/check_floorplan_2k.py $(FFT2K_RESULTS)/3_place.def $(FFT2K_CONFIG)

# A copy of the placement with bank 0 mirrored, the first pin moved one
# site east and a VDD_AON tap on TopMetal1 must fail the check on each
define FFT2K_FLOORPLAN_BAD
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(u_sw\.g_bank\\\[0\\\]\.u_bank\.u_macro RM_\S+ \+ \w+ \( -?\d+ -?\d+ \)) N ;", r"\1 FS ;", text)
text = re.sub(r"(- rx_samp_data\[0\] .*?\+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480),
              text, count=1, flags=re.S)
text = re.sub(r"(- VDD_AON \+ NET.*?\+ LAYER )TopMetal2", r"\1TopMetal1", text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
endef
export FFT2K_FLOORPLAN_BAD

fft2k-floorplan-check-bad:
	mkdir -p $(FFT2K_CHECKS)
	$(PYTHON) -c "$$FFT2K_FLOORPLAN_BAD" $(FFT2K_RESULTS)/3_place.def $(FFT2K_CHECKS)/floorplan_bad.def
	if $(PYTHON) scripts/check_floorplan_2k.py $(FFT2K_CHECKS)/floorplan_bad.def $(FFT2K_CONFIG) \
	       > $(FFT2K_CHECKS)/floorplan_bad.txt; then \
	    echo "fft2k-floorplan-check-bad: the changed placement passed"; exit 1; \
	fi
	grep -q "u_sw.g_bank\[0\].u_bank.u_macro at .* FS, planned" $(FFT2K_CHECKS)/floorplan_bad.txt \
	    && grep -q "^FAULT: pins stand" $(FFT2K_CHECKS)/floorplan_bad.txt \
	    && grep -q "^FAULT: VDD_AON has a port on TopMetal1" $(FFT2K_CHECKS)/floorplan_bad.txt \
	    || { cat $(FFT2K_CHECKS)/floorplan_bad.txt; echo "fft2k-floorplan-check-bad: a fault was not found"; exit 1; }
	grep "^FAULT" $(FFT2K_CHECKS)/floorplan_bad.txt

# Setup of the placement at the slow corner in mode func, with ideal
# clocks and wires estimated from the placement
FFT2K_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(FFT2K_BANK)_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(FFT2K_TABLE)_slow_1p08V_125C.lib

fft2k-placed-timing:
	TIMING_ODB=$(FFT2K_RESULTS)/3_place.odb TIMING_LIBS="$(FFT2K_SLOW_LIBS)" TIMING_SDC=constraints/r31/func.sdc \
	    TIMING_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	    $(LAYPNR) -threads $(FFT2K_LAYOUT_THREADS) -exit scripts/placed_timing.tcl > $(FFT2K_LOGS)/placed_timing.log 2>&1 \
	    || { tail -20 $(FFT2K_LOGS)/placed_timing.log; exit 1; }
	grep -q "^PATH start" $(FFT2K_LOGS)/placed_timing.log || { tail -20 $(FFT2K_LOGS)/placed_timing.log; exit 1; }
	grep "^worst slack max\|^tns max\|^PATH" $(FFT2K_LOGS)/placed_timing.log

fft2k-early:
	$(SIGNOFF) run $(FFT2K_SIGNOFF) -D fft2k=$(FFT2K_HOME)/fft2k -D results=$(FFT2K_RESULTS) \
	    --early $(FFT2K_RESULTS)/3_place.def --out $(FFT2K_HOME)/signoff/fft2k_early

# Timing and electrical groups of sign-off on the final layout, as
# run between layouts
fft2k-slack:
	$(SIGNOFF) run $(FFT2K_SIGNOFF) -D fft2k=$(FFT2K_HOME)/fft2k -D results=$(FFT2K_RESULTS) \
	    --only slack,electrical --out $(FFT2K_HOME)/signoff_slack

# Every cell must lie within the grid's reach of a cluster of its
# domain, and each dsp_clk group near the free gate
FFT2K_SPARE_REACH = $(shell sed -n 's/^export SPARE_PITCH *= *//p' $(FFT2K_CONFIG))
FFT2K_GROUP_REACH = 200

fft2k-spare-check:
	test -n "$(FFT2K_SPARE_REACH)" || { echo "fft2k-spare-check: no SPARE_PITCH in $(FFT2K_CONFIG)"; exit 1; }
	ODB_FILE=$(FFT2K_RESULTS)/6_final.odb REPORT_FILE=$(FFT2K_REPORTS)/spare_check.rpt \
	    SPARE_REACH=$(FFT2K_SPARE_REACH) GROUP_REACH=$(FFT2K_GROUP_REACH) \
	    $(LAYPNR) -exit flow/r30/spare_check.tcl > $(FFT2K_LOGS)/spare_check.log 2>&1 \
	    || { tail -20 $(FFT2K_LOGS)/spare_check.log; exit 1; }
	cat $(FFT2K_REPORTS)/spare_check.rpt

fft2k-utilization:
	$(PYTHON) scripts/utilization.py $(FFT2K_RESULTS)/6_final.def --flanks \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(FFT2K_BANK).lef \
	    --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(FFT2K_TABLE).lef

# No port and no cell on VDD_AON may take a net driven from VDD_SW,
# but for the clamps of the RTL
fft2k-region-check:
	ODB_FILE=$(FFT2K_RESULTS)/6_final.odb REPORT_FILE=$(FFT2K_REPORTS)/region_check.rpt \
	    $(LAYPNR) -exit flow/r30/region_check.tcl > $(FFT2K_LOGS)/region_check.log 2>&1 \
	    || { tail -20 $(FFT2K_REPORTS)/region_check.rpt $(FFT2K_LOGS)/region_check.log; exit 1; }
	cat $(FFT2K_REPORTS)/region_check.rpt

# TopMetal2 lines wider than 5 um keep 5 um apart over a run of 50 um
fft2k-tm2-spacing:
	$(PYTHON_EXE) scripts/tm2_spacing.py $(FFT2K_RESULTS)/6_final.gds

# ==================================================================
# Read capture
# ==================================================================

# No cell between a macro's DOUT pin and its capture register in the
# final netlist. The bad run puts a buffer on one DOUT net of a copy
# of that netlist and must fail.
FFT2K_CAPTURE_NETLIST ?= $(FFT2K_RESULTS)/6_final.v
FFT2K_CAPTURE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(FFT2K_BANK)_typ_1p20V_25C.lib \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(FFT2K_TABLE)_typ_1p20V_25C.lib

fft2k-read-capture-check:
	$(PYTHON) scripts/read_capture.py $(FFT2K_CAPTURE_NETLIST) $(addprefix --lib ,$(FFT2K_CAPTURE_LIBS))

fft2k-read-capture-check-bad:
	mkdir -p $(FFT2K_CHECKS)
	$(PYTHON) scripts/read_capture.py $(FFT2K_CAPTURE_NETLIST) $(addprefix --lib ,$(FFT2K_CAPTURE_LIBS)) \
	    --insert-buffer $(FFT2K_CHECKS)/capture_bad.v
	if $(PYTHON) scripts/read_capture.py $(FFT2K_CHECKS)/capture_bad.v $(addprefix --lib ,$(FFT2K_CAPTURE_LIBS)); then \
	    echo "fft2k-read-capture-check-bad: a buffer on a DOUT net passed"; exit 1; \
	fi
	echo "fft2k-read-capture-check-bad: the buffered netlist fails, as it must"

# ==================================================================
# Clock report with the extracted wires
# ==================================================================

# The SRAM clock advance, skew and tree slew of the final layout in
# each mode, as make r31-own-checks runs it
fft2k-clock-report:
	$(MAKE) --no-print-directory clock-report FINAL_DEF=$(FFT2K_RESULTS)/6_final.def CHECKS=$(FFT2K_CHECKS) \
	    BANK=$(FFT2K_BANK) TABLE=$(FFT2K_TABLE) \
	    CLOCK_MODES="$(foreach mode,func swoff shift,$(mode)=constraints/r31/$(mode).sdc)"

# ==================================================================
# Whole layout
# ==================================================================

fft2k-gds: fft2k-place
	$(MAKE) --no-print-directory fft2k-placed-picture
	$(MAKE) --no-print-directory fft2k-cts
	$(MAKE) --no-print-directory fft2k-global-route
	$(MAKE) --no-print-directory fft2k-route
	$(MAKE) --no-print-directory fft2k-route-eco
	$(MAKE) --no-print-directory fft2k-landing-check
	$(MAKE) --no-print-directory fft2k-finish
	$(MAKE) --no-print-directory fft2k-region-check
	$(MAKE) --no-print-directory fft2k-picture
