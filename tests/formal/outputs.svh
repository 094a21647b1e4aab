// ----------------------------------------------------------------------
// outputs.svh
// No property beyond equal outputs
// ----------------------------------------------------------------------

// Used for mutants that a flow must refute, where every output is held
// equal in every step.
