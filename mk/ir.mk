# ----------------------------------------------------------------------
# ir.mk
# Static IR drop of the placed grid and drop maps
# ----------------------------------------------------------------------

IR_DB      ?= $(FLOW_WORK)/placed.odb
IR_POWER   ?= $(SIGNOFF_OUT)/ir/VDD.tcl
IR_WORK    ?= build/ir
IR_OUT     ?= $(IR_WORK)/place
IR_TIMEOUT ?= 1800
IR_PYTHON  ?= $(or $(PYTHON_EXE),python3)
IR_RUN     ?= last sign-off run

.PHONY: ir-place ir-place-bad ir-signoff-map

# ----------------------------------------------------------------------
# Estimate on the placed database
# ----------------------------------------------------------------------

# The workload's instance power comes from the last sign-off run, with
# each macro at its gated figure. A session that crashed or timed out
# prints no PASS line for the net, so the target fails.
define ir_session
IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_OUT=$(1) IR_CASE=$(2) \
  timeout $(IR_TIMEOUT) openroad -no_init -no_splash -exit -threads $(FLOW_CORES) scripts/ir_place.tcl \
  > $(1).log 2>&1
endef

ir-place: place
	@mkdir -p $(IR_OUT)
	@$(call ir_session,$(IR_OUT),); \
	  status=$$?; grep "^PASS\|^FAIL\|^total" $(IR_OUT).log; \
	  grep -q "^PASS ir_drop_VDD" $(IR_OUT).log && grep -q "^PASS ir_drop_VSS" $(IR_OUT).log || status=1; \
	  for net in VDD VSS; do \
	    $(IR_PYTHON) scripts/ir_map.py --voltages $(IR_OUT)/$$net.voltage.csv --outlines $(IR_OUT)/outlines.csv \
	      --net $$net --title "$$net drop on the placed grid at gated power" --png $(IR_OUT)/$$net.png || status=1; \
	  done; \
	  exit $$status

# The grid of run input-hold must fail on its drop, not on a broken run
ir-place-bad: place
	@mkdir -p $(IR_WORK)/old_grid
	! $(call ir_session,$(IR_WORK)/old_grid,tests/cases/ir_old_grid.tcl)
	grep -q "^FAIL ir_drop_VDD  [0-9.]* %" $(IR_WORK)/old_grid.log
	@grep "^FAIL" $(IR_WORK)/old_grid.log
	@echo "ir-place-bad: the old grid failed as expected"

# ----------------------------------------------------------------------
# Maps of the last sign-off run
# ----------------------------------------------------------------------

# Macro outlines are taken from the placed estimate, since the floorplan
# fixes them
ir-signoff-map:
	@mkdir -p $(IR_WORK)/signoff
	for net in VDD VSS; do \
	  $(IR_PYTHON) scripts/ir_map.py --voltages $(SIGNOFF_OUT)/ir/$$net.voltage.csv \
	    --outlines $(IR_OUT)/outlines.csv --net $$net --title "$$net drop of the $(IR_RUN)" \
	    --png $(IR_WORK)/signoff/$$net.png || exit 1; \
	done
