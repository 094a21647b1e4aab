// ----------------------------------------------------------------------
// initial_step.v
// High in the first solver step only
// ----------------------------------------------------------------------

// Read with read_verilog -formal, because read_slang has no $initstate
module formal_initial_step (
  output wire step
);

  assign step = $initstate;

endmodule
