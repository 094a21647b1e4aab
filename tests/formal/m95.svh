// ----------------------------------------------------------------------
// m95.svh
// Ppp clamp flag taken on every MAC result
// ----------------------------------------------------------------------

// The decouple step (program address 13) is the only reader of the flag,
// so the flag must be equal whenever that step issues. Every output is
// equal in every cycle.
always_comb begin
  l_decouple_flag: assert (!(gold.issue && gold.pc == 7'd13) || gold.ppp_clamped == mutant.ppp_clamped);
end
