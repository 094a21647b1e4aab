# ----------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the routed netlist
# ----------------------------------------------------------------------

SCAN_DB     ?= $(FIX_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(BASE_RESULTS)/scan_chains.txt
SCAN_OUT    ?= build/scan

.PHONY: scan-shift scan-shift-bad

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_OUT)/shift

# Chain 7 stitched past one flop must fail, and no other chain may
scan-shift-bad:
	! SCAN_CASE=tests/cases/scan_skip_flop.tcl \
	  scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_OUT)/skip_flop
	grep -q "^chain  7  FAIL" $(SCAN_OUT)/skip_flop/scan_shift.log
	test $$(grep -c "^chain .* FAIL" $(SCAN_OUT)/skip_flop/scan_shift.log) -eq 1
	@echo "scan-shift-bad: the broken chain failed as expected"
