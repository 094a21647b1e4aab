# ----------------------------------------------------------------------
# eco1.mk
# Change request ECO-1 on the release 1.0 database
# ----------------------------------------------------------------------

ECO1_DIR     = build/eco1
ECO1_SOURCE  = $(ECO1_DIR)/source
ECO1_FLOW    = $(CURDIR)/$(ECO1_DIR)/flow
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/bonny_jta/eco1
# The repair stage on the routed ECO database writes the final results
ECO1_FINAL   = $(FLOW_WORK)/results/asap7/bonny_jta/eco1_fix
ECO1_PATCHES = eco/eco1-rtl.patch $(wildcard eco/eco1-tb.patch)
ECO1_CONFIG  = signoff/bonny_jta-eco1.toml

# The ECO runs at a thread count of its own, so that its results do not
# follow FLOW_CORES
ECO1_CORES   = 8

ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(FLOW_RTL))

# The ECO stages run the ORFS steps as variants beside the base results
ECO1_MAKE = $(ORFS_MAKE) NUM_CORES=$(ECO1_CORES) FLOW_VARIANT=eco1

# Margins of the repair stage: setup as the closure ECO stage's; hold
# and slew for the change that routing every net again brings; the
# buffer that drives the net of a start cell that repair_design sized up
ECO1_FIX_MAKE = $(ORFS_MAKE) NUM_CORES=$(ECO1_CORES) FLOW_VARIANT=eco1_fix \
                ECO1_ROUTED=$(ECO1_RESULTS) ECO1_FIX_SETUP_MARGIN=30 ECO1_FIX_HOLD_MARGIN=10 \
                ECO1_FIX_SLEW_MARGIN=15 ECO1_FIX_CAP_MARGIN=10 ECO1_FIX_DRIVE_CELL=BUFx4f_ASAP7_75t_L

.PHONY: eco1-source eco1-synth eco1-cones eco1-route eco1-fix eco1-final eco1 eco1-signoff eco1-own eco1-function

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The frozen RTL and bench are copied and patched under build/, and a
# copy of design.json names the patched files
eco1-source:
	@rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	@cp -r rtl tb $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	@$(PYTHON) eco/design_json.py design.json $(ECO1_SOURCE) > $(ECO1_DIR)/design.json.new
	@cmp -s $(ECO1_DIR)/design.json.new $(ECO1_DIR)/design.json 2>/dev/null \
	  && rm $(ECO1_DIR)/design.json.new || mv $(ECO1_DIR)/design.json.new $(ECO1_DIR)/design.json
	@echo "eco1-source: $(ECO1_PATCHES) applied in $(ECO1_SOURCE)"

# ----------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------

# The base synthesis with the patched RTL, in a work folder of its own
eco1-synth: eco1-source
	@mkdir -p $(ECO1_FLOW)
	FLOW_WORK=$(ECO1_FLOW) \
	ORFS_MAKE="$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO1_FLOW) NUM_CORES=$(ECO1_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  VERILOG_FILES='$(abspath $(ECO1_RTL))'" \
	  flow/stage.sh synth $(ECO1_DIR)/design.json flow/canonicalize.tcl $(ECO1_RTL)

# ----------------------------------------------------------------------
# Cones and the database change
# ----------------------------------------------------------------------

# The registers whose next state changes and their fan-in cones, from
# the base and patched netlists
eco1-cones: eco1-synth synth
	$(PYTHON) eco/cones.py --base $(FLOW_WORK)/synth.v --patched $(ECO1_FLOW)/synth.v \
	  --out $(ECO1_DIR)/cones.tcl --report $(ECO1_DIR)/cones.txt \
	  --libraries $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The cones go into the final database of release 1.0, followed by the
# flow's own detailed-route and fill steps
eco1-route: eco1-cones final
	@mkdir -p $(ECO1_RESULTS)
	ECO1_CONES=$(CURDIR)/$(ECO1_DIR)/cones.tcl ECO1_BASE=$(FLOW_WORK)/results/asap7/bonny_jta/base \
	  eco/step.sh route $(ECO1_DIR)/route.hash "$(ECO1_MAKE)" \
	  "run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(FLOW_WORK)/final.hash $(ECO1_DIR)/cones.tcl eco/eco1.tcl eco/eco_setup.tcl eco/step.sh $(FLOW_SDC)

# Setup, hold, slew and capacitance repaired on the routed database by
# added buffers, and every signal net routed again on its guides
eco1-fix: eco1-route
	eco/step.sh fix $(ECO1_DIR)/fix.hash "$(ECO1_FIX_MAKE)" \
	  "run RUN_SCRIPT=$(CURDIR)/eco/eco1_fix.tcl RUN_LOG_NAME_STEM=5_5_eco1_fix do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(ECO1_DIR)/route.hash eco/eco1_fix.tcl eco/eco_setup.tcl eco/step.sh $(FLOW_SDC)

eco1-final: eco1-fix
	eco/step.sh final $(ECO1_DIR)/final.hash "$(ECO1_FIX_MAKE)" "do-finish do-gds" \
	  $(ECO1_DIR)/fix.hash eco/step.sh

# ----------------------------------------------------------------------
# Sign-off and own checks of the ECO database
# ----------------------------------------------------------------------

ECO1_SIGNOFF_OUT = $(ECO1_DIR)/signoff

# The own checks of the base, pointed at the ECO database and the
# patched sources. The scan chains are release 1.0's, since the ECO adds
# and moves no register.
ECO1_OWN_VARS = REPORT_DB=$(ECO1_FINAL)/6_final.odb REPORT_SPEF=$(ECO1_FINAL)/6_final.spef \
                REPORT_DIR=$(ECO1_DIR)/reports \
                SCAN_DB=$(ECO1_FINAL)/6_final.odb SCAN_CHAINS=$(FLOW_WORK)/results/asap7/bonny_jta/base/scan_chains.txt \
                SCAN_OUT=$(ECO1_DIR)/scan \
                XCHECK_DESIGN=$(ECO1_DIR)/design.json XCHECK_TB=$(ECO1_SOURCE)/tb/xcheck_tb.v XCHECK_OUT=$(ECO1_DIR)/xcheck \
                HANDOFF_RESULTS=$(ECO1_FINAL) HANDOFF_DIR=$(ECO1_DIR)/handoff \
                HANDOFF_SCAN_CHAINS=$(FLOW_WORK)/results/asap7/bonny_jta/base/scan_chains.txt \
                FRAME_DB=$(ECO1_FINAL)/6_final.odb FRAME_DIR=$(ECO1_DIR)/frame_sdf \
                ALIAS_DB=$(ECO1_FINAL)/6_final.odb ALIAS_DIR=$(ECO1_DIR)/alias_sdf

eco1-signoff: eco1-final
	signoff run $(ECO1_CONFIG) -j $(ECO1_CORES) --record --out $(ECO1_SIGNOFF_OUT)

# The frame-start sweep takes about an hour on one thread a corner, so it
# runs beside the other checks
ECO1_OWN_CHECKS = reports reports-bad scan-shift scan-shift-bad xcheck xcheck-fault handoff handoff-bad \
                  alias-sdf alias-sdf-bad

eco1-own: eco1-final
	@$(MAKE) --no-print-directory frame-start-sdf $(ECO1_OWN_VARS) > $(ECO1_DIR)/frame-start-sdf.log 2>&1 & \
	sweep=$$!; \
	status=0; \
	for target in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(ECO1_OWN_VARS) > $(ECO1_DIR)/$$target.log 2>&1 \
	    && echo "PASS  $$target" || { echo "FAIL  $$target ($(ECO1_DIR)/$$target.log)"; status=1; }; \
	done; \
	wait $$sweep && echo "PASS  frame-start-sdf" || { echo "FAIL  frame-start-sdf ($(ECO1_DIR)/frame-start-sdf.log)"; status=1; }; \
	exit $$status

# The base to its final stage, the ECO, then sign-off beside the own
# checks. Both verdicts are printed before the target fails on either.
eco1: eco1-final
	@$(MAKE) --no-print-directory -j 2 --keep-going --output-sync=target eco1-signoff eco1-own

# Sources only, for CI
eco1-function: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j 6 --out $(ECO1_DIR)/signoff-function
