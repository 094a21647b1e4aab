# ----------------------------------------------------------------------
# ci.mk
# Continuous-integration target
# ----------------------------------------------------------------------

.PHONY: ci ci-source ci-layout

# Source checks and the layout run go side by side, and the checks on
# the placed database run side by side once placement is done
ci:
	$(MAKE) -j 2 --output-sync=target FLOW_CORES=12 ci-source ci-layout

ci-source: model cases-check xcheck xcheck-fault function

ci-layout:
	$(MAKE) place
	$(MAKE) -j 6 --output-sync=target place-check check-floorplan check-floorplan-bad early
