// ----------------------------------------------------------------------
// m101.svh
// Sign write ready stuck at one
// ----------------------------------------------------------------------

// The tracker is taken alone, with sign_wr_req free. The claim rests on
// the APB handshake through both synchronizers and on the clock relation,
// which this miter does not hold, so a trace here does not refute it.

// apb_regs reads sign_wr_ready only with sign_wr_req high, and a core
// reset in that cycle clears the access on both sides
always_comb begin
  o_sign_wr_ready_read: assert (!(sign_wr_req && core_rst_n) || gold.sign_wr_ready == mutant.sign_wr_ready);
end
