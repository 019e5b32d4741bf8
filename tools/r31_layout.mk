# ------------------------------------------------------------------
# r31_layout.mk  Layout of release 3.1 with its test logic
# ------------------------------------------------------------------

# The 3.1 netlist of tools/r31.mk is laid out afresh with the settings
# of flow/r31/config.mk, in a variant of its own. R31_HOME=FOLDER
# moves the whole run elsewhere.
R31_HOME    ?= build
R31_NETLIST ?= $(R31_HOME)/r31/synth/sorata_fft.v

R31_RESULTS = $(R31_HOME)/results/ihp-sg13g2/sorata_fft/r31
R31_LOGS    = $(R31_HOME)/logs/ihp-sg13g2/sorata_fft/r31
R31_REPORTS = $(R31_HOME)/reports/ihp-sg13g2/sorata_fft/r31
R31_FOLDERS = $(foreach kind,results logs reports objects,$(R31_HOME)/$(kind)/ihp-sg13g2/sorata_fft/r31)

R31_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/r31/config.mk WORK_HOME=$(R31_HOME) FLOW_VARIANT=r31 \
             R31_NETLIST=$(R31_NETLIST) \
             OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys) \
             -o $(R31_RESULTS)/1_2_yosys.v -o $(R31_RESULTS)/1_2_yosys.sdc

.PHONY: r31-layout-start r31-place r31-cts r31-global-route r31-route r31-route-eco r31-landing-check r31-finish \
        r31-region-check r31-picture r31-spare-check r31-utilization r31-gds

# ==================================================================
# Placement
# ==================================================================

r31-layout-start:
	test -s $(R31_NETLIST) || { echo "r31-layout-start: no netlist at $(R31_NETLIST)"; exit 1; }
	rm -rf $(R31_FOLDERS)
	mkdir -p $(R31_RESULTS)
	cp $(R31_NETLIST) $(R31_RESULTS)/1_2_yosys.v
	cp constraints/r31/flow.sdc $(R31_RESULTS)/1_2_yosys.sdc

r31-place: r31-layout-start
	$(R31_LAYOUT) place
	cp $(R31_RESULTS)/3_5_place_dp.def $(R31_RESULTS)/3_place.def

# ==================================================================
# Clock tree, routing and post-route repair
# ==================================================================

r31-cts:
	$(R31_LAYOUT) clean_cts cts

# Global routing alone, to judge overflow and timing before the
# detailed route; r31-route goes on from it
r31-global-route:
	$(R31_LAYOUT) clean_route grt

r31-route:
	$(R31_LAYOUT) route

# The free branch balanced on extraction, then release 2.0's
# post-route repair, on the filled routed database
r31-route-eco:
	rm -f $(R31_RESULTS)/5_4_eco.odb
	$(R31_LAYOUT) run RUN_SCRIPT=flow/r31/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(R31_RESULTS)/5_4_eco.odb || { echo "r31-route-eco: no database written, see $(R31_LOGS)/5_4_eco.log"; exit 1; }
	cp $(R31_RESULTS)/5_4_eco.odb $(R31_RESULTS)/5_route.odb

# Router check of the switch ties' landings, on the repaired database
r31-landing-check:
	rm -f $(R31_REPORTS)/landings.rpt
	$(R31_LAYOUT) run RUN_SCRIPT=flow/r30/landing_check.tcl RUN_LOG_NAME_STEM=5_5_landing_check
	grep -q "^Router check: .* 0 faults at the landings" $(R31_REPORTS)/landings.rpt \
	    || { echo "r31-landing-check: see $(R31_LOGS)/5_5_landing_check.log"; exit 1; }

r31-finish:
	$(R31_LAYOUT) clean_finish finish
	test -f $(R31_RESULTS)/6_final.gds

# ==================================================================
# Picture and checks
# ==================================================================

# The viewer's exit status tells nothing, so the picture is the test.
# R31_PICTURE_DEF=3_place.def draws the placement instead.
R31_PICTURE_DEF ?= 6_final.def
R31_PICTURE      = $(R31_RESULTS)/$(basename $(R31_PICTURE_DEF)).png

r31-picture:
	rm -f $(R31_PICTURE)
	DEF_FILE=$(R31_RESULTS)/$(R31_PICTURE_DEF) IMAGE_FILE=$(R31_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -gui flow/r30/gate_picture.tcl > $(R31_LOGS)/picture.log 2>&1 \
	    || { tail -5 $(R31_LOGS)/picture.log; exit 1; }
	test -f $(R31_PICTURE) || { tail -5 $(R31_LOGS)/picture.log; exit 1; }

# Every cell must lie within the grid's pitch of a cluster of its
# domain, and each dsp_clk group within GROUP_REACH of the free gate
R31_SPARE_REACH = $(shell sed -n 's/^export SPARE_PITCH *= *//p' flow/r31/config.mk)
R31_GROUP_REACH = 200

r31-spare-check:
	test -n "$(R31_SPARE_REACH)" || { echo "r31-spare-check: no SPARE_PITCH in flow/r31/config.mk"; exit 1; }
	ODB_FILE=$(R31_RESULTS)/6_final.odb REPORT_FILE=$(R31_REPORTS)/spare_check.rpt \
	    SPARE_REACH=$(R31_SPARE_REACH) GROUP_REACH=$(R31_GROUP_REACH) \
	    $(LAYPNR) -exit flow/r30/spare_check.tcl > $(R31_LOGS)/spare_check.log 2>&1 \
	    || { tail -20 $(R31_LOGS)/spare_check.log; exit 1; }
	cat $(R31_REPORTS)/spare_check.rpt

r31-utilization:
	python3 scripts/utilization.py $(R31_RESULTS)/6_final.def

# No port and no cell on VDD_AON may take a net driven from VDD_SW,
# but for the clamps of the RTL
r31-region-check:
	ODB_FILE=$(R31_RESULTS)/6_final.odb REPORT_FILE=$(R31_REPORTS)/region_check.rpt \
	    $(LAYPNR) -exit flow/r30/region_check.tcl > $(R31_LOGS)/region_check.log 2>&1 \
	    || { tail -20 $(R31_REPORTS)/region_check.rpt $(R31_LOGS)/region_check.log; exit 1; }
	cat $(R31_REPORTS)/region_check.rpt

# ==================================================================
# Whole layout
# ==================================================================

r31-gds: r31-place
	$(MAKE) --no-print-directory r31-cts
	$(MAKE) --no-print-directory r31-global-route
	$(MAKE) --no-print-directory r31-route
	$(MAKE) --no-print-directory r31-route-eco
	$(MAKE) --no-print-directory r31-landing-check
	$(MAKE) --no-print-directory r31-finish
	$(MAKE) --no-print-directory r31-region-check
	$(MAKE) --no-print-directory r31-picture
