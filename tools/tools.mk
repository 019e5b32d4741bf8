# ------------------------------------------------------------------
# tools.mk  Recipes that run synthesis, layout and equivalence tools
# ------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR    = build/synth
RESULTS      = build/results/ihp-sg13g2/sorata_fft/base
LOGS         = build/logs/ihp-sg13g2/sorata_fft/base
FLOW_FOLDERS = $(foreach kind,results logs reports objects,build/$(kind)/ihp-sg13g2/sorata_fft)

# The layout flow takes the synthesized netlist as given. With -o on
# its copies, a make call runs only the stages that are asked for.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/config.mk WORK_HOME=build \
         OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys) \
         -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: gds equivalence synth layout-start floorplan global-place place cts route route-eco final placed-picture \
        final-picture check-floorplan eqcheck bench-sim

# ==================================================================
# Synthesis
# ==================================================================

synth: $(SYNTH_DIR)/sorata_fft.v

$(SYNTH_DIR)/sorata_fft.v: tools/synth.tcl $(RTL_FILES) constraints/flow.sdc constraints/sorata_fft.sdc
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/flow.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	awk '$$3 ~ /^sg13g2_(buf|tie)/ { extra += $$1 } $$3 == "cells" && !total { total = $$1 } \
	     END { printf "instances %d, without buffers and ties %d\n", total, total - extra }' \
	    $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/cell_count.txt

# ==================================================================
# Layout
# ==================================================================

# Every layout run starts afresh from the netlist of this synthesis
layout-start: $(SYNTH_DIR)/sorata_fft.v
	rm -rf $(FLOW_FOLDERS)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/sorata_fft.v $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc

floorplan: layout-start
	$(LAYOUT) floorplan

global-place: layout-start
	$(LAYOUT) $(RESULTS)/3_3_place_gp.odb

place: layout-start
	$(LAYOUT) place
	cp $(RESULTS)/3_5_place_dp.def $(RESULTS)/3_place.def
	$(MAKE) --no-print-directory placed-picture

# Later stages run on the placement that stands, each from afresh
cts:
	$(LAYOUT) clean_cts cts

route:
	$(LAYOUT) clean_route route

# Post-route ECO. It starts from the filled routed database each time
# and its result takes the place of 5_route.odb, which the finishing
# stages read. The flow's run target hides the tool's exit status, so
# the database it writes last is the test of success.
route-eco:
	rm -f $(RESULTS)/5_4_eco.odb
	$(LAYOUT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(RESULTS)/5_4_eco.odb || { echo "route-eco: no database written, see $(LOGS)/5_4_eco.log"; exit 1; }
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

final:
	$(LAYOUT) clean_finish finish

# Whole flow from the netlist to GDS, each stage after the one before
gds: place
	$(LAYOUT) clean_cts cts
	$(LAYOUT) clean_route route
	$(MAKE) --no-print-directory route-eco
	$(LAYOUT) clean_finish finish
	$(MAKE) --no-print-directory final-picture

placed-picture:
	DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(RESULTS)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui flow/picture.tcl > $(LOGS)/placed_picture.log 2>&1

final-picture:
	DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(RESULTS)/final.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui flow/picture.tcl > $(LOGS)/final_picture.log 2>&1

check-floorplan:
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk

# ==================================================================
# Equivalence
# ==================================================================

# The checker refuses paths through links and inputs in its working
# folder, so it runs in the real build folder with its inputs one
# folder below. The scan outputs, which the RTL ties low, and scan_en
# held at 0 leave the chains out of the comparison.
EQ_DIR   = $(shell mkdir -p build && realpath build)/eqcheck
EQ_ODB  ?= $(RESULTS)/3_place.odb
EQ_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

equivalence: eqcheck

eqcheck:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net $(EQ_DIR)/lib
	cp $(EQ_LIBS) $(EQ_DIR)/lib/
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/stages
	$(GATESYN) ref --top sorata_fft $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/sorata_fft.v $(RTL_FILES)
	ODB_FILE=$(EQ_ODB) NETLIST_FILE=$(EQ_DIR)/net/layout.v $(LAYPNR) -exit flow/netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	    $(EQ_DIR)/net/layout.v > $(EQ_DIR)/net/sorata_fft.v
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(EQ_DIR)/eqcheck.log

# ==================================================================
# Simulation
# ==================================================================

# The top-level bench in four states, on the RTL, the kit's cell
# models and the project's SRAM models, one run for each TEST (with
# PLUSARGS such as +stuck_cell for the BIST fault run)
KIT_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS = tb/sfft_sram_model.sv tb/sfft_stuck_cell.sv \
              tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv
BENCH_TOP   ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TEST     ?= workload
PLUSARGS ?=
SEED     ?= 1

bench-sim:
	mkdir -p build/sim
	$(POPPY) sim $(KIT_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) \
	    +test=$(TEST) $(PLUSARGS) +period_ns=9.4354 > build/sim/$(TEST).log 2>&1 || { tail -20 build/sim/$(TEST).log; exit 1; }
	tail -3 build/sim/$(TEST).log

# ==================================================================
# Tools that no package registry serves
# ==================================================================

.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) signoff verilator yosys openroad; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
