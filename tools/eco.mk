# ------------------------------------------------------------------
# eco.mk  Functional ECO of release 1.1 on the 1.0 layout
# ------------------------------------------------------------------

# The patches apply to a copy of the sources. ECO_HOME holds 1.0's
# results and receives the ECO's, so that a copy of a 1.0 build
# elsewhere serves as well (ECO_HOME=FOLDER).
ECO_RTL_PATCH   ?= eco/rtl.patch
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_HOME        ?= build

ECO_DIR       = $(ECO_HOME)/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_DESIGN    = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST   = $(ECO_SYNTH_DIR)/sorata_fft.v
ECO_EDITS     = $(ECO_DIR)/edits.tcl

BASE_NETLIST  = $(ECO_HOME)/synth/sorata_fft.v
BASE_RESULTS  = $(ECO_HOME)/results/ihp-sg13g2/sorata_fft/base
ECO_RESULTS   = $(ECO_HOME)/results/ihp-sg13g2/sorata_fft/eco
ECO_LOGS      = $(ECO_HOME)/logs/ihp-sg13g2/sorata_fft/eco
ECO_REPORTS   = $(ECO_HOME)/reports/ihp-sg13g2/sorata_fft/eco
ECO_FOLDERS   = $(foreach kind,results logs reports objects,$(ECO_HOME)/$(kind)/ihp-sg13g2/sorata_fft/eco)

ECO_RTL_FILES = $(shell test -f $(ECO_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Timing repair covers every sign-off mode. A mode whose constraints
# are missing stops the stage.
ECO_MODES ?= func swoff shift capture
export ECO_MODES

# The layout flow's own stages on the ECO's results, with the thread
# count of flow/config.mk
ECO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_HOME) FLOW_VARIANT=eco \
             OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys)

.PHONY: eco-src eco-synth eco-diff eco-layout eco-finish eco-picture eco-record eco-build

# ==================================================================
# Patched sources
# ==================================================================

PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r -

# Every hunk must apply exactly. A patch that is missing or empty
# stops the target, and ECO_BENCH_PATCH= (empty) states that the
# bench has no change.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	test -s $(ECO_RTL_PATCH) || { echo "eco-src: $(ECO_RTL_PATCH) is missing or empty"; exit 1; }
	$(PATCH) -d $(ECO_SRC) -i $(abspath $(ECO_RTL_PATCH)) \
	    || { echo "eco-src: $(ECO_RTL_PATCH) does not apply"; exit 1; }
	$(if $(ECO_BENCH_PATCH), \
	    test -s $(ECO_BENCH_PATCH) || { echo "eco-src: $(ECO_BENCH_PATCH) is missing or empty"; exit 1; }; \
	    $(PATCH) -d $(ECO_SRC) -i $(abspath $(ECO_BENCH_PATCH)) \
	        || { echo "eco-src: $(ECO_BENCH_PATCH) does not apply"; exit 1; }, \
	    echo "eco-src: no bench patch")
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_DESIGN)

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

# The same script and constraints as release 1.0
eco-synth: eco-src
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) constraints/flow.sdc $(ECO_RTL_FILES) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(ECO_NETLIST)

# ==================================================================
# Logical difference
# ==================================================================

ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

eco-diff: eco-synth
	rm -rf $(ECO_DIR)/diff
	python3 scripts/eco_diff.py --old $(BASE_NETLIST) --new $(ECO_NETLIST) \
	    --layout $(BASE_RESULTS)/6_final.v --def $(BASE_RESULTS)/6_final.def \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) --work $(ECO_DIR)/diff \
	    --edits $(ECO_EDITS) --summary $(ECO_DIR)/summary.txt

# ==================================================================
# Import, placement, routing and repair on the 1.0 layout
# ==================================================================

# The flow's run target hides the tool's exit status, so each step
# deletes its result first and the result is the test of success.
eco-layout: eco-diff
	rm -rf $(ECO_FOLDERS)
	ECO_START_DB=$(BASE_RESULTS)/6_final.odb ECO_EDITS=$(ECO_EDITS) \
	    $(ECO_LAYOUT) run RUN_SCRIPT=flow/eco_import.tcl RUN_LOG_NAME_STEM=5_5_eco_import
	test -f $(ECO_RESULTS)/5_3_eco_import.odb || { echo "eco-layout: import failed, see $(ECO_LOGS)/5_5_eco_import.log"; exit 1; }
	$(ECO_LAYOUT) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair
	test -f $(ECO_RESULTS)/5_route.odb || { echo "eco-layout: repair failed, see $(ECO_LOGS)/5_6_eco_repair.log"; exit 1; }

# ==================================================================
# Finish, picture and record
# ==================================================================

# The flow's own finishing stages read the ECO's 5_route.odb: final
# database, DEF, netlist, parasitics and the merged GDS.
eco-finish:
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_LAYOUT) do-finish
	test -f $(ECO_RESULTS)/6_final.def || { echo "eco-finish: no final DEF, see $(ECO_LOGS)/6_report.log"; exit 1; }
	$(ECO_LAYOUT) do-gds
	test -f $(ECO_RESULTS)/6_final.gds

# The viewer's exit status tells nothing, so the picture is the test
eco-picture:
	rm -f $(ECO_RESULTS)/eco.png
	DEF_FILE=$(ECO_RESULTS)/6_final.def START_CELLS=$(ECO_HOME)/objects/ihp-sg13g2/sorata_fft/eco/eco/start_cells.txt \
	    IMAGE_FILE=$(ECO_RESULTS)/eco.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui flow/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/eco_picture.log; exit 1; }
	test -f $(ECO_RESULTS)/eco.png || { tail -5 $(ECO_LOGS)/eco_picture.log; exit 1; }

eco-record:
	python3 scripts/eco_record.py --start $(BASE_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	    --reports $(ECO_REPORTS) --summary $(ECO_DIR)/summary.txt --out $(ECO_REPORTS)/eco_record.txt

# ==================================================================
# Whole ECO
# ==================================================================

# The steps run in this order, also under make -j
.NOTPARALLEL: eco-build
eco-build: eco-layout eco-finish eco-picture eco-record
