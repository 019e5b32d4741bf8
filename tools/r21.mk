# ------------------------------------------------------------------
# r21.mk  Metal-only change of release 2.1 on the 2.0 layout
# ------------------------------------------------------------------

# Needs GATESYN and LAYPNR from tools.mk, PATCH from eco.mk, the
# patches and netlist of r20.mk and the results folder of
# r20_layout.mk. The change is written beside the 2.0 results, as the
# layout variant r21.
R21_RTL_PATCH    ?= r21/rtl.patch
R21_BENCH_PATCH  ?= r21/bench.patch
R21_SPARES_PATCH ?= r21/spares.patch
R21_EDITS        ?= r21/edits.tcl
R21_THREADS      ?= 4

# Bits of the revision field that the change sets, moved on Metal2
# after routing, and the nets that the move may touch: the bit's net
# and the open net of its other tie in the 2.0 layout
R21_ID_BITS ?= 0
R21_ID_NETS ?= _002908_ _001604_
R21_HOME         ?= $(R20_HOME)
R21_CONFIG       ?= flow/r20/config.mk

R21_DIR       = $(R21_HOME)/r21
R21_SRC       = $(R21_DIR)/src
R21_DESIGN    = $(R21_DIR)/design.json
R21_SYNTH_DIR = $(R21_DIR)/synth
R21_NETLIST   = $(R21_SYNTH_DIR)/sorata_fft.v

R21_START   = $(R20_RESULTS)
R21_RESULTS = $(R21_HOME)/results/ihp-sg13g2/sorata_fft/r21
R21_LOGS    = $(R21_HOME)/logs/ihp-sg13g2/sorata_fft/r21
R21_REPORTS = $(R21_HOME)/reports/ihp-sg13g2/sorata_fft/r21
R21_FOLDERS = $(foreach kind,results logs reports objects,$(R21_HOME)/$(kind)/ihp-sg13g2/sorata_fft/r21)

R21_RTL_FILES = $(shell test -f $(R21_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(R21_DESIGN)"))["files"]))')
R21_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The flow's own stages, with the settings of the 2.0 layout
R21_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(R21_CONFIG) WORK_HOME=$(R21_HOME) FLOW_VARIANT=r21 \
             OPENROAD_EXE=$(shell command -v $(LAYPNR)) YOSYS_EXE=$(shell command -v yosys)

.PHONY: r21-src r21-synth r21-layout r21-finish r21-picture r21-record r21-build r21-spares

# ==================================================================
# Patched sources and reference netlist
# ==================================================================

# The 2.0 patches, then the change's own, each without fuzz. The
# spares patch sets the USED masks of the spares that the edit list
# takes, so that the reference leaves them out.
r21-src:
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r rtl tb design.json $(R21_SRC)/
	for file in $(R20_PATCHES) $(R21_RTL_PATCH) $(R21_BENCH_PATCH) $(R21_SPARES_PATCH); do \
	    test -s $$file || { echo "r21-src: $$file is missing or empty"; exit 1; }; \
	    $(PATCH) -d $(R21_SRC) -i $(abspath .)/$$file || { echo "r21-src: $$file does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(R21_SRC) $(R21_DESIGN)

# The reference of the equivalence check. Its RTL leaves out exactly
# the spares that the edit list takes.
r21-synth: r21-src
	rm -rf $(R21_SYNTH_DIR)
	mkdir -p $(R21_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(R21_SYNTH_DIR) constraints/flow.sdc $(R21_RTL_FILES) \
	    > $(R21_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(R21_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(R21_NETLIST)
	python3 scripts/r21_used.py --edits $(R21_EDITS) --layout $(R21_START)/6_final.def \
	    --base $(R20_NETLIST) --new $(R21_NETLIST)

# Nearest free spares, for writing the edit list: make r21-spares
# SPARE_ARGS="--near-cell NAME KIND.."
r21-spares:
	python3 scripts/r21_spares.py $(R21_START)/6_final.def $(SPARE_ARGS)

# ==================================================================
# Rewiring and routing on the 2.0 layout
# ==================================================================

# The flow's run target hides the tool's exit status, so the database
# is the test of success. The constraints do not change.
r21-layout:
	test -f $(R21_START)/6_final.odb || { echo "r21-layout: no 2.0 layout in $(R21_START)"; exit 1; }
	rm -rf $(R21_FOLDERS)
	mkdir -p $(R21_RESULTS)
	R21_START_DB=$(R21_START)/6_final.odb R21_EDITS=$(R21_EDITS) R21_THREADS=$(R21_THREADS) \
	ECO_MODES="func swoff shift capture" \
	    $(R21_LAYOUT) run RUN_SCRIPT=flow/r21/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco
	test -f $(R21_RESULTS)/6_1_fill.odb || { echo "r21-layout: no database written, see $(R21_LOGS)/6_0_metal_eco.log"; exit 1; }
	mv $(R21_RESULTS)/6_1_fill.odb $(R21_RESULTS)/6_0_rewired.odb
	ID_SWITCH_START_DB=$(R21_RESULTS)/6_0_rewired.odb ID_SWITCH_START_DEF=$(R21_RESULTS)/6_0_rewired.def \
	ID_SWITCH_DB=$(R21_RESULTS)/6_1_fill.odb ID_SWITCH_DEF=$(R21_RESULTS)/6_1_id.def \
	ID_SWITCH_BITS="$(R21_ID_BITS)" ID_SWITCH_DRC=$(R21_REPORTS)/id_switch_drc.rpt ID_SWITCH_THREADS=$(R21_THREADS) \
	    $(LAYPNR) -exit flow/r21/id_switch.tcl > $(R21_LOGS)/6_0_id_switch.log 2>&1 \
	    || { tail -20 $(R21_LOGS)/6_0_id_switch.log; exit 1; }
	test -f $(R21_RESULTS)/6_1_fill.odb || { echo "r21-layout: no database after the revision switch"; exit 1; }
	python3 scripts/r21_id_layers.py --tech-lef $(R21_TECH_LEF) $(R21_RESULTS)/6_0_rewired.def $(R21_RESULTS)/6_1_id.def \
	    $(foreach net,$(R21_ID_NETS),--net $(net)) | tee $(R21_REPORTS)/id_layers.txt; \
	test $${PIPESTATUS[0]} -eq 0
	cp $(R21_START)/6_final.sdc $(R21_RESULTS)/6_1_fill.sdc

# The flow's final report writes 6_final.odb, .def, .v and the
# parasitics, and its GDS step merges the cells' layouts.
r21-finish:
	rm -f $(R21_RESULTS)/6_final.*
	cp $(R21_RESULTS)/6_1_fill.sdc $(R21_RESULTS)/6_final.sdc
	$(R21_LAYOUT) do-6_report
	test -f $(R21_RESULTS)/6_final.def || { echo "r21-finish: no final DEF, see $(R21_LOGS)/6_report.log"; exit 1; }
	$(R21_LAYOUT) do-gds
	test -f $(R21_RESULTS)/6_final.gds

# The viewer's exit status tells nothing, so the pictures are the test
r21-picture:
	rm -f $(R21_RESULTS)/r21.png $(R21_RESULTS)/r21_zoom.png
	DEF_FILE=$(R21_RESULTS)/6_final.def EDITS_FILE=$(R21_EDITS) IMAGE_FILE=$(R21_RESULTS)/r21.png \
	ZOOM_FILE=$(R21_RESULTS)/r21_zoom.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui flow/r21/picture.tcl > $(R21_LOGS)/r21_picture.log 2>&1 \
	    || { tail -5 $(R21_LOGS)/r21_picture.log; exit 1; }
	test -f $(R21_RESULTS)/r21.png -a -f $(R21_RESULTS)/r21_zoom.png || { tail -5 $(R21_LOGS)/r21_picture.log; exit 1; }

r21-record:
	python3 scripts/r21_record.py --start $(R21_START)/6_final.def --final $(R21_RESULTS)/6_final.def \
	    --edits $(R21_EDITS) --tech-lef $(R21_TECH_LEF) \
	    --timing-start $(R21_REPORTS)/r21_timing_start.txt --timing-final $(R21_REPORTS)/r21_timing_final.txt \
	    --out $(R21_REPORTS)/r21_record.txt

# The steps run in this order, also under make -j
.NOTPARALLEL: r21-build
r21-build: r21-layout r21-finish r21-picture r21-record

# ==================================================================
# Spare trial on the synthesized 2.0 netlist
# ==================================================================

# The trial change T of r21/trial, a register read as STATUS bit 13,
# is made twice: in the RTL, synthesized as the reference, and by the
# edit list on the 2.0 netlist, whose unplaced DEF the equivalence
# checks read. Two more DEFs each hold one wire wrong on purpose, in
# the read path and at the register's input. The edit lists name the
# nets of one 2.0 netlist, given in runs/spare_trial.rst, and stop at
# the first pin that does not fit another.
TRIAL_DIR   = $(R21_HOME)/r21_trial
TRIAL_EDITS = used:edits wrong:wrong_edits wrong_register:wrong_register_edits

.PHONY: r21-trial-src r21-trial-synth r21-trial-defs r21-trial

r21-trial-src:
	rm -rf $(TRIAL_DIR)/t
	mkdir -p $(TRIAL_DIR)/t/src
	cp -r $(R20_SRC)/rtl $(R20_SRC)/tb $(R20_SRC)/design.json $(TRIAL_DIR)/t/src/
	$(PATCH) -d $(TRIAL_DIR)/t/src -i $(abspath r21/trial/rtl.patch) || { echo "r21-trial-src: the trial patch does not apply"; exit 1; }
	python3 scripts/eco_design.py $(abspath $(TRIAL_DIR))/t/src $(TRIAL_DIR)/t/design.json
	mkdir -p $(TRIAL_DIR)/r20
	ln -sfn $(abspath $(R20_SRC)) $(TRIAL_DIR)/r20/src
	cp $(R20_DESIGN) $(TRIAL_DIR)/r20/design.json
	mkdir -p $(TRIAL_DIR)/r20/synth
	cp $(R20_NETLIST) $(TRIAL_DIR)/r20/synth/sorata_fft.v

r21-trial-synth: r21-trial-src
	mkdir -p $(TRIAL_DIR)/t/synth
	$(GATESYN) tools/synth.tcl $(TRIAL_DIR)/t/synth constraints/flow.sdc \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(TRIAL_DIR)/t/design.json"))["files"]))') \
	    > $(TRIAL_DIR)/t/synth/synth.log 2>&1 || { tail -40 $(TRIAL_DIR)/t/synth/synth.log; exit 1; }

r21-trial-defs:
	mkdir -p $(TRIAL_DIR)/unused
	NETLIST_FILE=$(R20_NETLIST) DEF_FILE=$(TRIAL_DIR)/unused/6_final.def \
	    $(LAYPNR) -exit flow/r21/netlist_def.tcl > $(TRIAL_DIR)/unused/def.log 2>&1 || { tail -5 $(TRIAL_DIR)/unused/def.log; exit 1; }
	for pair in $(TRIAL_EDITS); do \
	    name=$${pair%%:*}; \
	    mkdir -p $(TRIAL_DIR)/$$name; \
	    NETLIST_FILE=$(R20_NETLIST) DEF_FILE=$(TRIAL_DIR)/$$name/6_final.def EDITS_FILE=r21/trial/$${pair##*:}.tcl \
	        $(LAYPNR) -exit flow/r21/netlist_def.tcl > $(TRIAL_DIR)/$$name/def.log 2>&1 || { tail -5 $(TRIAL_DIR)/$$name/def.log; exit 1; }; \
	done

# Each case is judged by a copy of the ECO's sign-off configuration
# whose variables name the trial's files. Both wrong cases must fail
# equiv, and the target fails unless they do.
r21-trial: r21-trial-synth r21-trial-defs
	python3 scripts/r21_used.py --edits r21/trial/edits.tcl --layout $(TRIAL_DIR)/unused/6_final.def \
	    --base $(R20_NETLIST) --new $(TRIAL_DIR)/t/synth/sorata_fft.v
	for case in unused:r20 used:t wrong:t wrong_register:t; do \
	    name=$${case%%:*}; \
	    sed -e 's|^include  = .*|include  = ["signoff/sorata_fft.limits.toml", "signoff/crossings_eco.toml"]|' \
	        -e "s|^name     = .*|name     = \"sorata_fft_trial_$$name\"|" \
	        -e "s|^eco     = .*|eco     = \"$(abspath $(TRIAL_DIR))/$${case##*:}\"|" \
	        -e "s|^results = .*|results = \"$(abspath $(TRIAL_DIR))/$$name\"|" \
	        signoff/sorata_fft_eco.toml > $(TRIAL_DIR)/$$name.toml; \
	done
	signoff run $(TRIAL_DIR)/unused.toml --only equiv,rtl --out $(TRIAL_DIR)/signoff_unused
	signoff run $(TRIAL_DIR)/used.toml --only equiv,rtl --out $(TRIAL_DIR)/signoff_used
	for name in wrong wrong_register; do \
	    ! signoff run $(TRIAL_DIR)/$$name.toml --only equiv --out $(TRIAL_DIR)/signoff_$$name || exit 1; \
	    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["equiv"]["status"] != "fail")' \
	        $(TRIAL_DIR)/signoff_$$name/report.json || { echo "r21-trial: $$name did not fail equiv"; exit 1; }; \
	done
