# ------------------------------------------------------------------
# fft2k_bench.mk  Bench runs and bad patches of Sorata-FFT-2K
# ------------------------------------------------------------------

# Needs POPPY and KIT_MODELS from tools.mk and the sources of fft2k.mk.
# The 2K bench brings its own 512-word SRAM models, which take the place
# of the 1024-word ones of tools.mk in every run.
FFT2K_SRAM_MODELS = tb/sfft_sram_model.sv tb/sfft_stuck_cell.sv \
                    tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
FFT2K_BAD_DIR    ?= fft2k/bad
FFT2K_PERIOD      = 9.4354

# Simulations at a time, one thread each
FFT2K_BENCH_JOBS ?= 3

.PHONY: fft2k-bench fft2k-bench-bad

# $(call fft2k_sim_args,DESIGN,SOURCES,FILE) writes the simulator's
# arguments but the plusargs for the design file of a patched tree
define fft2k_sim_args
python3 -c 'import json,sys; d = json.load(open(sys.argv[1])); \
    print(" ".join([sys.argv[2] + "/" + m for m in sys.argv[3].split()] + d["files"] + d["bench"]["files"] \
                   + ["--top", d["bench"]["top"]]))' $(1) $(2) "$(FFT2K_SRAM_MODELS)" > $(3)
endef

# One run from a line "LOG ARGS PLUSARGS...". It leaves LOG and, in
# LOG.verdict, PASS or FAIL with the plusargs.
FFT2K_RUN = bash -c 'log=$$0; args=$$1; shift; \
    if $(POPPY) sim --threads 1 $(KIT_MODELS) $$(cat $$args) --seed 1 "$$@" +period_ns=$(FFT2K_PERIOD) \
           > $$log 2>&1 && grep -q "^BENCH PASS" $$log; \
    then echo "PASS $$*" > $$log.verdict; else echo "FAIL $$*, see $$log" > $$log.verdict; fi'

# ==================================================================
# Bench
# ==================================================================

# Every run of the 2K design file must pass on the 2K RTL
fft2k-bench: fft2k-src
	rm -rf $(FFT2K_BENCH_DIR)
	mkdir -p $(FFT2K_BENCH_DIR)
	$(call fft2k_sim_args,$(FFT2K_DESIGN),$(FFT2K_SRC),$(FFT2K_BENCH_DIR)/args.txt)
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(FFT2K_DESIGN) > $(FFT2K_BENCH_DIR)/runs.txt
	awk -v dir=$(FFT2K_BENCH_DIR) '{ print dir "/run" NR ".log", dir "/args.txt", $$0 }' $(FFT2K_BENCH_DIR)/runs.txt \
	    | xargs -P $(FFT2K_BENCH_JOBS) -L 1 $(FFT2K_RUN)
	status=0; runs=$$(wc -l < $(FFT2K_BENCH_DIR)/runs.txt); \
	for index in $$(seq 1 $$runs); do \
	    cat $(FFT2K_BENCH_DIR)/run$$index.log.verdict || status=1; \
	    grep -q '^PASS' $(FFT2K_BENCH_DIR)/run$$index.log.verdict || status=1; \
	done; \
	grep -h '^FIGURE' $(FFT2K_BENCH_DIR)/run*.log; \
	test $$runs -gt 0 && exit $$status

# ==================================================================
# Bad patches
# ==================================================================

# Bad patch, run, what is asked of the failure and the message of the
# check. A run written RUN,PLUSARG takes +PLUSARG too. bus_sweep,
# cmd_reset_sweep and clock_stop_sweep are parts of the twiddle and
# eco_sweeps runs that the bench can run alone. With first the check
# must give the run's first ERROR line, with also one of its lines. Dots
# stand for spaces and brackets in the messages.
FFT2K_BAD_RUNS = even_word_stored:twiddle:first:writes.in.the.octant.load,.expected.512 \
                 even_word_stored:twiddle:also:even.words.changed.after.the.octant.load:.[0-9]*.of.512 \
                 even_word_stored:twiddle:also:tx_samp.frame.[0-9]*.differs.from.its.expected.output \
                 even_word_stored:twiddle:also:even.window.word.[0-9]*.reached.a.table \
                 even_word_stored:bus_sweep:first:even.TWIDDLE.word.[0-9]*.reached.a.table \
                 even_word_stored:clock_stop_sweep:first:hresetn:.the.tables.hold.a.write.other.than \
                 odd_word_low_bits:workload:first:after.the.octant.load,.expected.octant.word \
                 odd_word_low_bits:twiddle:also:window.word.301.is.not.at.table.word.150 \
                 odd_word_low_bits:bus_sweep:first:TWIDDLE.word.[0-9]*.is.not.at.table.word \
                 odd_word_low_bits:cmd_reset_sweep:first:SRAM.models.do.not.show.a.table.write \
                 refusal_high_only:twiddle:first:word.300.with.ENABLE.=.1:.write.to.TWIDDLE.300..gave.OKAY \
                 refusal_high_only:twiddle:also:word.301.with.RUNNING.=.1:.write.to.TWIDDLE.301..gave.OKAY \
                 even_word_acked:twiddle:first:word.300.during.BIST:.CMD_REFUSED \
                 profile_writable:config:first:CTRL.after.a.write.of.PROFILE.0 \
                 profile_writable:twiddle:also:CTRL.after.stray.hwdata \
                 ctrl_reset_zero:workload:first:CTRL.after.reset \
                 ctrl_reset_zero:resets:also:CTRL.after.hresetn \
                 ctrl_reset_zero:twiddle:also:write.with.hsel.low:.read.of.CTRL \
                 wrong_id:workload:first:first.access.after.reset:.read.of.ID \
                 bist_1024:bist:first:BIST.end:.BIST.run.seen.in.1[0-9]*.dsp_clk.cycles \
                 bist_256:bist:first:BIST.end:.BIST.run.seen.in.2[0-9]*.dsp_clk.cycles \
                 bist_256:bist_fault,stuck_cell:also:stuck.cell.in.macro.1:.fail.map

FFT2K_BAD_CHECK_DIR = $(FFT2K_DIR)/bad_bench

fft2k_nothing :=
fft2k_space   := $(fft2k_nothing) $(fft2k_nothing)

# Each named run passes on the 2K RTL, and each bad patch makes its
# check fail as given
fft2k-bench-bad: fft2k-src
	rm -rf $(FFT2K_BAD_CHECK_DIR)
	mkdir -p $(FFT2K_BAD_CHECK_DIR)
	$(call fft2k_sim_args,$(FFT2K_DESIGN),$(FFT2K_SRC),$(FFT2K_BAD_CHECK_DIR)/args.txt)
	for bad in $(sort $(foreach entry,$(FFT2K_BAD_RUNS),$(firstword $(subst :, ,$(entry))))); do \
	    home=$(abspath $(FFT2K_BAD_CHECK_DIR))/$$bad; \
	    $(MAKE) --no-print-directory -f $(FFT2K_MAKEFILE) fft2k-src FFT2K_HOME=$$home \
	        FFT2K_BAD_PATCH=$(FFT2K_BAD_DIR)/$$bad.patch > $$home.log 2>&1 \
	        || { tail -5 $$home.log; echo "fft2k-bench-bad: $$bad does not apply"; exit 1; }; \
	    $(call fft2k_sim_args,$$home/fft2k/design.json,$$home/fft2k/src,$$home/args.txt); \
	done
	for pair in $(sort $(foreach entry,$(FFT2K_BAD_RUNS),$(word 2,$(subst :, ,$(entry))))); do \
	    echo "$(FFT2K_BAD_CHECK_DIR)/good_$$pair.log $(FFT2K_BAD_CHECK_DIR)/args.txt +test=$${pair//,/ +}"; \
	done > $(FFT2K_BAD_CHECK_DIR)/runs.txt
	for pair in $(sort $(foreach entry,$(FFT2K_BAD_RUNS),$(subst $(fft2k_space),:,$(wordlist 1,2,$(subst :, ,$(entry)))))); do \
	    bad=$${pair%%:*}; run=$${pair#*:}; home=$(FFT2K_BAD_CHECK_DIR)/$$bad; \
	    echo "$$home/$$run.log $$home/args.txt +test=$${run//,/ +}"; \
	done >> $(FFT2K_BAD_CHECK_DIR)/runs.txt
	xargs -P $(FFT2K_BENCH_JOBS) -L 1 $(FFT2K_RUN) < $(FFT2K_BAD_CHECK_DIR)/runs.txt
	status=0; \
	for pair in $(sort $(foreach entry,$(FFT2K_BAD_RUNS),$(word 2,$(subst :, ,$(entry))))); do \
	    verdict=$(FFT2K_BAD_CHECK_DIR)/good_$$pair.log.verdict; \
	    if grep -q '^PASS' $$verdict; then echo "PASS $$pair on the 2K RTL"; \
	    else echo "FAIL $$pair on the 2K RTL, see $(FFT2K_BAD_CHECK_DIR)/good_$$pair.log"; status=1; fi; \
	done; \
	for entry in $(FFT2K_BAD_RUNS); do \
	    IFS=: read -r bad run kind pattern <<< "$$entry"; \
	    log=$(FFT2K_BAD_CHECK_DIR)/$$bad/$$run.log; \
	    if ! grep -q '^BENCH FAIL' $$log; then \
	        echo "FAIL $$bad: $$run ended without BENCH FAIL, see $$log"; status=1; continue; \
	    fi; \
	    if [ $$kind = first ]; then found=$$(grep -m1 '^ERROR' $$log | grep "$$pattern"); \
	    else found=$$(grep '^ERROR' $$log | grep -m1 "$$pattern"); fi; \
	    if [ -z "$$found" ]; then \
	        echo "FAIL $$bad: $$run failed, but not $$kind on $$pattern:"; grep -m1 '^ERROR' $$log; status=1; continue; \
	    fi; \
	    echo "PASS $$bad fails $$run ($$kind of $$(grep -c '^ERROR [0-9]' $$log) bench errors):"; echo "  $$found"; \
	done; \
	exit $$status
