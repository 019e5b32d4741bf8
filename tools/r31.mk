# ------------------------------------------------------------------
# r31.mk  Sources, synthesis, bench and equivalence of release 3.1
# ------------------------------------------------------------------

# Needs GATESYN, EQCHECK and EQ_LIBS from tools.mk, PATCH from eco.mk,
# the tree and simulation recipes of eco_bench.mk and the 3.0 patches
# of r30.mk. Release 3.1 is release 3.0 with test logic, so its patches
# apply on top of every 3.0 patch.
R31_RTL_PATCH   ?= r31/rtl.patch
R31_MEND_PATCH  ?= r31/mend.patch
R31_HANDSHAKE_PATCH ?= r31/handshake.patch
R31_ANSWER_PATCH ?= r31/answer.patch
R31_BENCH_PATCH ?= r31/bench.patch
R31_HOME        ?= build

R31_DIR       = $(R31_HOME)/r31
R31_SRC       = $(R31_DIR)/src
R31_DESIGN    = $(R31_DIR)/design.json
R31_SYNTH_DIR = $(R31_DIR)/synth
R31_NETLIST   = $(R31_SYNTH_DIR)/sorata_fft.v
R31_BENCH_DIR = $(R31_DIR)/bench
R31_PATCHES   = $(R30_PATCHES) $(R31_RTL_PATCH) $(R31_MEND_PATCH) $(R31_HANDSHAKE_PATCH) $(R31_ANSWER_PATCH) $(R31_BAD_PATCH) $(R31_BENCH_PATCH)

# A bad patch, applied after the RTL patch, for the runs that must fail,
# and the makefile that those runs read
R31_BAD_PATCH ?=
R31_MAKEFILE  ?= Makefile

R31_RTL_FILES = $(shell test -f $(R31_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(R31_DESIGN)"))["files"]))')

# Test logic of one macro wrapper: observation flops, XOR cells and the
# enable gates that scan_en holds low
R31_BANK_FLOPS     = 15
R31_BANK_XORS      = 101
R31_BANK_GATES     = 4
R31_TWIDDLE_FLOPS  = 12
R31_TWIDDLE_XORS   = 80
R31_TWIDDLE_GATES  = 2

# XOR cells of the AON tree, whose three leaves feed one observation
# flop beside the two clamp test bits
R31_AON_XORS = 2

R31_MACROS = $(foreach index,0 1 2 3 4 5 6 7 8 9 10 11,u_sw.g_bank[$(index)].u_bank) \
             $(foreach index,0 1 2,u_sw.g_twiddle[$(index)].u_twiddle)

# Clock gates of the test logic, opened by test_mode alone
R31_TEST_GATES = u_aon.u_stream_test_gate u_aon.u_status_test_gate $(addsuffix .u_observe.u_gate,$(R31_MACROS))

.PHONY: r31-src r31-synth r31-spares r31-test-logic r31-test-logic-bad r31-bench r31-equivalence-30 \
        r31-equivalence-30-bad

# ==================================================================
# Patched sources
# ==================================================================

# Every patch must exist and apply without fuzz, in this order
r31-src:
	rm -rf $(R31_SRC)
	mkdir -p $(R31_SRC)
	cp -r rtl tb design.json $(R31_SRC)/
	for file in $(R31_PATCHES); do \
	    test -s $$file || { echo "r31-src: $$file is missing or empty"; exit 1; }; \
	    $(PATCH) -d $(R31_SRC) -i $$(realpath $$file) || { echo "r31-src: $$file does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(R31_SRC) $(R31_DESIGN)

# ==================================================================
# Synthesis
# ==================================================================

# The same script and constraints as release 3.0. The 3.1 count must
# stay under 64,000 instances.
R31_CELL_LIMIT = 64000

r31-synth: r31-src
	rm -rf $(R31_SYNTH_DIR)
	mkdir -p $(R31_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(R31_SYNTH_DIR) constraints/flow.sdc $(R31_RTL_FILES) \
	    > $(R31_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(R31_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(R31_NETLIST)
	awk -v limit=$(R31_CELL_LIMIT) \
	    '$$3 ~ /^sg13g2_(buf|tie)/ { extra += $$1 } $$3 == "cells" && !total { total = $$1 } \
	     END { printf "instances %d, without buffers and ties %d\n", total, total - extra; \
	           if (total >= limit) { printf "r31-synth: %d instances, not under %d\n", total, limit; exit 1 } }' \
	    $(R31_SYNTH_DIR)/synth.log | tee $(R31_SYNTH_DIR)/cell_count.txt; \
	test $${PIPESTATUS[0]} -eq 0
	$(r31_spare_check)
	$(r31_free_tie_check)
	$(r31_test_logic_check)

# ==================================================================
# Spare cells, revision ties and clock gates in the netlist
# ==================================================================

# The checks of release 3.0 on the 3.1 netlist, with the clock gates of
# the test logic added to the functional ones
R31_PKG = $(R31_SRC)/rtl/sfft_pkg.sv

define r31_spare_check
	$(MAKE) --no-print-directory r30-spares R30_SYNTH_DIR=$(R31_SYNTH_DIR) R30_PKG=$(R31_PKG) \
	    R30_GATES="$(R30_GATES) $(R31_TEST_GATES)"
endef

define r31_free_tie_check
	$(MAKE) --no-print-directory r30-free-tie R30_SYNTH_DIR=$(R31_SYNTH_DIR)
endef

r31-spares:
	$(r31_spare_check)
	$(r31_free_tie_check)

# ==================================================================
# Test logic in the netlist
# ==================================================================

# Each wrapper holds its observation flops, XOR cells and enable gates.
# Every macro input pin that no tie drives shares its source, through
# buffers and inverters, with a tree input of its own wrapper, and no
# tree input depends on a macro output in the same cycle. Each enable
# pin is driven by its wrapper's gate, through buffers alone, with
# scan_en | test_mode on A, and each test clock gate has test_mode on GATE and
# scan_en on SCE.
define R31_TEST_LOGIC_AWK
function trim(text) { sub(/^ +/, "", text); sub(/ +$$/, "", text); return text }
# Source of a net through buffers and inverters, with ~ in front where
# an odd number of inverters lies between
function source_of(net,    flips) {
    flips = 0
    while ((net in driver) && type[driver[net]] ~ /^sg13g2_(buf|inv)_/) {
        if (type[driver[net]] ~ /^sg13g2_inv_/) flips = !flips
        net = pin_net[driver[net], "A", 0]
    }
    return (flips ? "~" : "") net
}
BEGIN {
    split(macros, macro_list, " ")
    split(gates, gate_list, " ")
    split("X Y Q Q_N GCLK L_HI L_LO", names, " ")
    for (i in names) output_pin[names[i]] = 1
}
$$1 == "input" { net = $$NF; sub(/;$$/, "", net); driver[net] = "PORT"; next }
NF == 3 && $$3 == "(" && $$1 !~ /^(module|input|output|wire)$$/ {
    instance = $$2; sub(/^\\/, "", instance); type[instance] = $$1; next
}
/^    \.[A-Za-z0-9_]+\(/ {
    pin = $$0; sub(/^ *\./, "", pin); sub(/\(.*/, "", pin)
    text = $$0; sub(/^[^(]*\(/, "", text); sub(/\),?[ \t]*$$/, "", text); gsub(/[{}]/, "", text)
    count = split(text, nets, ",")
    for (i = 1; i <= count; i++) {
        net = trim(nets[i]); bit = count - i
        pin_net[instance, pin, bit] = net
        if ((pin in output_pin) || pin ~ /_DOUT$$/) {
            driver[net] = instance
        } else {
            loads[net] = loads[net] " " instance
            inputs[instance] = inputs[instance] SUBSEP net
        }
        if (type[instance] ~ /^RM_/ && pin !~ /CLK$$/ && pin !~ /_DOUT$$/) macro_pins[instance, pin, bit] = net
    }
}
END {
    status = 0
    # Cells of each wrapper
    for (k in macro_list) {
        wrapper = macro_list[k]
        bank = (wrapper ~ /g_bank/)
        flops = xors = enables = 0
        for (name in type) {
            if (index(name, wrapper ".") != 1) continue
            if (type[name] == "sg13g2_dfrbpq_1" && index(name, wrapper ".u_observe.g_ff[") == 1) flops++
            if (type[name] == "sg13g2_xor2_1" && name ~ /\.u_tree(_[0-9])?\.g_node\[[0-9]+\]\.u_xor$$/) xors++
            if (type[name] == "sg13g2_nor2b_1" && name ~ /\.u_[ab]_(bist_)?men$$/) enables++
        }
        want_flops = bank ? bank_flops : twiddle_flops
        want_xors = bank ? bank_xors : twiddle_xors
        want_enables = bank ? bank_gates : twiddle_gates
        total_flops += flops; total_xors += xors; total_enables += enables
        if (flops != want_flops || xors != want_xors || enables != want_enables) {
            printf "%s: %d observation flops, %d XOR cells, %d enable gates, not %d, %d, %d\n", \
                   wrapper, flops, xors, enables, want_flops, want_xors, want_enables
            status = 1
        }
    }

    # Sources of the tree inputs of each wrapper
    for (name in type) {
        if (type[name] != "sg13g2_xor2_1" || name !~ /\.u_tree(_[0-9])?\.g_node\[/) continue
        wrapper = name; sub(/\.g_(control_tree|data_half)\[.*$$/, "", wrapper)
        split(inputs[name], nets, SUBSEP)
        for (i in nets) if (nets[i] != "") { root = source_of(nets[i]); sub(/^~/, "", root); leaf_source[wrapper, root] = 1 }
    }

    # Every untied input pin of a macro feeds a tree of its wrapper, and
    # every enable pin is driven by its own gate with scan_en | test_mode on A
    for (key in macro_pins) {
        split(key, part, SUBSEP)
        macro = part[1]; pin = part[2]; net = macro_pins[key]
        wrapper = macro; sub(/\.u_macro$$/, "", wrapper)
        source = driver[net]
        if (type[source] ~ /^sg13g2_tie/) { tied++; continue }
        root = source_of(net); sub(/^~/, "", root)
        observed = ((wrapper SUBSEP root) in leaf_source)
        if (observed) taps++
        else { printf "%s.%s[%d]: net %s feeds no tree of %s\n", macro, pin, part[3], net, wrapper; status = 1 }
        if (pin ~ /MEN$$/) {
            gate = wrapper ".u_" tolower(pin)
            hold = wrapper ".u_macro_hold"
            if (type[gate] != "sg13g2_nor2b_1" || source_of(net) != pin_net[gate, "Y", 0] \
                || type[hold] != "sg13g2_or2_1" || source_of(pin_net[gate, "A", 0]) != pin_net[hold, "X", 0] \
                || source_of(pin_net[hold, "A", 0]) != "scan_en" || source_of(pin_net[hold, "B", 0]) != "test_mode") {
                printf "%s.%s is not driven by %s, through buffers alone, with scan_en | test_mode on A\n", macro, pin, gate; status = 1
            } else held++
        }
    }

    # The clamp test bits hold their own value, and the AON tree feeds
    # its observation flop
    for (k = 1; k <= 2; k++) {
        bit = (k == 1) ? "u_aon.u_clamp_test" : "u_aon.u_status_clamp_test"
        if (type[bit] != "sg13g2_dfrbpq_1" || pin_net[bit, "D", 0] != pin_net[bit, "Q", 0]) {
            printf "%s: missing, or D is not its own Q\n", bit; status = 1
        } else aon_bits++
    }
    for (name in type) if (type[name] == "sg13g2_xor2_1" && index(name, "u_aon.u_observe_tree.g_node[") == 1) aon_xors++
    if (aon_xors != aon_tree_xors || type["u_aon.u_observe_ff"] != "sg13g2_dfrbpq_1" \
        || driver[pin_net["u_aon.u_observe_ff", "D", 0]] != "u_aon.u_observe_tree.g_node[0].u_xor") {
        printf "u_aon.u_observe_ff: missing, or not fed by its tree of %d XOR cells (%d found)\n", aon_tree_xors, aon_xors; status = 1
    }

    # Test clock gates open on test_mode, with scan_en on the test enable
    for (k in gate_list) {
        cell = gate_list[k] ".u_cell"
        if (type[cell] != "sg13g2_slgcp_1" || source_of(pin_net[cell, "GATE", 0]) != "test_mode" \
            || source_of(pin_net[cell, "SCE", 0]) != "scan_en") {
            printf "%s: missing, or GATE not on test_mode or SCE not on scan_en\n", cell; status = 1
        } else test_gates++
    }

    # No tree input depends on a macro output in the same cycle: walk
    # back from every XOR input through logic, stopping at flops, clock
    # gates, ties and ports
    for (name in type) {
        if (type[name] != "sg13g2_xor2_1" || name !~ /\.u_tree(_[0-9])?\.g_node\[/) continue
        split(inputs[name], nets, SUBSEP)
        for (i in nets) if (nets[i] != "") { queue[++tail] = nets[i]; origin[nets[i]] = name }
    }
    while (head < tail) {
        net = queue[++head]
        if (net in seen) continue
        seen[net] = 1
        source = driver[net]
        if (source == "" || source == "PORT") continue
        if (type[source] ~ /^RM_/) { printf "tree input of %s depends on %s of %s\n", origin[net], net, source; status = 1; continue }
        if (type[source] ~ /^sg13g2_(s?df|slgcp|tie|dl)/) continue
        split(inputs[source], nets, SUBSEP)
        for (i in nets) if (nets[i] != "" && !(nets[i] in seen)) { queue[++tail] = nets[i]; origin[nets[i]] = origin[net] }
    }

    printf "observation flops %d, XOR cells %d, enable gates %d, untied macro inputs observed %d (tied %d), enables held under test %d, test gates %d, clamp test bits %d, AON tree XOR cells %d, nets behind the trees %d\n", \
           total_flops, total_xors, total_enables, taps, tied, held, test_gates, aon_bits, aon_xors, length(seen)
    exit status
}
endef

R31_TEST_LOGIC_SCRIPT = $(R31_DIR)/test_logic.awk

define r31_test_logic_check
	$(shell mkdir -p $(R31_DIR))$(file >$(R31_TEST_LOGIC_SCRIPT),$(R31_TEST_LOGIC_AWK))
	test -s $(R31_NETLIST)
	awk -v macros="$(R31_MACROS)" -v gates="$(R31_TEST_GATES)" \
	    -v bank_flops=$(R31_BANK_FLOPS) -v bank_xors=$(R31_BANK_XORS) -v bank_gates=$(R31_BANK_GATES) \
	    -v twiddle_flops=$(R31_TWIDDLE_FLOPS) -v twiddle_xors=$(R31_TWIDDLE_XORS) -v twiddle_gates=$(R31_TWIDDLE_GATES) \
	    -v aon_tree_xors=$(R31_AON_XORS) \
	    -f $(R31_TEST_LOGIC_SCRIPT) $(R31_NETLIST) | tee $(R31_SYNTH_DIR)/test_logic.txt; \
	test $${PIPESTATUS[0]} -eq 0 || { echo "r31-test-logic: the test logic of the netlist is not as built"; exit 1; }
endef

r31-test-logic:
	$(r31_test_logic_check)

# A tree input taken from a read word and an enable gate on test_mode
# instead of scan_en must each stop the synthesis at this check
R31_BAD_TEST_LOGIC = r31/bad/dout_tap.patch r31/bad/men_on_test_mode.patch

r31-test-logic-bad:
	mkdir -p $(R31_DIR)/bad
	for file in $(R31_BAD_TEST_LOGIC); do \
	    home=$(abspath $(R31_DIR))/bad/$$(basename $$file .patch); log=$$home.log; \
	    if $(MAKE) --no-print-directory -f $(R31_MAKEFILE) r31-synth R31_HOME=$$home R31_BAD_PATCH=$$file > $$log 2>&1; then \
	        echo "r31-test-logic-bad: $$file passed the netlist checks"; exit 1; \
	    fi; \
	    grep -q '^r31-test-logic: the test logic of the netlist is not as built' $$log \
	        || { tail -5 $$log; echo "r31-test-logic-bad: $$file failed before the test logic check"; exit 1; }; \
	    echo "$$file fails the test logic check, as it must:"; grep -m2 'depends on\|is not driven by' $$log; \
	done

# ==================================================================
# Bench
# ==================================================================

# Every run of the patched design file must pass on the 3.1 RTL
r31-bench:
	$(call eco_bench_tree,$(R31_BENCH_DIR),$(R31_PATCHES))
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(R31_BENCH_DIR)/design.json > $(R31_BENCH_DIR)/runs.txt
	status=0; index=0; \
	while read -r run; do \
	    index=$$((index + 1)); log=$(R31_BENCH_DIR)/run$$index.log; \
	    if $(call eco_bench_sim,$(R31_BENCH_DIR),$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done < $(R31_BENCH_DIR)/runs.txt; \
	exit $$status

# ==================================================================
# Equivalence with release 3.0
# ==================================================================

# The 3.1 netlist against the 3.0 RTL with test_mode and scan_en held
# at 0. The reference takes the 3.1 ID, the sequencer mend and the
# handshake mend, the intended changes of the function, so that every other output bit, the
# tied scan outputs included, must equal 3.0's and no test register may
# reach an output. The first mend's context differs by one line in 3.0,
# so both apply there with a fuzz of 1.
# The checker refuses paths through links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder
# below.
R31_EQ_DIR  = $(shell mkdir -p $(R31_DIR) && realpath $(R31_DIR))/equivalence_30
R31_EQ_GOLD = $(R31_DIR)/equivalence_30_rtl

r31-equivalence-30: r30-src
	test -s $(R31_NETLIST) || { echo "r31-equivalence-30: no netlist, run make r31-synth first"; exit 1; }
	rm -rf $(R31_EQ_DIR) $(R31_EQ_GOLD)
	mkdir -p $(R31_EQ_DIR)/ref $(R31_EQ_DIR)/net $(R31_EQ_DIR)/lib
	cp -r $(R30_SRC)/rtl $(R31_EQ_GOLD)
	sed -i -e "s/ID_VALUE = 32'h5F0F_3001;/ID_VALUE = 32'h5F0F_3101;/" $(R31_EQ_GOLD)/sfft_ahb_regs.sv
	test $$(diff $(R30_SRC)/rtl/sfft_ahb_regs.sv $(R31_EQ_GOLD)/sfft_ahb_regs.sv | grep -c '^>') -eq 1 \
	    || { echo "r31-equivalence-30: the 3.0 ID was not replaced on one line"; exit 1; }
	$(if $(R31_MEND_PATCH),patch -p2 --batch --forward --fuzz=1 --no-backup-if-mismatch -r - -d $(R31_EQ_GOLD) \
	    -i $(abspath $(R31_MEND_PATCH)) || { echo "r31-equivalence-30: the mend does not apply to the 3.0 RTL"; exit 1; })
	$(if $(R31_HANDSHAKE_PATCH),patch -p2 --batch --forward --fuzz=1 --no-backup-if-mismatch -r - -d $(R31_EQ_GOLD) \
	    -i $(abspath $(R31_HANDSHAKE_PATCH)) || { echo "r31-equivalence-30: the handshake mend does not apply to the 3.0 RTL"; exit 1; })
	$(if $(R31_ANSWER_PATCH),patch -p2 --batch --forward --fuzz=1 --no-backup-if-mismatch -r - -d $(R31_EQ_GOLD) \
	    -i $(abspath $(R31_ANSWER_PATCH)) || { echo "r31-equivalence-30: the answer mend does not apply to the 3.0 RTL"; exit 1; })
	cp $(EQ_LIBS) $(R31_EQ_DIR)/lib/
	cp -r $(R31_SYNTH_DIR)/stages $(R31_EQ_DIR)/stages
	cp $(R31_NETLIST) $(R31_EQ_DIR)/net/sorata_fft.v
	$(GATESYN) ref --top sorata_fft $(foreach lib,$(EQ_LIBS),--lib $(lib)) --findings $(R31_EQ_DIR)/ref/findings.txt \
	    -o $(R31_EQ_DIR)/ref/sorata_fft.v $(patsubst $(R30_SRC)/rtl/%,$(R31_EQ_GOLD)/%,$(R30_RTL_FILES))
	sed -e 's/^constants: {scan_en: 0}$$/constants: {scan_en: 0, test_mode: 0}/' tools/eqcheck.yaml > $(R31_EQ_DIR)/job.yaml
	grep -q '^constants: {scan_en: 0, test_mode: 0}$$' $(R31_EQ_DIR)/job.yaml \
	    || { echo "r31-equivalence-30: the job does not hold test_mode at 0"; exit 1; }
	cd $(R31_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(R31_EQ_DIR)/eqcheck.log

# A 3.1 patch that leaves the 3.0 ID in place, and one whose twiddle
# tables lose the write term of BIST_MEN, must each fail the proof. The
# ID shows at the bus two cycles after reset, so the checker finds that
# difference. The BIST_MEN difference needs a BIST run, which its search
# does not reach from reset, so that run ends with no answer (exit 2),
# on a difference from some power-up state.
R31_BAD_EQUIVALENCE = r31/bad/id_unchanged.patch r31/bad/bist_write_dropped.patch

r31-equivalence-30-bad:
	mkdir -p $(R31_DIR)/bad
	for file in $(R31_BAD_EQUIVALENCE); do \
	    home=$(abspath $(R31_DIR))/bad/$$(basename $$file .patch); log=$$home.log; \
	    $(MAKE) --no-print-directory -f $(R31_MAKEFILE) r31-synth R31_HOME=$$home R31_BAD_PATCH=$$file > $$log 2>&1 \
	        || { tail -5 $$log; echo "r31-equivalence-30-bad: $$file does not synthesize"; exit 1; }; \
	    if $(MAKE) --no-print-directory -f $(R31_MAKEFILE) r31-equivalence-30 R31_HOME=$$home R30_HOME=$$home \
	           R31_BAD_PATCH=$$file >> $$log 2>&1; then \
	        echo "r31-equivalence-30-bad: $$file was proved equivalent"; exit 1; \
	    fi; \
	    result=$$home/r31/equivalence_30/eqcheck.log; \
	    grep -q 'Verdict: NOT-EQUIVALENT\|Verdict: INCONCLUSIVE (exit 2): no-reset the designs differ' $$result \
	        || { tail -5 $$log; echo "r31-equivalence-30-bad: $$file ended without a difference"; exit 1; }; \
	    echo "$$file fails the proof, as it must:"; grep -m1 'Verdict' $$result | sed 's/.*\(Verdict: [A-Z-]* (exit [0-9])\).*/\1/'; \
	done
