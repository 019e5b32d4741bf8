# ------------------------------------------------------------------
# sram.mk  Netlist bench runs on the kit's SRAM models
# ------------------------------------------------------------------

KIT_SRAM_MODELS  = $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS_OUT   ?= build/signoff/kit_models
KIT_MODELS_CORES ?= 4
KIT_MODELS_ARGS  ?=

.PHONY: kit-models-gatesim

# ==================================================================
# Configuration with the kit's models
# ==================================================================

# The kit's models carry no stuck cell, so the BIST fault run is left
# out of the bench runs. Every other setting stays as configured.
build/kit_models.json: design.json
	mkdir -p build
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    runs = design["bench"]["plusargs"]; \
	    faults = [run for run in runs if "+stuck_cell" in run.split()]; \
	    assert faults, "no BIST fault run to leave out"; \
	    design["bench"]["plusargs"] = [run for run in runs if run not in faults]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

build/kit_models.toml: $(CONFIG) build/kit_models.json
	sed -e 's|^design *= *"design.json"$$|design   = "build/kit_models.json"|' \
	    -e 's|^model *= *\["tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv".*|model = ["$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "$(KIT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]|' \
	    -e 's|^model *= *\["tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv".*|model = ["$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v", "$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]|' \
	    $< > $@.new
	test $$(grep -c '^model = \["\$$PDK_ROOT/' $@.new) -eq 2
	grep -q '^design   = "build/kit_models.json"$$' $@.new
	! grep -q 'tb/' $@.new
	mv $@.new $@

# ==================================================================
# Netlist bench runs
# ==================================================================

# KIT_MODELS_ARGS takes -D results=FOLDER -D synth=FILE to judge a
# copy of a run's results
kit-models-gatesim: build/kit_models.toml
	$(SIGNOFF) run build/kit_models.toml --only gatesim -j $(KIT_MODELS_CORES) $(KIT_MODELS_ARGS) \
	    --out $(KIT_MODELS_OUT)
