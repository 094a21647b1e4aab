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

// A fetch holds the stamp pending until its last word has left both
// fetch stages, and an update or a snapshot fetches every word with its
// covariance. Both hold from the
// first clock edge of the reset on, since the first step has any state.
always_comb begin
  l_fetch_pending: assert (initial_step || !(gold.fetch_active || gold.fetch1_valid || gold.fetch2_valid)
                           || gold.pending[PENDING_STAMP]);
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

// A fetch reads words 0 to 2, none is in flight while idle or in an
// update past the stamp subtraction (address 3), and the fetch stages of
// an update or a snapshot carry the covariance flag. A program starts
// with the stamp free, so a new fetch never overlaps the last word of the
// one before.
always_comb begin
  l_fetch_words: assert (initial_step || ((!gold.fetch_active || gold.fetch_word != 2'd3)
                                          && (!gold.fetch1_valid || gold.fetch1_word != 2'd3)
                                          && (!gold.fetch2_valid || gold.fetch2_word != 2'd3)));
  l_idle_fetch: assert (initial_step || gold.running || !gold.fetch_active);
  l_fetch_last: assert (initial_step || ((!(gold.fetch1_valid && gold.fetch1_word == 2'd2) || !gold.fetch_active)
                                         && (!(gold.fetch2_valid && gold.fetch2_word == 2'd2)
                                             || !(gold.fetch_active || gold.fetch1_valid))));
  l_start_stamp: assert (initial_step || !(!gold.running || gold.pc == 7'd0 || gold.pc == 7'd75 || gold.pc == 7'd87)
                         || !gold.pending[PENDING_STAMP]);
  l_update_fetch_idle: assert (initial_step || !(gold.running && gold.update_active && gold.pc >= 7'd4)
                               || !(gold.fetch_active || gold.fetch1_valid || gold.fetch2_valid));
  l_fetch1_covariance: assert (initial_step || !(gold.fetch1_valid && (gold.update_active || gold.snapshot_active))
                               || gold.fetch1_covariance);
end

// Time results go to the time registers only (elapsed, offset, frame
// time, read time, limit and margin)
always_comb begin
  l_time_tags: assert (initial_step || ((!gold.time_valid0 || gold.time_dst0 == 5'd20 || (gold.time_dst0 >= 5'd25 && gold.time_dst0 <= 5'd29))
                                        && (!gold.time_valid1 || gold.time_dst1 == 5'd20 || (gold.time_dst1 >= 5'd25 && gold.time_dst1 <= 5'd29))));
end

// Nothing is pending between the fenced first write and the end of an
// update, so the write data come from live covariance registers
always_comb begin
  l_write_back_idle: assert (initial_step || !(gold.running && gold.update_active && gold.pc >= 7'd70 && gold.pc <= 7'd72)
                             || gold.pending == '0);
end

// Each MAC stage holds equal data while it holds an operation, the gated
// stages move whenever they hold one, and no operation carries the
// stamp's tag, whose pending bit a fetch holds
always_comb begin
  l_mac_tags: assert (initial_step || !((gold.u_mac32.valid0 && gold.u_mac32.tag0 == 5'(PENDING_STAMP))
                                        || (gold.u_mac32.valid1 && gold.u_mac32.tag1 == 5'(PENDING_STAMP))
                                        || (gold.u_mac32.valid2 && gold.u_mac32.tag2 == 5'(PENDING_STAMP))
                                        || (gold.u_mac32.valid3 && gold.u_mac32.tag3 == 5'(PENDING_STAMP))
                                        || (gold.u_mac32.valid4 && gold.u_mac32.tag4 == 5'(PENDING_STAMP))
                                        || (gold.u_mac32.valid5 && gold.u_mac32.tag5 == 5'(PENDING_STAMP))
                                        || (gold.u_mac32.out_valid && gold.u_mac32.out_tag == 5'(PENDING_STAMP))));
  l_pipe_enable: assert (initial_step || gold.u_mac32.pipe_enable == (gold.u_mac32.valid0 || gold.u_mac32.valid1
                         || gold.u_mac32.valid2 || gold.u_mac32.valid3 || gold.u_mac32.valid4 || gold.u_mac32.valid5));
  l_stage0: assert (!gold.u_mac32.valid0 || (gold.u_mac32.b0 == mutant.u_mac32.b0 && gold.u_mac32.x0 == mutant.u_mac32.x0));
  l_stage1: assert (!gold.u_mac32.valid1 || gold.u_mac32.rows1 == mutant.u_mac32.rows1);
  l_stage2: assert (!gold.u_mac32.valid2 || (gold.u_mac32.sum2 == mutant.u_mac32.sum2 && gold.u_mac32.carry2 == mutant.u_mac32.carry2));
  l_stage3: assert (!gold.u_mac32.valid3 || (gold.u_mac32.low3 == mutant.u_mac32.low3 && gold.u_mac32.low_carry3 == mutant.u_mac32.low_carry3
                                             && gold.u_mac32.sum_high3 == mutant.u_mac32.sum_high3
                                             && gold.u_mac32.carry_high3 == mutant.u_mac32.carry_high3));
  l_stage4: assert (!gold.u_mac32.valid4 || gold.u_mac32.total4 == mutant.u_mac32.total4);
  l_stage5: assert (!gold.u_mac32.valid5 || gold.u_mac32.shifted5 == mutant.u_mac32.shifted5);
end

// The MAC result is equal whenever it is valid
always_comb begin
  l_mac_result: assert (!gold.mac_valid || (gold.mac_result == mutant.mac_result && gold.mac_clamped == mutant.mac_clamped));
end
