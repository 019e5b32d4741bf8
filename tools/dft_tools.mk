# ------------------------------------------------------------------
# dft_tools.mk  Pattern generator and BENCH converter
# ------------------------------------------------------------------

DFT_TOOLS_HOME ?= build/dft_tools
DFT_PYTHON     ?= python3
DFT_THREADS    ?= 4

# Seconds since $$start, which the same recipe line sets
DFT_ELAPSED = $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')

.PHONY: dft-tools quaigh-install bench-of-netlist

# ==================================================================
# Netlist-to-BENCH converter
# ==================================================================

# The converter's own dependencies are pinned too, so that a later
# release on the registry changes nothing.
NL2BENCH_VERSION  = 0.13.0
NL2BENCH_PACKAGES = nl2bench==$(NL2BENCH_VERSION)  \
                    antlr4-python3-runtime==4.9.3 \
                    pyosys==0.60                  \
                    lln_libparse==0.56.0          \
                    click==8.5.1                  \
                    immutabledict==4.3.1          \
                    wheel==0.48.0                 \
                    packaging==26.4

NL2BENCH_VENV = $(DFT_TOOLS_HOME)/venv
NL2BENCH_HOME = $(DFT_TOOLS_HOME)/pip_home
NL2BENCH      = $(NL2BENCH_VENV)/bin/nl2bench

dft-tools: $(NL2BENCH)

# pip runs isolated from user and site settings, with an empty HOME and
# no cache, so that the venv holds only what the registry served.
$(NL2BENCH):
	rm -rf $(NL2BENCH_VENV) $(NL2BENCH_HOME)
	mkdir -p $(NL2BENCH_HOME)
	start=$$(date +%s.%N); \
	env HOME=$(abspath $(NL2BENCH_HOME)) PIP_NO_CACHE_DIR=1 sh -c ' \
	    $(DFT_PYTHON) -m venv $(NL2BENCH_VENV) && \
	    $(NL2BENCH_VENV)/bin/python -m pip --isolated install --no-cache-dir $(NL2BENCH_PACKAGES) && \
	    $(NL2BENCH_VENV)/bin/python -m pip --isolated check' \
	    > $(DFT_TOOLS_HOME)/nl2bench_install.log 2>&1 \
	    || { tail -20 $(DFT_TOOLS_HOME)/nl2bench_install.log; \
	         echo "dft-tools: nl2bench $(NL2BENCH_VERSION) did not install, see $(DFT_TOOLS_HOME)/nl2bench_install.log"; \
	         rm -rf $(NL2BENCH_VENV); exit 1; }; \
	echo "dft-tools: nl2bench $(NL2BENCH_VERSION) installed in $(DFT_ELAPSED) s" \
	    | tee -a $(DFT_TOOLS_HOME)/nl2bench_install.log
	test -x $@
	touch $@

# ==================================================================
# Test-pattern generator
# ==================================================================

# The crate's SAT solver binding (rustsat-kissat 0.1.x) clones the
# solver's source from a code host in its build script. This machine
# reaches only the package registries, so the build stops at that
# crate, and the target keeps the log and fails. No other source of
# the solver is tried.
QUAIGH_VERSION = 0.0.6
QUAIGH_HOME    = $(DFT_TOOLS_HOME)/quaigh
QUAIGH_LOG     = $(QUAIGH_HOME)/install.log
QUAIGH         = $(QUAIGH_HOME)/bin/quaigh

# The toolchain stays where rustup keeps it, while the crates and the
# build go below QUAIGH_HOME.
DFT_RUSTUP_HOME ?= $(shell rustup show home 2>/dev/null)

quaigh-install:
	rm -rf $(QUAIGH_HOME)
	mkdir -p $(QUAIGH_HOME)/home
	start=$$(date +%s.%N); \
	env HOME=$(abspath $(QUAIGH_HOME))/home \
	    CARGO_HOME=$(abspath $(QUAIGH_HOME))/cargo \
	    CARGO_TARGET_DIR=$(abspath $(QUAIGH_HOME))/target \
	    $(if $(DFT_RUSTUP_HOME),RUSTUP_HOME=$(DFT_RUSTUP_HOME)) \
	    cargo install quaigh --version $(QUAIGH_VERSION) --locked --jobs $(DFT_THREADS) \
	        --root $(abspath $(QUAIGH_HOME)) \
	    > $(QUAIGH_LOG) 2>&1; \
	status=$$?; \
	echo "quaigh-install: cargo exit status $$status after $(DFT_ELAPSED) s" | tee -a $(QUAIGH_LOG); \
	if [ $$status -ne 0 ] || [ ! -x $(QUAIGH) ]; then \
	    grep -E '^error|Could not clone' $(QUAIGH_LOG); \
	    echo "quaigh-install: quaigh $(QUAIGH_VERSION) did not build, log kept in $(QUAIGH_LOG)"; \
	    exit 1; \
	fi
	$(QUAIGH) --version

# ==================================================================
# BENCH of a netlist
# ==================================================================

# The converter reads combinational netlists only. Flops, clock gates
# and macros must be cut away before it runs.
DFT_NETLIST   ?= build/results/ihp-sg13g2/sorata_fft/r31/6_final.v
DFT_LIB_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_LIBERTY   ?= $(DFT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(DFT_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
                 $(DFT_LIB_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
DFT_BENCH_DIR ?= $(DFT_TOOLS_HOME)/bench
DFT_BENCH      = $(DFT_BENCH_DIR)/$(basename $(notdir $(DFT_NETLIST))).bench

bench-of-netlist: $(NL2BENCH)
	test -f $(DFT_NETLIST) || { echo "bench-of-netlist: no netlist $(DFT_NETLIST)"; exit 1; }
	mkdir -p $(DFT_BENCH_DIR)
	rm -f $(DFT_BENCH)
	start=$$(date +%s.%N); \
	$(NL2BENCH) $(foreach lib,$(DFT_LIBERTY),-l $(lib)) -o $(DFT_BENCH) $(DFT_NETLIST) \
	    > $(DFT_BENCH_DIR)/nl2bench.log 2>&1; \
	status=$$?; \
	echo "bench-of-netlist: nl2bench exit status $$status after $(DFT_ELAPSED) s" | tee -a $(DFT_BENCH_DIR)/nl2bench.log; \
	if [ $$status -ne 0 ]; then \
	    grep -E '^ERROR|Error|AssertionError' $(DFT_BENCH_DIR)/nl2bench.log | tail -5; \
	    echo "bench-of-netlist: no BENCH of $(DFT_NETLIST), see $(DFT_BENCH_DIR)/nl2bench.log"; \
	    rm -f $(DFT_BENCH); exit 1; \
	fi
	awk '/^INPUT\(/ { inputs++ } /^OUTPUT\(/ { outputs++ } / = / { gates++ } \
	     END { printf "bench-of-netlist: %d inputs, %d outputs, %d gates\n", inputs, outputs, gates }' $(DFT_BENCH)
