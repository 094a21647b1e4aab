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
// step waits. A fetch reads words 0 to 2 and holds the stamp pending until
// its last word has left both fetch stages. A program starts with the
// stamp free, so a new fetch never overlaps the last word of the one
// before.
always_comb begin
  l_fetch_words: assert (initial_step || ((!gold.fetch_active || gold.fetch_word != 2'd3)
                                          && (!gold.fetch1_valid || gold.fetch1_word != 2'd3)
                                          && (!gold.fetch2_valid || gold.fetch2_word != 2'd3)));
  l_fetch_pending: assert (initial_step || !(gold.fetch_active || gold.fetch1_valid || gold.fetch2_valid)
                           || gold.pending[PENDING_STAMP]);
  l_fetch_last: assert (initial_step || ((!(gold.fetch1_valid && gold.fetch1_word == 2'd2) || !gold.fetch_active)
                                         && (!(gold.fetch2_valid && gold.fetch2_word == 2'd2)
                                             || !(gold.fetch_active || gold.fetch1_valid))));
  l_start_stamp: assert (initial_step || !(!gold.running || gold.pc == 7'd0 || gold.pc == 7'd75 || gold.pc == 7'd87)
                         || !gold.pending[PENDING_STAMP]);
  l_update_fetch_idle: assert (initial_step || !(gold.running && gold.update_active && gold.pc >= 7'd4)
                               || !(gold.fetch_active || gold.fetch1_valid || gold.fetch2_valid));
end

// Time results go to the time registers only (elapsed, offset, frame
// time, read time, limit and margin)
always_comb begin
  l_time_tags: assert (initial_step || ((!gold.time_valid0 || gold.time_dst0 == 5'd20 || (gold.time_dst0 >= 5'd25 && gold.time_dst0 <= 5'd29))
                                        && (!gold.time_valid1 || gold.time_dst1 == 5'd20 || (gold.time_dst1 >= 5'd25 && gold.time_dst1 <= 5'd29))));
end

// MAC stages from the youngest to the result
logic [6:0] stage_valid;
logic [6:0] stage_ppp;
logic [6:0] stage_stamp;

assign stage_valid = {gold.u_mac32.out_valid, gold.u_mac32.valid5, gold.u_mac32.valid4,
                      gold.u_mac32.valid3, gold.u_mac32.valid2, gold.u_mac32.valid1,
                      gold.u_mac32.valid0};
assign stage_ppp   = stage_valid & {gold.u_mac32.out_tag == 5'(PENDING_PPP), gold.u_mac32.tag5 == 5'(PENDING_PPP),
                                    gold.u_mac32.tag4 == 5'(PENDING_PPP), gold.u_mac32.tag3 == 5'(PENDING_PPP),
                                    gold.u_mac32.tag2 == 5'(PENDING_PPP), gold.u_mac32.tag1 == 5'(PENDING_PPP),
                                    gold.u_mac32.tag0 == 5'(PENDING_PPP)};

assign stage_stamp = {gold.u_mac32.out_tag == 5'(PENDING_STAMP), gold.u_mac32.tag5 == 5'(PENDING_STAMP),
                      gold.u_mac32.tag4 == 5'(PENDING_STAMP), gold.u_mac32.tag3 == 5'(PENDING_STAMP),
                      gold.u_mac32.tag2 == 5'(PENDING_STAMP), gold.u_mac32.tag1 == 5'(PENDING_STAMP),
                      gold.u_mac32.tag0 == 5'(PENDING_STAMP)};

// The gated stages move whenever they hold an operation, and no
// operation carries the stamp's tag, whose pending bit a fetch holds
always_comb begin
  l_pipe_enable: assert (initial_step || gold.u_mac32.pipe_enable == |stage_valid[5:0]);
  l_mac_tags: assert (initial_step || (stage_valid & stage_stamp) == '0);
end

// A Ppp operation is issued at addresses 12, 30, 45 and 63 of an update
// only, one at a time, and keeps its pending bit until its result. The
// fenced write-back at address 69 drains it before the update ends.
logic decouple_waits;

assign decouple_waits = gold.running && gold.update_active && gold.pc == 7'd13;

always_comb begin
  l_ppp_in_flight: assert (initial_step || stage_ppp == '0 || gold.pending[PENDING_PPP]);
  l_ppp_once: assert (initial_step || (stage_ppp & (stage_ppp - 7'd1)) == '0);
  l_ppp_in_update: assert (initial_step || stage_ppp == '0
                           || (gold.running && gold.update_active && gold.pc >= 7'd13 && gold.pc <= 7'd69));
  l_write_back_idle: assert (initial_step || !(gold.running && gold.update_active && gold.pc >= 7'd70 && gold.pc <= 7'd72)
                             || gold.pending == '0);
end

// The last MAC result, as far as it was Ppp's. Both flags took that
// result's clamp, and no later result has changed the mutant's flag.
logic ppp_last = 1'b0;

always_ff @(posedge clk) begin
  if (gold.mac_valid)
    ppp_last <= gold.mac_tag == 5'(PENDING_PPP);
end

always_comb begin
  l_ppp_last: assert (!ppp_last || gold.ppp_clamped == mutant.ppp_clamped);
end

// While the decouple step waits, the Ppp operation is the youngest in the
// MAC, and once its result is in the MAC is empty
always_comb begin
  l_ppp_youngest: assert (initial_step || !decouple_waits
                          || ((!stage_ppp[1] || stage_valid[0] == 1'b0)
                              && (!stage_ppp[2] || stage_valid[1:0] == '0)
                              && (!stage_ppp[3] || stage_valid[2:0] == '0)
                              && (!stage_ppp[4] || stage_valid[3:0] == '0)
                              && (!stage_ppp[5] || stage_valid[4:0] == '0)
                              && (!stage_ppp[6] || stage_valid[5:0] == '0)));
  l_decouple_ready: assert (initial_step || !decouple_waits || gold.pending[PENDING_PPP]
                            || (ppp_last && stage_valid == '0));
end
