# ------------------------------------------------------------------
# r30.mk  Sources, synthesis and bench of release 3.0
# ------------------------------------------------------------------

# Needs GATESYN and POPPY from tools.mk, PATCH from eco.mk, the 2.0
# patches of r20.mk, the tree and simulation recipes of eco_bench.mk
# and the 2.1 patches of r21.mk. Release 3.0 is the function of
# release 2.1 with clock gating, so its patches apply on top of the
# 2.1 RTL and bench patches. The 2.1 spares patch is left out,
# because no spare of 3.0 is used.
R30_RTL_PATCH   ?= r30/rtl.patch
R30_BENCH_PATCH ?= r30/bench.patch
R30_HOME        ?= build

R30_DIR       = $(R30_HOME)/r30
R30_SRC       = $(R30_DIR)/src
R30_DESIGN    = $(R30_DIR)/design.json
R30_SYNTH_DIR = $(R30_DIR)/synth
R30_NETLIST   = $(R30_SYNTH_DIR)/sorata_fft.v
R30_BENCH_DIR = $(R30_DIR)/bench
R30_PATCHES   = $(R20_PATCHES) $(R21_RTL_PATCH) $(R21_BENCH_PATCH) $(R30_RTL_PATCH) $(R30_BENCH_PATCH)

R30_RTL_FILES = $(shell test -f $(R30_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(R30_DESIGN)"))["files"]))')

# Cells of one cluster with no spare taken: the 2.0 mix, a clock gate
# and its tie pair, and in AON no dsp_clk flops
R30_SW_CLUSTER_CELLS  = 22
R30_AON_CLUSTER_CELLS = 25
R30_DSP_GROUP_CELLS   = 16
R30_ID_TIES           = 16

# Functional clock gates, each an instance of the gate wrapper
R30_GATES = u_aon.u_free_gate u_aon.u_free_gate_2 u_aon.u_root_gate u_aon.u_power_seq.u_seq_gate \
            $(addprefix u_aon.u_ahb_regs.,u_address_gate u_response_gate u_config_gate \
                                          u_channel_gate u_snapshot_gate) \
            $(addprefix u_sw.,u_slot_gate u_xbar_gate u_mbist_gate u_xform_gate \
                              u_rx_samp_gate u_tx_tone_gate u_rx_tone_gate u_tx_samp_gate) \
            $(foreach index,0 1 2 3 4 5 6 7 8 9 10 11,$(addprefix u_sw.g_bank[$(index)].u_bank.,u_read_gate u_write_gate)) \
            $(foreach index,0 1 2,$(addprefix u_sw.g_twiddle[$(index)].u_twiddle.,u_read_gate u_write_gate))

.PHONY: r30-src r30-synth r30-spares r30-free-tie r30-bench

# ==================================================================
# Patched sources
# ==================================================================

# Every patch must exist and apply without fuzz, in this order
r30-src:
	rm -rf $(R30_SRC)
	mkdir -p $(R30_SRC)
	cp -r rtl tb design.json $(R30_SRC)/
	for file in $(R30_PATCHES); do \
	    test -s $$file || { echo "r30-src: $$file is missing or empty"; exit 1; }; \
	    $(PATCH) -d $(R30_SRC) -i $$(realpath $$file) || { echo "r30-src: $$file does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(R30_SRC) $(R30_DESIGN)

# ==================================================================
# Synthesis
# ==================================================================

# The same script and constraints as releases 1.0 to 2.1
r30-synth: r30-src
	rm -rf $(R30_SYNTH_DIR)
	mkdir -p $(R30_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(R30_SYNTH_DIR) constraints/flow.sdc $(R30_RTL_FILES) \
	    > $(R30_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(R30_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(R30_NETLIST)
	awk '$$3 ~ /^sg13g2_(buf|tie)/ { extra += $$1 } $$3 == "cells" && !total { total = $$1 } \
	     END { printf "instances %d, without buffers and ties %d\n", total, total - extra }' \
	    $(R30_SYNTH_DIR)/synth.log | tee $(R30_SYNTH_DIR)/cell_count.txt
	$(r30_spare_check)
	$(r30_free_tie_check)

# ==================================================================
# Spare cells, revision ties and clock gates in the netlist
# ==================================================================

# Every spare cell, gate and tie, both ties of each revision bit and
# every functional clock gate must survive synthesis. The counts are
# read from the package of the patched sources.
R30_PKG = $(R30_SRC)/rtl/sfft_pkg.sv
R30_SPARE_COUNT = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' $(R30_PKG))

define r30_spare_check
	test -s $(R30_NETLIST)
	sw=$(call R30_SPARE_COUNT,SPARE_SW_CLUSTERS); aon=$(call R30_SPARE_COUNT,SPARE_AON_CLUSTERS); \
	dsp=$(call R30_SPARE_COUNT,SPARE_DSP_GROUPS); \
	test -n "$$sw" -a -n "$$aon" -a -n "$$dsp" || { echo "r30-spares: no spare counts in $(R30_PKG)"; exit 1; }; \
	awk -v sw_want=$$((sw * $(R30_SW_CLUSTER_CELLS))) -v aon_want=$$((aon * $(R30_AON_CLUSTER_CELLS))) \
	    -v dsp_want=$$((dsp * $(R30_DSP_GROUP_CELLS))) -v id_want=$(R30_ID_TIES) -v gates="$(R30_GATES)" ' \
	    BEGIN { gate_want = split(gates, names, " "); for (i in names) wanted["\\" names[i] ".u_cell"] = 1 } \
	    $$1 ~ /^sg13g2_/ && $$2 ~ /^\\u_sw\.g_spare\[/             { sw++;  cells["SW  " $$1]++ } \
	    $$1 ~ /^sg13g2_/ && $$2 ~ /^\\u_aon\.g_spare\[/            { aon++; cells["AON " $$1]++ } \
	    $$1 ~ /^sg13g2_/ && $$2 ~ /^\\u_aon\.g_dsp_spare\[/        { dsp++; cells["DSP " $$1]++ } \
	    $$1 ~ /^sg13g2_tie/ && $$2 ~ /^\\u_aon\.u_ahb_regs\.u_id_rev\./ { id++; cells["ID  " $$1]++ } \
	    $$1 == "sg13g2_slgcp_1" && ($$2 in wanted)                  { gate++; found[$$2] = 1 } \
	    END { for (cell in cells) printf "%-28s %5d\n", cell, cells[cell] | "sort"; close("sort"); \
	          for (name in wanted) if (!(name in found)) printf "missing clock gate %s\n", name; \
	          printf "SW spares %d of %d, AON spares %d of %d, dsp_clk spares %d of %d, revision ties %d of %d, clock gates %d of %d\n", \
	                 sw, sw_want, aon, aon_want, dsp, dsp_want, id, id_want, gate, gate_want; \
	          exit !(sw == sw_want && aon == aon_want && dsp == dsp_want && id == id_want && gate == gate_want) }' \
	    $(R30_NETLIST) | tee $(R30_SYNTH_DIR)/spare_count.txt; \
	test $${PIPESTATUS[0]} -eq 0 || { echo "r30-spares: synthesis dropped spare, tie or clock gate cells"; exit 1; }
endef

r30-spares:
	$(r30_spare_check)

# Each free gate's enable must come from its own AON tie, which drives
# nothing else. A tie shared with SW cells is unknown with VDD_SW off.
R30_FREE_GATES = u_aon.u_free_tie:u_aon.u_free_gate u_aon.u_free_tie_2:u_aon.u_free_gate_2

define r30_free_tie_check
	for pair in $(R30_FREE_GATES); do \
	    awk -v tie_name="$${pair%%:*}" -v gate_name="$${pair#*:}.u_cell" \
	        '$$1 == "sg13g2_tiehi" && $$2 == "\\" tie_name { tie = 1; next } \
	         tie == 1 && /\.L_HI\(/ { net = $$0; sub(/.*\.L_HI\(/, "", net); sub(/\).*/, "", net); tie = 2 } \
	         $$1 == "sg13g2_slgcp_1" && $$2 == "\\" gate_name { gate = 1; next } \
	         gate == 1 && /\.GATE\(/ { enable = $$0; sub(/.*\.GATE\(/, "", enable); sub(/\).*/, "", enable); gate = 2 } \
	         { pins[NR] = $$0 } \
	         END { if (net == "" || net != enable) { printf "r30-free-tie: %s is not enabled by %s\n", gate_name, tie_name; exit 1 } \
	               for (line in pins) if (index(pins[line], "(" net ")")) uses++; \
	               if (uses != 2) { printf "r30-free-tie: the tie net %s of %s has %d pins, not 2\n", net, gate_name, uses; exit 1 } \
	               printf "tie %s drives %s alone\n", tie_name, gate_name }' $(R30_NETLIST) || exit 1; \
	done
endef

r30-free-tie:
	$(r30_free_tie_check)

# ==================================================================
# Bench
# ==================================================================

# Every run of the patched design file must pass on the 3.0 RTL
r30-bench:
	$(call eco_bench_tree,$(R30_BENCH_DIR),$(R30_PATCHES))
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(R30_BENCH_DIR)/design.json > $(R30_BENCH_DIR)/runs.txt
	status=0; index=0; \
	while read -r run; do \
	    index=$$((index + 1)); log=$(R30_BENCH_DIR)/run$$index.log; \
	    if $(call eco_bench_sim,$(R30_BENCH_DIR),$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done < $(R30_BENCH_DIR)/runs.txt; \
	exit $$status
