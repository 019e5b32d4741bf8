# ------------------------------------------------------------------
# sram.mk  Lockstep of the own SRAM models with the kit's
# ------------------------------------------------------------------

POPPY           ?= poppy
SRAM_BUILD      ?= build/sram
KIT_SRAM        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_SEED   ?= 1

OWN_SRAM    = tb/sfft_stuck_cell.sv tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv
KIT_RENAMED = $(SRAM_BUILD)/kit/kit_RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
              $(SRAM_BUILD)/kit/kit_RM_IHPSG13_1P_1024x32_c2_bm_bist.v
KIT_CORES   = $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# One run of the bench: ports, array model, log and random cycles
lockstep = $(POPPY) sim +define+FUNCTIONAL --timescale 1ns/1ps -G PORTS=$(1) \
           $(2) $(OWN_SRAM) $(KIT_RENAMED) $(KIT_CORES) tests/sram/sram_lockstep_tb.sv \
           --top sram_lockstep_tb --seed $(LOCKSTEP_SEED) +cycles=$(4) > $(3) 2>&1

.PHONY: sram-lockstep sram-lockstep-bad

# ==================================================================
# Kit models under other names
# ==================================================================

# Both models of a macro have its name, so the kit's wrapper is read
# from a copy with the prefix kit_. The cores keep their own names.
$(SRAM_BUILD)/kit/kit_%.v: $(KIT_SRAM)/%.v
	mkdir -p $(@D)
	sed -e 's/^module $*\b/module kit_$*/' $< > $@.new
	grep -q '^module kit_$* ' $@.new
	mv $@.new $@

# ==================================================================
# Lockstep
# ==================================================================

sram-lockstep: $(KIT_RENAMED)
	mkdir -p $(SRAM_BUILD)
	for ports in 2 1; do \
	    log=$(SRAM_BUILD)/lockstep_$${ports}p.log; \
	    $(call lockstep,$$ports,tb/sfft_sram_model.sv,$$log,$(LOCKSTEP_CYCLES)) \
	        || { grep -m 20 -E 'MISMATCH|Error|error' $$log; tail -5 $$log; exit 1; }; \
	    grep -q "^LOCKSTEP PASS $${ports}P" $$log || { tail -20 $$log; exit 1; }; \
	    grep '^LOCKSTEP .*cycles' $$log; \
	done

# ==================================================================
# Lockstep on wrong models
# ==================================================================

# Each copy of the array model carries one known fault, and the target
# passes only where the lockstep reports mismatches on both macro types
BAD_MASK    = s/(data \& mask)/(data \& ~mask)/g
BAD_THROUGH = s/word <= sensed(address, (memory\[address\] \& ~mask) | (data \& mask));/word <= sensed(address, memory[address]);/
BAD_CLOCK   = s/? bist_clk\[port\]  : clk\[port\]/? clk[port] : bist_clk[port]/
BAD_UNKNOWN = s/(bist_en\[port\] == 1'b1)/(bist_en[port] === 1'b1)/g

sram-lockstep-bad: $(KIT_RENAMED)
	mkdir -p $(SRAM_BUILD)/bad_mask $(SRAM_BUILD)/bad_through $(SRAM_BUILD)/bad_clock $(SRAM_BUILD)/bad_unknown
	sed -e '$(BAD_MASK)' tb/sfft_sram_model.sv > $(SRAM_BUILD)/bad_mask/sfft_sram_model.sv
	sed -e '$(BAD_THROUGH)' tb/sfft_sram_model.sv > $(SRAM_BUILD)/bad_through/sfft_sram_model.sv
	sed -e '$(BAD_CLOCK)' tb/sfft_sram_model.sv > $(SRAM_BUILD)/bad_clock/sfft_sram_model.sv
	sed -e "$(BAD_UNKNOWN)" tb/sfft_sram_model.sv > $(SRAM_BUILD)/bad_unknown/sfft_sram_model.sv
	for fault in mask through clock unknown; do \
	    ! cmp -s tb/sfft_sram_model.sv $(SRAM_BUILD)/bad_$$fault/sfft_sram_model.sv \
	        || { echo "sed left the $$fault model unchanged"; exit 1; }; \
	    for ports in 2 1; do \
	        log=$(SRAM_BUILD)/bad_$$fault/lockstep_$${ports}p.log; \
	        if $(call lockstep,$$ports,$(SRAM_BUILD)/bad_$$fault/sfft_sram_model.sv,$$log,2000); then \
	            echo "lockstep passed the $$fault fault on $${ports}P"; exit 1; \
	        fi; \
	        grep -q '^MISMATCH' $$log || { echo "$$fault fault on $${ports}P: failed without a mismatch"; tail -20 $$log; exit 1; }; \
	        echo "$$fault fault on $${ports}P: $$(grep -c '^MISMATCH' $$log) mismatches shown, lockstep failed as it must"; \
	    done; \
	done
