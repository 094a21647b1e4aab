# ----------------------------------------------------------------------
# fix.mk
# Electrical and timing repair on the final database
# ----------------------------------------------------------------------

FIX_RESULTS = $(FLOW_WORK)/results/asap7/bonny_jta/fix
BASE_RESULTS = $(FLOW_WORK)/results/asap7/bonny_jta/base
FIX_CORES   = 12

# The repair script of ECO-1's second stage, on the base flow's routed
# database. Margins: setup and hold for the change that routing every net
# again on the same guides brings, slew and capacitance as in ECO-1.
FIX_MAKE = $(ORFS_MAKE) NUM_CORES=$(FIX_CORES) FLOW_VARIANT=fix \
           ECO1_ROUTED=$(FLOW_WORK)/results/asap7/bonny_jta/base ECO1_FIX_SETUP_MARGIN=10 ECO1_FIX_HOLD_MARGIN=10 \
           ECO1_FIX_SLEW_MARGIN=15 ECO1_FIX_CAP_MARGIN=10 ECO1_FIX_DRIVE_CELL=BUFx4f_ASAP7_75t_L

.PHONY: fix fix-final

fix: final
	@mkdir -p $(FIX_RESULTS)
	eco/step.sh fix $(FLOW_WORK)/fix.hash "$(FIX_MAKE)" \
	  "run RUN_SCRIPT=$(CURDIR)/eco/eco1_fix.tcl RUN_LOG_NAME_STEM=5_5_fix do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(FLOW_WORK)/final.hash eco/eco1_fix.tcl eco/eco_setup.tcl eco/step.sh $(FLOW_SDC)

fix-final: fix
	eco/step.sh fix-final $(FLOW_WORK)/fix-final.hash "$(FIX_MAKE)" "do-finish do-gds" \
	  $(FLOW_WORK)/fix.hash eco/step.sh
