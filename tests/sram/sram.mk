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

# ==================================================================
# The same on the layouts of later releases
# ==================================================================

# The patched bench reads the write record of the project's array
# model, which is compiled for its package alone. Its sweep run needs
# that record, and carries +stuck_cell, so it is left out with the
# BIST fault run. Each later release keeps its sources and design file in a folder of
# build/ named like the variable of its configuration (eco for 1.1,
# r20 for 2.0, r21 for 2.1, r30 for 3.0).
RELEASE_KIT_CONFIG_eco = signoff/sorata_fft_eco.toml
RELEASE_KIT_CONFIG_r20 = signoff/sorata_fft_r20.toml
RELEASE_KIT_CONFIG_r21 = signoff/sorata_fft_r21.toml
RELEASE_KIT_CONFIG_r30 = signoff/sorata_fft_r30.toml

# The signoff run reads both copies, so make must not delete them
.PRECIOUS: build/%/kit_models.json build/%/kit_models.toml

build/%/kit_models.json: build/%/design.json
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    runs = design["bench"]["plusargs"]; \
	    left = [run for run in runs if "+stuck_cell" not in run.split()]; \
	    assert len(left) < len(runs), "no run with a stuck cell to leave out"; \
	    design["bench"]["plusargs"] = left; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

.SECONDEXPANSION:
build/%/kit_models.toml: $$(RELEASE_KIT_CONFIG_$$*) build/%/kit_models.json
	test -n "$(RELEASE_KIT_CONFIG_$*)" || { echo "no configuration for release folder $*"; exit 1; }
	python3 -c 'import re, sys; \
	    text = open(sys.argv[1]).read(); \
	    kit = "$(KIT_SRAM_MODELS)"; \
	    var = "$*"; \
	    text, designs = re.subn(r"(?m)^design *= *\"\$$%s/design.json\"$$" % var, "design   = \"$$%s/kit_models.json\"" % var, text); \
	    text, models = re.subn(r"model = \[\"\$$%s/src/tb/RM_IHPSG13_(\w+)_1024x32_c2_bm_bist.sv\"[^]]*\]" % var, \
	        lambda m: "model = [\"%s/RM_IHPSG13_%s_1024x32_c2_bm_bist.v\", \"%s/RM_IHPSG13_%s_core_behavioral_bm_bist%s.v\", \"$$%s/src/tb/sfft_sram_model.sv\"]" \
	            % (kit, m.group(1), kit, m.group(1), "_ideal" if m.group(1) == "2P" else "", var), text); \
	    assert designs == 1 and models == 2, (designs, models); \
	    open(sys.argv[2], "w").write(text)' $< $@

kit-models-gatesim-%: build/%/kit_models.toml
	$(SIGNOFF) run build/$*/kit_models.toml --only gatesim -j $(KIT_MODELS_CORES) $(KIT_MODELS_ARGS) \
	    --out build/signoff/kit_models_$*
