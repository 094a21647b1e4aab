.. ----------------------------------------------------------------------
.. design_review.rst
.. Findings against the plan and what covers them
.. ----------------------------------------------------------------------

==========================================
Bonny-JTA Design Review Findings
==========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it, and a second set of cases was raised later against the plan and the
requirements. Each finding that held is listed below with its failing case,
severity, fix and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``). Items marked open are also rows of
``signoff/pending``.

1.1 First review
----------------

The first review's findings are listed below.

=====  ====================================  ========  ==========================================  ==============================
ID     Failing case                          Severity  Fix                                         Covered by
=====  ====================================  ========  ==========================================  ==============================
DR-1   A plain sum of tones is the           serious   Phase is summed over first-symbol tones     test=paths (0, 1 and 1.5
       impulse response at lag 0. A path               de-rotated by the symbol 0 slope, in a      samples, 25 kHz), model
       1.5 samples into the window gives               lagging second read (specification 2.4).    self-test accuracy figures
       a phase 180 degrees wrong.
DR-2   Post-FFT tones carry the LTF signs,   serious   A 2,048-bit sign table in the tracker       every case uses a generated
       so sums add as sqrt(2000) and                   macros' spare words negates tones at        sign sequence; test=paths
       follow noise.                                   ingest (specification 2.2).                 must see a wrong estimate in
                                                                                                   case wrong_sign
DR-3   D = 127 and 2,560 samples leave the   serious   tx_last ends the frame, the last word is    test=delays (D = 0, 1, 2, 127,
       last sample stranded in the packing             padded, and D's low bit is a one-sample     128, 129, 254, 255, even and
       register.                                       shift on the read side (4.1, 4.2).          odd N), word by word
DR-4   Stamping with symbol 1's end is       serious   Air times throughout, receive and transmit  test=starts (too close:
       7.7 us late. A read side that starts            latencies in registers, a start toggle      refused; start during an
       on a fill level moves the frame.                ahead of R, refusal when R cannot be met.   update; first word against R)
DR-5   129 bits of peer state do not fit     serious   Three state words a peer, 48-bit stamps,    test=resets (core reset, then
       two words, valid flags in the macro             valid flags in flops cleared by reset,      a start is refused), aged
       survive reset, and a 32-bit time                peers aged at 2^31 cycles.                  leader in test=starts
       base wraps in 4.3 s.
DR-6   A core reset clears the APB           serious   Each of rst_core_n and presetn clears both  test=apb_reset (reset in each
       acknowledge, pready rises and the               halves of the handshake. A core access      cycle of a write and a read,
       write is lost but reported done.                during core reset ends with pslverr.        access after each reset)
DR-7   Root mux and clock gates fall         serious   The budget counts the mux, clock gates sit  trunk and H-tree estimate on
       outside the 230 ps network budget.              in place of the first leaf level, SLVT      the placed design; insertion
                                                       clock cells.                                script per tree and corner
DR-8   With scan_mode free, the flow times   serious   scan_clk is logically exclusive with each   flow timing report after
       every clk_core path against                     functional clock in the flow SDC only.      placement (no path between
       scan_clk and needs 84,000 hold                  Sign-off modes use case analysis.           scan_clk and a functional
       buffers.                                                                                    clock), hold-buffer count
DR-9   Hold buffers on SRAM and N-edge       serious   SRAM clock pins share the leaf buffers of   hold-buffer area script after
       inputs exceed 10% of cell area.                 their input registers, HB delay cells are   clock tree and repair
                                                       allowed for hold.
DR-10  Port registers under the NE tap       serious   The N-band port registers hang on one       sign-off clocks check
       sit 70 ps from the mean arrival.                balanced spine.                             (port_skew) on routed runs
=====  ====================================  ========  ==========================================  ==============================

1.2 Second review
-----------------

The cases of the second review are listed below. Case R2-4 is fixed in the
RTL (sections 1.3 and 1.4), and the runs that cover it pass.

====  ===================================  ========  ==========================================  ==============================
ID    Failing case                         Severity  Fix                                         Covered by
====  ===================================  ========  ==========================================  ==============================
R2-1  The phase sum refers to tone 0, so   serious   Tone 0 is the lowest subcarrier, tone 1024  test=paths (path 1 sample),
      a one-sample timing offset gives a             the carrier, and the de-rotation is         model self-test against the
      phase 180 degrees off at the                   referred to tone 1024 (2.1, 2.4).           carrier phase
      carrier.
R2-2  The PHY cannot know the block's      serious   The time base leaves on tx_time, and every  test=resets (core reset alone,
      time base, and a core reset alone              event is stamped with the value shown in    then a start derived from
      restarts it.                                   its cycle (section 5).                      tx_time is taken)
R2-3  The read side cannot tell a frame's  serious   Bit 48 of each word marks the frame's last  test=delays (back-to-back
      end from a gap, so a following                 word. The reader ends a frame only there    frames), test=backpressure
      frame plays early or a gap ends a              and outputs zeros with dac_valid low in an  (gaps in tx_valid)
      frame.                                         underrun (4.2).
R2-4  The first sample may leave anywhere  serious   The read side starts at a counted clk_tx    test=frame_phase (bench check
      in one clk_tx cycle, two samples,              edge that the core chooses from time        of run release-1.0, passed),
      which defeats the integer-sample               stamps of clk_tx, with a shift of one       SDF sweep at SS and FF on the
      delay.                                         sample (specification 4.3, 5.1).            routed netlists of closure-3
                                                                                                 and release-1.0 (16 of 16
                                                                                                 frames each)
R2-5  Beats of a refused frame block the   serious   The block takes and discards every beat of  test=starts (refused frames
      port or enter the next frame.                  a refused frame through tx_last and takes   followed by a taken one)
                                                     the next start only after it (3.3).
R2-6  Latencies are added to the air       serious   R = T - TX_LATENCY - 200, and the offsets   test=starts and test=delays
      time and the delay bias is never               are predicted to the air time T itself      (PRED_TIME and first-word
      subtracted, so frames leave 800 ns             (3.3).                                      time against R)
      late.
====  ===================================  ========  ==========================================  ==============================

1.3 Review of the corrections
-----------------------------

The corrections made to the plan after the first full pass had an
independent review. The findings are listed below.

=====  ====================================  ========  ==========================================  ==============================
ID     Failing case                          Severity  Fix                                         Covered by
=====  ====================================  ========  ==========================================  ==============================
DC-1   The farthest taps lie about 390 um    serious   The 230 ps budget stands. Each quadrant     make tree-estimate before each
       from the SW pin. A five-level tree              and the spine get a repeated feed of their  attempt, make tree-levels and
       comes to about 325 ps derated, and              own on the shortest route, early quadrants  make reports on the routed run,
       ideally repeated wire alone to                  are padded, bank gates stand in place of    the estimate in the
       about 225 ps, so taking out levels              leaves, and the input delay cells are       physical design notes (11),
       gains little.                                   sized from each input's own hold need       sign-off setup at SS on the
                                                       (physical design notes, 7).                 tone and transmit inputs
DC-2   D = 129 with R 2.2 ns after a clk_tx  serious   The shift is s = (D + r) mod 2 with its     test=frame_phase (clk_tx
       edge: the fraction and the low bit              carry added to the start count. The         phases, 5 ppm either way, odd
       of D each shift one sample, and the             stamped path is bounded both ways with      and even D, both r), SDF sweep
       frame leaves 1.56 to 3.1 ns early.              clock latency and its centre is taken off   at SS and FF
       The stamped bit has only a 1.0 ns               (4.3, 6.3).
       maximum.
DC-3   rst_core_n alone restarts the copy    serious   Either reset clears both counts, the copy   test=reset_start (each reset
       of the count on clk_core while the              leaves reset first, and tx_start_ready      alone at its minimum length,
       clk_tx counter runs on, so every                waits for a new reference (5.1, 6.2).       then a start checked against
       later start names a count 125 us                                                            R)
       off.
DC-4   With each macro gated by its          serious   Stacks from the macro grid's M5 straps to   make ir-place on the placed
       access the block falls to about 91              every crossing M8 strap and an M8 pitch of  grid (ir-place-bad fails on the
       mW, and the present grid still                  5.4 um, sized for the gated power and       old grid), sign-off's ir check
       drops about 4.6%.                               estimated before routing (physical design   on the routed run, drop maps
                                                       notes, 5).                                  before and after in runs/
DC-5   An underrun ends frame 1 after frame  moderate  Counts are compared modulo 256 with a half  test=late_start (an underrun
       2's start count. A read side that               range of 128. A late frame starts at once   across the next frame's start
       waits stalls a counter turn, one                and is counted in TX_ERRORS.LATE (4.3).     count)
       that starts at once plays late with
       no flag.
=====  ====================================  ========  ==========================================  ==============================

1.4 Review of the frame-start change
------------------------------------

The frame-start change of the specification (sections 4.3, 5.1, 6.2 and
6.3) had an independent review before its RTL was written, which read
only the requirements, the specification and a description of the change. The findings are listed below with the section of the
specification that now holds each fix. The runs test=frame_phase,
test=reset_start and test=late_start, and the SDF sweep of the frame start
on the routed netlist, are added to the bench with this change.

=====  ====================================  ========  ==========================================  ==============================
ID     Failing case                          Severity  Fix                                         Covered by
=====  ====================================  ========  ==========================================  ==============================
FS-1   A late-flag request carries a count   moderate  A request is compared once, when it         test=late_start (frame 3 sent
       from a wrapped delta, about 256 ns              arrives. A frame is on time only when it    after its R, frame 2's length
       ahead. If the previous frame ends so            starts from a waiting request with          swept), model self-test
       that the frame starts at that count,            tx_count = K - 3, and a late-flag request
       it is judged on time and not                    never waits (4.3).
       counted.
FS-2   D = 2 with the first beats at R - 25  moderate  The beat deadline of 40 - 3 floor(D/2)      test=late_start (D = 2 and 3,
       cycles: the zero word leaves on                 cycles holds for every D, a frame starts    beats at R - 25 and R - 40, a
       time, but data word 0 is not yet in             only with its first word in the line, and   gap in tx_valid),
       the line, so sample 0 is at least               a frame whose line runs empty is counted    test=backpressure
       3.1 ns late and nothing is counted.             in TX_ERRORS.UNDERRUN (4.2, 4.3).
FS-3   The window of 0 to 250 ps left out    moderate  Window -137.5 to 262.5 ps, derived with 5%  sign-off timing of the two
       OCV. With derates it is about 50 to             OCV from the clk_tx tree of run input-hold  bounds at SS, TT and FF, SDF
       150 ps at SS, about 10 ps above the             and the clk_core tree estimate, with 33.5   sweep at SS and FF
       expected path.                                  ps of margin at the narrowest. The path
                                                       term is 200 ps and the tolerance 1.015 ns
                                                       (4.3, 6.3).
FS-4   The ranges of delta and q held only   minor     Ranges are stated for each send time, q     model self-test (request sent
       for a request sent at R - 32, and q             has 8 bits, and the K of a late request     at R - 32, R - 5 and R + 60)
       had 6 bits while late requests reach            has no meaning (4.3).
       163.
FS-5   The ports did not say when the first  minor     The interface states the first word's       test=frame_phase (both shifts,
       word leaves (R - 1.56 to R + 1.56 ns            window of 2.58 ns, the leading zero         sample 0 found from the data),
       by D and r), both shifts can fit the            samples and PRED_TIME as the due time of    SDF sweep at SS and FF
       tolerance, and no RTL run has the               position 0. The RTL holds no delay for
       path spread.                                    simulation, and the spread is left to the
                                                       timing check and the SDF sweep.
FS-6   Nothing said what a TX_ERRORS read    minor     Two contention rows (interface section 4)   test=reset_start (rst_tx_n in
       meeting a count returns, or that                and the time of each count (4.3).           each cycle after a late first
       rst_tx_n can lose a count in flight.                                                        read), test=late_start
                                                                                                   (TX_ERRORS reads during late
                                                                                                   frames)
FS-7   rst_tx_n during a taken start's       minor     A start taken before rst_tx_n, or in its    test=reset_start (rst_tx_n
       prediction: nothing said whether the            first cycle, is dropped at any stage: PRED  during the prediction, before
       prediction still queues R and writes            written, no zero words, beats discarded,    the request, before K and in
       zero words, which would leave a                 nothing counted (6.2).                      play)
       frame without its end word.
FS-8   clk_tx stops for 20 ns inside a       minor     A stamp gap of 5 cycles makes the           test=late_start (clk_tx
       reference window. E moves by half               reference invalid until a clean window      stopped 20 ns, starts due 60
       the pause, and a start computed from            completes, and a request computed           and 150 cycles later)
       it leaves about 10 ns off with no               meanwhile carries the late flag (5.1).
       count.
=====  ====================================  ========  ==========================================  ==============================

1.5 Review of change request ECO-1
-----------------------------------

Change request ECO-1 (read-and-clear aliases of the error counts, release
1.1) was reviewed twice by reviewers who had no part in it. The first
review read the requirements, the plan of the change and the project as
built, and its findings E1-1 to E1-5 shaped the plan. The second read only
the requirements, the specification text of the change and the planned RTL
patch, and worked each case cycle by cycle in a simulation of the patched
register block. Its findings E1-6 to E1-9 changed the specification text
only. Bench runs are those of the patched bench (``eco/eco1-tb.patch``).

=====  ====================================  ========  ==========================================  ==============================
ID     Failing case                          Severity  Fix                                         Covered by
=====  ====================================  ========  ==========================================  ==============================
E1-1   A read of 0x080 on the release 1.0    serious   The decode is part of the patch, so the     equiv and rtl of
       decode completes in its access                  cones of the request toggle, waiting,       bonny_jta-eco1 on the ECO
       phase with pslverr and nothing is               access_refused, pready and pslverr are      netlist; test=registers (read
       cleared. The decode lives in pclk               copied with the clk_core ones and named in  and write of each alias);
       and drives two ports.                           the ECO's exceptions. The new paths to      sign-off port timing of the
                                                       pready and pslverr meet the 4.0 ns APB      APB outputs on the ECO
                                                       budgets.                                    database
E1-2   The closure ECO stage routes every    serious   ECO-1 destroys the wires of only the nets   ECO run record (nets routed
       signal net again, clock nets                    whose pins change and lets the flow's       again, the router's lines);
       included, so insertion delay, skew              detailed router route them. The clock       make reports and sign-off's
       and the stamped clk_tx window would             figures and the stamped window are          bounds of the stamped path on
       move.                                           measured again on the ECO database.         the ECO database
E1-3   presetn falls after the core has      moderate  The request accepts that a reset which      test=apb_reset (presetn alone
       cleared {REFUSED, SEQUENCE} = {3,               interrupts a read-and-clear may lose that   and rst_core_n alone at 21
       5} and before PRDATA is returned.               interval. The interface states exactly      points of an alias read, each
       Eight events are gone.                          when, for each reset alone (section 2.4).   followed by an alias read in
                                                                                                   the first cycle after it)
E1-4   A driver reads ERRORS = 5, firmware   moderate  ERRORS and TX_ERRORS read the counts        test=registers (60 mixed
       reads ERRORS_RC = 7, the driver                 since the last core reset or alias read,    reads of ERRORS and
       then reads 1 and its difference                 and the interface says that a reader of     ERRORS_RC under events),
       wraps.                                          an alias must be the only reader.           test=late_start (TX_ERRORS
                                                                                                   and TX_ERRORS_RC mixed)
E1-5   0x080 and 0x084 answered with         minor     The interface lists both registers and      test=registers (the register
       pslverr before the change and                   their response before and after, writes     map: every other unlisted
       complete without it after.                      included.                                   address still answers with
                                                                                                   pslverr and prdata 0)
E1-6   presetn during an alias read while    moderate  The interface requires psel low while       test=apb_reset (presetn with
       the master holds psel and penable               presetn is asserted, as APB does, and       psel held high)
       high: the held access phase is                  states the outcome when it is not.
       taken again after the reset, the
       counts are cleared twice, and the
       read completes without an error.
E1-7   presetn asserted between P3 and P4:   minor     The loss window ends at P3, and a read      test=apb_reset (presetn
       pready was set at P3, so the read               whose pready was set completes with its     between P3 and P4)
       completes with the counts, while                counts (interface 2.4, specification 6.2).
       the text said it was abandoned.
E1-8   The toggle path may take up to 1.0    minor     The interface names the clear edge, C4 or   make alias-sdf (ERRORS_RC
       ns, so in silicon the request can               C5 after a late capture, and states the     reads at 40 pclk phases with
       be taken at C2 whenever it arrives              contention row against it.                  an event counted at C3 to C6,
       after C1's capture window, and the                                                          on the ECO netlist with SDF
       clear moves to C5.                                                                          at SS); make alias-sdf-bad
E1-9   paddr[1:0] is not decoded, so a read  minor     The interface says that 0x080 to 0x083      test=registers (reads of
       of 0x082 clears ERRORS, which the               reach ERRORS_RC and 0x084 to 0x087 reach    0x082 and 0x086)
       text did not say.                               TX_ERRORS_RC.
=====  ====================================  ========  ==========================================  ==============================

The second review also worked the cases that hold: events in the cycles
around the clear, a saturated count, back-to-back alias reads, writes to
the aliases, rst_core_n alone in each phase, the crossing of the clear
(only clk_core flops) and the list of registers whose next state changes
(the 101 bits of specification section 9.2, found again by its own
comparison). It could not decide from an unplaced netlist whether the count
registers' new next-state logic meets 1.0 GHz, so the sign-off setup check
on the ECO database covers it.

2 Changes after review
======================

Two changes to the plan were made while the numerics were fixed. The Kalman
gain needs a reciprocal for each scalar update, so a serial divider of 32
cycles sits beside the MAC. The three reciprocals take about 100 cycles of
the 600-cycle bound. The port list gained tx_time for finding R2-2. Neither
change has had a separate review.

3 Layout runs against the review
================================

The findings that need a layout were last judged on run ``closure-9``
(``make signoff`` with the stages through routing from run ``closure-5``,
routed, extracted, sign-off and ``make reports``). The results are listed
below.

=====  ====================================================  ===========
ID     Result                                                Status
=====  ====================================================  ===========
DR-7   clk_core insertion 438.7 ps at SS against 350 ps,     missed
       with a 318.7 ps network maximum against 230 ps
DR-8   no path between scan_clk and a functional clock in    holds
       the flow; hold buffers 5.80% of cell area
DR-9   macro clock pins at the depth of their input          holds, with
       registers; the ECO gives the two tracker RAM gates    two gates
       larger masters, which bring their pins about 5 ps     earlier
       ahead of the latest register; hold buffers 5.80%
       against 10%
DR-10  port registers on the spine; sign-off's clocks        holds
       check passed (39.8 ps at FF against 50 ps), and no
       input path misses setup once the ECO cuts each
       input's delay chain to its hold need; setup at SS
       met with +17.1 ps
DC-1   second tree built on shortest-route feeds and         missed on
       resized at the ends by the ECO: 438.7 ps at SS        insertion
       (468.6 before), skew 73.7 ps (85.3 before); a
       third tree of another kind came out about 100 ps
       later; an estimate from measured stage delays
       gives about 370 ps for the farthest sinks
       (physical design notes, 11)
DC-4   sign-off's static IR drop on the routed grid at the   holds
       workload's power (73.7 mW): 1.15% on VDD and 1.07%
       on VSS against 2%
=====  ====================================================  ===========
