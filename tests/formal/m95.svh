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

// Pending bits of Ppp and the stamp
localparam int PENDING_PPP   = 3;
localparam int PENDING_STAMP = 24;

// Each program runs in its own range of program addresses
always_comb begin
  l_program: assert (initial_step || (gold.running ?
    (gold.pc <= 7'd88 && gold.update_active == (gold.pc <= 7'd74)
     && gold.predict_active == (gold.pc >= 7'd75 && gold.pc <= 7'd86)
     && gold.snapshot_active == (gold.pc >= 7'd87)) :
    !(gold.update_active || gold.predict_active || gold.snapshot_active)));
end

// An update has no fetch in flight past the stamp subtraction (address 3),
// so only a MAC result can clear Ppp's pending bit while the decouple
// step waits. A fetch holds the stamp pending until its last word.
always_comb begin
  l_fetch_pending: assert (initial_step || !gold.fetch_active || gold.pending[PENDING_STAMP]);
  l_update_fetch_idle: assert (initial_step || !(gold.running && gold.update_active && gold.pc >= 7'd4)
                               || !(gold.fetch_active || gold.fetch1_valid || gold.fetch2_valid));
end

// A Ppp operation in the MAC keeps its pending bit, so the step at address
// 12 issues with no older Ppp result still to come
logic ppp_in_flight;

assign ppp_in_flight = (gold.u_mac32.valid0 && gold.u_mac32.tag0 == 5'(PENDING_PPP))
                    || (gold.u_mac32.valid1 && gold.u_mac32.tag1 == 5'(PENDING_PPP))
                    || (gold.u_mac32.valid2 && gold.u_mac32.tag2 == 5'(PENDING_PPP))
                    || (gold.u_mac32.valid3 && gold.u_mac32.tag3 == 5'(PENDING_PPP))
                    || (gold.u_mac32.valid4 && gold.u_mac32.tag4 == 5'(PENDING_PPP))
                    || (gold.u_mac32.valid5 && gold.u_mac32.tag5 == 5'(PENDING_PPP))
                    || (gold.u_mac32.out_valid && gold.u_mac32.out_tag == 5'(PENDING_PPP));

always_comb begin
  l_ppp_in_flight: assert (initial_step || !ppp_in_flight || gold.pending[PENDING_PPP]);
end
