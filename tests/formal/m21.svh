// ----------------------------------------------------------------------
// m21.svh
// Write clock gate with scan enable held high
// ----------------------------------------------------------------------

// Every output and every state bit but the write gate's latch is equal
// in every step, from the same first state. No input is constrained.
