# ------------------------------------------------------------------
# gate_sim.mk  Netlist simulations and clock report of the layout
# ------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_MODELS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VIEWS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK         ?= RM_IHPSG13_2P_1024x32_c2_bm_bist
TABLE        ?= RM_IHPSG13_1P_1024x32_c2_bm_bist

FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_DEF     ?= $(RESULTS)/6_final.def
SLOW_SPEF     ?=
FAST_SPEF     ?=
CHECKS        ?= build/checks

# ID register value of the RTL that the netlist was built from
ID_SOURCE     ?= rtl/sfft_ahb_regs.sv
BLOCK_ID      ?= $(shell sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(ID_SOURCE) | tr -d _)

GATE_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            --lef $(SRAM_VIEWS)/lef/$(BANK).lef \
            --lef $(SRAM_VIEWS)/lef/$(TABLE).lef

GATE_MODELS = --models $(CELL_MODELS)/sg13g2_udp.v \
              --models $(CELL_MODELS)/sg13g2_stdcell.v \
              --models $(SRAM_VIEWS)/verilog/$(BANK).v \
              --models $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              --models $(SRAM_VIEWS)/verilog/$(TABLE).v \
              --models $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

GATE_SIM = tools/gate_sim.sh

# A derivative gives a folder of bench copies that instantiate its own
# top module, since the benches of tests/gate are locked
GATE_BENCHES ?=
gate_bench    = $(if $(GATE_BENCHES),--bench $(GATE_BENCHES)/$(1))

# Sessions of the clock report run in the router's own STA
CLOCK_STA = $(LAYPNR) -no_init -no_splash -threads 4 -exit

CLOCK_VIEWS = --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(GATE_LEFS) \
              --slow-lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              --slow-lib $(SRAM_VIEWS)/lib/$(BANK)_slow_1p08V_125C.lib \
              --slow-lib $(SRAM_VIEWS)/lib/$(TABLE)_slow_1p08V_125C.lib \
              --fast-lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              --fast-lib $(SRAM_VIEWS)/lib/$(BANK)_fast_1p32V_m55C.lib \
              --fast-lib $(SRAM_VIEWS)/lib/$(TABLE)_fast_1p32V_m55C.lib

# Given SPEF files win; without them each session extracts afresh
CLOCK_PARASITICS = $(if $(SLOW_SPEF),--slow-spef $(SLOW_SPEF)) $(if $(FAST_SPEF),--fast-spef $(FAST_SPEF)) \
                   --rules $(PLATFORM_DIR)/IHP_rcx_patterns.rules

.PHONY: gate-checks scan-shift power-off-sim reset-x-check clock-report

gate-checks: scan-shift reset-x-check power-off-sim clock-report

scan-shift:
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(GATE_LEFS) $(GATE_MODELS) \
	    --simulate $(GATE_SIM) $(call gate_bench,scan_shift_tb.sv) --out $(CHECKS)/scan_shift

reset-x-check:
	python3 scripts/reset_x_check.py $(FINAL_NETLIST) $(GATE_MODELS) \
	    --simulate $(GATE_SIM) $(call gate_bench,reset_x_tb.sv) --out $(CHECKS)/reset_x

# The workload cases of the project unless another folder is given
POWER_OFF_CASES ?=

power-off-sim:
	python3 scripts/power_off_sim.py $(FINAL_NETLIST) --def $(FINAL_DEF) $(GATE_LEFS) $(GATE_MODELS) --id $(BLOCK_ID) \
	    --simulate $(GATE_SIM) $(if $(POWER_OFF_CASES),--cases $(POWER_OFF_CASES)) $(call gate_bench,power_off_tb.sv) \
	    --out $(CHECKS)/power_off

# A release with constraints of its own gives each mode as NAME=SDC
CLOCK_MODES ?=

clock-report:
	python3 scripts/clock_report.py $(FINAL_DEF) $(CLOCK_VIEWS) $(CLOCK_PARASITICS) \
	    $(if $(CLOCK_MODES),--modes $(CLOCK_MODES)) --sta "$(CLOCK_STA)" --out $(CHECKS)/clock_report
