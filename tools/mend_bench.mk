# ------------------------------------------------------------------
# mend_bench.mk  Sequencer run with and without the 3.1 mends
# ------------------------------------------------------------------

# Needs eco_bench_tree and eco_bench_sim of eco_bench.mk, the patches of
# r31.mk and fft2k.mk, and fft2k_sim_args and FFT2K_RUN of
# fft2k_bench.mk. Every target builds its own tree below R31_DIR or
# FFT2K_DIR, so the sources and benches of the main flow stay as they
# are. Each mend's patch needs the one before it as context, so the
# trees without a mend leave out that mend's patch and every later one:
# R31_MEND_PATCH, R31_HANDSHAKE_PATCH and R31_ANSWER_PATCH in that order.
MEND_RUN       = +test=sequencer
MEND_R31_DIR   = $(R31_DIR)/sequencer
MEND_FFT2K_DIR = $(FFT2K_DIR)/sequencer

MEND_R31_BAD_PATCHES   = $(filter-out $(R31_MEND_PATCH) $(R31_HANDSHAKE_PATCH) $(R31_ANSWER_PATCH),$(R31_PATCHES))
MEND_FFT2K_BAD_PATCHES = $(filter-out $(R31_MEND_PATCH) $(R31_HANDSHAKE_PATCH) $(R31_ANSWER_PATCH),$(FFT2K_PATCHES))
HANDSHAKE_R31_BAD_PATCHES   = $(filter-out $(R31_HANDSHAKE_PATCH) $(R31_ANSWER_PATCH),$(R31_PATCHES))
HANDSHAKE_FFT2K_BAD_PATCHES = $(filter-out $(R31_HANDSHAKE_PATCH) $(R31_ANSWER_PATCH),$(FFT2K_PATCHES))
ANSWER_R31_BAD_PATCHES      = $(filter-out $(R31_ANSWER_PATCH),$(R31_PATCHES))
ANSWER_FFT2K_BAD_PATCHES    = $(filter-out $(R31_ANSWER_PATCH),$(FFT2K_PATCHES))

# Fault and the message that shows it, with dots for spaces. The run
# without the mend must give each of them. The third fault is seen by
# two of the RTL's own assertions, named in the simulator's report.
MEND_FAULTS = early.power-down.recorded.as.a.supply.fault:a.supply.fault.recorded.although.pwr_good.never.rose \
              flags.kept.on.entering.ON:in.ON.at.[0-9.]*.ns,.the.power-up.left.[0-9a-f]*.set \
              TW_LOADED.kept.on.entering.FAULT:TW_LOADED.still.1.with.FAULT.=.1 \
              sw_clk.edge.after.the.root.gate.was.seen.closed:Scope:.sorata_fft_tb.dut.u_aon.sw_clock_stopped$$ \
              sequencer.gate.closed.on.an.unsettled.input:Scope:.sorata_fft_tb.dut.u_aon.u_power_seq.sequencer_inputs_settled$$

# The same for the handshake mend: the bench's dsp_rst_n stop check must
# see a clamp open again after ON, and the RTL's assertions an sw_clk edge
# after the power-down and a handshake clamp open while the root gate
# closes
HANDSHAKE_FAULTS = clamp.opened.again.after.ON:a.stream.port.opened.again.at.[0-9.]*.ns.after.the.sequencer.left.ON \
                   sw_clk.edge.after.the.power-down:Scope:.sorata_fft_tb.dut.u_aon.sw_clock_stopped$$ \
                   handshake.clamp.open.with.the.root.gate.closing:Scope:.sorata_fft_tb.dut.u_aon.sw_clock_handshake$$

# The same for the answer mend: the bench's answer check must see a
# stream output other than 0 with pwr_req at 0, and the RTL's assertion a
# handshake clamp open while the root gate is closed
ANSWER_FAULTS = clamp.open.after.pwr_req.fell:a.stream.output.is.not.0.at.[0-9.]*.ns.with.pwr_req.at.0 \
                handshake.clamp.open.with.the.root.gate.closed:Scope:.sorata_fft_tb.dut.u_aon.sw_clock_handshake$$

.PHONY: r31-sequencer r31-sequencer-bad fft2k-sequencer fft2k-sequencer-bad r31-handshake-bad fft2k-handshake-bad \
        r31-answer-bad fft2k-answer-bad

# $(call mend_faults,TARGET,LOG,FAULTS) needs a line of every fault in
# LOG and prints the first of each
define mend_faults
status=0; \
for entry in $(patsubst %,'%',$(3)); do \
    name=$${entry%%:*}; pattern=$${entry#*:}; \
    found=$$(grep -m1 -e "$$pattern" $(2)); \
    if [ -z "$$found" ]; then echo "$(1): no line of the fault '$${name//./ }' in $(2)"; status=1; \
    else echo "$${name//./ }:"; echo "  $$found"; fi; \
done; \
exit $$status
endef

# $(call mend_2k_run,FOLDER,PATCHES) builds the 2K tree in FOLDER and
# runs the sequencer run there, leaving FOLDER.log and its verdict
define mend_2k_run
$(call eco_bench_tree,$(1),$(2))
python3 scripts/eco_design.py $(1) $(1)/design_paths.json
$(call fft2k_sim_args,$(1)/design_paths.json,$(1),$(1)/args.txt)
$(FFT2K_RUN) $(1).log $(1)/args.txt $(MEND_RUN)
endef

# $(call mend_r31_bad,TARGET,FOLDER,PATCHES,FAULTS) runs the sequencer
# run on the 3.1 tree in FOLDER, which must fail with every fault
define mend_r31_bad
$(call eco_bench_tree,$(2),$(3))
if $(call eco_bench_sim,$(2),$(MEND_RUN),$(2).log) && grep -q '^BENCH PASS' $(2).log; then \
    echo "$(1): $(MEND_RUN) passes without the mend"; exit 1; \
fi
$(call mend_faults,$(1),$(2).log,$(4))
endef

# $(call mend_2k_bad,TARGET,FOLDER,PATCHES,FAULTS) does the same on the
# 2K tree
define mend_2k_bad
$(call mend_2k_run,$(2),$(3))
if grep -q '^PASS' $(2).log.verdict; then echo "$(1): $(MEND_RUN) passes without the mend"; exit 1; fi
$(call mend_faults,$(1),$(2).log,$(4))
endef

# ==================================================================
# Release 3.1
# ==================================================================

r31-sequencer:
	$(call eco_bench_tree,$(MEND_R31_DIR)/mended,$(R31_PATCHES))
	$(call eco_bench_sim,$(MEND_R31_DIR)/mended,$(MEND_RUN),$(MEND_R31_DIR)/mended.log) \
	    && grep -q '^BENCH PASS' $(MEND_R31_DIR)/mended.log \
	    || { tail -20 $(MEND_R31_DIR)/mended.log; echo "r31-sequencer: $(MEND_RUN) fails on the mended RTL"; exit 1; }
	grep '^BENCH PASS' $(MEND_R31_DIR)/mended.log

r31-sequencer-bad:
	$(call mend_r31_bad,r31-sequencer-bad,$(MEND_R31_DIR)/unmended,$(MEND_R31_BAD_PATCHES),$(MEND_FAULTS))

r31-handshake-bad:
	$(call mend_r31_bad,r31-handshake-bad,$(MEND_R31_DIR)/handshake_unmended,$(HANDSHAKE_R31_BAD_PATCHES),$(HANDSHAKE_FAULTS))

r31-answer-bad:
	$(call mend_r31_bad,r31-answer-bad,$(MEND_R31_DIR)/answer_unmended,$(ANSWER_R31_BAD_PATCHES),$(ANSWER_FAULTS))

# ==================================================================
# Sorata-FFT-2K
# ==================================================================

fft2k-sequencer:
	$(call mend_2k_run,$(MEND_FFT2K_DIR)/mended,$(FFT2K_PATCHES))
	grep -q '^PASS' $(MEND_FFT2K_DIR)/mended.log.verdict \
	    || { tail -20 $(MEND_FFT2K_DIR)/mended.log; echo "fft2k-sequencer: $(MEND_RUN) fails on the mended 2K RTL"; exit 1; }
	grep '^BENCH PASS' $(MEND_FFT2K_DIR)/mended.log

fft2k-sequencer-bad:
	$(call mend_2k_bad,fft2k-sequencer-bad,$(MEND_FFT2K_DIR)/unmended,$(MEND_FFT2K_BAD_PATCHES),$(MEND_FAULTS))

fft2k-handshake-bad:
	$(call mend_2k_bad,fft2k-handshake-bad,$(MEND_FFT2K_DIR)/handshake_unmended,$(HANDSHAKE_FFT2K_BAD_PATCHES),$(HANDSHAKE_FAULTS))

fft2k-answer-bad:
	$(call mend_2k_bad,fft2k-answer-bad,$(MEND_FFT2K_DIR)/answer_unmended,$(ANSWER_FFT2K_BAD_PATCHES),$(ANSWER_FAULTS))
