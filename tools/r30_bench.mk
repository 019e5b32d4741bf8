# ------------------------------------------------------------------
# r30_bench.mk  Release 3.0 bench checks on bad and older RTL
# ------------------------------------------------------------------

# Needs POPPY, KIT_MODELS and SRAM_MODELS from tools.mk, the tree and
# simulation recipes of eco_bench.mk and the patch names of
# r21_bench.mk.
R30_RTL_PATCH   ?= r30/rtl.patch
R30_BENCH_PATCH ?= r30/bench.patch
R30_BAD_DIR     ?= r30/bad
R30_CHECK_DIR    = build/r30_bench
R30_21_PATCHES   = $(R21_BASE_PATCHES) $(R21_RTL_PATCH) $(R21_BENCH_PATCH)

# Bad patch, run, result and the message that names the check. A run
# marked bench must end in BENCH FAIL. One marked assert fails on the
# RTL's own assertion, which the bench cannot see at the ports. Dots
# stand for spaces and brackets in the messages. A run written RUN@SEED
# starts the block from the random state of that seed, for a fault that
# a four-state start hides.
R30_BAD_RUNS = fault_sync_gated:idle_fault:bench:idle.fault.check,.engine.disabled:.STATUS \
               cmd_rx_engine:idle_fault:bench:disabled.load.check \
               cmd_rx_engine:reset_stop:bench:reset.stop.check \
               root_state:stop_sweep:bench:beat.count..stop.sweep,.POWER.ON.=.0 \
               root_reset0:stop_sweep:bench:beat.count..stop.sweep,.hresetn \
               write_phase_gated:bus_sweep:bench:after.stray.hwdata \
               response_error_gate:bus_sweep:bench:bus.sweep:.hreadyout.low \
               root_open_in_off:gated_states:assert:u_aon.sw_clock_stopped \
               stop_timeout_unconfirmed:down_stop:bench:down.stop.check.*pwr_req.still.1 \
               root_sync_late:power_flip:assert:u_aon.sw_clock_stopped \
               root_reset0:restart_sweep:bench:beat.count..restart.sweep \
               busy_config_hidden:reset_stop:bench:CMD_BUSY.never.read.1 \
               timeout_close_late:down_stop:bench:stream.handshake.changed.between.dsp_clk.edges \
               timeout_close_early:down_stop:bench:stream.handshake.changed.between.dsp_clk.edges \
               reset_flush_off:workload@1:bench:rx_tone.sent.a.beat.with.no.frame.in.flight \
               root_ack_dropped:down_events:bench:down.in.dsp_rst_n.check \
               down_unarmed:down_events:bench:pwr_req.still.1.1.ns.after.pwr_good.fell.in.DOWN
R30_BAD_TESTS = idle_fault reset_stop stop_sweep bus_sweep gated_states down_stop power_flip restart_sweep \
                down_events workload@1
R30_TOP       = sorata_fft

.PHONY: r30-bench-bad r30-bench-21

# Each named run passes on the 3.0 RTL, and each bad patch makes its
# check fail with the expected message
r30-bench-bad:
	$(call eco_bench_tree,$(R30_CHECK_DIR)/good,$(R30_21_PATCHES) $(R30_RTL_PATCH) $(R30_BENCH_PATCH))
	for entry in $(R30_BAD_TESTS); do \
	    IFS=@ read -r run seed <<< "$$entry"; \
	    log=$(R30_CHECK_DIR)/good/$$run$${seed:+_random$$seed}.log; \
	    start=$${seed:+"--two-state=random:$$seed --two-state-module $(R30_TOP)"}; \
	    if $(call eco_bench_sim,$(R30_CHECK_DIR)/good,+test=$$run $$start,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS $$run$${seed:+ from random start $$seed} on the 3.0 RTL"; \
	    else \
	        echo "r30-bench-bad: $$run fails on the 3.0 RTL, see $$log"; exit 1; \
	    fi; \
	done
	rm -rf $(addprefix $(R30_CHECK_DIR)/,$(sort $(foreach entry,$(R30_BAD_RUNS),$(firstword $(subst :, ,$(entry))))))
	status=0; \
	for entry in $(R30_BAD_RUNS); do \
	    IFS=: read -r bad run kind pattern <<< "$$entry"; \
	    IFS=@ read -r run seed <<< "$$run"; \
	    start=$${seed:+"--two-state=random:$$seed --two-state-module $(R30_TOP)"}; \
	    tree=$(R30_CHECK_DIR)/$$bad; \
	    if [ ! -d $$tree ]; then \
	        mkdir -p $$tree && cp -r rtl tb design.json $$tree/ || exit 1; \
	        for file in $(R30_21_PATCHES) $(R30_RTL_PATCH) $(R30_BENCH_PATCH) $(R30_BAD_DIR)/$$bad.patch; do \
	            patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $$tree -i $(abspath .)/$$file \
	                > /dev/null || { echo "r30-bench-bad: $$file does not apply"; exit 1; }; \
	        done; \
	    fi; \
	    log=$$tree/$$run.log; \
	    if $(call eco_bench_sim,$$tree,+test=$$run $$start,$$log); then \
	        echo "FAIL $$bad: $$run passed"; status=1; continue; \
	    fi; \
	    if [ $$kind = bench ] && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "FAIL $$bad: $$run ended without BENCH FAIL"; status=1; continue; \
	    fi; \
	    if ! grep -q "$$pattern" $$log; then \
	        echo "FAIL $$bad: $$run failed, but not on $$pattern"; tail -5 $$log; status=1; continue; \
	    fi; \
	    echo "PASS $$bad fails $$run:"; grep -m1 "$$pattern" $$log; \
	done; \
	exit $$status

# The 3.0 bench on the 2.1 RTL, with the ID of the 2.1 RTL. Every run
# of the design file must pass, the new checks folded into them too. The
# 2.1 RTL drops pwr_req 3 or 4 hclk edges after the data clamps close,
# the release 2.1 column of the interface's power-down table, so the
# power-down time check takes those limits there.
r30-bench-21:
	$(call eco_bench_tree,$(R30_CHECK_DIR)/r21,$(R30_21_PATCHES) $(R30_BENCH_PATCH))
	id=$$(sed -n "s/.*ID_VALUE = \(32'h[0-9A-F_]*\);.*/\1/p" $(R30_CHECK_DIR)/r21/rtl/sfft_ahb_regs.sv); \
	test -n "$$id" || { echo "r30-bench-21: no ID_VALUE in the 2.1 RTL"; exit 1; }; \
	sed -i "s/\(ID_VALUE *= \)32'h[0-9A-F_]*;/\1$$id;/" $(R30_CHECK_DIR)/r21/tb/sfft_tb_pkg.sv; \
	grep -q "ID_VALUE *= $$id;" $(R30_CHECK_DIR)/r21/tb/sfft_tb_pkg.sv || { echo "r30-bench-21: ID not set"; exit 1; }
	sed -i -e 's/\(CLAMP_TO_OFF_EDGES_MIN *= \)[0-9]*;/\13;/' -e 's/\(CLAMP_TO_OFF_EDGES_MAX *= \)[0-9]*;/\14;/' \
	    $(R30_CHECK_DIR)/r21/tb/sfft_tb_pkg.sv
	grep -q 'CLAMP_TO_OFF_EDGES_MIN *= 3;' $(R30_CHECK_DIR)/r21/tb/sfft_tb_pkg.sv && \
	    grep -q 'CLAMP_TO_OFF_EDGES_MAX *= 4;' $(R30_CHECK_DIR)/r21/tb/sfft_tb_pkg.sv || \
	    { echo "r30-bench-21: power-down limits not set"; exit 1; }
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(R30_CHECK_DIR)/r21/design.json > $(R30_CHECK_DIR)/r21/runs.txt
	status=0; index=0; \
	while read -r run; do \
	    index=$$((index + 1)); log=$(R30_CHECK_DIR)/r21/run$$index.log; \
	    if $(call eco_bench_sim,$(R30_CHECK_DIR)/r21,$$run,$$log) && grep -q '^BENCH PASS' $$log; then \
	        echo "PASS $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done < $(R30_CHECK_DIR)/r21/runs.txt; \
	exit $$status
