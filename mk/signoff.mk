# ----------------------------------------------------------------------
# signoff.mk
# Full rebuild to GDS, sign-off and own checks
# ----------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff

.PHONY: layout signoff signoff-own

layout: final

# The command's verdict and the project's own checks are both printed
# before the target fails on either
# The run writes its main figures to runs/signoff.csv (--record), which
# is committed with the run record.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_CORES) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-own:
	@status=0; \
	for target in reports reports-bad scan-shift scan-shift-bad xcheck xcheck-fault handoff handoff-bad; do \
	  $(MAKE) --no-print-directory $$target > build/$$target.log 2>&1 \
	    && echo "PASS  $$target" || { echo "FAIL  $$target (build/$$target.log)"; status=1; }; \
	done; \
	exit $$status
