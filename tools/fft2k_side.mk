# ------------------------------------------------------------------
# fft2k_side.mk  Side-by-side run of Sorata-FFT-2K and release 3.1
# ------------------------------------------------------------------

# Needs POPPY and KIT_MODELS from tools.mk, the 3.1 sources of r31.mk
# and the 2K sources and FFT2K_MAKEFILE of fft2k.mk. Both trees share
# package and module names, so each runs in a simulation of its own on
# the same stimulus, and the two traces are compared. The IDs are
# release 3.1's and the 2K part's, which the runs must read.
FFT2K_SIDE_SEED      ?= 2048
FFT2K_SIDE_SYMBOLS   ?= 6
FFT2K_SIDE_BAD_PATCH ?= fft2k/bad/twiddle_word.patch
FFT2K_SIDE_IDS       ?= 5F0F3101 5F0F1002
FFT2K_SIDE_EVEN_WORD ?= 298

FFT2K_SIDE_DIR      = $(FFT2K_DIR)/side
FFT2K_SIDE_STIMULUS = $(FFT2K_SIDE_DIR)/stimulus
FFT2K_SIDE_BAD_HOME = $(abspath $(FFT2K_SIDE_DIR))/bad
FFT2K_SIDE_HARNESS  = tests/side_by_side

.PHONY: fft2k-side-by-side fft2k-side-by-side-bad fft2k-side-stimulus

# ==================================================================
# Stimulus
# ==================================================================

fft2k-side-stimulus:
	rm -rf $(FFT2K_SIDE_STIMULUS)
	python3 $(FFT2K_SIDE_HARNESS)/make_stimulus.py $(FFT2K_SIDE_STIMULUS) \
	    --seed $(FFT2K_SIDE_SEED) --symbols $(FFT2K_SIDE_SYMBOLS)

# ==================================================================
# One part's run
# ==================================================================

# $(call fft2k_side_sim,TREE,RUN_FOLDER,PLUSARGS): TREE holds src/ and
# design.json, whose top is the DUT. The SRAM models are those that
# the tree's own bench names, one file a macro.
define fft2k_side_sim
rm -rf $(2) && mkdir -p $(2) && \
python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); src=sys.argv[2]; \
    print("\n".join(["+define+SIDE_TOP=" + d["top"], src + "/tb/sfft_sram_model.sv", src + "/tb/sfft_stuck_cell.sv"] \
                    + [src + "/tb/" + m + ".sv" for m in d["macros"]] + d["files"]))' \
    $(1)/design.json $(1)/src > $(2)/files.f && \
$(POPPY) sim $(KIT_MODELS) -f $(2)/files.f $(FFT2K_SIDE_HARNESS)/side_tb.sv --top side_tb --threads 1 \
    +stimulus=$(FFT2K_SIDE_STIMULUS) +trace=$(2)/trace.txt +octant=tests/cases/twiddle.hex \
    $$(cat $(FFT2K_SIDE_STIMULUS)/plusargs.txt) $(3) > $(2)/sim.log 2>&1 \
    || { tail -20 $(2)/sim.log; echo "fft2k-side-by-side: the simulation in $(2) failed"; exit 1; }
endef

# ==================================================================
# Release 3.1 against the 2K part
# ==================================================================

# The two simulations run at once, one thread each. A third run, of the
# 2K part with one even octant word changed, must match release 3.1 as
# well, because the 2048-point profile never reads an even word.
fft2k-side-by-side: r31-src fft2k-src fft2k-side-stimulus
	status=0; \
	( $(call fft2k_side_sim,$(R31_DIR),$(FFT2K_SIDE_DIR)/r31,) ) & left=$$!; \
	( $(call fft2k_side_sim,$(FFT2K_DIR),$(FFT2K_SIDE_DIR)/fft2k,) ) & right=$$!; \
	wait $$left || status=1; wait $$right || status=1; \
	test $$status -eq 0
	python3 $(FFT2K_SIDE_HARNESS)/compare_traces.py $(FFT2K_SIDE_STIMULUS)/expect.json \
	    $(FFT2K_SIDE_DIR)/r31/trace.txt $(FFT2K_SIDE_DIR)/fft2k/trace.txt --ids $(FFT2K_SIDE_IDS) \
	    | tee $(FFT2K_SIDE_DIR)/compare.txt; \
	test $${PIPESTATUS[0]} -eq 0
	$(call fft2k_side_sim,$(FFT2K_DIR),$(FFT2K_SIDE_DIR)/fft2k_even,+flip_word=$(FFT2K_SIDE_EVEN_WORD))
	python3 $(FFT2K_SIDE_HARNESS)/compare_traces.py $(FFT2K_SIDE_STIMULUS)/expect.json \
	    $(FFT2K_SIDE_DIR)/r31/trace.txt $(FFT2K_SIDE_DIR)/fft2k_even/trace.txt --ids $(FFT2K_SIDE_IDS) \
	    > $(FFT2K_SIDE_DIR)/compare_even.txt \
	    || { cat $(FFT2K_SIDE_DIR)/compare_even.txt; echo "fft2k-side-by-side: even word $(FFT2K_SIDE_EVEN_WORD) changed the 2K run"; exit 1; }
	echo "even octant word $(FFT2K_SIDE_EVEN_WORD) changed: $$(tail -1 $(FFT2K_SIDE_DIR)/compare_even.txt)"

# A 2K tree whose table stores one odd octant word with a bit changed
# must differ in the output beats, and in nothing that says the run
# failed to finish
fft2k-side-by-side-bad: r31-src fft2k-side-stimulus
	rm -rf $(FFT2K_SIDE_BAD_HOME)
	$(MAKE) --no-print-directory -f $(FFT2K_MAKEFILE) fft2k-src FFT2K_HOME=$(FFT2K_SIDE_BAD_HOME) \
	    FFT2K_BAD_PATCH=$(FFT2K_SIDE_BAD_PATCH) > $(FFT2K_SIDE_DIR)/bad_src.log 2>&1 \
	    || { tail -5 $(FFT2K_SIDE_DIR)/bad_src.log; echo "fft2k-side-by-side-bad: no tree with $(FFT2K_SIDE_BAD_PATCH)"; exit 1; }
	status=0; \
	( $(call fft2k_side_sim,$(R31_DIR),$(FFT2K_SIDE_DIR)/r31_ref,) ) & left=$$!; \
	( $(call fft2k_side_sim,$(FFT2K_SIDE_BAD_HOME)/fft2k,$(FFT2K_SIDE_DIR)/fft2k_bad,) ) & right=$$!; \
	wait $$left || status=1; wait $$right || status=1; \
	test $$status -eq 0
	if python3 $(FFT2K_SIDE_HARNESS)/compare_traces.py $(FFT2K_SIDE_STIMULUS)/expect.json \
	       $(FFT2K_SIDE_DIR)/r31_ref/trace.txt $(FFT2K_SIDE_DIR)/fft2k_bad/trace.txt --ids $(FFT2K_SIDE_IDS) \
	       > $(FFT2K_SIDE_DIR)/compare_bad.txt; then \
	    echo "fft2k-side-by-side-bad: $(FFT2K_SIDE_BAD_PATCH) gave the same traces"; exit 1; \
	fi
	! grep -q '^FAULT' $(FFT2K_SIDE_DIR)/compare_bad.txt \
	    || { cat $(FFT2K_SIDE_DIR)/compare_bad.txt; echo "fft2k-side-by-side-bad: a run did not finish cleanly"; exit 1; }
	grep -q '^first \(rx_tone\|tx_samp\) difference' $(FFT2K_SIDE_DIR)/compare_bad.txt \
	    || { cat $(FFT2K_SIDE_DIR)/compare_bad.txt; echo "fft2k-side-by-side-bad: no difference in the output beats"; exit 1; }
	echo "$(FFT2K_SIDE_BAD_PATCH) fails the side-by-side run, as it must:"; \
	grep -A1 '^first' $(FFT2K_SIDE_DIR)/compare_bad.txt
