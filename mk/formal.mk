# ----------------------------------------------------------------------
# formal.mk
# Miter proofs of surviving mutants
# ----------------------------------------------------------------------

FORMAL_WORK ?= build/formal

.PHONY: mutant-proofs mutant-proofs-bad

# Every survivor must be proved equivalent
mutant-proofs:
	tclsh tests/formal/mutant_proofs.tcl $(FORMAL_WORK)/survivors survivors

# Each flow must refute its known non-equivalent mutant
mutant-proofs-bad:
	tclsh tests/formal/mutant_proofs.tcl $(FORMAL_WORK)/bad bad
