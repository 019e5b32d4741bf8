# ------------------------------------------------------------------
# r20_layout.mk  Layout of release 2.0 with spare cells
# ------------------------------------------------------------------

# The 2.0 netlist is laid out afresh with the settings of
# flow/r20/config.mk, in a variant of its own beside release 1.0's
# base and 1.1's eco. R20_HOME=FOLDER moves the whole run elsewhere.
R20_NETLIST ?= build/r20/synth/sorata_fft.v
R20_HOME    ?= build

R20_RESULTS = $(R20_HOME)/results/ihp-sg13g2/sorata_fft/r20
R20_LOGS    = $(R20_HOME)/logs/ihp-sg13g2/sorata_fft/r20
R20_REPORTS = $(R20_HOME)/reports/ihp-sg13g2/sorata_fft/r20
R20_FOLDERS = $(foreach kind,results logs reports objects,$(R20_HOME)/$(kind)/ihp-sg13g2/sorata_fft/r20)

R20_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/r20/config.mk WORK_HOME=$(R20_HOME) FLOW_VARIANT=r20 \
             R20_NETLIST=$(R20_NETLIST) \
             OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys) \
             -o $(R20_RESULTS)/1_2_yosys.v -o $(R20_RESULTS)/1_2_yosys.sdc

.PHONY: r20-layout-start r20-place r20-cts r20-route r20-route-eco r20-id-check r20-finish \
        r20-picture r20-spare-check r20-utilization r20-gds

# ==================================================================
# Placement
# ==================================================================

r20-layout-start:
	test -s $(R20_NETLIST) || { echo "r20-layout-start: no netlist at $(R20_NETLIST)"; exit 1; }
	rm -rf $(R20_FOLDERS)
	mkdir -p $(R20_RESULTS)
	cp $(R20_NETLIST) $(R20_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(R20_RESULTS)/1_2_yosys.sdc

r20-place: r20-layout-start
	$(R20_LAYOUT) place
	cp $(R20_RESULTS)/3_5_place_dp.def $(R20_RESULTS)/3_place.def

# ==================================================================
# Clock tree, routing and post-route repair
# ==================================================================

r20-cts:
	$(R20_LAYOUT) clean_cts cts

r20-route:
	$(R20_LAYOUT) clean_route route

# Release 1.0's post-route repair, on the filled routed database
r20-route-eco:
	rm -f $(R20_RESULTS)/5_4_eco.odb
	$(R20_LAYOUT) run RUN_SCRIPT=flow/r20/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(R20_RESULTS)/5_4_eco.odb || { echo "r20-route-eco: no database written, see $(R20_LOGS)/5_4_eco.log"; exit 1; }
	cp $(R20_RESULTS)/5_4_eco.odb $(R20_RESULTS)/5_route.odb

# Router check of the revision ties' landings, on the repaired
# database
r20-id-check:
	rm -f $(R20_REPORTS)/id_layer.rpt
	$(R20_LAYOUT) run RUN_SCRIPT=flow/r20/id_check.tcl RUN_LOG_NAME_STEM=5_5_id_check
	grep -q "^Router check: .* 0 faults at the landings" $(R20_REPORTS)/id_layer.rpt \
	    || { echo "r20-id-check: see $(R20_LOGS)/5_5_id_check.log"; exit 1; }

r20-finish:
	$(R20_LAYOUT) clean_finish finish
	test -f $(R20_RESULTS)/6_final.gds

# ==================================================================
# Picture and checks
# ==================================================================

# The viewer's exit status tells nothing, so the picture is the test
r20-picture:
	rm -f $(R20_RESULTS)/final.png
	DEF_FILE=$(R20_RESULTS)/6_final.def IMAGE_FILE=$(R20_RESULTS)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui flow/r20/spare_picture.tcl > $(R20_LOGS)/final_picture.log 2>&1 \
	    || { tail -5 $(R20_LOGS)/final_picture.log; exit 1; }
	test -f $(R20_RESULTS)/final.png || { tail -5 $(R20_LOGS)/final_picture.log; exit 1; }

# Every cell must lie within the grid's pitch of a cluster of its
# domain, half a cell's width plus half its height being the most
R20_SPARE_REACH = $(shell sed -n 's/^export SPARE_PITCH *= *//p' flow/r20/config.mk)

r20-spare-check:
	test -n "$(R20_SPARE_REACH)" || { echo "r20-spare-check: no SPARE_PITCH in flow/r20/config.mk"; exit 1; }
	ODB_FILE=$(R20_RESULTS)/6_final.odb REPORT_FILE=$(R20_REPORTS)/spare_check.rpt SPARE_REACH=$(R20_SPARE_REACH) \
	    $(LAYPNR) -exit flow/r20/spare_check.tcl > $(R20_LOGS)/spare_check.log 2>&1 \
	    || { tail -20 $(R20_LOGS)/spare_check.log; exit 1; }
	cat $(R20_REPORTS)/spare_check.rpt

r20-utilization:
	python3 scripts/utilization.py $(R20_RESULTS)/6_final.def

# ==================================================================
# Whole layout
# ==================================================================

r20-gds: r20-place
	$(MAKE) --no-print-directory r20-cts
	$(MAKE) --no-print-directory r20-route
	$(MAKE) --no-print-directory r20-route-eco
	$(MAKE) --no-print-directory r20-id-check
	$(MAKE) --no-print-directory r20-finish
	$(MAKE) --no-print-directory r20-picture
