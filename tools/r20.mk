# ------------------------------------------------------------------
# r20.mk  Sources and synthesis of release 2.0
# ------------------------------------------------------------------

# Needs GATESYN from tools.mk and PATCH, ECO_RTL_PATCH and
# ECO_BENCH_PATCH from eco.mk. Release 2.0 is release 1.1 with spare
# cells and a metal-programmable revision field, so its patches apply
# on top of those of the ECO.
R20_RTL_PATCH   ?= r20/rtl.patch
R20_BENCH_PATCH ?= r20/bench.patch
R20_HOME        ?= build

R20_DIR       = $(R20_HOME)/r20
R20_SRC       = $(R20_DIR)/src
R20_DESIGN    = $(R20_DIR)/design.json
R20_SYNTH_DIR = $(R20_DIR)/synth
R20_NETLIST   = $(R20_SYNTH_DIR)/sorata_fft.v
R20_PATCHES   = $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(R20_RTL_PATCH) $(R20_BENCH_PATCH)

R20_RTL_FILES = $(shell test -f $(R20_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(R20_DESIGN)"))["files"]))')

# Cells of one cluster with no spare taken, as in sfft_spare_cluster
R20_SW_CLUSTER_CELLS  = 19
R20_AON_CLUSTER_CELLS = 24
R20_ID_TIES           = 16

.PHONY: r20-src r20-synth r20-spares

# ==================================================================
# Patched sources
# ==================================================================

# Every patch must exist and apply without fuzz, in this order
r20-src:
	rm -rf $(R20_SRC)
	mkdir -p $(R20_SRC)
	cp -r rtl tb design.json $(R20_SRC)/
	for file in $(R20_PATCHES); do \
	    test -s $$file || { echo "r20-src: $$file is missing or empty"; exit 1; }; \
	    $(PATCH) -d $(R20_SRC) -i $(abspath .)/$$file || { echo "r20-src: $$file does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(R20_SRC) $(R20_DESIGN)

# ==================================================================
# Synthesis
# ==================================================================

# The same script and constraints as releases 1.0 and 1.1
r20-synth: r20-src
	rm -rf $(R20_SYNTH_DIR)
	mkdir -p $(R20_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(R20_SYNTH_DIR) constraints/flow.sdc $(R20_RTL_FILES) \
	    > $(R20_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(R20_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(R20_NETLIST)
	awk '$$3 ~ /^sg13g2_(buf|tie)/ { extra += $$1 } $$3 == "cells" && !total { total = $$1 } \
	     END { printf "instances %d, without buffers and ties %d\n", total, total - extra }' \
	    $(R20_SYNTH_DIR)/synth.log | tee $(R20_SYNTH_DIR)/cell_count.txt
	$(r20_spare_check)

# ==================================================================
# Spare and revision cells in the netlist
# ==================================================================

# Every spare cell and both ties of each revision bit must survive
# synthesis. The cluster counts are read from the package of the
# patched sources.
R20_PKG = $(R20_SRC)/rtl/sfft_pkg.sv
R20_SPARE_COUNT = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' $(R20_PKG))

define r20_spare_check
	test -s $(R20_NETLIST)
	sw=$(call R20_SPARE_COUNT,SPARE_SW_CLUSTERS); aon=$(call R20_SPARE_COUNT,SPARE_AON_CLUSTERS); \
	test -n "$$sw" -a -n "$$aon" || { echo "r20-spares: no cluster counts in $(R20_PKG)"; exit 1; }; \
	awk -v sw_want=$$((sw * $(R20_SW_CLUSTER_CELLS))) -v aon_want=$$((aon * $(R20_AON_CLUSTER_CELLS))) \
	    -v id_want=$(R20_ID_TIES) ' \
	    $$1 ~ /^sg13g2_/ && $$2 ~ /^\\u_sw\.g_spare\[/            { sw++;  cells["SW  " $$1]++ } \
	    $$1 ~ /^sg13g2_/ && $$2 ~ /^\\u_aon\.g_spare\[/           { aon++; cells["AON " $$1]++ } \
	    $$1 ~ /^sg13g2_tie/ && $$2 ~ /^\\u_aon\.u_ahb_regs\.u_id_rev\./ { id++; cells["ID  " $$1]++ } \
	    END { for (cell in cells) printf "%-28s %5d\n", cell, cells[cell] | "sort"; close("sort"); \
	          printf "SW spares %d of %d, AON spares %d of %d, revision ties %d of %d\n", \
	                 sw, sw_want, aon, aon_want, id, id_want; \
	          exit !(sw == sw_want && aon == aon_want && id == id_want) }' \
	    $(R20_NETLIST) | tee $(R20_SYNTH_DIR)/spare_count.txt; \
	test $${PIPESTATUS[0]} -eq 0 || { echo "r20-spares: synthesis dropped spare or revision cells"; exit 1; }
endef

r20-spares:
	$(r20_spare_check)
