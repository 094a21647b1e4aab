# ----------------------------------------------------------------------
# mutants.tcl
# Mutant edits, free state and proof settings
# ----------------------------------------------------------------------
#
# Each edit is {file line text replacement}. The state listed as free is
# equal in the first step only, and property holds what replaces its
# equality. A partial miter leaves out inputs that the claim rests on, so
# its counterexample leaves the claim undecided. A reset input listed is
# held asserted in the first step, for claims that hold from a reset.
# Depth is the k of the induction and bmc_depth the depth of the search
# for a counterexample, both in solver steps. With clocks multi every
# clock is a free input and a cycle takes two or more steps. With clocks
# single the module has one clock, its gated flops take the gate as an
# enable, and a step is one cycle. A cut lists instances, by module, that
# are taken out of both copies, with their outputs free and equal and their
# inputs asserted equal. Like a partial miter, a cut miter's counterexample
# leaves the claim undecided.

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
  clocks    multi
  depth     4
  bmc_depth 8
  timeout   600
}

# pred_valid has no reader inside precomp, so the datapath is cut
dict set mutants 90 {
  top       precomp
  edits     {
    {rtl/precomp.sv 196 {if (!core_rst_n)} {if (!1'b1)}}
  }
  free      {pred_valid}
  property  m90.svh
  cut       {
    delay_line {g_chain[0].u_delay_line g_chain[1].u_delay_line g_chain[2].u_delay_line g_chain[3].u_delay_line}
    rotator    {g_rotator[0].u_rotator g_rotator[1].u_rotator g_rotator[2].u_rotator g_rotator[3].u_rotator}
    nco        {u_nco}
  }
  clocks    multi
  depth     6
  bmc_depth 8
  timeout   1200
}

# The flag reaches the macros' write data only through ppf, ppt and pft,
# which the miter asserts equal in every cycle, so both macros are cut
dict set mutants 95 {
  top       peer_tracker
  edits     {
    {rtl/peer_tracker.sv 1070 {if (mac_valid && mac_tag == REG_PPP)} {if (mac_valid && 1'b1)}}
  }
  free      {ppp_clamped}
  property  m95.svh
  reset     core_rst_n
  cut       {
    sram_2p_64x64 {u_state_ram u_cov_ram}
  }
  clocks    single
  depth     2
  bmc_depth 8
  timeout   1200
}

# The flag reaches the macros' write data only through cov_wr_data, which
# the miter asserts equal in every cycle, so both macros are cut
dict set mutants 103 {
  top       peer_tracker
  edits     {
    {rtl/peer_tracker.sv 959 {fetch2_covariance <= fetch1_covariance;} {fetch2_covariance <= 1'b1;}}
  }
  free      {
    fetch2_covariance ppp ppf pff ptt ppt pft
    u_mac32.b0 u_mac32.x0 u_mac32.sum2 u_mac32.carry2
    u_mac32.rows1[0] u_mac32.rows1[1] u_mac32.rows1[2] u_mac32.rows1[3] u_mac32.rows1[4] u_mac32.rows1[5]
    u_mac32.low3 u_mac32.low_carry3 u_mac32.sum_high3 u_mac32.carry_high3
    u_mac32.total4 u_mac32.shifted5 u_mac32.out_result u_mac32.out_clamped
  }
  property  m103.svh
  reset     core_rst_n
  cut       {
    sram_2p_64x64 {u_state_ram u_cov_ram}
  }
  clocks    single
  depth     2
  bmc_depth 8
  timeout   1200
}

# The claim needs the APB side, which this miter leaves out
dict set mutants 101 {
  top       peer_tracker
  edits     {
    {rtl/peer_tracker.sv 1127 {core_rst_n && !sign_pending} {1'b1}}
  }
  free      {sign_wr_ready}
  property  m101.svh
  reset     core_rst_n
  clocks    single
  depth     12
  bmc_depth 12
  timeout   1200
  partial   1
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
  property  outputs.svh
  clocks    multi
  depth     4
  bmc_depth 8
  timeout   600
}

dict set mutants 91 {
  top       precomp
  edits     {
    {rtl/precomp.sv 484 {if (setup_step[2]) begin} {if (!setup_step[2]) begin}}
  }
  free      {}
  property  outputs.svh
  clocks    multi
  depth     6
  bmc_depth 16
  timeout   1200
}

# Frame control leaves IDLE with no start taken, which raises pred_valid
# at the first clk edge out of reset
dict set mutants request_without_start {
  top       precomp
  edits     {
    {rtl/precomp.sv 116 {if (start_taken)} {if (!start_taken)}}
  }
  free      {}
  property  outputs.svh
  clocks    multi
  depth     6
  bmc_depth 16
  timeout   1200
}

dict set mutants sign_ready_early {
  top       peer_tracker
  edits     {
    {rtl/peer_tracker.sv 1127 {core_rst_n && !sign_pending} {core_rst_n}}
  }
  free      {}
  property  outputs.svh
  reset     core_rst_n
  clocks    single
  depth     12
  bmc_depth 12
  timeout   1200
}

set groups [dict create \
  survivors {21 90 95 101 103} \
  bad       {write_gate_closed 91 request_without_start sign_ready_early}]
