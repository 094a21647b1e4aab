# ----------------------------------------------------------------------
# verify.mk
# Model, bench and sign-off check targets
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/bonny_jta.toml
PYTHON         ?= python3

.PHONY: model cases cases-check xcheck xcheck-fault function early

# Reference model
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/generate_cases.py

cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/generate_cases.py --out build/cases-check
	for case in $$(ls build/cases-check); do diff -r -q tests/cases/$$case build/cases-check/$$case || exit 1; done

# Four-state reset check
XCHECK_OUT    ?= build/xcheck
XCHECK_DESIGN ?= $(DESIGN_JSON)
XCHECK_TB     ?= $(SOURCE_DIR)/tb/xcheck_tb.v

xcheck: source
	XCHECK_DESIGN=$(XCHECK_DESIGN) XCHECK_TB=$(XCHECK_TB) scripts/xcheck.sh $(XCHECK_OUT)

# Sign-off groups that need only the sources
function: source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/placed.odb --out build/signoff-early

# The reset check must fail when no reset is applied
xcheck-fault: source
	! XCHECK_DESIGN=$(XCHECK_DESIGN) XCHECK_TB=$(XCHECK_TB) XCHECK_DEFINES=-DSKIP_RESET scripts/xcheck.sh $(XCHECK_OUT)-fault
