# ------------------------------------------------------------------
# r30_layout.mk  Layout of release 3.0 with clock gating
# ------------------------------------------------------------------

# The 3.0 netlist of tools/r30.mk is laid out afresh with the settings
# of flow/r30/config.mk, in a variant of its own. R30_HOME=FOLDER
# moves the whole run elsewhere.
R30_HOME    ?= build
R30_NETLIST ?= $(R30_HOME)/r30/synth/sorata_fft.v

R30_RESULTS = $(R30_HOME)/results/ihp-sg13g2/sorata_fft/r30
R30_LOGS    = $(R30_HOME)/logs/ihp-sg13g2/sorata_fft/r30
R30_REPORTS = $(R30_HOME)/reports/ihp-sg13g2/sorata_fft/r30
R30_FOLDERS = $(foreach kind,results logs reports objects,$(R30_HOME)/$(kind)/ihp-sg13g2/sorata_fft/r30)

R30_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/r30/config.mk WORK_HOME=$(R30_HOME) FLOW_VARIANT=r30 \
             R30_NETLIST=$(R30_NETLIST) \
             OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys) \
             -o $(R30_RESULTS)/1_2_yosys.v -o $(R30_RESULTS)/1_2_yosys.sdc

.PHONY: r30-layout-start r30-place r30-cts r30-global-route r30-route r30-route-eco r30-landing-check r30-finish \
        r30-region-check r30-picture r30-spare-check r30-utilization r30-gds

# ==================================================================
# Placement
# ==================================================================

r30-layout-start:
	test -s $(R30_NETLIST) || { echo "r30-layout-start: no netlist at $(R30_NETLIST)"; exit 1; }
	rm -rf $(R30_FOLDERS)
	mkdir -p $(R30_RESULTS)
	cp $(R30_NETLIST) $(R30_RESULTS)/1_2_yosys.v
	cp constraints/r30/flow.sdc $(R30_RESULTS)/1_2_yosys.sdc

r30-place: r30-layout-start
	$(R30_LAYOUT) place
	cp $(R30_RESULTS)/3_5_place_dp.def $(R30_RESULTS)/3_place.def

# ==================================================================
# Clock tree, routing and post-route repair
# ==================================================================

r30-cts:
	$(R30_LAYOUT) clean_cts cts

# Global routing alone, to judge overflow and timing before the
# detailed route; r30-route goes on from it
r30-global-route:
	$(R30_LAYOUT) clean_route grt

r30-route:
	$(R30_LAYOUT) route

# The free branch balanced on extraction, then release 2.0's
# post-route repair, on the filled routed database
r30-route-eco:
	rm -f $(R30_RESULTS)/5_4_eco.odb
	$(R30_LAYOUT) run RUN_SCRIPT=flow/r30/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(R30_RESULTS)/5_4_eco.odb || { echo "r30-route-eco: no database written, see $(R30_LOGS)/5_4_eco.log"; exit 1; }
	cp $(R30_RESULTS)/5_4_eco.odb $(R30_RESULTS)/5_route.odb

# Router check of the switch ties' landings, on the repaired database
r30-landing-check:
	rm -f $(R30_REPORTS)/landings.rpt
	$(R30_LAYOUT) run RUN_SCRIPT=flow/r30/landing_check.tcl RUN_LOG_NAME_STEM=5_5_landing_check
	grep -q "^Router check: .* 0 faults at the landings" $(R30_REPORTS)/landings.rpt \
	    || { echo "r30-landing-check: see $(R30_LOGS)/5_5_landing_check.log"; exit 1; }

r30-finish:
	$(R30_LAYOUT) clean_finish finish
	test -f $(R30_RESULTS)/6_final.gds

# ==================================================================
# Picture and checks
# ==================================================================

# The viewer's exit status tells nothing, so the picture is the test.
# R30_PICTURE_DEF=3_place.def draws the placement instead.
R30_PICTURE_DEF ?= 6_final.def
R30_PICTURE      = $(R30_RESULTS)/$(basename $(R30_PICTURE_DEF)).png

r30-picture:
	rm -f $(R30_PICTURE)
	DEF_FILE=$(R30_RESULTS)/$(R30_PICTURE_DEF) IMAGE_FILE=$(R30_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -gui flow/r30/gate_picture.tcl > $(R30_LOGS)/picture.log 2>&1 \
	    || { tail -5 $(R30_LOGS)/picture.log; exit 1; }
	test -f $(R30_PICTURE) || { tail -5 $(R30_LOGS)/picture.log; exit 1; }

# Every cell must lie within the grid's pitch of a cluster of its
# domain, and each dsp_clk group within GROUP_REACH of the free gate
R30_SPARE_REACH = $(shell sed -n 's/^export SPARE_PITCH *= *//p' flow/r30/config.mk)
R30_GROUP_REACH = 200

r30-spare-check:
	test -n "$(R30_SPARE_REACH)" || { echo "r30-spare-check: no SPARE_PITCH in flow/r30/config.mk"; exit 1; }
	ODB_FILE=$(R30_RESULTS)/6_final.odb REPORT_FILE=$(R30_REPORTS)/spare_check.rpt \
	    SPARE_REACH=$(R30_SPARE_REACH) GROUP_REACH=$(R30_GROUP_REACH) \
	    $(LAYPNR) -exit flow/r30/spare_check.tcl > $(R30_LOGS)/spare_check.log 2>&1 \
	    || { tail -20 $(R30_LOGS)/spare_check.log; exit 1; }
	cat $(R30_REPORTS)/spare_check.rpt

r30-utilization:
	python3 scripts/utilization.py $(R30_RESULTS)/6_final.def

# No port and no cell on VDD_AON may take a net driven from VDD_SW,
# but for the clamps of the RTL
r30-region-check:
	ODB_FILE=$(R30_RESULTS)/6_final.odb REPORT_FILE=$(R30_REPORTS)/region_check.rpt \
	    $(LAYPNR) -exit flow/r30/region_check.tcl > $(R30_LOGS)/region_check.log 2>&1 \
	    || { tail -20 $(R30_REPORTS)/region_check.rpt $(R30_LOGS)/region_check.log; exit 1; }
	cat $(R30_REPORTS)/region_check.rpt

# ==================================================================
# Whole layout
# ==================================================================

r30-gds: r30-place
	$(MAKE) --no-print-directory r30-cts
	$(MAKE) --no-print-directory r30-global-route
	$(MAKE) --no-print-directory r30-route
	$(MAKE) --no-print-directory r30-route-eco
	$(MAKE) --no-print-directory r30-landing-check
	$(MAKE) --no-print-directory r30-finish
	$(MAKE) --no-print-directory r30-region-check
	$(MAKE) --no-print-directory r30-picture
