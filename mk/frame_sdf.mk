# ----------------------------------------------------------------------
# frame_sdf.mk
# Frame start of the routed netlist with SDF at SS and FF
# ----------------------------------------------------------------------

FRAME_RESULTS = $(FIX_RESULTS)
FRAME_DB     ?= $(FRAME_RESULTS)/6_final.odb
FRAME_DIR    ?= build/frame_sdf

.PHONY: frame-start-sdf

# Each corner is one Icarus process on one thread, so both run side by
# side. The target fails if either does.
frame-start-sdf:
	@mkdir -p $(FRAME_DIR); \
	pids=""; \
	for corner in SS FF; do \
	  scripts/frame_start_sdf.sh $$corner $(FRAME_DB) $(FRAME_DIR)/$$corner > $(FRAME_DIR)/$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do echo "$$corner:"; cat $(FRAME_DIR)/$$corner.log; done; \
	exit $$status
