.. ----------------------------------------------------------------------
.. verification.rst
.. Top-level testbench and its runs
.. ----------------------------------------------------------------------

==========================================
Bonny-JTA Verification Plan
==========================================

1 Testbench
===========

The top-level testbench ``bonny_jta_tb`` (``tb/bonny_jta_tb.sv`` with the
package ``tb/bonny_jta_tb_pkg.sv``) holds one instance of ``bonny_jta`` as
``dut`` with its default parameters. It is written from the specification
(Bonny-JTA Joint-Transmission Aligner) and the interface specification
(Bonny-JTA Interface Specification) and is self-checking. Each run is
selected by ``+test=NAME`` with an optional ``+seed=N`` and ends with
``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the first
mismatch and stops. The bench reaches no signal inside the design, uses no
DPI and writes no file.

Expected peer states, predictions and DAC words come from the model cases
in ``tests/cases``, read with ``$readmemh``. Where a run moves a sounding in
time or gives it another peer number, the bench derives the new expectation
from the case. An initialising update depends only on the measurement, the
noise registers and the measurement epoch, so the stamp follows the new
last tone and the rest is kept. For frames of random samples the bench
predicts the NCO step, start phase, delay and frame time from the leader's
checked state with the formulas of the specification (section 3.3) and
rotates every sample with the rotator of section 2.5. This transmit model
agrees word for word with every frame of the workload, delays and starts
cases.

1.1 Clocks and sampling
-----------------------

The clocks are generated as listed below. The clk_core period is taken from
``+period_ns`` when it is given.

========  ==========  ===============  ==================================
Clock     Period      First rise       Notes
========  ==========  ===============  ==================================
clk_core  1.000 ns    1.000 ns         from ``+period_ns``
clk_tx    3.125 ns    0.450 ns         high for 1.562 ns, period and stops
                                       set by the test
pclk      10.0 ns     3.300 ns
scan_clk  10.0 ns     12.700 ns        scan_en at 0, scan_mode at 0 but in
                                       test=registers
========  ==========  ===============  ==================================

The clk_tx edges lie on a grid of the current period from the last
change, so that test=frame_phase can offset clk_tx by a few ppm and step
its phase in reset, and test=late_start can hold it low for 20 ns. Every
change is taken at a rising edge.

Outputs are read 50 ps after each rising edge of their clock and inputs
change 100 ps after it. A transfer is counted at an edge when valid and
ready were both high before it and every reset that reaches the port was
high at it. On the transmit ports rst_tx_n may instead have fallen within
the clk_core cycle before the edge, because the ready outputs fall only at
that edge, and a start taken there is dropped at the frame control
(specification, section 6.2). Reset pins change only at 0.8 and 0.9 of a
nanosecond, away from every edge and sampling point, so that no result
depends on the order of simultaneous events. Minimum-length pulses are
40 ns for rst_core_n and presetn and 12.5 ns for rst_tx_n.

The tasks of the bench are not inlined (``no_inline_task``), which keeps
the Verilator build to about a minute. Verilator does not order the
design's combinational logic after writes made inside such tasks, so
every input except the clocks is copied to ``dut`` by one process, in the
same time step as the task drives it.

1.2 Checks in every run
-----------------------

The monitors below run in every test from the end of the first reset.

================  ==============================================================
Port              Rule checked
================  ==============================================================
tx_time           0 while rst_core_n is low, then counts up by one every cycle
                  from 0, starting within six cycles of the reset's end
tone port         tone_ready is low in the cycle after a taken tone and high in
                  every other cycle outside core reset, its first four cycles
                  after reset and a write to a sign word that the ingest holds
transmit ports    no start while a frame is open, no beat with no open frame,
                  tx_start_ready low while a frame is open, both readies low in
                  core and converter reset, a beat every cycle while a refused
                  or cut frame is discarded, tx_ready low after the prediction
                  only with the delay line within 12 words of full
DAC bus           dac_data 0 while dac_valid is low, dac_valid low in converter
                  reset and from the second clk_tx edge of a core reset, every
                  valid word equal to the next expected word
frame start       an on-time frame's first word within 2.58 ns of R, its sample
                  0 no earlier than 1.015 ns before its due time R + D x
                  1.5625 ns, and no later than 1.015 ns after it when the
                  frame is sure to be on time
late frames       a frame whose first word, taken back by its shift, leaves
                  more than 1.015 ns after R must not be sure to be on time,
                  and follows the previous frame's last word taken from the
                  line by two clk_tx cycles, or later only when its request
                  or beats came later
transmit counts   TX_ERRORS.LATE counts the late frames and TX_ERRORS.UNDERRUN
                  the frames with a gap between two of their words
APB               pready low in presetn, every access completes within 16 pclk
                  cycles, a core register access 3 to 9 cycles after its access
                  phase begins and the ID register within 2, pslverr exactly on
                  unlisted addresses, prdata 0 with pslverr
updates           STATUS.UPDATES counts each completed sounding, LAST_LATENCY is
                  at most 600 and at most the polled latency, the snapshot
                  matches the expected state word for word
predictions       PRED registers after every start (0, 0, 0x100 and R after a
                  refusal), ERRORS.REFUSED counts every refusal
================  ==============================================================

A frame is sure to be on time under the three conditions of the
specification (section 4.3), and when clk_tx has not changed in the
100 ns before R. The bench does not model the clk_tx reference. It reads
the shift s of each frame from its words, since every word is compared
with both stream alignments that D allows until only one fits, and it
judges a frame on time or late from the time of its first word. A late
frame starts at least one clk_tx cycle after the edge of its count, so its
start error is at least 2.1 ns, and the two cases do not overlap. The one
exception is a request that carries the late flag for a stopped clk_tx,
which may leave early. test=late_start marks those frames.

2 Runs
======

The runs are listed below with what each covers. All of them are built
once and run from the project root.

========================  ====================  ==================================================
Plusargs                  Case                  Coverage
========================  ====================  ==================================================
test=workload             workload              four back-to-back soundings with tone_valid held
                                                high, frames of 2,560 samples fed at 640 Msample/s
                                                and 301 samples, every snapshot and DAC word
                                                exact, the three figures
test=paths                paths, saturate,      DR-1, paths 0, 1 and 1.5 samples into the window
                          wrong_sign            at 25 kHz, snapshots exact, then a second
                                                sounding whose prediction saturates Ppp, so
                                                that Ppf and Ppt are cleared, then DR-2, the
                                                estimate with a wrong sign table must differ in
                                                phase, frequency or timing
test=delays               delays                DR-3, back-to-back frames with D of 0, 1, 2, 127,
                                                128, 129, 254 and 255 and even and odd lengths,
                                                word by word, then three frames queued with
                                                D = 0, the second and third due while the first
                                                plays, the first due ten cycles after a 2^16
                                                boundary of the time base, then five pairs of
                                                queued frames whose first is due 27 to 31
                                                cycles after a 2^16 boundary, the second late
test=starts               starts                DR-4 and DR-5, no valid leader, frame time too
                                                close, aged leader, each refused with its beats
                                                discarded, a start during an update, first word
                                                against R, then starts offered 4 cycles before
                                                to 1 cycle after 64-tone boundaries of a
                                                sounding (the ingest's sign fetch), and after a
                                                converter reset two frames due either side of a
                                                2^16 boundary, the second queued behind the
                                                first, then the sign-fetch stall of section 11
test=registers                                  reset values, field widths, read-only and
                                                write-only registers, unlisted addresses,
                                                snapshot of a peer never sounded, back-to-back
                                                and gapped accesses, 300 refused starts with
                                                one-beat frames counted in ERRORS.REFUSED, and
                                                scan_mode high for 16 scan_clk cycles with the
                                                time base counting scan_clk edges, then all
                                                three resets, then the snapshot test of
                                                section 11
test=apb_reset                                  DR-6, rst_core_n, presetn and both swept in 1, 2
                                                and 3 ns steps from 60 ns before to 100 ns after
                                                the setup edge of a write and of a read, access
                                                in the first cycle after each reset
test=resets               workload              each reset alone in mid-traffic with its effects,
seed=1                                          first-cycle transfers after it, DR-5 refusal
                                                after core reset, old leader kept in the macro,
                                                then the seven combinations of the three resets
                                                at minimum length, each twice after random
                                                traffic
test=reset_sweep          workload              rst_tx_n (1 ns steps), rst_core_n and all three
                                                (2 ns steps) from R - 40 ns to R + 8 ns across a
                                                frame start crossing
test=backpressure         workload              random gaps on the tone port with each last tone
seed=1                                          in its own cycle, gapped beats, stray beats with
                                                no frame open, a start held off by an open frame,
                                                APB idle cycles and traffic, sign words rewritten
                                                during soundings, an abandoned sounding, twice,
                                                with seeds 1 and 2
test=frame_phase          workload              R2-4, DC-2 and FS-5, 64 frames swept over the phase
                                                of clk_tx at +3.5 to +5 and -3.5 to -5 ppm, odd and
                                                even D, both values of r, sample 0 of each within
                                                1.015 ns, every bin filled (section 8.1)
test=reset_start          workload              DC-3, FS-6 and FS-7, each reset alone at minimum
                                                length followed by a start checked against R,
                                                resets in each clk_core cycle of a clk_tx
                                                reference, rst_tx_n at points of a taken start,
                                                rst_tx_n around a late first word (section 8.2)
test=late_start           delays                DC-5, FS-1, FS-2 and FS-8, beats at and after
                                                their deadline for D = 0, 1 and 2, requests near
                                                and after their count, late-flag requests across
                                                their wrapped count, an underrun across the next
                                                start count, clk_tx stops, TX_ERRORS read
                                                throughout (section 8.3)
========================  ====================  ==================================================

The twelve runs take 33.7 s together on the sign-off build of commit
3561998 (``rtl_simulation_s``, against the limit of 40 s), of which
test=reset_start takes 7.6 s, test=reset_sweep 6.8 s and test=delays 4.3 s.
The total depends on the load of the machine (section 9).
Building the bench takes about a minute of the sign-off's bench time.

The runs print the figures below. The locked goals read the first three
from the workload run.

=====================  ==========================================================
Figure                 Definition
=====================  ==========================================================
tone_interval_cycles   mean clk_core cycles between taken tones inside each
                       sounding, with tone_valid held high through all four
dac_msps               two samples per DAC word of the 2,560-sample frame fed at
                       640 Msample/s, over the time from its first word to one
                       clk_tx cycle after its last
update_latency_cycles  the larger of LAST_LATENCY and the cycles from the
                       acceptance of symbol 1 tone 2047 to the end of the first
                       STATUS read that shows the update, the maximum over the
                       run, printed by every run that completes a sounding
frame_start_error_ps   the largest error of sample 0 of an on-time frame with no
                       gap before it, printed by every run that times a frame
=====================  ==========================================================

3 Design-review findings
========================

Each finding that a bench can cover is tied to its runs below. The other
findings concern the clock tree, the timing constraints and the layout and
are covered by the flow and sign-off.

========  ===========================================================================
Finding   Bench coverage
========  ===========================================================================
DR-1      test=paths, snapshots exact against the model for the three path delays
DR-2      test=paths (case wrong_sign), and every case loads its own sign table
DR-3      test=delays, all eight delays word by word, test=workload with D = 137
DR-4      test=starts and every frame of every run, frame time against R, refusal
          when R is too close, a start 152 cycles after a last tone
DR-5      test=starts (aged leader, no valid leader), test=resets (core reset, then a
          start is refused and the old leader reads valid 0 with its words kept)
DR-6      test=apb_reset, test=resets
R2-2      test=resets, a start derived from tx_time after the time base restarted
R2-3      test=delays, test=backpressure (underruns inside a frame)
R2-5      test=starts, test=resets (refused frames followed by taken ones)
R2-6      PRED_TIME and the first-word time in every frame
R2-4      test=frame_phase, and sample 0 of every on-time frame of every run
DC-2      test=frame_phase (odd and even D, both r, both signs of the offset)
DC-3      test=reset_start (each reset alone, then a start checked against R)
DC-5      test=late_start (a frame due behind an underrun, counted late with its
          shift kept)
FS-1      test=late_start (frame 3 sent after its R, frame 2 of 55 to 84 words)
FS-2      test=late_start (D = 0, 1 and 2, beats 40, 25, 12 and -20 cycles before R
          and at the deadline, a gap in tx_valid past R), test=backpressure
FS-5      test=frame_phase (both shifts, sample 0 found from the data)
FS-6      test=reset_start (rst_tx_n from 10 ns before to 3 ns after a late first
          word), test=late_start (TX_ERRORS read throughout late frames)
FS-7      test=reset_start (rst_tx_n in the cycle in which a start is taken, in
          the prediction, before the request, before K and in play)
FS-8      test=late_start (clk_tx stopped 20 ns, frames due 60 and 150 cycles
          after the stop)
DR-7..10  not bench items
========  ===========================================================================

4 Reset cases
=============

The reset cases are listed below. Every reset case also runs the port
monitors of section 1.2.

==========================  ==================  ===========================================
Case                        Run                 Checked after the reset
==========================  ==================  ===========================================
presetn alone, 100 ns       test=resets         write abandoned, ID read in the first pclk
                                                cycle, core registers kept, sounding and
                                                frame in flight unchanged
rst_tx_n alone, 30 ns       test=resets         frame cut after 200 words, remaining beats
                                                taken one a cycle, next frame exact, a start
                                                held through the reset taken after it,
                                                sounding in flight unchanged
rst_core_n alone, 100 ns    test=resets         write in flight answered with pslverr,
                                                register reset values, tone, start and APB
                                                write in the first cycle, start refused,
                                                sounding under reset values exact, sign
                                                table kept
each combination at         test=resets         random traffic before, registers, leader
minimum length                                  sounded again after a core reset, a frame
                                                exact
swept over an APB access    test=apb_reset      outcome rules of section 5
swept over a frame start    test=reset_sweep    no stray DAC word, cut frame a prefix of
                                                its words, next frame exact
each alone at minimum       test=reset_start    a start offered from the first cycle after
length, twice                                   the reset, taken within 51 cycles, checked
                                                against R (after a core reset once the
                                                leader is sounded again)
each alone and all three,   test=reset_start    the same, with the reset in each clk_core
0 to 24 ns after edge                           cycle of the tx_parity crossing and the
8k + 1                                          stamps of one reference
rst_tx_n at a taken start   test=reset_start    start dropped: PRED written, beats taken
                                                and discarded, no word after the reset,
                                                ERRORS and TX_ERRORS unchanged
rst_tx_n around a late      test=reset_start    TX_ERRORS.LATE kept when the reset comes
first word                                      more than 1 ns after the word, unchanged
                                                when it comes more than two clk_tx cycles
                                                before, either value between
==========================  ==================  ===========================================

5 APB outcome rules
===================

Under rst_core_n alone, an access must complete at the edge that the
rst_core_n table of the Bonny-JTA Interface Specification, section 2.4,
gives for the edge at which the pclk side first sees the reset (from the
second pclk edge after its assertion until the third after its release).
Seen at P0, it completes at P2 with pslverr and prdata 0, and seen first at
P1, P2 or P3, it completes at P3, P4 or P5 in the same way. Any other
access completes at P4 without pslverr and with the register's data, the
old value if the read came before the reset and the reset value after it.
With both resets, an access whose response was launched before the core
reset began must complete without pslverr, and one whose setup edge lies
before the end of the core reset and whose response comes after its start
must complete with pslverr and prdata 0. An access that begins
after the reset pin rises may complete either way, but pslverr must mean
no effect and a clean completion must mean the write took effect. Under
presetn alone the access is abandoned by the master, and the register holds
either the old or the new value. These rules are checked on R_PHASE. A SIGN
write is outside them, because it may be written into the table while it
completes with pslverr (Bonny-JTA Interface Specification, section 2.4).

6 Open questions and limits
===========================

The specification leaves the first three points below open, and the bench
checks them as loosely as the text allows. The last two are limits of the
bench.

* Whether the four to eight pclk cycles of a core access count from the
  first or the second access-phase edge. The bench accepts 3 to 9.
* How soon the transmit ports are ready after a reset ends. The bench
  offers every transfer in the first cycle and bounds the transmit ports
  only by a time-out.
* Which sign words count as held while the ingest crosses a 64-tone
  boundary. The bench lets a write to the word before the offered tone's
  word, or to either of the two after it, stall the port.
* ERRORS.SEQUENCE, which counts every abandoned sounding once, a restart
  by a new symbol 0 tone 0 included (specification, section 2.1). The bench
  checks only that an abandoned sounding counts at least once.
* The accuracy bounds of DR-1 rest on the model's self-test. The bench
  checks the design's estimate against the model bit for bit.

The bench has these limits. The starts placed around the ingest's sign
fetch and the queued frames placed after a 2^16 boundary are aimed at the
present pipeline timing. A change of that timing moves the meeting point
without failing the runs, so those offsets must be kept in step with the
RTL. ERRORS.REFUSED is taken past 255 but not to its saturation at 0xFFFF,
which would take about 65,535 starts. Only the clk_core tree is checked in
scan mode. The update latency figure is an upper bound
that includes one APB read and the acknowledge synchroniser. Starts near an
update of the leader are accepted with either order, as the specification
allows, so the order itself is not tested. The transmit model in the bench
is checked against the cases but shares their reading of the rotator and
of the odd-delay shift.

The frame-start runs have these limits. The RTL has no delays, so the
stamped path is 0 ps and the bench sees only the grid, resolution and
offset terms of the tolerance. Its worst error, 868 ps, lies near the
877.5 ps that those terms allow with a path of 0 ps, and a design that
used the whole 1.015 ns would pass as well. The spread of the path is left
to the timing check and the SDF sweep (section 8.4). No case gives D = 3,
so the beat deadline of an odd D with a zero word is not timed against
its limit. test=late_start times D = 0, 1 and 2. The shift s and the
count K are not predicted, and a frame near a whole-sample boundary may
take either shift as long as sample 0 meets the tolerance. A late frame
cut by rst_tx_n before the word that shows its shift is not counted by
the bench, so test=reset_start takes TX_ERRORS.LATE from the register
after each reset, once it has checked the value against the rule.

7 Scan shift simulation
=======================

The scan shift check simulates the routed netlist in shift mode and passes
a pseudo-random pattern through all 16 chains at once. ``make scan-shift``
runs it on ``6_final.odb`` of the flow's results, with the chain list
``scan_chains.txt`` that the stitcher writes beside it. ``SCAN_DB`` selects
another database, or a Verilog netlist written from one, and
``SCAN_CHAINS`` another chain list. Logs and the netlist are kept in
``build/scan/shift``.

7.1 Netlist and models
----------------------

OpenROAD writes the logical netlist from the database, so the chains, the
clock trees, the scan-enable buffers and the hold buffers are simulated as
placed. Taps, fillers and decaps have no signal pins and are left out.
Yosys builds a model of every standard cell from the functions and flop
groups of the kit's TT Liberty views. The Liberty view of the ICG has no
function, so the ICG model of ``rtl/models/asap7_cells.sv`` is used instead,
with the macro models from the same folder. Icarus Verilog compiles the
netlist and the testbench ``tb/scan_shift_tb.sv`` without delays.

7.2 Stimulus
------------

The testbench drives the ports of ``bonny_jta`` as listed below.

======================================  =====================================
Port                                    Value
======================================  =====================================
scan_mode, scan_en                      1 throughout
scan_clk                                10.0 ns period, from 40 ns
clk_core, clk_tx, pclk                  0
rst_core_n, rst_tx_n, presetn           0 for the first 20 ns, then 1
scan_in[15:0]                           next pattern bit at each falling edge
other inputs                            0
======================================  =====================================

The pattern comes from a 32-bit xorshift generator with a fixed seed, one
bit for each chain in every cycle. The bench shifts for the length of the
longest chain plus 100 cycles, so every chain is compared over at least
100 cycles.

7.3 Pass criterion
------------------

SDFHx1 has only QN, so a chain of L flops returns at scan_out the bit that
entered L rising edges earlier, inverted when L is odd. The AND2 gates at
both ends of the chain do not invert. From edge L on, scan_out of each
chain is read before every falling edge and compared with that bit. An
unknown value counts as a mismatch. The length of each chain is taken from
the chain list.

The script prints one line for each chain, with its length and either the
number of cycles compared or the first mismatch, and ends with
``SCAN PASS`` or ``SCAN FAIL``. It exits with an error when any chain
fails, when the chain list lacks one of chains 0 to 15 or holds a line
that it cannot read, when a file or tool is missing, when the netlist does
not compile and when the simulation runs past its limit (600 s, set by
``SCAN_TIMEOUT``).

7.4 Broken chain
----------------

``make scan-shift-bad`` runs the same check with
``tests/cases/scan_skip_flop.tcl`` applied to the database before the
netlist is written. The case reconnects the scan input of the 401st flop of
chain 7 to the scan input of the 400th, so the chain is one flop short and
its parity changes. The target passes only when chain 7 fails and every
other chain passes.

7.5 Results
-----------

The check has been run on a placed database of an earlier RTL with the
same scan structure, and on a copy of that database given a clock tree and
9,723 hold buffers, which put a buffer in front of 9,027 of the 11,957 scan
inputs. The results are listed below. The routed database has not yet
been checked.

==============================  =======  ==================  ========
Database                        Cells    Result              Run time
==============================  =======  ==================  ========
placed                          100,686  SCAN PASS           1.9 min
placed, chain 7 broken          100,686  chain 7 FAIL only   1.9 min
clock tree and hold buffers     113,337  SCAN PASS           2.6 min
same, chain 7 broken            113,337  chain 7 FAIL only   2.6 min
==============================  =======  ==================  ========

Most of the run time is the simulation itself. Writing the netlist and
building the cell models take a few seconds and compiling about 20 s.

7.6 Limits
----------

The simulation has no delays, so it shows the connectivity of the chains
and not their timing. Hold and setup of the shift paths, and the skew
between the three trees, are left to static timing in shift mode.

The check sees the order of the flops only through the chain length. Two
flops exchanged along a chain give the same sequence at scan_out and pass.
The first and last flop names and the clock column of the chain list are
not compared with the netlist. All three trees carry scan_clk in shift
mode, so a chain that crosses trees also passes.

Only shifting is simulated. Capture with scan_en at 0, the scan ports'
blocking with scan_mode at 0 and changes of scan_en are not exercised.

8 Frame start
=============

The frame start (specification, sections 4.3, 5.1 and 6.2) is checked by
three bench runs on the RTL and by a simulation of the routed netlist
with SDF delays at SS and FF.

8.1 Phase sweep
---------------

test=frame_phase sounds two leaders from the workload case, peer 10 with
D = 134 and peer 11 with D = 137, and then times 64 frames of 1 to 48
beats. clk_tx is moved by a random part of its period in reset, then runs
at +3.5 to +5 ppm for the first 32 frames and at -3.5 to -5 ppm for the
other 32, from the seed. Each half lasts until clk_tx has moved 0.45 ns
against clk_core, so the 32 frames of a half are about 14 ps apart in the
phase of the clk_tx edges. Frame i of each half is due in sixteenth
i mod 16 of the clk_tx cycle, from the leader with D mod 2 = i / 16, and
every frame is sure to be on time. The run counts the frames in the bins
below and fails when one is empty or when any frame is not on time.

===========================================  =====  ======================
Bin                                          Bins   Frames in each (seed 1)
===========================================  =====  ======================
sixteenth of the clk_tx cycle that holds R   16     4
D mod 2 and the whole sample r nearest R     4      16
position of the clk_tx edges in the eighth   8      6 to 10
of a clk_core cycle, in steps of 15.625 ps
===========================================  =====  ======================

With seed 1 all 64 frames are on time, and sample 0 lies from -674 to
+868 ps of its due time. The worst error in each sixteenth runs from
120 ps to 868 ps, largest where R lies near a whole-sample boundary.

8.2 Resets before a start
-------------------------

test=reset_start checks the cases below in that order, after sounding the
workload leader (D = 137).

========================================  ========  ==================================================
Case                                      Episodes  Checked
========================================  ========  ==================================================
rst_tx_n, rst_core_n and presetn alone    6         start from the first cycle after the reset, taken
at a random point                                   within 51 cycles, frame against R (DC-3)
rst_tx_n, rst_core_n and all three,       75        the same, with the reset in each clk_core cycle of
0 to 24 ns after edge 8k + 1                        the eight edges of one reference
rst_tx_n in the cycle in which a start    22        start dropped, PRED as usual, beats taken and
is taken, 1 to 200 cycles after it, and             discarded, no word after the reset, ERRORS and
100 cycles before R to 4 cycles after               TX_ERRORS unchanged (FS-7)
rst_tx_n from 10 ns before to 3 ns        14        TX_ERRORS.LATE by the rule of the interface
after the first word of a late frame                specification (section 4), frame cut (FS-6)
========================================  ========  ==================================================

In the last case the count was kept for every reset from 2.55 ns before
the late word on. Resets from 5.9 to 3.7 ns before the word lost it, which
the interface specification allows within two clk_tx cycles of the word,
and earlier resets came before the frame started.

8.3 Late starts
---------------

test=late_start plays the first three soundings of the delays case, which
give the leader D = 0, 1 and 2, and places frames while the next sounding
runs, so that the leader does not change under them. The cases are
listed below.

==========================================  ======================================================
Case                                        Result (seed 1)
==========================================  ======================================================
D = 0, 1 and 2, first two beats taken at    on time at the deadline and at 40 and 25 cycles, late
the deadline and 40, 25, 12 and -20         at 12 and -20 cycles with D = 0 and 1, on time with an
cycles before R (FS-2)                      underrun at 12 and -20 cycles with D = 2
a gap in tx_valid after beat 2 that lasts   on time, counted in TX_ERRORS.UNDERRUN
past R, D = 2
frame F due 4 to 64 cycles after a one-     late up to 20 cycles, on time from 24 cycles, each late
beat frame P                                frame two clk_tx cycles after P
frames 1, 2 and 3 due 5 cycles apart,       frame 3 late by 194 to 285 ns in all 30, two clk_tx
frame 2 of 55 to 84 words (FS-1)            cycles after frame 2, never held to its wrapped count
frame due 345 cycles after a frame with a   late, two clk_tx cycles after the first frame, with
500-cycle gap in tx_valid (DC-5)            the shift its R gives
clk_tx held low for 20 ns, frames due 60    the first late by its request's flag and counted (it
and 150 cycles after the stop, twice        left 14 to 15 ns before R), the second on time
(FS-8)
==========================================  ======================================================

TX_ERRORS is read without a pause through the FS-1 and DC-5 cases, 557
times with seed 1. Each value must lie between the counts made 1 ns (late)
or 7 ns (underrun) after the words that left before the read began, and
the counts of the words that left at most 5.25 ns after it ended.

8.4 SDF sweep
-------------

``make frame-start-sdf`` simulates the frame start of the routed block at
SS and FF. The figures below come from the final database of run
``closure-3``, whose netlist is that of run ``closure-4``. ``scripts/frame_start_sdf.sh`` writes the netlist and the SDF
of ``6_final.odb`` with the flow's SPEF at each corner, regroups the flat
netlist and folds the wire delays into the cell arcs for Icarus, and runs
``tb/frame_start_tb.sv`` on it. The two corners run side by side, each on
one thread. ``FRAME_DB`` selects another database, and ``FRAME_SPEF=none``
times an unrouted one on placement estimates.

The testbench sounds the workload leader (D = 137) and times 16 frames of
four beats. Frame i is due in sixteenth i mod 16 of the clk_tx cycle, with
the clk_tx edges moved to step 3 i mod 8 of the eighth of a clk_core cycle.
Sample 0 is the first sample of chain 0 that is not zero, and must lie
within 1.015 ns of its due time, with the first word within 2.58 ns of R.
The run fails when the outputs show no SDF delay. The results are listed
below.

======  ==============  ================  ==================  ===========  ==========
Corner  Frames          tx_time delay     dac_valid delay     Worst error  Simulation
======  ==============  ================  ==================  ===========  ==========
SS      16 of 16 pass   473 ps            316 ps              727 ps       26 min
FF      16 of 16 pass   309 ps            173 ps              727 ps       26 min
======  ==============  ================  ==================  ===========  ==========

Both corners give the errors of the RTL frame by frame, because the
stamped path falls inside its window at both corners and every frame
takes the edge and shift that the RTL takes. The sweep does not move the
path towards the edges of its window, so its margin rests on the timing
check of section 6.3 of the specification. The asynchronous set and reset
arcs of the reset synchronisers' flops (DFFASRHQNx1) are not annotated,
because Icarus does not take an ifnone path on an edge.

Run on the RTL of commit 8170660 instead, the same testbench fails 9 of
the 16 frames, with sample 0 up to 2,602 ps late:

.. code-block:: text

   frame due at 14771: first word 2.602 ns from R
   frame R 14771 sixteenth 2 step 6 D 137: first word 14875.602 ns, sample 137 of it, error 2602 ps FAIL
   frame R 20126 sixteenth 10 step 6 D 137: first word 20229.102 ns, sample 136 of it, error 1102 ps FAIL
   frames 16, worst first-sample error 2602 ps against 1015 ps
   FRAME START FAIL

8.5 The RTL before the change
-----------------------------

test=frame_phase fails on the RTL of commit 8170660, the RTL freeze,
which sends the read side a start toggle a fixed lead ahead of R, so that
the first word leaves anywhere in one clk_tx cycle around R.
Its top has the same ports, and the bench builds with its file list
(without sync_3ff). With the failure limit raised (``+max_errors=200``)
the run reports 34 of the 64 frames late by 1,049 to 2,595 ps although
each was sure to be on time, eight empty sixteenths, and TX_ERRORS
answered with pslverr, since that register did not yet exist. Some lines
of its output are listed below.

.. code-block:: text

   BENCH FAIL frame 1002: first word 2586 ps late (D 134, first word 30048.586 ns, R 30046.000 ns) (tx_time 30155, 30258.012 ns)
   BENCH FAIL frame 1010: first word 1073 ps late (D 134, first word 57108.073 ns, R 57107.000 ns) (tx_time 57215, 57317.499 ns)
   BENCH FAIL frame 1018: first word 2561 ps late (D 137, first word 84192.561 ns, R 84190.000 ns) (tx_time 84303, 84405.112 ns)
   [248324.100 ns] frames by sixteenth of the clk_tx cycle at R: 4 4 0 0 0 0 0 0 0 0 2 4 4 4 4 4
   BENCH FAIL no frame with R in sixteenth 2 of the clk_tx cycle (tx_time 248222, 248324.100 ns)
   BENCH FAIL 30 of the 64 phase frames were timed on time (tx_time 248222, 248324.100 ns)
   BENCH FAIL APB  read 0x03c: pslverr 1 (tx_time 248301, 248403.400 ns)
   BENCH FAIL 45 failures in test frame_phase

9 Coverage, mutants and known gaps
==================================

The figures below come from the bench of commit 3561998, in one run of
``signoff run --only lock,design,bench,coverage,mutants``. Lock, design,
bench, coverage and mutants passed. The coverage check reached 1,779 of
1,794 lines (99.2%) and 744 of 754 branches (98.7%), as on the bench of
commit daa86db. The lines not reached are the MAC's saturation arms, two
waits of the tracker, the default arm of a precomp case and one arm of a
tone_ingest select.

The mutant results are listed below against their bars.

============================  ========  =====  ===============================
Draw                          Caught    Bar    Other
============================  ========  =====  ===============================
All modules                   29 of 30  26     1 proved equivalent, 1 survived
Control logic                 16 of 20  14     4 survived
============================  ========  =====  ===============================

The bench of commit daa86db left six survivors. Mutant 91 is now caught
by test=delays, whose pairs of queued frames place the 2^16 carry of the
time base in each cycle in which the second frame's request is worked out.
With the mutant the upper half of that gap is one too large, the request
waits for a time base value that has already passed, and the second frame
never starts. The other five survive the present bench too. For each, the
reason that no test was added is given below.

======  ==============================  ==========================================
Number  Mutant                          Reason
======  ==============================  ==========================================
21      scan_en stuck at 1 at the SE    Equivalent. The macro writes only with
        pin of a delay line's write     wen_in high, and wen_in is the gate's own
        clock gate                      enable, held by a flop through the low
                                        phase. A free-running write clock writes
                                        the same words.
90      reset of pred_valid lost        Equivalent. pred_valid can differ only
                                        in the cycle after the first clk_core
                                        edge of a core reset, while pred_ready
                                        is held low by the same reset. From the
                                        next edge the state is IDLE and
                                        start_taken is low, so pred_valid is 0
                                        as the reset would make it.
95      Ppp clamp flag taken on every   Equivalent. Only the decouple step reads
        MAC result                      the flag, and it waits for Ppp's own
                                        result, the last MAC result before it.
                                        Results leave the MAC in order, so the
                                        flag holds Ppp's clamp whenever it is
                                        read.
101     sign_wr_ready stuck at 1        Unreachable at the specified clocks.
                                        sign_wr_ready is low only in core reset,
                                        which also clears the APB request, or
                                        for at most four cycles while the
                                        tracker's three write-back words hold an
                                        accepted sign word. The next sign write
                                        reaches clk_core only after a full APB
                                        handshake through both synchronizers,
                                        at least seven cycles later even with
                                        pclk at the clk_core rate.
103     fetch1_covariance stuck at 1    Equivalent. The prediction's state-only
                                        fetch then also loads the six covariance
                                        registers with the macro's held output.
                                        The prediction reads no covariance term,
                                        and the update begins with a full fetch
                                        that reloads them. The snapshot reads
                                        the macros directly.
======  ==============================  ==========================================

The reasons come from reading the RTL and the tracker's program, and the
sign-off's own proof left each undecided. Section 9.1 gives what the
project's own proof of each showed.

The ECO-1 bench of commit dfd3508 (section 10) left the same five
survivors. Mutants 90,
95, 101 and 103 were examined again for a test at the ports, and none was
found. The reason for each is listed below.

======  =========================================================================
Number  Reason no port test exists
======  =========================================================================
90      Equivalent. pred_valid differs only while the core reset holds
        pred_ready low.
95      Equivalent. The decouple step reads the flag only after Ppp's own
        result.
101     Unreachable at the specified clocks. The next sign write arrives after
        sign_wr_ready is high again.
103     Equivalent. Every update reloads the covariance registers first, and
        the snapshot does not use them.
======  =========================================================================

The bench's tasks are not inlined (section 1.1). The build times are
listed below, measured with ``signoff run --only lock,design,bench`` at
three threads for the inlined bench and two for the other, while a flow
run held twelve threads of the machine.

========================  ===============  ===============  =================
Bench                     Verilator        C++              Bench check
========================  ===============  ===============  =================
b82f282, tasks inlined    36 min           75 min           6,670 s
fecdefb, not inlined      about 5 s        about 45 s       64 s
========================  ===============  ===============  =================

The runs of both benches print the same lines and figures (update latency
407 cycles, worst first-sample error 762 ps), apart from the count noted
below. Run back to back under the same load, the twelve runs took 35.5 s
on the inlined bench and 36.0 s on commit 612a287, which adds the carry
sweep of test=delays. Their total depends on the load of the machine and
ranged from 27 to 44 s in the runs made here, for either bench, so the
limit of 40 s can be missed on a loaded machine.

With the tasks not inlined, the life pass of the Verilator build folds a
variable that is set to a constant ahead of a loop of task calls to that
constant. test=reset_start reported 0 reset episodes across a clk_tx
reference instead of 75, and now counts them in the task that it calls.
Every fail and note string of the build occurs as often as in a build
without the life pass (``-fno-life``), and on commit 612a287 the twelve
runs printed the same lines with and without it, apart from that count. A
check whose condition mixed such a variable with others could still be
weakened without changing its string, which this comparison does not
exclude.

Not run on this bench are the gate-level simulation of the runs, ``.ci/run``
and ``make signoff``, so the CI time is not measured again.

Other gaps of the bench are these. No case gives D = 3, so the beat
deadline of an odd D with a leading zero word is timed at D = 1 only. RTL
simulation has no path delay, so the worst first-sample error it can reach
is about 877.5 ps, and a design that drifted towards the 1.015 ns tolerance
would still pass there. The bench does not predict the shift or the count
of a frame; it reads the shift from the data and judges a frame on time or
late from its timing. TX_ERRORS.LATE is checked against the rule and then
taken as read for the frames cut by a reset. An input added to the design
must also be added to the bench's copy process, or the design's
combinational logic will not follow it.

9.1 Proofs of the survivors
---------------------------

``make mutant-proofs`` builds each mutant from the RTL by an edit of its
line, in a copy of the module renamed with the suffix ``_mutant``. The copy
is placed beside the original in a miter of the smallest module that holds
the mutant and the readers of the changed signal. Both get the same inputs
and the same state in the first step, and every output of the original
must equal the mutant's in every step. The state that the mutation leaves
alone is asserted equal as well, so that the induction can close. Where
the claim allows a difference, the property replaces the equality of the
signals concerned, as listed below. Each run first searches the outputs
alone for a counterexample (BMC), then runs k-induction over the outputs
and those lemmas (``sby`` mode prove, engine smtbmc with z3). Yices did
not finish the first step of the SRAM miter in 20 minutes, where z3 took
seconds. A verdict is PASS only when the induction closes, FAIL only when
a BMC or base-case trace breaks an output, and UNDECIDED otherwise. The
flow counts a trace as breaking an output only when the summary of sby
names a failed output assertion (prefix ``o_``), so a failed status alone,
or a broken lemma, never gives FAIL. The run of ``sram_dp_128x64`` has a
limit of 10 minutes a task, the others of 20.

The SRAM wrapper and the precompensator have every clock as a free input
(``multiclock on``). In this mode sby replaces the latch and AND gate of
each clock gate model with a flop on the rising clock edge, which the
list of state does not name and which starts free in each copy. The
miter therefore ties each gated clock to its enable latch in the first
step. In each copy GCLK must equal the latch while CLK is high, and the
latch is in the list of state, so both copies start with the same gated
clocks. The assumption is written as CLK low or GCLK equal to the latch,
because sby would take CLK and the latch for one more clock gate and
replace that by a free flop as well. The flow stops on any latch that is
not the enable latch of a clock gate.

The tie was checked on the miter of mutant 21, with the assertions below
added to the generated miter and a BMC of 3 steps. The read gate is one that the mutant
leaves alone.

============================================  ================  ================
Added assertion                               Flow of 5e64229   Flow of dde3449
============================================  ================  ================
read gate equal in both copies, every step    broken in step 0  held to step 2
write gate equal in both copies, first step   broken in step 0  held
no first step with the original's read gate   not run           broken in step 0
and the mutant's write gate both high
============================================  ================  ================

The last line shows that such a first step can still be reached, so the
tie leaves the clocks themselves free. The tracker has one clock, and its
gated flops take the gate as an enable (``formalff -declockgate``), so
one step is one clk_core cycle. The tracker's claims hold from a core
reset, so its miters start in reset. Without that, mutant 103 was refuted
in 3 steps from a first state that no reset reaches (a snapshot fetch in
flight with the state-only flag).

A miter can also cut blocks out of both copies. The outputs of a cut
block become free inputs that are assumed equal in both copies, and its
inputs are asserted equal in every step, the first included. The cut is
sound for a deterministic block whose outputs come from its own flops,
because such a block gives equal outputs in both copies for as long as
its inputs have been equal, and the proof checks that they have. It can
only help where the block's inputs lie outside the fan-out of the
mutated line, or are in it only through state that the miter asserts
equal in every step, since any other input assertion breaks. A cut miter
allows more than the module does, so, as with a partial miter, its
traces leave a claim UNDECIDED. Up to commit 5e64229 the inputs were also
assumed equal in the first step, to cover the free clock-gate flop. That
assumption could hide a difference that reaches a cut block in the first
step, and it is no longer made.

The miter of mutant 90 cuts the four delay lines with their macros, the
four rotators and the NCO. pred_valid has no reader inside precomp, so
none of these blocks lies in its fan-out. The tracker miters of mutants
95 and 103 cut both macros (u_state_ram and u_cov_ram, each an
sram_2p_64x64 with registered read data). Their inputs are the fetch
controls and the write registers. The flag of mutant 95 reaches the
write data only through ppf, ppt and pft, and the flag of mutant 103
only through cov_wr_data, and the miter asserts all of these equal in
every step. The MAC stays in both miters, because the claim of mutant 95
rests on the order of its results, and the operand and pipeline
registers of mutant 103 may differ. The sizes of the miters with and
without the cuts are given below, as sby hands them to the solver.

=================================  ==========  ==============  ===========
Miter                              Cells       Register bits   Multipliers
=================================  ==========  ==============  ===========
precomp, whole module              11,891      144,684         66
precomp, cut as for mutant 90      1,923       3,468           0
peer_tracker, whole module         4,773       23,130          0
peer_tracker, both macros cut      2,723       6,230           0
=================================  ==========  ==============  ===========

The figures are those of the BMC task. The whole tracker is the miter of
mutant 95 on commit 5e64229, the cut tracker that of commit 9755a84, and
the cut precompensator that of commit dde3449, which lacks the first-step assumptions on the cut inputs that
gave 1,958 cells on commit 533445b. The register bits include the
copies that sby adds to sample each clock and flop input. The MAC's
Booth rows are written out, so the tracker miters hold no multiplier
cells.

Read against the RTL, the k-induction of the tracker miters could not
have closed with their earlier properties, whatever its depth and time.
From a state that no reset reaches, the front's reads (sign_rd_en) can
stall a fetch in flight for any number of cycles and then let it clear a
pending bit. For mutant 95 this releases the decouple step after a MAC
result other than Ppp's, and for mutant 103 it ends a state-only fetch in
a running program with no program flag set. The properties now also hold
the lemmas listed below. They are stated on the original and asserted
from the first clock edge of the reset on, apart from l_ppp_last, which
holds in every step.

======================  ========  ====================================================
Lemma                   Mutants   Rule
======================  ========  ====================================================
l_program               95, 103   while running, the update holds addresses 0 to 74,
                                  the prediction 75 to 86 and the snapshot 87 and 88,
                                  and no program flag is set while idle
l_fetch_words           95, 103   a fetch stage holds word 0, 1 or 2
l_fetch_pending         95, 103   the stamp is pending while any fetch stage is valid
l_fetch_last            95, 103   no fetch is in flight behind the last word of the
                                  one before
l_start_stamp           95, 103   the stamp is free while idle and at the first
                                  address of each program
l_update_fetch_idle     95, 103   an update has no fetch in flight from address 4 on
l_idle_fetch            103       no fetch is active while idle
l_fetch1_covariance     103       the first fetch stage of an update or a snapshot
                                  carries the covariance flag
l_time_tags             95, 103   time results go to the six time registers only
l_write_back_idle       95, 103   nothing is pending at addresses 70 to 72
l_pipe_enable           95, 103   the MAC's pipe clock runs while a gated stage is
                                  valid
l_mac_tags              95, 103   no MAC stage carries the stamp's tag
l_stage0 to l_stage5    103       each MAC stage holds equal data while it is valid
l_ppp_in_flight         95        a Ppp operation in any MAC stage keeps Ppp's
                                  pending bit
l_ppp_once              95        at most one Ppp operation is in the MAC
l_ppp_in_update         95        a Ppp operation is in the MAC only at addresses 13
                                  to 69 of an update
l_ppp_last              95        both flags are equal while the last MAC result, as
                                  a helper register of the property records, was
                                  Ppp's
l_ppp_youngest          95        while the decouple step waits, no operation is
                                  younger than the Ppp one
l_decouple_ready        95        while the decouple step waits with Ppp free, the
                                  last result was Ppp's and the MAC is empty
======================  ========  ====================================================

The lemmas were added in two rounds. The first (l_program,
l_update_fetch_idle, l_ppp_in_flight and the fetch lemmas then held by
mutant 103) left, for mutant 95, MAC results from before the induction
window as the only way to a counterexample, so k was set to 8, the MAC
latency plus one, for both. The
induction did not close within the limit, and neither did PDR (abc pdr,
all assertions joined into one output) on the same miters, through an
engine option of the flow that was taken out again at commit 5a992eb.
The second round makes the MAC and the fetch stages follow the program
step by step, which lets k drop to 3 and then to 2. Each induction counterexample of
the smaller k named the lemma that it broke, and each was traced to a
first state that no reset reaches, listed below with the lemma that
excludes it.

=================================================  ========  ====================
First state of the counterexample                  Mutant    Excluded by
=================================================  ========  ====================
a fetch with word 3 that clears the stamp's        95        l_fetch_words
pending bit under a fetch still active
a MAC result tagged with the stamp                 95        l_mac_tags
a time result tagged Ptt that frees ptt with the   103       l_time_tags
copies still apart
the last word of one fetch in flight behind the    103       l_fetch_last,
next fetch                                                   l_start_stamp
=================================================  ========  ====================

The results are listed below. Depths are in solver steps.

======  ==========================================  =========  ==========================================  ======
Number  Module and property                         Result     Outcome                                     Time
======  ==========================================  =========  ==========================================  ======
21      sram_dp_128x64: every output and state bit  PASS       BMC clean to 8 steps, k-induction closed    120 s
        but the write gate's latch equal in every              at 4 steps
        step, no input constrained
90      precomp with delay lines, rotators and      PASS       BMC clean to 8 steps, k-induction closed    545 s
        NCO cut: every output equal, pred_valid                at 6 steps
        apart in the cycle after the first clk
        edge of a core reset
95      peer_tracker with both macros cut, from a   UNDECIDED  BMC clean to 8 steps. Prove task (k = 2)    1394 s
        core reset: every output equal,                        at its limit, base case clean, induction
        ppp_clamped equal whenever the decouple                window at 1 of 2 steps
        step issues, lemmas as above
101     peer_tracker alone from a core reset:       UNDECIDED  BMC trace in step 2, with sign_wr_req       59 s
        every output equal, sign_wr_ready equal                held high in the cycle after it was
        whenever sign_wr_req is high outside a                 taken and the sign write still pending.
        core reset                                             The APB side that the claim rests on is
                                                               not in the miter.
103     peer_tracker with both macros cut, from a   UNDECIDED  BMC clean to 8 steps. Prove task (k = 2)    1410 s
        core reset: every output equal,                        at its limit, base case clean, induction
        covariance registers equal while an                    window at 2 of 2 steps
        update or snapshot may read them, lemmas
        as above
======  ==========================================  =========  ==========================================  ======

``make mutant-proofs-bad`` runs the same flow on known non-equivalent
mutants, at least one of each module, listed below. It passes only when
every one is refuted.

=====================  ==============  =====================================  =========  ======
Mutant                 Module          Change                                 Result     Time
=====================  ==============  =====================================  =========  ======
write_gate_closed      sram_dp_128x64  ENA of the write gate held low         FAIL       21 s
                                                                              (step 5)
91                     precomp         setup_step[2] inverted in the gap      UNDECIDED  1302 s
                                       step
request_without_start  precomp         IDLE left with no start taken          FAIL       67 s
                                                                              (step 1)
sign_ready_early       peer_tracker    sign_wr_ready without sign_pending     FAIL       45 s
                                                                              (step 2)
=====================  ==============  =====================================  =========  ======

The runs made after the gated clocks were tied are listed below, the
last of each mutant being the one in the tables above. Each is ``tclsh
tests/formal/mutant_proofs.tcl WORK GROUP NUMBER`` from the project root, the script of ``make mutant-proofs`` and
``make mutant-proofs-bad`` for one mutant, with WORK under
``build/formal``. The make targets themselves, which run whole groups,
were not run.

==========================  =======  =========  ==============================================  ======
Group and mutant            Commit   Result     Outcome                                         Time
==========================  =======  =========  ==============================================  ======
survivors 21                9755a84  PASS       BMC clean to 8 steps (103 s), k-induction       120 s
                                                closed at 4 steps (16 s)
survivors 90                dde3449  PASS       BMC clean to 8 steps (458 s), k-induction       545 s
                                                closed at 6 steps (86 s)
bad write_gate_closed       dde3449  FAIL       BMC breaks o_rd_data in step 5                  21 s
bad request_without_start   dde3449  FAIL       BMC breaks o_pred_valid and o_tx_start_ready    67 s
                                                in step 1
bad 91                      dde3449  UNDECIDED  BMC limit in step 4 of 16, base case breaks     1302 s
                                                s_gap_borrow, s_gap_low and s_time_high in
                                                step 1
survivors 95                9755a84  UNDECIDED  k = 8: BMC clean to 8 steps (347 s), base       1550 s
                                                case clean to step 6 and induction window at
                                                5 of 8 steps at the limit
survivors 103               9755a84  UNDECIDED  k = 8: BMC clean to 8 steps (239 s), base       1442 s
                                                case clean to step 8 and induction window at
                                                5 of 8 steps at the limit
survivors 95                cc841ae  stopped    PDR on separate outputs, 4 outputs proved in    699 s
                                                6 minutes after the BMC
survivors 103               4140556  stopped    PDR on separate outputs, 3 outputs proved in    443 s
                                                2 minutes after the BMC
survivors 95                866e698  UNDECIDED  BMC clean to 8 steps (309 s), PDR at frame 7    1512 s
                                                at the limit
survivors 103               866e698  UNDECIDED  BMC clean to 8 steps (300 s), PDR at frame 10   1502 s
                                                at the limit
survivors 95                13dd879  UNDECIDED  k = 3: BMC clean to 8 steps (292 s), base       569 s
                                                case clean, induction open on l_fetch_pending
survivors 95                961544d  UNDECIDED  k = 3: BMC clean to 8 steps (238 s), base       1440 s
                                                case clean, full window at the limit
survivors 103               bb69d35  UNDECIDED  k = 4: BMC clean to 8 steps (108 s), base       1310 s
                                                case clean, full window at the limit
survivors 103               508c3ee  UNDECIDED  k = 2: BMC clean to 8 steps (87 s), base case   317 s
                                                clean, induction open on l_ptt
survivors 103               d2f2a63  UNDECIDED  k = 2: BMC clean to 8 steps (198 s), base       652 s
                                                case clean, induction open on l_fetch_pending
survivors 95                4a32331  UNDECIDED  k = 2: BMC clean to 8 steps (192 s), base       1394 s
                                                case clean, window at 1 of 2 steps at the
                                                limit
survivors 103               273a86f  UNDECIDED  k = 2: BMC clean to 8 steps (208 s), base       1410 s
                                                case clean, full window at the limit
==========================  =======  =========  ==============================================  ======

Mutant 21 also passed on commit 5e64229 (94 s), with the tie written as
CLK and the latch (103 s), a form that sby matched as a clock gate and so
emptied, and with the tie of commit dde3449 before it was committed
(110 s). The two PDR runs on separate outputs were stopped after the
times listed, to make room for the joined runs. Mutant 95 at k = 3 was
also run on the tree of commit 13dd879 without l_fetch_words (529 s,
induction open on l_fetch_pending), and the prove task of that miter and
of commit 13dd879 was run a second time beside the flow, with sby alone,
for an earlier answer (the same counterexamples, in 243 s and 283 s).
Commits 0fbea97 and 5a992eb change only comments and the flow's engine
option, which no listed run of them used. The flow of commit 5a992eb,
without the option, refuted write_gate_closed in step 5 again (23 s).

The figure of mutant 101 comes from ``make mutant-proofs`` on commit
8add259, and that of sign_ready_early from ``make mutant-proofs-bad`` on
commit 533445b. Neither was run again, since the later commits leave
their single-clock, uncut miters as they were. Mutant 101 needs a miter
of apb_regs with the tracker, the pclk to clk_core relation and the APB
handshake, which was not built. The tracker miter alone shows only that
sign_wr_ready is read while a sign write is pending when sign_wr_req is
left free.

Mutants 95 and 103 stay undecided. On commit 8add259, with k = 12, no cut
and only their first properties, both reached the limit with the BMC in
step 7 of 12 and the induction window at 5 and 8 of 12 steps, after 2403
and 2404 s. Two lemmas of mutant 103 (l_fetch_pending and
l_fetch_covariance) first broke the base case in step 0 there, because
the first step of the miter holds any state while the reset is still
low, and since then they are asserted from the first clock edge of the
reset on. With the macros cut, the BMC of 8 steps takes 2 to 6 minutes,
and the base case of mutant 103 at k = 8 is clean to its full depth, so
every one of its first-round assertions holds in the first 8 cycles from
a reset. No run of either has closed the induction, by k-induction or by
PDR, within the 20 minutes of its prove task. Once the known
counterexamples were excluded, z3 spent the whole limit on the induction
window without an answer either way (mutant 95 on the first step of its
window at k = 2, mutant 103 on the second), so a counterexample that
remains is not ruled out. The MAC, with its Booth rows for both copies in
every step, stays in both miters.

Mutant 90 was first run on the whole module, on commit 8add259. Its BMC
reached the limit in step 4 of 16, and the prove task (k = 6) reached it
with the base case clean to step 1 and the induction window at 5 of 6
steps, after 2404 s in all. The PASS in the table comes from mutant 90
alone on commit dde3449, where the cut inputs are no longer assumed
equal in the first step. Its BMC took 458 s, against 348 s for the whole
run on commit 533445b, and the cause of that was not measured. On the cut
miter of commit 533445b, sby with the PDR engine (abc pdr) in place of
k-induction proved all 151 assertions in 439 s, and a run with a BMC
depth of 16 reached its limit in step 8 before k-induction closed at 6
steps in 80 s. Mutant 90 is therefore proved equivalent under the cut
described above. A mutant that inverts beat_data, which only the cut
rotators read, was run once on the same cut miter (commit bfaf813) to see
that a difference entering a cut block cannot pass. Its BMC was clean to
8 steps, since the cut hides the difference from the outputs, and the
base case broke the input assertions of the rotators in step 1, so the
verdict was UNDECIDED after 508 s. That check was not run again on
commit dde3449.

The precompensator flow refutes request_without_start in step 1, at the
first clk edge of the trace. From IDLE with no start taken and the core
reset high, the mutant's frame control moves to REQUEST, so its
pred_valid rises and its tx_start_ready stays low, while the original's
pred_valid stays low and its tx_start_ready rises. No gated clock takes
part. The same miter with an unchanged copy of precomp gave no trace in
steps 0 to 2, on commit 15a0d83, and that run was stopped in step 3. With
the cut of mutant 90, the edit of request_without_start gave a BMC trace
on the same two outputs in step 1 after 5 s and the verdict UNDECIDED, so
the cut leaves a difference of the frame control visible at the outputs.
Neither control was run again on commit dde3449. write_gate_closed and
request_without_start keep their verdicts and their steps with the tied
gated clocks.

Mutant 91 stays in the group as a listed miss, so ``make
mutant-proofs-bad`` fails. Its BMC reached the limit in step 4 of 16, and
the base case of the prove task broke the lemmas s_gap_borrow, s_gap_low
and s_time_high in step 1, where commit 533445b broke the first two. The
difference is in the gap registers from the first clk edge on, but it
needs several more clk_core cycles through the late check before it
reaches an output, which is more steps than the BMC of the whole module
reaches within its limit.

10 ECO-1 bench (release 1.1)
============================

Release 1.1 adds the read-and-clear aliases ERRORS_RC (0x080) and
TX_ERRORS_RC (0x084) of the Bonny-JTA Interface Specification, section 2.4.
The bench of release 1.0 stays as it is in ``tb/``. Its ECO-1 version is
the patch ``eco/eco1-tb.patch``, which ``make source`` applies with the
RTL patches to the copy under ``build/source`` (section 11). At release
1.1, ``signoff/bonny_jta-eco1.toml`` ran it from ``build/eco1/source``.
No run is added. Four of the twelve runs are extended, and the other eight
are unchanged.

10.1 Extended runs
------------------

The checks of the two aliases are listed below by run. C1 and C4 are the
clk_core edges of an alias read and P0 to P4 its pclk edges, as the
specification names them.

==================  ==============================================  ===================================
Run                 ERRORS_RC                                       TX_ERRORS_RC
==================  ==============================================  ===================================
test=registers      reset value 0. Every word address of the map    reset value 0. Writes at 0x084 and
                    that is not listed is read, and written below   0x087 complete with pslverr low and
                    0x100 and at every sixteenth word above, so     prdata 0 and leave ERRORS as it
                    that no other address reaches an alias. A       was.
                    breaking tone is placed in each clk_core cycle
                    from 9 before to 4 after C1 of an ERRORS_RC
                    read and of an ERRORS read. Each such event is
                    counted exactly once, and the cycle at which
                    it moves from the value read to after the
                    clear gives the delay from tone to count. Then
                    60 alias reads, plain reads and alias writes
                    meet random SEQUENCE and REFUSED events, each
                    read lies between the events sure to be and
                    those that may be in its interval, and the
                    alias reads add up to every event. Writes at
                    0x080 and 0x083 keep the counts, and a read of
                    0x082 returns them and clears them.
test=late_start     a write keeps the counts.                       four in ten accesses of the
                                                                    TX_ERRORS poll during late frames
                                                                    and underruns are alias reads and
                                                                    one in ten an alias write, some
                                                                    back to back. Each read is checked
                                                                    against the frames of its interval
                                                                    and the counts cleared before it,
                                                                    and the alias reads add up to every
                                                                    frame. After the clk_tx stop frames
                                                                    the writes keep the counts, a read of
                                                                    0x086 returns them and clears them,
                                                                    and TX_ERRORS then reads 0.
test=frame_phase    65,538 abandoned soundings in the background    none
                    of the phase sweep take SEQUENCE past 0xFFFF.
                    ERRORS holds 0xFFFF, ERRORS_RC returns it and
                    clears it, and one more event reads 1.
test=apb_reset      reads across presetn alone and rst_core_n       none
                    alone, and across presetn with psel and
                    penable held, as listed below.
==================  ==============================================  ===================================

In test=apb_reset each ERRORS_RC read follows one to three SEQUENCE events.
Under presetn two more events are made inside the reset after C4, where a
second clear would lose them. A reset pulse of the minimum length starts at
an offset from P0, and the outcome is checked against the tables of the
specification as listed below. Every episode ends with one or two events
and a read that must return exactly those.

==================================  ========================  ==================================================
Reset and offset from P0            Specification row         Checked
==================================  ========================  ==================================================
presetn, -15, -5 and -1 ns          low at P0                 read not taken, the read after the reset
                                                              returns every event
presetn, 0, 1 and 2 ns              after P0, before C3       read abandoned, counts kept
presetn, 3 ns                       from C3 to C4             read abandoned, counts lost, as RTL gives it
presetn, 4 to 29 ns (9 offsets)     from C4 until P3          read abandoned, counts lost, the read after the
                                                              reset returns only the events inside it
presetn, 30, 35 and 39 ns           after P3, before P4       pready high, pslverr low and the counts in prdata
                                                              0.1 ns before P4, pready low from P4
presetn, 40 and 45 ns               after P3                  read completes at P4 with the counts
each presetn offset                 released between P-2      a read set up at the first pclk edge after the
                                    and P0                    reset completes at P5 or P6 with pslverr low
presetn with psel and penable       held access phase         the held read is taken again after the reset and
held, 1, 4 and 29 ns                                          completes at P5 or P6 from the first pclk edge
                                                              after it, with pslverr low and only the events
                                                              since the first clear (all of them at 1 ns)
rst_core_n, -10, -5 and -1 ns       low at P0                 pslverr and prdata 0 at P2
rst_core_n, 0 to 29 ns              seen at P1, P2 or P3      pslverr and prdata 0 at P3, P4 or P5
rst_core_n, 30 to 45 ns             after P3                  read completes at P4 with the counts
each rst_core_n offset              core seen in reset        the read after the reset answers pslverr at P2
==================================  ========================  ==================================================

The bench's master takes a transfer as complete only when presetn is high
at the edge, so for presetn between P3 and P4 it samples the port itself
just before P4.

10.2 Run times
--------------

The simulated time of the extended runs is listed below for the release 1.0
bench, the first ECO-1 bench patch (commit dfd3508) and the present one.
The other eight runs take the same time in all three. The wall times are
those of ``signoff run --only lock,design,bench`` at three threads, on a
machine shared with flow runs.

==================  ============  ============  ============  ==========
Run                 Release 1.0   dfd3508       Present       Present
                    (us)          (us)          (us)          wall (s)
==================  ============  ============  ============  ==========
test=registers      25.1          54.7          53.6          0.47
test=apb_reset      328.4         337.8         337.5         2.94
test=frame_phase    248.4         284.7         284.7         2.75
test=late_start     124.1         124.3         124.3         1.20
All twelve runs     3,069.2       3,144.7       3,143.4       31.6
==================  ============  ============  ============  ==========

The twelve runs took 37.7 s on the release 1.0 bench and 39.4 s on commit
dfd3508 in earlier runs of the same command. The present patch took
31.6 s (the column above) and 39.8 s in two runs a few minutes apart, while
flow runs loaded the machine (load average 8 to 10). Wall times move with
the load by more than the ECO-1 parts add, so only the simulated times
compare between the columns.

The three episodes with psel held add about 0.7 us to test=apb_reset.
A planned read now begins 20 ns rather than 30 ns after the current pclk
edge, and the waits for a count to settle are halved, which saves about
1 us there. The same change, with the idle waits of the clear-cycle sweep
removed, saves 1.1 us in test=registers. Most of the ECO-1 time is the
saturation of SEQUENCE, about 262 us of tone traffic at four cycles per
event, of which 36 us lies past the end of the release 1.0 run. The sweep
of unlisted addresses, about 1,000 accesses of two pclk cycles, takes
about 20 us.

10.3 Faults
-----------

Each patch in ``tests/faults/eco1-*.patch`` applies with ``patch -p1`` in
``build/source`` after ``make source``, as it did in ``build/eco1/source``
at release 1.1. The runs that fail on
each are listed below. All twelve runs were made on each patch, in a
Verilator build with the sign-off's options, and the runs not listed
pass.

================================  ===========================================  ==========================
Patch                             Change                                       Runs that fail
================================  ===========================================  ==========================
eco1-clear-on-write               the ERRORS_RC clear is also taken on a       test=registers
                                  write
eco1-clear-cycle-event-lost       an event in the clear cycle is dropped       test=registers
eco1-tx-alias-decode-lost         0x084 is no longer listed                    test=registers,
                                                                               test=late_start
eco1-alias-byte-offset-decoded    the aliases answer only at 0x080 and         test=registers,
                                  0x084                                        test=late_start
eco1-pready-cleared-in-reset      presetn clears pready at once                test=apb_reset
================================  ===========================================  ==========================

The bench of commit dfd3508 passes eco1-pready-cleared-in-reset, because
it expected the read with presetn between P3 and P4 to be abandoned. The
patches are not entered as faults in the sign-off configuration, so its
faults check does not plant them.

10.4 Limits
-----------

The ECO-1 bench has these limits.

* Only SEQUENCE is taken to saturation. REFUSED goes past 255 in
  test=registers, and LATE and UNDERRUN stay small.
* Two outcomes are free in silicon, the toggle taken at C2 instead of C1
  and presetn asserted between C3 and C4. The bench checks them only as
  RTL simulation gives them, the toggle always at C1 and the counts lost.
  The toggle taken at C2 is checked on the ECO netlist with SDF by
  ``make alias-sdf`` (section 10.5). presetn between C3 and C4 is not.
* The delay from a port event to its count is not specified. The bench
  measures it for a breaking tone in the clear-cycle sweep (2 cycles on
  the present RTL) and uses that figure in the interval checks. A refused
  start may be counted up to 8 cycles after its beat, and a late or
  underrun frame up to 5.25 ns after its first word, as in the TX_ERRORS
  poll of release 1.0.
* TX_ERRORS_RC is not read across a reset, and its clear cycle is not
  swept. Its clear is checked only through the interval reads of
  test=late_start.
* The read with psel held is checked only with presetn asserted before P3.
* Coverage and mutants were run on the bench of commit dfd3508, and both
  passed with the survivors of section 9 and mutant 105 (refused_count)
  caught by test=registers. They were not run again on the present patch.
* A restart by repeated symbol 0 tones also counts in SEQUENCE and would
  halve the saturation time, but the bench makes its abandoned soundings
  with a wrong tone.

10.5 Clear edge on the netlist
------------------------------

The request toggle of an alias read can reach the clk_core synchroniser
after the capture window of C1, and the clear then moves from C4 to C5
(Bonny-JTA Interface Specification, section 2.4). RTL simulation always
takes the toggle at C1, so ``make alias-sdf`` simulates ERRORS_RC reads on
the routed ECO netlist with SDF delays. ``scripts/alias_sdf.sh`` writes the
netlist, the SDF and the models as the frame-start sweep does (section 8.4,
``scripts/sdf_prepare.sh``) and runs ``tb/alias_sdf_tb.sv`` on them. SS and
FF run side by side, each on one thread. ``ALIAS_DB`` selects the database
(the flow's final one by default), ``ALIAS_DIR`` the output
folder and ``ALIAS_CORNERS`` the corners. The script also lists the cells
from the toggle flop to the D pin of the synchroniser's first stage, with
their largest SDF arcs (``scripts/toggle_path.py``).

The testbench drives only the block's ports. Before each read it stretches
one low phase of pclk, so that P0 lies a chosen phase before C1. The 40
phases run from 12 ps to 987 ps in steps of 25 ps, which spans one clk_core
cycle. At each phase four ERRORS_RC reads are made, each with one SEQUENCE
event. Symbol 0 tone 0 of peer 9 opens a sounding, and five cycles later
symbol 1 tone 0 breaks it, taken at C1, C2, C3 or C4. A breaking tone is
counted two cycles after it is taken (the input register, then the
seq_error register), so the events are counted at C3 to C6. A second
ERRORS_RC read follows each read. The criteria are listed below.

==================  ==========================================================
Item                Pass criterion
==================  ==========================================================
Read with an event  completes at P4 with pslverr low and REFUSED 0
Following read      completes 4 to 8 pclk cycles after its access phase
                    begins, pslverr low, REFUSED 0, and its SEQUENCE and that
                    of the read before add up to 1
Each phase          the clear edge is the first count edge whose event is not
                    in the read. Every earlier event is in the read, every
                    later one is not, and the clear edge is C4 or C5
Run                 at least one phase with the clear at C5 (late capture),
                    a line for each of the 40 phases, SDF delays seen at
                    pready and tone_ready, no SDF error, no time-out (3,600 s)
==================  ==========================================================

A run without a late capture fails, because the C5 case would then not be
exercised. ``make alias-sdf-bad`` runs the check at SS with 1.2 ns added
to every arc of the cell that drives the synchroniser's D pin
(``--toggle-delay 1.2``). The toggle is then taken at C3 at the early
phases, the clear moves to C6, and the target passes only when the check
fails on such a phase. The runs and their figures are kept in the ECO-1
run record (ECO-1 Runs, section 9).

Run on the patched RTL as the X check elaborates it (Yosys), the same
testbench reads the clear at C4 at all 40 phases. It then fails only
because no phase shows a late capture. That run confirms the delay of two
cycles from the breaking tone to its count.

The limits of the check are listed below.

* Icarus evaluates no setup or hold check, so a flop takes the value at
  its D pin at the clock edge, without a window and without
  metastability. The phase at which the clear moves to C5 is found only
  to within the 25 ps step.
* Each corner takes the worst (SS) or best (FF) value of every arc, with
  no OCV.
* Only SEQUENCE events are placed around the clear. REFUSED events and
  TX_ERRORS_RC are not swept.
* The asynchronous set and reset arcs of the reset synchronisers' flops
  are not annotated, as in section 8.4.

11 Release 1.2 bench
====================

Release 1.2 mends three faults of release 1.1 (Bonny-JTA Specification,
section 9.3). Its bench is the patch ``eco/release12-tb.patch``, applied
after ECO-1's. The bench already has twelve runs, the most that sign-off
takes, so two tests join existing runs and can also be started alone, and
the third is a check of its own. Each was run on the release 1.1 RTL (the
copy without ``eco/release12-rtl.patch``) and on the release 1.2 RTL.

=======================  ==============================================  ===============================================
Test                     Stimulus and pass criterion                     Release 1.1 RTL / release 1.2 RTL
=======================  ==============================================  ===============================================
test=snapshot, in        Peers 3, 9 and 12 valid. PEER_SEL = 3 and its   26 failures, e.g. SNAP_STAMP_HI 0x00310000
test=registers           snapshot, then a sounding of peer 12 and        (peer 3) after PEER_SEL = 9 / pass, PEER_SEL
                         PEER_SEL written 108 to 458 clk_core cycles     writes complete at P5 at the latest
                         after its symbol 1 tone 2047 (eight delays
                         with 9, seven with 12). The eleven SNAP
                         registers are read at once. Peer 9 must show
                         its state, and peer 12 the state before the
                         sounding or after the update, never a mix.
                         A second read must return the same words, and
                         every PEER_SEL write completes at P4 to P8.
test=sign_stall, in      32 soundings with tone_valid always high. A     18 failures, e.g. 4 stall cycles for a write
test=starts              write to SIGN22 (the group after the next one)  with P0 5 cycles before tone 640 / pass, no
                         has its P0 16 to 1 clk_core cycles before tone  stall cycle at any offset
                         640 is taken, with the same or a new value,
                         and a new value is written back at once. At
                         most three stall cycles for the first write,
                         none for the write-back, and every estimate
                         exact.
test=apb_reset           Outcome rules of section 5.                     97 failures on the edges of the rewritten
                                                                         table / pass
``make reset-race``      Section 11.1.                                   6 reads of 3,144 without pready, 62 wrong
                                                                         / pass, 0 without pready, 0 wrong
=======================  ==============================================  ===============================================

The release 1.2 RTL first failed test=apb_reset and the reset race check
for a core reset asserted between P2 and P3 of a read, which completed at
P4 with pslverr low and prdata 0, because the core reset cleared the read
data before the pclk side saw the reset. read_data_core now keeps its value
through a core reset, and both pass.

With the release 1.2 RTL (commit bc8b8f3), ``signoff run --only
lock,design,bench,coverage,mutants`` passed. Lines reached 99.1% and
branches 98.6%. The mutants were caught 29 of 30 (control 16 of 20), and
the survivors are the five of section 9 (21, 90, 95, 101 and 103), at the
lines of the patched sources. The twelve runs took 26.9 s together
(``rtl_simulation_s``).

11.1 Reset race
---------------

``scripts/reset_race.sh`` synthesizes the top with Yosys to generic gates
and three flop types. The datapath modules are cut out and their outputs
tied to 0, so apb_regs, the reset synchronisers, the clock muxes and the
top's own logic remain, about 1,800 cells. No signal inside the design is
named. ``tb/reset_race_tb.v`` simulates that netlist in Icarus with a
delay of 5 to 30 ps on every gate and 20 to 45 ps on every flop, drawn
again in each of six passes, so that flops that read the asynchronously
asserted reset can take old and new values at one edge. Each pass writes
LEADER and then reads it with rst_core_n falling from 200 ps before to 60
ps after each of P1 to P4 in 2 ps steps (3,144 reads), with psel and
penable held until pready. A read must complete by P8 with pslverr and
prdata 0, or without pslverr with the LEADER value. ``make reset-race-bad``
builds the release 1.1 copy and passes only when the check fails there
with at least one read left without pready.

The limits of the check are listed below.

* The delays are random, not those of the layout, and Icarus has no setup
  or hold window, so a flop takes its D value at the edge.
* Only reads of LEADER under rst_core_n alone are swept.
* The datapath is cut out, so the check sees no effect of the core reset
  through it.
