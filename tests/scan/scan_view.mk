# ------------------------------------------------------------------
# scan_view.mk  Scan chain view check on good and bad inputs
# ------------------------------------------------------------------

SCAN_VIEW_TEST = build/checks/scan_view
SCAN_CHECK     = python3 scripts/scan_chains.py check

.PHONY: scan-view-test

# The check must pass on the view and the netlist it came from, and
# fail with the fault named on two bad inputs derived from them: the
# view with flops 3 and 4 of chain 0 swapped, and the netlist with the
# scan input of flop 2 of chain 1 tied to scan_in[2]. Each bad input
# is compared with its source first, so that an edit which finds
# nothing to change fails the test.
scan-view-test: $(SCAN_VIEW) $(HANDOFF_RESULTS)/6_final.v scripts/scan_chains.py
	mkdir -p $(SCAN_VIEW_TEST)
	$(SCAN_CHECK) $(SCAN_VIEW) $(HANDOFF_RESULTS)/6_final.v $(GATE_LEFS) > $(SCAN_VIEW_TEST)/good.log \
	    || { cat $(SCAN_VIEW_TEST)/good.log; exit 1; }

	awk 'NF == 6 && $$1 == "0" && $$2 == "3" { held = $$0; next } \
	     NF == 6 && $$1 == "0" && $$2 == "4" { $$2 = "3"; print; $$0 = held; $$2 = "4" } { print }' \
	    $(SCAN_VIEW) > $(SCAN_VIEW_TEST)/swapped.txt
	! cmp -s $(SCAN_VIEW) $(SCAN_VIEW_TEST)/swapped.txt
	! $(SCAN_CHECK) $(SCAN_VIEW_TEST)/swapped.txt $(HANDOFF_RESULTS)/6_final.v $(GATE_LEFS) > $(SCAN_VIEW_TEST)/swapped.log
	grep '^FAIL chain 0 position 3: ' $(SCAN_VIEW_TEST)/swapped.log

	flop=$$(awk 'NF == 6 && $$1 == "1" && $$2 == "2" { print $$3 }' $(SCAN_VIEW)); \
	test -n "$$flop" && FLOP="$$flop" awk 'BEGIN { name = "\\" ENVIRON["FLOP"] " " } \
	    index($$0, name) { inside = 1 } \
	    inside && sub(/\.SCD\([^)]*\)/, ".SCD(scan_in[2])") { inside = 0; done++ } { print } \
	    END { exit done != 1 }' $(HANDOFF_RESULTS)/6_final.v > $(SCAN_VIEW_TEST)/rewired.v
	! cmp -s $(HANDOFF_RESULTS)/6_final.v $(SCAN_VIEW_TEST)/rewired.v
	! $(SCAN_CHECK) $(SCAN_VIEW) $(SCAN_VIEW_TEST)/rewired.v $(GATE_LEFS) > $(SCAN_VIEW_TEST)/rewired.log
	grep '^FAIL chain 1 position 2: ' $(SCAN_VIEW_TEST)/rewired.log
	grep '^FAIL chain 2 position 1: ' $(SCAN_VIEW_TEST)/rewired.log
	@echo "PASS scan view test, the check fails on a swapped view and on a rewired netlist"
