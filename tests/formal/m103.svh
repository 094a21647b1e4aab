// ----------------------------------------------------------------------
// m103.svh
// Covariance fetch flag stuck at one
// ----------------------------------------------------------------------

// A state-only fetch also loads the six covariance registers, and the
// MAC operand and pipeline registers may then carry those values in
// cycles without a valid operation. Every output is equal in every cycle.

// Pending bits of the covariance registers and the stamp
localparam int PENDING_PPP   = 3;
localparam int PENDING_PPF   = 4;
localparam int PENDING_PFF   = 5;
localparam int PENDING_PTT   = 6;
localparam int PENDING_PPT   = 7;
localparam int PENDING_PFT   = 8;
localparam int PENDING_STAMP = 24;

// Covariance registers are read only by an update or a snapshot, after
// their own fetch at program address 0 or 87
logic covariance_live;

assign covariance_live = gold.running && !gold.predict_active && gold.pc != 7'd0 && gold.pc != 7'd87;

always_comb begin
  l_ppp: assert (!covariance_live || gold.pending[PENDING_PPP] || gold.ppp == mutant.ppp);
  l_ppf: assert (!covariance_live || gold.pending[PENDING_PPF] || gold.ppf == mutant.ppf);
  l_pff: assert (!covariance_live || gold.pending[PENDING_PFF] || gold.pff == mutant.pff);
  l_ptt: assert (!covariance_live || gold.pending[PENDING_PTT] || gold.ptt == mutant.ptt);
  l_ppt: assert (!covariance_live || gold.pending[PENDING_PPT] || gold.ppt == mutant.ppt);
  l_pft: assert (!covariance_live || gold.pending[PENDING_PFT] || gold.pft == mutant.pft);
end

// A fetch holds the stamp pending until its last word, and an update or a
// snapshot fetches every word with its covariance. Both hold from the
// first clock edge of the reset on, since the first step has any state.
always_comb begin
  l_fetch_pending: assert (initial_step || !gold.fetch_active || gold.pending[PENDING_STAMP]);
  l_fetch_covariance: assert (initial_step || !(gold.fetch_active && (gold.update_active || gold.snapshot_active)) || gold.fetch_covariance);
  l_fetch2_covariance: assert (!(gold.fetch2_valid && (gold.update_active || gold.snapshot_active)) || gold.fetch2_covariance == mutant.fetch2_covariance);
end

// Each program runs in its own range of program addresses, so a fetch in
// a running program other than the prediction is a full fetch
always_comb begin
  l_program: assert (initial_step || (gold.running ?
    (gold.pc <= 7'd88 && gold.update_active == (gold.pc <= 7'd74)
     && gold.predict_active == (gold.pc >= 7'd75 && gold.pc <= 7'd86)
     && gold.snapshot_active == (gold.pc >= 7'd87)) :
    !(gold.update_active || gold.predict_active || gold.snapshot_active)));
end

// The MAC result is equal whenever it is valid
always_comb begin
  l_mac_result: assert (!gold.mac_valid || (gold.mac_result == mutant.mac_result && gold.mac_clamped == mutant.mac_clamped));
end
