# ----------------------------------------------------------------------
# alias_sdf.mk
# ERRORS_RC clear edge of the ECO netlist with SDF
# ----------------------------------------------------------------------

ALIAS_DB      ?= $(FIX_RESULTS)/6_final.odb
ALIAS_DIR     ?= build/alias_sdf
ALIAS_CORNERS ?= SS FF

.PHONY: alias-sdf alias-sdf-bad

# Each corner is one Icarus process on one thread, so corners run side by
# side. The target fails if any does.
alias-sdf:
	@mkdir -p $(ALIAS_DIR); \
	pids=""; \
	for corner in $(ALIAS_CORNERS); do \
	  scripts/alias_sdf.sh $$corner $(ALIAS_DB) $(ALIAS_DIR)/$$corner > $(ALIAS_DIR)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(ALIAS_CORNERS); do echo "$$corner:"; cat $(ALIAS_DIR)/$$corner.log; done; \
	exit $$status

# With 1.2 ns more on the toggle path the toggle reaches the synchroniser
# after C2 at some phases, so the clear moves to C6 there. The check must
# fail on those phases, and on nothing before the simulation.
alias-sdf-bad:
	@mkdir -p $(ALIAS_DIR); \
	! scripts/alias_sdf.sh --toggle-delay 1.2 SS $(ALIAS_DB) $(ALIAS_DIR)/bad > $(ALIAS_DIR)/bad.log 2>&1; \
	status=$$?; \
	cat $(ALIAS_DIR)/bad.log; \
	[ $$status -eq 0 ] || { echo "alias-sdf-bad: the check passed with the added delay"; exit 1; }; \
	grep -q "^phase [0-9]* ps: clear \(at C6\|after C6\).* FAIL$$" $(ALIAS_DIR)/bad.log \
	  || { echo "alias-sdf-bad: no phase failed on a clear after C5"; exit 1; }; \
	echo "alias-sdf-bad: the delayed toggle failed as expected"
