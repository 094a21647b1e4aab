# ----------------------------------------------------------------------
# mutants.tcl
# Mutant edits, free state and proof settings
# ----------------------------------------------------------------------
#
# Each edit is {file line text replacement}. The state listed as free is
# equal in the first step only, and property holds what replaces its
# equality. Depth is the k of the induction and the base-case depth, in
# solver steps, two or more of which make one clock cycle.

set mutants [dict create]

# ----------------------------------------------------------------------
# Survivors of the sign-off draw
# ----------------------------------------------------------------------

dict set mutants 21 {
  top       sram_dp_128x64
  edits     {
    {rtl/clock_gate.sv     16 {.SE   (scan_en),} {.SE   (1'b1),}}
    {rtl/sram_dp_128x64.sv 22 {clock_gate u_write_clock_gate (} {clock_gate_mutant u_write_clock_gate (}}
  }
  free      {u_write_clock_gate.u_icg.enable_latch}
  property  m21.svh
  depth     4
  bmc_depth 16
  timeout   600
}

# ----------------------------------------------------------------------
# Mutants that each flow must refute
# ----------------------------------------------------------------------

dict set mutants write_gate_closed {
  top       sram_dp_128x64
  edits     {
    {rtl/clock_gate.sv     15 {.ENA  (enable),} {.ENA  (1'b0),}}
    {rtl/sram_dp_128x64.sv 22 {clock_gate u_write_clock_gate (} {clock_gate_mutant u_write_clock_gate (}}
  }
  free      {u_write_clock_gate.u_icg.enable_latch}
  property  m21.svh
  depth     4
  bmc_depth 16
  timeout   600
}

set groups [dict create \
  survivors {21} \
  bad       {write_gate_closed}]
