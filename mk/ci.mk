# ----------------------------------------------------------------------
# ci.mk
# Continuous-integration target
# ----------------------------------------------------------------------

.PHONY: ci ci-source ci-layout

# Source checks and the layout run go side by side, and the checks on
# the placed database run side by side once placement is done
ci:
	$(MAKE) source
	$(MAKE) -j 2 --output-sync=target FLOW_CORES=12 ci-source ci-layout

ci-source: model cases-check xcheck xcheck-fault reset-race reset-race-bad function

# The flow's stages run their ORFS steps in order, so they get one job
# slot of their own. With the slots of the -j 2 above, the synthesis
# steps ran side by side once, and 1_synth read a netlist not yet written.
ci-layout:
	$(MAKE) -j1 place
	$(MAKE) -j 6 --output-sync=target place-check place-check-bad check-floorplan check-floorplan-bad early
