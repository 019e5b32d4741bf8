# ------------------------------------------------------------------
# fft2k.mk  Sources, synthesis and equivalence of Sorata-FFT-2K
# ------------------------------------------------------------------

# Needs GATESYN, LAYPNR, EQCHECK and KIT_MODELS from tools.mk, PATCH
# from eco.mk, unit_pass from units.mk and the 3.1 patches and
# recipes of r30.mk and r31.mk. The 2K part is release 3.1 on
# 512-word macros, so its patches apply on top of every 3.1 patch.
FFT2K_RTL_PATCH   ?= fft2k/rtl.patch
FFT2K_BENCH_PATCH ?= fft2k/bench.patch
FFT2K_HOME        ?= build

FFT2K_DIR       = $(FFT2K_HOME)/fft2k
FFT2K_SRC       = $(FFT2K_DIR)/src
FFT2K_DESIGN    = $(FFT2K_DIR)/design.json
FFT2K_SYNTH_DIR = $(FFT2K_DIR)/synth
FFT2K_NETLIST   = $(FFT2K_SYNTH_DIR)/sorata_fft_2k.v
FFT2K_BENCH_DIR = $(FFT2K_DIR)/bench
FFT2K_PATCHES   = $(R31_PATCHES) $(FFT2K_RTL_PATCH) $(FFT2K_BAD_PATCH) $(FFT2K_BENCH_PATCH)

# A bad patch, applied after the RTL patch, for the runs that must fail,
# and the makefile that those runs read
FFT2K_BAD_PATCH ?=
FFT2K_MAKEFILE  ?= Makefile

FFT2K_TOP       = sorata_fft_2k
FFT2K_MACROS    = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
FFT2K_RTL_FILES = $(shell test -f $(FFT2K_DESIGN) && python3 -c 'import json; print(" ".join(json.load(open("$(FFT2K_DESIGN)"))["files"]))')

# Threads of synthesis and of the equivalence proof
FFT2K_THREADS ?= 8

.PHONY: fft2k-src fft2k-synth fft2k-netlist-checks fft2k-test-logic-bad fft2k-units fft2k-units-bad \
        fft2k-equivalence fft2k-equivalence-synth fft2k-equivalence-bad

# The 3.1 recipes run on the 2K folder, with the 2K patches, netlist
# and test logic sizes given on their command line
FFT2K_AS_R31 = -f $(FFT2K_MAKEFILE) R31_DIR=$(FFT2K_DIR) R31_NETLIST=$(FFT2K_NETLIST) \
               R31_PATCHES="$(FFT2K_PATCHES)" R30_NETLIST=$(FFT2K_NETLIST) \
               R31_BANK_XORS=$(FFT2K_BANK_XORS) R31_TWIDDLE_XORS=$(FFT2K_TWIDDLE_XORS)

# ==================================================================
# Patched sources
# ==================================================================

# Every patch must exist and apply without fuzz, in this order, and the
# design file must name the 2K top and the 512-word macros
define fft2k_design_check
	python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); \
	    sys.exit(0 if d["top"] == sys.argv[2] and d["macros"] == sys.argv[3].split() \
	             else "fft2k-src: the design file names %s and %s" % (d["top"], d["macros"]))' \
	    $(FFT2K_DESIGN) $(FFT2K_TOP) "$(FFT2K_MACROS)"
endef

fft2k-src:
	$(MAKE) --no-print-directory $(FFT2K_AS_R31) r31-src
	$(fft2k_design_check)

# ==================================================================
# Synthesis
# ==================================================================

# The script and constraints of release 3.1, which fft2k_synth.tcl runs
# with the 2K top and the 512-word macros' Liberty, and the checks of
# release 3.1. The count must stay under the full part's ceiling and is
# reported beside the plan's estimate.
FFT2K_CELL_LIMIT    ?= 64000
FFT2K_CELL_ESTIMATE  = 56000

fft2k-synth: fft2k-src
	rm -rf $(FFT2K_SYNTH_DIR)
	mkdir -p $(FFT2K_SYNTH_DIR)
	$(GATESYN) tools/fft2k_synth.tcl $(FFT2K_THREADS) $(FFT2K_SYNTH_DIR) constraints/flow.sdc $(FFT2K_RTL_FILES) \
	    > $(FFT2K_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(FFT2K_SYNTH_DIR)/synth.log; exit 1; }
	test -s $(FFT2K_NETLIST)
	awk -v limit=$(FFT2K_CELL_LIMIT) -v estimate=$(FFT2K_CELL_ESTIMATE) \
	    '$$3 ~ /^sg13g2_(buf|tie)/ { extra += $$1 } $$3 == "cells" && !total { total = $$1 } \
	     END { if (!total) { print "fft2k-synth: no cell count in the log"; exit 1 } \
	           printf "instances %d against the estimate of %d and the limit of %d, without buffers and ties %d\n", \
	                  total, estimate, limit, total - extra; \
	           if (total >= limit) { printf "fft2k-synth: %d instances, not under %d\n", total, limit; exit 1 } }' \
	    $(FFT2K_SYNTH_DIR)/synth.log | tee $(FFT2K_SYNTH_DIR)/cell_count.txt; \
	test $${PIPESTATUS[0]} -eq 0
	$(fft2k_netlist_checks)

# ==================================================================
# Netlist checks
# ==================================================================

# The 3.0 spare, tie and clock-gate checks and the 3.1 test logic check
# run with the 2K package and netlist. Beside them every macro instance
# and every untied macro pin must be found, and each read data pin must
# drive the D pin of its capture flop and nothing else.
FFT2K_PKG = $(FFT2K_SRC)/rtl/sfft_pkg.sv

# Test logic of the 512-word wrappers: one address bit fewer on each of
# the four address buses of a bank and the two of a table, so the control
# trees hold 48 and 26 leaves in 7 and 4 trees
FFT2K_BANK_XORS    = 97
FFT2K_TWIDDLE_XORS = 78

# Untied macro input pins: 110 in each bank and 89 in each table. Read
# data pins: port A of the banks and the tables' only port, 32 each.
FFT2K_OBSERVED_PINS = 1587
FFT2K_READ_PINS     = 480

define FFT2K_READ_DATA_AWK
NF == 3 && $$3 == "(" && $$1 !~ /^(module|input|output|wire)$$/ { instance = $$2; type = $$1; next }
/^    \.[A-Za-z0-9_]+\(/ {
    pin = $$0; sub(/^ *\./, "", pin); sub(/\(.*/, "", pin)
    text = $$0; sub(/^[^(]*\(/, "", text); sub(/\),?[ \t]*$$/, "", text); gsub(/[{}]/, "", text)
    count = split(text, nets, ",")
    for (i = 1; i <= count; i++) {
        net = nets[i]; gsub(/^ +| +$$/, "", net)
        if (type ~ /^RM_/ && pin ~ /^(A|B)_DOUT$$/) read[net] = instance
        else if (pin !~ /^(X|Y|Q|Q_N|GCLK|L_HI|L_LO)$$/ && type !~ /^RM_/) loads[net] = loads[net] " " type "." pin
    }
}
END {
    for (net in read) {
        if (loads[net] == "") continue
        used++
        if (loads[net] !~ /^ sg13g2_dfrbpq_[0-9]\.D$$/) { printf "read data net %s of %s drives%s\n", net, read[net], loads[net]; status = 1 }
    }
    printf "read data pins driving one capture flop: %d\n", used
    exit status || used != want
}
endef

FFT2K_READ_DATA_SCRIPT = $(FFT2K_DIR)/read_data.awk

define fft2k_macro_checks
	test -s $(FFT2K_NETLIST)
	for macro in $(FFT2K_MACROS); do \
	    count=$$(grep -c "^ *$$macro " $(FFT2K_NETLIST)); \
	    case $$macro in *_2P_*) want=12 ;; *) want=3 ;; esac; \
	    test "$$count" -eq $$want || { echo "fft2k-synth: $$count instances of $$macro, not $$want"; exit 1; }; \
	done
	$(shell mkdir -p $(FFT2K_DIR))$(file >$(FFT2K_READ_DATA_SCRIPT),$(FFT2K_READ_DATA_AWK))
	awk -v want=$(FFT2K_READ_PINS) -f $(FFT2K_READ_DATA_SCRIPT) $(FFT2K_NETLIST) \
	    || { echo "fft2k-synth: read data pins not as built, $(FFT2K_READ_PINS) expected"; exit 1; }
endef

define fft2k_observed_check
	grep -q "untied macro inputs observed $(FFT2K_OBSERVED_PINS) " $(FFT2K_SYNTH_DIR)/test_logic.txt \
	    || { echo "r31-test-logic: the test logic of the netlist is not as built," \
	              "not $(FFT2K_OBSERVED_PINS) macro pins observed"; exit 1; }
endef

define fft2k_netlist_checks
	$(fft2k_design_check)
	$(fft2k_macro_checks)
	$(MAKE) --no-print-directory $(FFT2K_AS_R31) r31-spares r31-test-logic
	$(fft2k_observed_check)
endef

fft2k-netlist-checks:
	$(fft2k_netlist_checks)

# An address pin left out of a table's trees must stop the synthesis at
# the test logic check, and a tree input taken from a read word at the
# read data check, which runs first
FFT2K_BAD_TEST_LOGIC = fft2k/bad/unobserved_address.patch r31/bad/dout_tap.patch

fft2k-test-logic-bad:
	mkdir -p $(FFT2K_DIR)/bad
	for file in $(FFT2K_BAD_TEST_LOGIC); do \
	    home=$(abspath $(FFT2K_DIR))/bad/$$(basename $$file .patch); log=$$home.log; \
	    if $(MAKE) --no-print-directory -f $(FFT2K_MAKEFILE) fft2k-synth FFT2K_HOME=$$home \
	           FFT2K_BAD_PATCH=$$file > $$log 2>&1; then \
	        echo "fft2k-test-logic-bad: $$file passed the netlist checks"; exit 1; \
	    fi; \
	    grep -q '^r31-test-logic: the test logic of the netlist is not as built\|^fft2k-synth: read data pins not as built' $$log \
	        || { tail -5 $$log; echo "fft2k-test-logic-bad: $$file failed before the test logic checks"; exit 1; }; \
	    echo "$$file fails the test logic checks, as it must:"; grep -m2 'depends on\|feeds no tree\|^read data net' $$log; \
	done

# ==================================================================
# Unit benches
# ==================================================================

# The register rules of the 2K part (ID, CTRL.PROFILE, the twiddle window
# and its refusals) on the AHB register block, and the twiddle store rule
# and read address on the SW region with the 2K bench's SRAM models. Each
# bad patch must make one of the benches fail.
FFT2K_UNIT_DIR    = $(FFT2K_DIR)/unit
FFT2K_UNIT_MODELS = $(addprefix $(FFT2K_SRC)/tb/,sfft_stuck_cell.sv sfft_sram_model.sv $(addsuffix .sv,$(FFT2K_MACROS)))
FFT2K_BAD_UNITS = fft2k/bad/table_address_low_bits.patch fft2k/bad/even_word_stored.patch \
                  fft2k/bad/profile_writable.patch fft2k/bad/wrong_id.patch

fft2k-units: fft2k-src
	mkdir -p $(FFT2K_UNIT_DIR)
	$(call unit_pass,$(FFT2K_UNIT_DIR)/regs.log,^BENCH PASS,$(KIT_MODELS) -nospecify $(FFT2K_RTL_FILES) \
	    -f tests/unit/fft2k/tb_fft2k_regs.f --top tb_fft2k_regs)
	$(call unit_pass,$(FFT2K_UNIT_DIR)/twiddle.log,^BENCH PASS,$(KIT_MODELS) -nospecify $(FFT2K_UNIT_MODELS) \
	    $(FFT2K_RTL_FILES) -f tests/unit/fft2k/tb_fft2k_twiddle.f --top tb_fft2k_twiddle)
	grep -h 'checks' $(FFT2K_UNIT_DIR)/regs.log $(FFT2K_UNIT_DIR)/twiddle.log

fft2k-units-bad:
	mkdir -p $(FFT2K_DIR)/bad
	for file in $(FFT2K_BAD_UNITS); do \
	    home=$(abspath $(FFT2K_DIR))/bad/$$(basename $$file .patch); log=$$home.log; \
	    if $(MAKE) --no-print-directory -f $(FFT2K_MAKEFILE) fft2k-units FFT2K_HOME=$$home \
	           FFT2K_BAD_PATCH=$$file > $$log 2>&1; then \
	        echo "fft2k-units-bad: $$file passed the unit benches"; exit 1; \
	    fi; \
	    grep -q '^BENCH FAIL' $$home/fft2k/unit/*.log \
	        || { tail -5 $$log; echo "fft2k-units-bad: $$file failed before a bench could fail"; exit 1; }; \
	    echo "$$file fails a unit bench, as it must:"; grep -h -m2 '^FAIL' $$home/fft2k/unit/*.log; \
	done

# ==================================================================
# Equivalence with the RTL
# ==================================================================

# The checker refuses paths through links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder
# below. The job is the full part's with the 2K top and macros. The
# synthesized netlist is compared on every output, the tied scan outputs
# included. The placed netlist has its chains stitched, so its scan
# outputs are taken off both sides, and scan_en is held at 0 in both.
FFT2K_EQ_ODB       ?= $(FFT2K_HOME)/results/ihp-sg13g2/sorata_fft_2k/base/3_place.odb
FFT2K_EQ_SYNTH_DIR ?= $(FFT2K_SYNTH_DIR)
FFT2K_EQ_LIBS       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(foreach macro,$(FFT2K_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
FFT2K_EQ_HOME       = $(shell mkdir -p $(FFT2K_DIR) && realpath $(FFT2K_DIR))

# $(call fft2k_equivalence_reference,FOLDER,REFERENCE OPTIONS)
define fft2k_equivalence_reference
	test -s $(FFT2K_EQ_SYNTH_DIR)/sorata_fft_2k.v || { echo "fft2k-equivalence: no netlist in $(FFT2K_EQ_SYNTH_DIR)"; exit 1; }
	test -n "$(FFT2K_RTL_FILES)" || { echo "fft2k-equivalence: no 2K sources, run make fft2k-src first"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/ref $(1)/net $(1)/lib
	cp $(FFT2K_EQ_LIBS) $(1)/lib/
	cp -r $(FFT2K_EQ_SYNTH_DIR)/stages $(1)/stages
	$(GATESYN) ref --top $(FFT2K_TOP) $(foreach lib,$(FFT2K_EQ_LIBS),--lib $(lib)) $(2) \
	    --findings $(1)/ref/findings.txt -o $(1)/ref/sorata_fft_2k.v $(FFT2K_RTL_FILES)
endef

# $(call fft2k_equivalence_proof,FOLDER)
define fft2k_equivalence_proof
	sed -e "s/sorata_fft\.v/sorata_fft_2k.v/g" -e "s/'sorata_fft'/'sorata_fft_2k'/g" -e "s/1024x32/512x32/g" \
	    -e "s/^threads: .*/threads: $(FFT2K_THREADS)/" tools/eqcheck.yaml > $(1)/job.yaml
	test $$(grep -c 'sorata_fft_2k' $(1)/job.yaml) -eq 4 -a $$(grep -c '512x32' $(1)/job.yaml) -eq 2 \
	    -a $$(grep -c '1024\|sorata_fft\.v\|sorata_fft.$$' $(1)/job.yaml) -eq 0 \
	    || { echo "fft2k-equivalence: the job does not name the 2K top and macros alone"; exit 1; }
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(1)/eqcheck.log
endef

FFT2K_EQ_SYNTH  = $(FFT2K_EQ_HOME)/equivalence_synth
FFT2K_EQ_PLACED = $(FFT2K_EQ_HOME)/equivalence

fft2k-equivalence-synth:
	$(call fft2k_equivalence_reference,$(FFT2K_EQ_SYNTH),)
	cp $(FFT2K_EQ_SYNTH_DIR)/sorata_fft_2k.v $(FFT2K_EQ_SYNTH)/net/
	$(call fft2k_equivalence_proof,$(FFT2K_EQ_SYNTH))

fft2k-equivalence:
	test -s $(FFT2K_EQ_ODB) || { echo "fft2k-equivalence: no placed database $(FFT2K_EQ_ODB)"; exit 1; }
	$(call fft2k_equivalence_reference,$(FFT2K_EQ_PLACED),--remove-port scan_out)
	ODB_FILE=$(FFT2K_EQ_ODB) NETLIST_FILE=$(FFT2K_EQ_PLACED)/layout.v \
	    $(LAYPNR) -exit flow/netlist.tcl > $(FFT2K_EQ_PLACED)/netlist.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	    $(FFT2K_EQ_PLACED)/layout.v > $(FFT2K_EQ_PLACED)/net/sorata_fft_2k.v
	$(call fft2k_equivalence_proof,$(FFT2K_EQ_PLACED))

# A synthesis whose ID names the full part must fail the proof against
# the 2K RTL. The ID shows at the bus two cycles after reset, so the
# checker finds that difference. A twiddle address fault needs an octant
# load through the command channel, which its search does not reach: the
# table address patch ended with no answer (exit 2) after 15 minutes.
FFT2K_BAD_EQUIVALENCE = fft2k/bad/wrong_id.patch

fft2k-equivalence-bad:
	mkdir -p $(FFT2K_DIR)/bad
	for file in $(FFT2K_BAD_EQUIVALENCE); do \
	    home=$(abspath $(FFT2K_DIR))/bad/$$(basename $$file .patch); log=$$home.equivalence.log; \
	    $(MAKE) --no-print-directory -f $(FFT2K_MAKEFILE) fft2k-synth FFT2K_HOME=$$home \
	        FFT2K_BAD_PATCH=$$file > $$log 2>&1 || { tail -5 $$log; echo "fft2k-equivalence-bad: $$file does not synthesize"; exit 1; }; \
	    proof=$$(realpath $$home)/fft2k/equivalence_synth; \
	    if $(MAKE) --no-print-directory -f $(FFT2K_MAKEFILE) fft2k-equivalence-synth \
	           FFT2K_EQ_SYNTH_DIR=$$home/fft2k/synth FFT2K_EQ_SYNTH=$$proof >> $$log 2>&1; then \
	        echo "fft2k-equivalence-bad: $$file was proved equivalent"; exit 1; \
	    fi; \
	    result=$$proof/eqcheck.log; \
	    grep -q 'Verdict: NOT-EQUIVALENT' $$result \
	        || { tail -5 $$log; echo "fft2k-equivalence-bad: $$file ended without a difference"; exit 1; }; \
	    echo "$$file fails the proof, as it must:"; grep -m1 'Verdict' $$result; \
	done
