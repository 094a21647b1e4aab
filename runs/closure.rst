.. ----------------------------------------------------------------------
.. closure.rst
.. Closure runs on the RTL with the frame-start change and clock gates
.. ----------------------------------------------------------------------

===========================
Closure and Release Runs
===========================

These runs took the RTL of commit 3faf749 (frame start on a counted clk_tx
edge, macro and bank clock gates) through the flow with the second clk_core
tree, the strengthened power grid and the ECO stage, at twelve threads.
Each run changed one thing that the one before it showed, and run
``release-1.0`` built the release's flow files again from an empty build
folder. The picture shows M4 to M7 of the final DEF of run closure-9,
which is byte for byte that of release-1.0, drawn by
``scripts/layout_image.py``.

.. image:: closure.png

=============  ========  =====================================================  ==========================================
Run            Flow      Reached                                                Decided
=============  ========  =====================================================  ==========================================
closure-1      fb73f94   GDS; the sign-off run was cut off by a machine stop,   the ECO must repair setup too
                         and its logs were lost with the machine
closure-2      ab8e2db   ECO stage, stopped before its result was written       the input delay chains are too long
                         (its script was edited while it ran)
closure-3      89666d1   GDS and ``signoff run --record``                       timing met; the ECO's own routing broke
                                                                                routing and DRC
closure-4      ec22141   ECO and final stages only, on the routed database of   see section 5
                         closure-3, then ``signoff run --record``
closure-5      b82f282   GDS from an empty build folder; sign-off stopped       the macro clock gates set the skew
                         once started (section 6)                               (100.9 ps)
closure-6      027505a   ECO and final stages on the routing of closure-5,      skew met; setup at SS misses from the
                         then ``make signoff`` (section 7)                      tx_valid port
closure-7      d217bac   ECO and final stages on the routing of closure-5,      chains cut to their hold need meet setup;
                         then ``make signoff``, own checks stopped (section 8)  the last chain cell must stay
closure-8      58c1583   ECO and final stages on the routing of closure-5,      SIGNOFF OPEN, setup -1.6 ps at SS on one
                         then ``make signoff`` (section 9)                      path through an HB1 wire buffer
closure-9      c4d9212   ECO and final stages on the routing of closure-5,      SIGNOFF PASS; HB cells only for hold
                         then ``make signoff`` (section 10)                     repair
release-1.0    f1e2de4   ``make signoff`` on a clean checkout with an empty     SIGNOFF PASS, every figure as closure-9
                         build folder (section 11)
=============  ========  =====================================================  ==========================================

Stage times of closure-3 at twelve threads were: synthesis 224 s,
floorplan 67 s, placement 485 s, clock tree 477 s, global route 543 s,
detailed route 1,191 s, ECO 1,533 s and the final stage 314 s.

1 Setup at SS and the input delay chains
========================================

The ECO stage of closure-1 repaired hold only, and func setup at SS went
from -5.8 to -10.5 ps across it. Closure-2 added setup repair with a 10 ps
margin. Its stage read -18.3 ps before the repair, and setup repair changed
nothing on the failing paths:

.. code-block:: text

   [INFO FLW-0960] before func_SS   max worst slack -18.3 ps
   [INFO RSZ-0094] Found 117 endpoints with setup violations.
   [INFO FLW-0960] after  func_SS   max worst slack -22.0 ps

Every failing endpoint starts at an input. The worst path runs from
tx_valid through its port buffer and six HB4xp67 (SLVT) cells, which take
396 ps at SS, to a beat_data register. The same inputs kept 74 to 135 ps of
hold at FF (read on the routed database of closure-2, func mode):

==================  ==============  ============
Input               Setup at SS     Hold at FF
==================  ==============  ============
tx_valid            -18.3           +73.7
tx_data[69]         -12.0           +132.5
tone_data[44]       -11.6           +84.8
tone_data[56]       -10.4           +92.3
tx_start_time[0]    -5.2            +134.6
==================  ==============  ============

The clock tree stage sizes each chain at 28 ps a cell at FF, while a cell
of the chain takes about 33 ps at FF and 66 ps at SS in place, so the
chains came out one or two cells long. The ECO stage now takes the last
cell of a chain out while the input misses its setup margin and keeps its
hold margin in every scene with 40 ps less delay. In closure-3 it took out
52 cells, and every scene then met timing after routing:

.. code-block:: text

   [INFO FLW-0964] 52 input delay cells taken out
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0960] after  func_SS   max worst slack 7.8 ps
   [INFO FLW-0960] after  func_FF   min worst slack 7.5 ps

2 Routing of the ECO
====================

Sign-off on closure-3 failed routing with 42,538 markers and DRC with
31,234 V1.M2.EN.2 and 2,292 M3.S.6 markers, classes that stock blocks pass,
and 11 wires missing from the GDS. The ECO stage had routed every signal
net again in its own session, and its router had counted no violation:

.. code-block:: text

   routing | rules/Min_Area/M2 | 30036 in violations.txt: clk_core at 4.905 2.241 um, ...
   routing | rules/Corner_Spacing/M3 | 7353 in violations.txt: ...
   drc | rule/V1.M2.EN.2 | 31234 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none

Sign-off's routing check alone was then run on the stock route of the
same run (``routed.odb``), which passed, and on the ECO's result, which
failed. The DEF of the ECO's result holds 643 patch shapes (RECT) on its
nets, against 187,915 in the DEF of the stock route. The ECO stage now writes its repaired database in the state that
global routing leaves and hands it to the flow's own detailed-route step,
which runs in a session of its own (physical design notes, section 7.5).
Why the router in the ECO's session drops its patches was not found.

3 Clock trees
=============

``make reports`` and ``make tree-levels`` on the final database of
closure-3 and its SPEF gave the figures below (ps, insertion including the
120 ps source latency of clk_core). The estimate on the placed database
and each level are compared in the physical design notes, section 11.

==================================  ======  ======  ======  =====
Figure                              SS      TT      FF      Limit
==================================  ======  ======  ======  =====
clk_core insertion, max             447.1   387.0   359.2   350
clk_core network, min               246.2   193.9   166.4
clk_core network, mean              274.5   218.1   189.1
clk_core network, max               327.1   267.0   239.2   230
clk_core skew                       80.9    73.1    72.8    80
clk_tx skew                         39.5    30.3    25.8    80
pclk skew                           6.5     6.3     6.3     80
==================================  ======  ======  ======  =====

Against run input-hold the insertion fell by 21.5 ps at SS and the skew by
4.4 ps. The latest sinks are the macro clock pins of the tracker's
covariance RAM (447.1) and the spine, and without the 24 macro clock pins
the skew is 78.0 ps. Sign-off's clocks check passed all 16 items,
with the port registers within 40.6 ps of the mean against 50 ps.

4 Sign-off of closure-3
=======================

``signoff run signoff/bonny_jta.toml --record`` on closure-3 passed lock,
size, placement, structure, design, grid, equiv, macros, constrained,
clocks, sdc, corners and parasitics. The rtl check proved all 12,485
registers, 2,072 macro inputs and 262 outputs equal to the RTL, so its
pending row is removed. Every slack item passed, at every mode and corner,
and the three slack rows were removed:

==========  ===========  ===========
Scene       Setup (ps)   Hold (ps)
==========  ===========  ===========
func SS     +7.8         +34.6
func TT     +102.1       +20.3
func FF     +150.4       +6.5
shift SS    +838.9       +21.9
shift TT    +880.5       +20.3
shift FF    +899.6       +6.5
==========  ===========  ===========

The other failures and what followed them are listed below.

=================  ==========================================================  ==========================================
Check              Finding                                                     Followed by
=================  ==========================================================  ==========================================
routing, drc, lvs  the ECO's own routing (section 2)                           the ECO hands off to the flow's router
crossings          u_apb_regs.request_addr to sign_wr_index, unlisted; the     sign_wr_index added to the crossing entry
                   low six bits of access_addr take that name in synthesis     and to the held request's constraints
exceptions         the stamped-path bounds written with -through matched no    written -from clk_tx -to the first stage;
                   path for sign-off, while OpenSTA applied them (+15.0 ps)    the same single path
electrical         u_precomp/_5328_/A1 333.4 ps and scan_out_buffer_14/Y       listed in the pending rows
                   320.3 ps against 320 ps at SS
bench and others   the committed bench predates the frame-start change and     the bench's frame-start runs
                   fails on the new RTL (bench, gatesim, coverage and
                   mutants); power, ir and goals need its workload
=================  ==========================================================  ==========================================

5 Closure-4
===========

Closure-4 ran the ECO stage of commit ec22141 and the final stage on the
routed database of closure-3, with the constraints of commit 2832caa, in a
copy of the flow's work folder, and sign-off was run on its result. The
ECO took out the same 52 delay cells and added the same 8 hold buffers as
in closure-3, and the flow's detailed-route step then routed the block
again from the ECO's global route in 1,728 s for the whole stage, with no
marker left. The clock trees and cells are those of closure-3 (section 3),
and ``make reports`` gave the same figures. A clean checkout rebuilds the
whole flow with the new constraints, which was not run in this session.

``signoff run signoff/bonny_jta.toml --record`` then passed lock, size,
placement, structure, design, grid, equiv, crossings, lvs, parasitics,
corners, macros, drc, constrained, clocks, exceptions, sdc and routing:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 372 s
   PASS  drc          3 of 3 items passed, 1533 s
   PASS  routing      5 of 5 items passed, 1766 s
   PASS  exceptions   3 of 3 items passed, 1633 s
   PASS  crossings    10 of 10 items passed, 245 s

DRC counted no marker in the classes that stock blocks pass (45,636 in the
others, not judged). Timing met in every mode and corner, with the slack
figures of section 4, and the pending rows of rtl and slack were the only
failures of those two checks. The worst path of each mode at SS and FF
from sign-off's reports is given below (setup includes recovery in
shift).

.. code-block:: text

   func  SS setup  +7.8 ps   tx_data[64] -> u_precomp/beat_data[64]
   func  SS hold  +34.6 ps   u_cordic/valid_pipe[15] -> u_cordic/iter_x[2][22]
   func  FF setup +150.4 ps  u_precomp/tx_parity -> u_sync_tx_parity/stage1
   func  FF hold   +6.5 ps   g_lane[0].stream_option[8] -> g_lane[0].previous_option[8]
   shift SS setup +838.9 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift SS hold  +21.9 ps   u_precomp/write_gray[7] -> u_sync_write_ptr/stage1[7]
   shift FF setup +899.6 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift FF hold   +6.5 ps   g_lane[0].stream_option[8] -> g_lane[0].previous_option[8]

Electrical failed on two pins over the 320 ps slew limit at SS
(u_precomp/_5328_/A1 333.4 ps, scan_out_buffer_14/Y 320.3 ps), which the
ECO's slew repair, judged on its own extraction with a 5% margin, left in.
Bench, gatesim, coverage, mutants, power, ir and goals failed because the
committed bench of that commit predates the frame-start change, so the
workload's power, the static IR drop on the routed grid and the power
before and after the clock gates by group were not measured in this run.

6 Closure-5
===========

Closure-5 is ``make signoff`` on a clean checkout of commit b82f282, in a
build folder that started empty, so every stage was rebuilt with the
constraints of commit 2832caa and the ECO with the 15% slew margin. The
stage times were longer than those of closure-3 because a bench build and
a CI run shared the machine: synthesis 642 s, floorplan 169 s, placement
1,541 s, clock tree 1,113 s, global route 1,313 s, detailed route 3,033 s,
ECO 3,651 s and the final stage 732 s.

Before the repair the ECO stage printed these worst slacks on the routed
parasitics, and it then took out 48 input delay cells, resized 5 cells and
inserted 20 buffers for slew, resized 1 cell for setup and inserted 5 hold
buffers:

.. code-block:: text

   [INFO FLW-0960] before func_SS   max worst slack -23.8 ps
   [INFO FLW-0960] before func_FF   min worst slack 3.3 ps
   [INFO FLW-0960] before shift_FF  min worst slack 10.2 ps
   [INFO FLW-0964] 48 input delay cells taken out

The rebuilt tree came out later than that of closure-3. The clock report
of the final database at SS (``scripts/clock_report.tcl``, func, SPEF of
the final stage) gave the following:

.. code-block:: text

   INFO clk_core network   min   245.2  mean   274.4  max   346.1 ps
   INFO clk_core insertion min   365.2  mean   394.4  max   466.1 ps
   INFO clk_core earliest u_peer_tracker/u_mac32/shifted5[5]$_DFF_P_/CLK latest u_peer_tracker/u_cov_ram/u_macro/rclk
   FAIL clk_core_insertion_ps          466.08   350.00 u_peer_tracker/u_cov_ram/u_macro/rclk
   FAIL clk_core_skew_ps               100.91    80.00

The macro clock gates (ICGx3) take about 57 ps at SS with a macro clock
pin on their output, and the two tracker RAM gates put their macros 26 ps
after the latest register. The ECO stage now resizes the clock cells at
the ends of the arrival range (section 7). The sign-off run of closure-5
was stopped once it had started, since the inlined bench of b82f282 had
taken 111 minutes to build on the loaded machine (verification plan,
section 9), and the run was repeated as closure-6 on the same routed
database with the new bench.

7 Closure-6
===========

Closure-6 is ``make signoff`` on a clean checkout of commit 027505a (the
bench of commit 3561998 and the ECO's clk_core skew step) in the build
folder of closure-5. The stages from synthesis to detailed route kept
their content hashes and were taken from closure-5; the ECO stage
(3,447 s) and the final stage (634 s) were run again. The ECO printed the
same slacks as in closure-5 before its repair, and then:

.. code-block:: text

   [INFO FLW-0964] 48 input delay cells taken out
   [INFO FLW-0966] clk_core sinks 11686, 365.4 to 466.1 ps, skew 100.7 ps
   [INFO FLW-0965] clock_spine_leaf_2 BUFx8_ASAP7_75t_SL -> BUFx10_ASAP7_75t_SL, sinks 429.4 to 439.6 ps
   [INFO FLW-0965] u_peer_tracker/u_state_ram/u_clock_gate/u_icg ICGx3_ASAP7_75t_SL -> ICGx4_ASAP7_75t_SL, sinks 433.1 to 433.1 ps
   [INFO FLW-0965] u_peer_tracker/u_cov_ram/u_clock_gate/u_icg ICGx3_ASAP7_75t_SL -> ICGx5p33DC_ASAP7_75t_SL, sinks 432.3 to 433.0 ps
   [INFO FLW-0967] 3 clock cells resized, clk_core sinks 365.4 to 439.6 ps, skew 74.2 ps
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 9 hold buffers.

The skew step was tried first on the routed database of closure-5 in a
session of its own, where swapping a gate and back returned the same
arrival, so the resize keeps the routed parasitics of the net.

7.1 Sign-off
------------

``signoff run signoff/bonny_jta.toml --record`` passed every check but
slack, with electrical, power and ir failing only because their pending
rows had nothing left to fail under:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1158 s
           fail pending/slew/*: nothing fails under the pending row bonny_jta:electrical:slew/*: remove the row
   FAIL  slack        41 of 42 items passed, 1166 s
           fail setup/func/SS: -0.021666 ns (at least 0), tx_valid to u_precomp/beat_data[31]$_DFFE_PP_/D; 60 of 26668 endpoints miss, by 0.6751 ns in all
   FAIL  power        6 of 7 items passed, 1343 s
           fail pending/*: nothing fails under the pending row bonny_jta:power:*: remove the row
   FAIL  ir           2 of 3 items passed, 1906 s
           fail pending/*: nothing fails under the pending row bonny_jta:ir:*: remove the row

The slew repair with its 15% margin left no pin over the limit. The
static IR drop of the routed grid at the workload's power is 8.08 mV
(1.15%) on VDD and 7.55 mV (1.08%) on VSS against 2%. The three stale rows
were removed and a row for the setup miss was added.

The worst path of each mode at SS and FF from sign-off's reports is
listed below (setup includes recovery in shift).

.. code-block:: text

   func  SS setup  -21.7 ps  tx_valid -> u_precomp/beat_data[31]
   func  SS hold   +34.4 ps  u_time_base/count[13] -> u_time_base/count[9]
   func  FF setup +150.7 ps  u_precomp/tx_parity -> u_precomp/u_sync_tx_parity/stage1
   func  FF hold    +6.7 ps  g_lane[0].stream_option[0] -> g_lane[0].previous_option[0]
   shift SS setup +842.2 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift SS hold   +23.2 ps  u_precomp/write_gray[7] -> u_precomp/u_sync_write_ptr/stage1[7]
   shift FF setup +902.5 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift FF hold    +6.7 ps  g_lane[0].stream_option[0] -> g_lane[0].previous_option[0]

7.2 The setup miss
------------------

The ECO's own timing gave this endpoint +10.2 ps after its repair, and
sign-off gave -21.7 ps after the flow routed every net again. Both views
were timed with the project's report session on the database and SPEF of
each (the ECO's starting extraction and the final one). The path differs
at the input port:

.. code-block:: text

   ECO start   1   19.2131   98.2492   66.9472  586.9472 v tx_valid (in)
   final       1   25.9190  132.6872   90.2282  610.2281 v tx_valid (in)
   final                    248.1411    0.0000  610.2281 v input4348/A (BUFx12f_ASAP7_75t_SL)

The port buffer input4348 sits at (178.0, 93.7) um, beside the delay
chain and the precomp logic that tx_valid feeds, while the tx_valid pin
is at (170.3, 199.3) um on the north edge. The port's driving cell
therefore drives 106 um of wire, whose route came out 35% longer after
the ECO's routing (19.2 to 25.9 fF), and the path then returns to the
north band, where the beat_data registers sit on the spine (the wire
from place9290 to clone11493 adds 56.5 ps). The ECO's 10 ps margin does
not cover a change of that size on such a net. Keeping port buffers at
their pins, so that the cell rather than the port's driver drives the
long wire, was not tried in this session. The row stands in
signoff/pending.

7.3 Clock trees, power and hand-off
-----------------------------------

``make reports`` on the final database gave a clk_core skew of 72.2 ps at
SS (68.9 TT, 69.1 FF), insertion 437.2 ps at SS (381.7 TT, 354.7 FF),
clk_tx skew 41.5 ps, pclk 5.8 ps, hold buffers 5.88% of cell area and
17.15% SLVT cells. The latest sink is now a register on the spine
(u_ltf_buffer/g_chain[0].g_bank[1].enable, 437.2 ps).

Sign-off's power check gave 73.7 mW for the workload (``power_mw``). It
does not print groups, so the groups come from OpenSTA's ``report_power``
on sign-off's own inputs of this run (its TT SPEF, its workload activity
and its port loads) with the func constraints and propagated clocks. That
report gives 34.5 mW, with 8.0 mW in the macros from their Liberty. The
difference to sign-off's figure, 39.2 mW, equals the locked per-macro
figures summed (16 x 2.0 and 6 x 1.2 mW), which the check's note names
beside Liberty as the source of the macros' power, so the macro group
below is taken as 47.2 mW. The figures before the
clock gates are sign-off's of run input-hold.

==============  ===============  ===============
Group           input-hold       closure-6
==============  ===============  ===============
Macro           110.1 mW         47.2 mW
Clock           8.5 mW           7.7 mW
Sequential      14.1 mW          11.6 mW
Combinational   7.2 mW           7.2 mW
Total           139.9 mW         73.7 mW
==============  ===============  ===============

7.4 The project's own checks
----------------------------

``make signoff`` then ran the project's own checks. The clock and cell
reports failed only on the clk_core insertion delay at SS, TT and FF
(437.2, 381.7 and 354.7 ps against 350 ps), which stands in
signoff/pending. Their bad cases, the scan shift simulation of the routed
netlist and its broken chain, and the four-state reset check and its
fault passed:

.. code-block:: text

   FAIL  reports (build/reports.log)
   PASS  reports-bad
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  xcheck
   PASS  xcheck-fault
   PASS  handoff
   PASS  handoff-bad

``make handoff`` built the views of the final database and passed every
view check (HANDOFF PASS): GDS 164.2 MB, LEF 0.1 MB, netlists 26.4 and
40.1 MB (without and with physical-only cells), SPEF 169.6 MB at each of
SS, TT and FF, SDC of func and shift 0.2 MB each, and Liberty models of
func at SS, TT and FF 0.5 MB each, whose port setup and hold figures lie
within 2.0 ps of the flat netlist's. Each of the eight bad cases of
``make handoff-bad`` failed on its named line. The make target ended with
an error, since the sign-off verdict and the reports failed.

8 Closure-7
===========

Closure-7 is ``make signoff`` on a clean checkout of commit d217bac in the
same build folder. Synthesis to detailed route kept their hashes, and the
ECO (3,707 s) and final (907 s) stages ran again with two changes made for
the miss of closure-6. Each input delay chain is now cut to its input's
hold need rather than only where setup misses its margin, and the ECO's
setup margin is 30 ps, from the 31.9 ps that the worst path of closure-6
moved between the ECO's view and sign-off (physical design notes, section
7.5). On the final database of closure-6 the failing inputs had hold to
spare at FF in both modes:

==================  ==============  ================  =================
Input               Setup at SS     Hold at FF func   Hold at FF shift
==================  ==============  ================  =================
tx_valid            -21.7 ps        +73.6 ps          +54.8 ps
tx_data[90]         -15.5 ps        +134.6 ps         +115.8 ps
tx_data[55]         +7.1 ps         +123.7 ps         +104.8 ps
tx_data[1]          +8.5 ps         +113.6 ps         +94.7 ps
==================  ==============  ================  =================

The ECO took 180 delay cells out of the chains (48 in closure-6), and
setup repair then met its 30 ps margin with 12 resized cells:

.. code-block:: text

   [INFO FLW-0964] 180 input delay cells taken out
   [INFO FLW-0967] 3 clock cells resized, clk_core sinks 365.4 to 439.6 ps, skew 74.2 ps
   [INFO RSZ-0094] Found 63 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12 instances: 4 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0032] Inserted 14 hold buffers.

Sign-off passed slack, and failed only on the pending row of the setup
miss, which nothing failed under any more, and on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1275 s
           fail slew/func/SS: 5 pins over; worst u_precomp/_6644_/A1 0.3608 ns (at most 0.32), input_hold_292_7/Y 0.3502 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 1283 s
           fail pending/setup/func/SS: nothing fails under the pending row bonny_jta:slack:setup/func/SS: remove the row
   SIGNOFF FAIL bonny_jta (not signed off): 26 passed; failed: slack, electrical

The worst paths of each mode at SS and FF are listed below.

.. code-block:: text

   func  SS setup    +7.1 ps  u_peer_tracker/pc[1] -> u_peer_tracker/u_mac32/a0[2]
   func  SS hold    +35.3 ps  u_precomp/increment[24] -> u_estimator/u_cordic/valid_pipe[17]
   func  FF setup  +158.1 ps  u_precomp/tx_parity -> u_precomp/u_sync_tx_parity/stage1
   func  FF hold     +8.9 ps  u_peer_tracker/sign_data_q[30] -> u_peer_tracker/state_wr_data[62]
   shift SS setup  +844.8 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift SS hold    +23.5 ps  u_precomp/write_gray[7] -> u_precomp/u_sync_write_ptr/stage1[7]
   shift FF setup  +904.1 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift FF hold     +8.9 ps  u_peer_tracker/sign_data_q[30] -> u_peer_tracker/state_wr_data[62]

The slew pins all hang on one chain. The ECO took out the last cell of a
chain, so the cell before it (input_hold_292_7, an HB4xp67) drove the
input's loads in the precomp logic. Those loads moved onto a net whose
extracted parasitics did not hold them, so the ECO's slew repair, which
saw 12 violations, did not see these. Commit 58c1583 takes out the cell
before the last instead, so that the last cell, placed by its loads,
still drives them, and keeps at least two cells in a chain. The
project's own checks of closure-7 were stopped once sign-off had given
its verdict, to free the machine for closure-8, and were not run.

9 Closure-8
===========

Closure-8 is ``make signoff`` on a clean checkout of commit 58c1583 in the
same build folder, with the stages from synthesis to detailed route taken
from closure-5 by their hashes. The ECO stage (4,144 s, beside the
sign-off of closure-7) and the final stage (929 s) ran again. The ECO took
180 chain cells out, now the cell before the last in each step, and its
setup repair ended at +31.8 ps in its own view:

.. code-block:: text

   [INFO FLW-0964] 180 input delay cells taken out
   [INFO FLW-0967] 3 clock cells resized, clk_core sinks 365.4 to 439.6 ps, skew 74.2 ps
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 17 nets.
   [INFO RSZ-0094] Found 63 endpoints with setup violations.
   [INFO RSZ-0051] Resized 12 instances: 4 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

9.1 Sign-off
------------

``signoff run signoff/bonny_jta.toml --record`` passed 27 checks and left
slack open under its pending row. Slew is met again.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1033 s
   OPEN  slack        41 of 42 items passed, 1039 s
           fail setup/func/SS: -0.001586 ns (at least 0), u_peer_tracker/pc[1]$_SDFFE_PN0P_/QN to u_peer_tracker/u_mac32/a0[2]$_DFF_P_/D; 1 of 26668 endpoints miss, by 0.001586 ns in all [open: ...]
   SIGNOFF OPEN bonny_jta (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths of each mode at SS and FF are listed below.

.. code-block:: text

   func  SS setup    -1.6 ps  u_peer_tracker/pc[1] -> u_peer_tracker/u_mac32/a0[2]
   func  SS hold    +34.2 ps  u_precomp/increment[24] -> u_estimator/u_cordic/valid_pipe[17]
   func  FF setup  +158.7 ps  u_precomp/tx_parity -> u_precomp/u_sync_tx_parity/stage1
   func  FF hold     +6.7 ps  u_estimator/g_lane[0].stream_option[0] -> u_estimator/g_lane[0].previous_option[0]
   shift SS setup  +843.3 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift SS hold    +25.1 ps  u_precomp/write_gray[7] -> u_precomp/u_sync_write_ptr/stage1[7]
   shift FF setup  +903.3 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift FF hold     +5.5 ps  tone_index[10] -> u_tone_ingest/ltf_main_tone[10]

The other figures of sign-off are these: static IR drop 8.08 mV (1.15%)
on VDD and 7.55 mV (1.08%) on VSS, workload power 73.67 mW (macros 47.18,
clock 7.71, sequential 11.58, combinational 7.19 mW, the check's own
figures), port registers of clk_core within 40.1 ps of the tree mean at
FF (37.6 ps at SS) against 50 ps, 115,882 placed cells, cell area
15,272.3 um2 (57.1%), 595,388 um of wire, and no DRC or router
violation.

9.2 The setup miss
------------------

The tracker path was +43.4 ps on the ECO's starting extraction and
+31.8 ps or more after its repair. In the final database the same path
runs through a buffer that the ECO's slew repair put in:

.. code-block:: text

   ECO start   1   19.4  178.7   58.8 1026.2 v u_peer_tracker/_11463_/Y (OAI21x1_ASAP7_75t_L)
               1    2.5   31.4  131.2 1157.4 v u_peer_tracker/_11464_/Y (AO222x2_ASAP7_75t_L)
   final       1    6.9   73.0   33.9 1003.8 v u_peer_tracker/_11463_/Y (OAI21x1_ASAP7_75t_L)
               1   11.4  159.0  103.1 1106.8 v u_peer_tracker/wire17396/Y (HB1xp67_ASAP7_75t_L)
               1    2.5   29.8   94.8 1201.7 v u_peer_tracker/_11464_/Y (AO222x2_ASAP7_75t_L)

The ECO frees the HB delay cells for its whole session, so ``repair_design``
took HB1xp67 as a wire buffer here and on three other nets (wire17393,
wire17394, wire17401). The stage estimates no parasitics for the nets
that it changes (EST-0027, "Using wire load models"), so it timed the
HB1xp67 without its 11.4 fF of wire, and the 103 ps that it takes at SS
showed only in sign-off. The fix frees the HB cells for hold repair
alone. It was not run in time for this record, and the row in
signoff/pending gives the miss.

9.3 The project's own checks
----------------------------

``make signoff`` then ran the project's own checks. The clock and cell
reports failed only on the clk_core insertion delay (439.7, 384.1 and
357.3 ps at SS, TT and FF against 350 ps), which stands in
signoff/pending. The clk_core skew is 74.4 ps at SS (71.2 TT, 71.5 FF),
clk_tx 40.0 ps and pclk 4.9 ps, hold buffers take 5.80% of cell area and
SLVT cells are 17.05% of the count.

.. code-block:: text

   FAIL  reports (build/reports.log)
   PASS  reports-bad
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  xcheck
   PASS  xcheck-fault
   PASS  handoff
   PASS  handoff-bad

``make handoff`` built the views of the final database and passed every
view check (HANDOFF PASS): GDS 164.2 MB, LEF 0.1 MB, netlists 26.4 and
40.1 MB (without and with physical-only cells), SPEF 169.7 MB at each of
SS, TT and FF, SDC of func and shift 0.2 MB each, and Liberty models of
func at SS, TT and FF 0.5 MB each, whose port setup and hold figures lie
within 2.0 ps of the flat netlist's. Each of the eight bad cases of
``make handoff-bad`` failed on its named line. The tables of the
integration notes were written again from these views
(``make handoff-doc HANDOFF_RUN=closure-8``).

10 Closure-9
============

Closure-9 is ``make signoff`` on commit c4d9212 (the ECO change that
main carries as 1ac53da, byte for byte the same ``flow/eco.tcl``) in the
same build folder, with the stages from synthesis to detailed route taken
from closure-5 by their hashes. The ECO frees the HB delay cells just
before its hold repair instead of for its whole session, so that the slew
repair no longer takes them as wire buffers. The ECO stage (3,651 s) and
the final stage (761 s) ran again:

.. code-block:: text

   [INFO FLW-0964] 180 input delay cells taken out
   [INFO FLW-0967] 3 clock cells resized, clk_core sinks 365.4 to 439.6 ps, skew 74.2 ps
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 16 buffers in 13 nets.
   [INFO RSZ-0094] Found 63 endpoints with setup violations.
   [INFO RSZ-0051] Resized 13 instances: 4 up, 0 up match, 0 down, 9 VT
   [INFO RSZ-0032] Inserted 9 hold buffers.

The slew repair now used BUF cells only: the final DEF holds 91 wire
buffers, none of them HB (closure-8 had four HB1xp67 among them).

10.1 Sign-off
-------------

``signoff run signoff/bonny_jta.toml --record`` passed every check that
applies, with the setup row gone from signoff/pending:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1475 s
   PASS  slack        42 of 42 items passed, 1485 s
   PASS  ir           2 of 2 items passed, 1943 s
   PASS  routing      5 of 5 items passed, 2934 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bonny_jta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths of each mode at SS and FF are listed below. The tracker
path of closure-8 no longer leads at SS; the worst func setup path is
again an input, tx_valid, at +17.1 ps.

.. code-block:: text

   func  SS setup   +17.1 ps  tx_valid -> u_precomp/beat_data[28]
   func  SS hold    +33.1 ps  u_precomp/increment[24] -> u_estimator/u_cordic/valid_pipe[17]
   func  FF setup  +158.9 ps  u_precomp/tx_parity -> u_precomp/u_sync_tx_parity/stage1
   func  FF hold     +7.8 ps  u_peer_tracker/sign_data_q[30] -> u_peer_tracker/state_wr_data[62]
   shift SS setup  +842.1 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift SS hold    +24.9 ps  u_precomp/write_gray[7] -> u_precomp/u_sync_write_ptr/stage1[7]
   shift FF setup  +902.2 ps  rst_core_n -> u_reset_sync_core_in_tx/stage2 (recovery)
   shift FF hold     +5.5 ps  tone_index[10] -> u_tone_ingest/ltf_main_tone[10]

The other figures of sign-off are these: setup at TT +115.3 ps, static
IR drop 8.03 mV (1.147%) on VDD and 7.5 mV (1.07%) on VSS, workload power
73.68 mW (macros 47.18, clock 7.72, sequential 11.58, combinational
7.19 mW, the check's own figures), port registers of clk_core within
37.3, 38.3 and 39.8 ps of the tree mean at SS, TT and FF against 50 ps,
115,874 placed cells, cell area 15,272.3 um2, 595,275 um of wire, and no
DRC or router violation. The worst slew is 290.2 ps at SS on
scan_out_buffer_13/Y against 320 ps.

10.2 The project's own checks
-----------------------------

``make signoff`` then ran the project's own checks. The clock and cell
reports failed only on the clk_core insertion delay (438.7, 383.2 and
356.3 ps at SS, TT and FF against 350 ps), which stands in
signoff/pending. The clk_core skew is 73.7 ps at SS (70.3 TT, 70.6 FF),
clk_tx 38.5 ps and pclk 5.0 ps at SS; hold buffers take 5.80% of cell
area (8,816 cells, 885.4 um2) and SLVT cells are 17.06% of the count.

.. code-block:: text

   FAIL  reports (build/reports.log)
   PASS  reports-bad
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  xcheck
   PASS  xcheck-fault
   PASS  handoff
   PASS  handoff-bad

``make handoff`` built the views of the final database and passed every
view check (HANDOFF PASS): GDS 164.1 MB, LEF 0.1 MB, netlists 26.4 and
40.1 MB (without and with physical-only cells), SPEF 169.6 MB at each of
SS, TT and FF, SDC of func and shift 0.2 MB each, and Liberty models of
func at SS, TT and FF 0.5 MB each, whose port setup and hold figures lie
within 2.0 ps of the flat netlist's. Each of the eight bad cases of
``make handoff-bad`` failed on its named line. The tables of the
integration notes were written again from these views
(``make handoff-doc HANDOFF_RUN=closure-9``).

11 Release-1.0
==============

Release-1.0 is ``make signoff FLOW_CORES=12`` on a clean clone of commit
f1e2de4, whose flow files are those of closure-9 (commit 1ac53da on main)
and whose pending list no longer holds the setup row, with an empty build
folder, so that every stage ran from synthesis on. The stages took these
times, in s, with no other run on the machine:

.. code-block:: text

   synth: done in 497 s
   floorplan: done in 130 s
   place: done in 1378 s
   cts: done in 1304 s
   grt: done in 1467 s
   route: done in 2994 s
   eco: done in 4051 s
   final: done in 872 s

The stages through the clock tree wrote databases with the same sha1 as
the empty-folder run closure-5 (placed 82474a3, clock tree 73265b1). The
global-route database differs from closure-5's in its sha1, while its log
is the same but for times and paths and its instance and net counts are
equal (123,510 and 117,733); its cause was not looked for. The ECO log
equals closure-9's but for times and paths. The final DEF and the final
Verilog netlist are byte for byte those of closure-9, the SPEF differs
only in its date line, the SDC only in the order of two derate lines, and
the GDS only in the time stamps of its 219 structures (compared record by
record). The database files differ in their sha1.

11.1 Sign-off
-------------

``signoff run signoff/bonny_jta.toml --record`` passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1293 s
   PASS  slack        42 of 42 items passed, 1300 s
   PASS  ir           2 of 2 items passed, 1963 s
   PASS  routing      5 of 5 items passed, 2897 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS bonny_jta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure and item text of its report equals closure-9's but for the
run times of the checks, the folders that the texts name and the hashes
that it takes of the database and GDS files, and the
runs/signoff.csv that it wrote is byte for byte closure-9's: setup func
+17.1 ps at SS, hold +5.5 ps at FF in shift, 53,919 timed endpoints,
73.68 mW, 595,275 um of wire and 15,272 um2 of cells. The bench check
added one note, that its runs took 48 s against 40 s, which slows the
gate-level and mutant checks; the mutant check took 1,832 s (583 s in
closure-9).

11.2 The project's own checks
-----------------------------

The clock and cell reports are those of closure-9 line for line but for
the two lines that name the database and the parasitics: they fail only
on the clk_core insertion delay (438.70, 383.19 and 356.28 ps at SS, TT
and FF against 350 ps).

.. code-block:: text

   FAIL  reports (build/reports.log)
   PASS  reports-bad
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  xcheck
   PASS  xcheck-fault
   PASS  handoff
   PASS  handoff-bad

``make handoff`` passed every view check (HANDOFF PASS). The Verilog
netlists, both SDC files and the three Liberty models are byte for byte
those of closure-9; the SPEF files differ in their date line, the GDS in
its time stamps and the LEF in its first comment line, which names the
database it came from. Sizes: GDS 164.1 MB, LEF 0.1 MB, netlists 26.4
and 40.1 MB, SPEF 169.6 MB at each of SS, TT and FF, SDC 0.2 MB each,
Liberty 0.5 MB each. Each of the eight bad cases of ``make handoff-bad``
failed on its named line. ``make signoff`` ended with exit status 2, from
the reports failure. The integration notes' tables were written again from
these views (``make handoff-doc HANDOFF_RUN=release-1.0``) and changed
only in the run's name.

11.3 The scan stitch after the release
--------------------------------------

Placement took 1,378 s in release-1.0, 214 s of it in the scan stitch,
whose clock-root walk read each clock net's loads once for every flop
below it. The walk now keeps the root of every net that it passed
(``flow/scan_trace.tcl``). On the release run's I/O-placed database the
stitch took 161.3 s before and 3.4 s after, single-threaded, and wrote
databases with the same sha1 and the same chain table.

``make place FLOW_CORES=12`` of commit 5447b1d in the build folder of
release-1.0, which kept its synthesis and floorplan by their hashes, took
1,201 s (global placement step 859 s, against 993 s in release-1.0) and
wrote every placement database (3_1 to 3_5 and the placed database) with
the sha1 of release-1.0's, so the later stages read the same input.

``make signoff FLOW_CORES=12`` of commit 8add259, which carries that
change, on a clean clone with an empty build folder, ran the flow to its
final stage in 12,958 s (synthesis 696 s, floorplan 166, placement 1,288,
clock tree 1,464, global route 1,715, detailed route 2,900, ECO 3,812,
final 917, beside other jobs). Its final DEF and Verilog netlist are byte
for byte those of release-1.0, and its GDS differs only in the time stamps
of its 219 structures. Its sign-off run had not ended when this record
was written, and its result is not recorded.

11.4 Frame start with SDF on the release netlist
------------------------------------------------

The frame-start sweep of the routed netlist with SDF had run on the netlist
of closure-3, which the later ECO stages changed. ``make frame-start-sdf``
in the build folder of commit 8add259 above, whose final netlist is
release-1.0's, ran it again at SS and FF (one Icarus process a corner,
about 55 minutes each). Every frame passed at both corners:

.. code-block:: text

   SS: frames 16, worst first-sample error 727 ps against 1015 ps
       output delays: tx_time 470 ps after clk_core, dac_valid 316 ps after clk_tx
   FF: frames 16, worst first-sample error 727 ps against 1015 ps
       output delays: tx_time 308 ps after clk_core, dac_valid 172 ps after clk_tx
   FRAME START PASS

The worst error is the 727 ps that closure-3's netlist gave. The log of
each corner is kept with the run's files, not in the repository.

12 Flow and CI times
====================

The flow times of ``make signoff`` at twelve threads are listed below,
from synthesis to the final stage. The sign-off run of release-1.0 took
2,897 s more.

=============  =========  ==========================================================
Run            Flow (s)   Machine
=============  =========  ==========================================================
closure-3      4,834      idle (stage times at the top of this record)
closure-5      12,194     beside other jobs
release-1.0    12,693     no other run, empty build folder (section 11)
8add259        12,958     beside other jobs, empty build folder (section 11.3)
=============  =========  ==========================================================

``bash .ci/run`` (``make ci``) was timed on clean clones with an empty
HOME. The runs are listed below.

=========  ========  ==========================================================
Commit     CI (s)    Beside it
=========  ========  ==========================================================
d3577e7    2,143     lighter jobs
e270d30    2,674     ``make signoff`` of the same flow files at twelve threads
18392ef    2,360     a single-threaded proof run
e2e2d3e    2,160     the ECO-1 detailed route at eight threads; CI now also runs
                     lock, design and bench of bonny_jta-eco1
8a56753    2,190     the ECO-1 detailed route at eight threads
5fda582    2,790     two detailed routers (eight and twelve threads), CI run at
                     nice 5
2f129b2    2,737     sign-off and own checks of run eco1-route-6, CI run at
                     nice 5
d84689d    1,890     the detailed route of run eco1-fix-1 at eight threads, CI
                     run at nice 5
8f2c15e    1,912     own checks and SDF simulations of run eco1-fix-1, CI run at
                     nice 5
0d245ce    1,754     no flow run, CI run at nice 5
3d74de3    1,542     no flow run, CI run at nice 5
5e64229    3,079     the base and first ECO stage of run release-1.1 (ECO-1
                     Runs, section 10) and proof runs, CI run at nice 19
=========  ========  ==========================================================

In the run of 18392ef the sign-off groups took about 11 minutes (bench
74 s, coverage 124 s, mutants 614 s) beside the flow. The flow set the
total: synthesis 714 s, of it 662 s in Yosys, whose ABC pass maps the 96
modules one after another, floorplan 156 s and placement 1,171 s, of it
812 s in the routability- and timing-driven global placement step. The
checks on the placed database took about 5 minutes more. Its placement
databases carry the same sha1 as those of release-1.0 (the first 20
digits, as the flow's log prints them). In the run of e270d30 synthesis
took 705 s (652 s in Yosys), floorplan 187 s and placement 1,360 s
(1,046 s in global placement).

CI misses the aim of 20 minutes, because synthesis and placement alone
take about 1,900 s at twelve threads. Neither was shortened further. A
faster ABC script or a placement without its timing passes would give
another netlist or placement than the one that release 1.0 signs off, and
no such run was made. The flow stages of CI run with one job slot of their
own, because the ORFS steps of synthesis once ran side by side under
``make -j 2`` and 1_synth read a netlist not yet written.
