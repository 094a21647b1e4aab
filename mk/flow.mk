# ----------------------------------------------------------------------
# flow.mk
# Make targets for synthesis, floorplan and placement
# ----------------------------------------------------------------------

FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  ?= $(CURDIR)/build/flow
FLOW_CORES ?= 12

# The platform's list, with DFFHQx4 barred because it has no scan twin.
# It must go on the command line, where the platform cannot overwrite it.
# The HB delay cells stay barred here, since ABC takes them for buffers,
# and are freed only for hold repair after the clock tree.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

# The flow synthesizes the patched copy of the sources (source.mk)
FLOW_RTL = $(addprefix $(SOURCE_DIR)/,$(filter-out rtl/models/%,\
             $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                     || echo design.json)))

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
              NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
export ORFS_MAKE FLOW_WORK

FLOW_SDC         = $(wildcard constraints/bonny_jta.*.sdc)
FLOORPLAN_INPUTS = $(FLOW_SDC) flow/stage.sh flow/layer_rc.tcl flow/constants.tcl flow/regions.tcl flow/pins.tcl \
                   flow/macros.tcl flow/pdn.tcl flow/scan_insert.tcl
PLACE_INPUTS     = $(FLOW_SDC) flow/stage.sh flow/scan_trace.tcl flow/scan_stitch.tcl
CTS_INPUTS       = $(FLOW_SDC) flow/stage.sh flow/clock_tree.tcl flow/cts_repair.tcl
ECO_INPUTS       = $(FLOW_SDC) flow/stage.sh flow/eco.tcl

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route eco final

# The copy's design.json also lists the bench runs, so synthesis is
# stamped with the file list of design.json and the patched files alone
synth: source
	@mkdir -p $(FLOW_WORK)
	flow/stage.sh synth design.json flow/canonicalize.tcl $(FLOW_RTL)

floorplan: synth
	flow/stage.sh floorplan $(FLOORPLAN_INPUTS)

place: floorplan
	flow/stage.sh place $(PLACE_INPUTS)

cts: place
	flow/stage.sh cts $(CTS_INPUTS)

grt: cts
	flow/stage.sh grt flow/stage.sh

route: grt
	flow/stage.sh route flow/stage.sh

# Hold in both modes at every corner and slew, on the routed database
eco: route
	flow/stage.sh eco $(ECO_INPUTS)

final: eco
	flow/stage.sh final flow/stage.sh

# ----------------------------------------------------------------------
# Checks on the placed database
# ----------------------------------------------------------------------

.PHONY: place-check place-check-bad check-floorplan check-floorplan-bad

PLACE_CHECK_MODES = flow func shift

place-check: $(PLACE_CHECK_MODES:%=place-check-%)

# Each mode's SDC is read on the placed database. A name that the SDC
# gives and the netlist lacks shows as "not found" in the log.
place-check-%: place
	@status=0; \
	MODE=$* FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/place_check.tcl \
	  > $(FLOW_WORK)/place_check_$*.log 2>&1 || status=1; \
	grep "^PASS\|^FAIL\|^WAIVE" $(FLOW_WORK)/place_check_$*.log; \
	if grep "not found" $(FLOW_WORK)/place_check_$*.log; then \
	  echo "FAIL sdc_$*     objects not found"; status=1; \
	fi; \
	exit $$status

# An ungated scan flop with its scan input open must fail the shift check
place-check-bad: place
	! MODE=shift PLACE_CHECK_CASE=tests/cases/scan_input_open.tcl FLOW_WORK=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/place_check.tcl \
	  > $(FLOW_WORK)/place_check_bad.log 2>&1
	@grep "^Scan input open\|^FAIL" $(FLOW_WORK)/place_check_bad.log
	@flop=$$(sed -n 's/^Scan input open: //p' $(FLOW_WORK)/place_check_bad.log); \
	  test -n "$$flop" && grep "^FAIL unconstrained" $(FLOW_WORK)/place_check_bad.log | grep -qF "$$flop/SI"
	@echo "place-check-bad: the bad case failed as expected"

check-floorplan: place
	FLOW_WORK=$(FLOW_WORK) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL" $(FLOW_WORK)/check_floorplan.log; exit $$status

# A pin group moved to the wrong edge must fail the floorplan check
check-floorplan-bad: place
	! FLOW_WORK=$(FLOW_WORK) FLOORPLAN_CASE=tests/cases/pins_wrong_edge.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan_bad.log 2>&1
	grep -q "^FAIL pins" $(FLOW_WORK)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the bad case failed as expected"
