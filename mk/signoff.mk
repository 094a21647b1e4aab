# ----------------------------------------------------------------------
# signoff.mk
# Full rebuild to GDS, sign-off and own checks
# ----------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff

.PHONY: layout signoff signoff-run signoff-own

layout: fix-final

# The command's verdict and the project's own checks are both printed
# before the target fails on either. The run writes its main figures to
# runs/signoff.csv (--record), which is committed with the run record.
signoff: fix-final
	@$(MAKE) --no-print-directory -j 2 --keep-going --output-sync=target signoff-run signoff-own

signoff-run: fix-final
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)

# The frame-start sweep takes about an hour on one thread a corner, so it
# runs beside the other checks
SIGNOFF_OWN_CHECKS = reports reports-bad scan-shift scan-shift-bad xcheck xcheck-fault handoff handoff-bad \
                     alias-sdf alias-sdf-bad

signoff-own: fix-final
	@$(MAKE) --no-print-directory frame-start-sdf > build/frame-start-sdf.log 2>&1 & \
	sweep=$$!; \
	status=0; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target > build/$$target.log 2>&1 \
	    && echo "PASS  $$target" || { echo "FAIL  $$target (build/$$target.log)"; status=1; }; \
	done; \
	wait $$sweep && echo "PASS  frame-start-sdf" || { echo "FAIL  frame-start-sdf (build/frame-start-sdf.log)"; status=1; }; \
	exit $$status
