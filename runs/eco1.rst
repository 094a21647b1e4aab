.. ----------------------------------------------------------------------
.. eco1.rst
.. Change request ECO-1 on the release 1.0 database
.. ----------------------------------------------------------------------

=========================
ECO-1 Runs
=========================

Change request ECO-1 adds the read-and-clear aliases ERRORS_RC and
TX_ERRORS_RC (Bonny-JTA Specification, section 9.2) to release 1.0 as an
ECO on its final database. ``make eco1`` applies ``eco/eco1-rtl.patch`` and
``eco/eco1-tb.patch`` to a copy of the frozen sources, synthesizes the
patched RTL with the base flow's settings, copies the cones of the
registers whose next state changes into the final database of release 1.0
(``eco/eco1.tcl``), routes, finishes, and runs ``signoff run
signoff/bonny_jta-eco1.toml --record`` beside the project's own checks on
the ECO database. The runs below were made in the build folder of commit
8add259 (section 11.3 of Closure and Release Runs), whose final database is
release-1.0's, with the ECO at eight threads.

The picture shows M4 to M7 of the final DEF of run ``eco1-fix-1`` with
its 1,464 cone cells marked in red (the list that ``eco/eco1.tcl`` writes,
``eco1_cells.txt``), drawn by ``scripts/layout_image.py`` with its
``marks`` option. The 125 buffers of the repair stage are not marked.
Most cone cells lie in one group south of the core's centre, and a few
near the south edge.

.. image:: eco1.png
   :width: 480

1 Cones
=======

``eco/cones.py`` compares every register of the changed module in the base
and patched netlists. Each netlist is turned into one combinational model
whose inputs are the register outputs and module inputs, and Yosys
(``equiv_make``, ``equiv_simple``) proves the next state of each register
and each module output equal or finds an input where they differ:

.. code-block:: text

   changed modules: apb_regs$bonny_jta.u_apb_regs
   apb_regs$bonny_jta.u_apb_regs: 590 registers, 910 points compared, 101 registers with a new next state
   u_apb_regs: 1464 cone cells, 859 cone inputs
   apb_regs$bonny_jta.u_apb_regs: the same registers' cones in the base netlist have 1669 cells and 859 inputs

The 101 registers are those that the specification lists. A first
structural comparison of the cones, by cell function, flagged outputs
whose logic ABC had mapped differently (sign_wr_req), so the comparison is
made by proof. With ``equiv_simple -undef`` the proof also flagged
ack_toggle, whose next state is the same. Without that option it gives
the 101.

2 The database change
=====================

``eco/eco1.tcl`` reads release-1.0's final database, takes out the fill
cells, finds each changed register by its RTL name, makes the cone's
cells and nets, moves the register's D pin onto the new cone, and removes
the gates of the old cone that then drive nothing. Each cone input is
taken from the register, cell or port that drives it in the base netlist
(a port through its input buffer and delay cells, so that a new load keeps
the input's hold delay). New cells start at the mean of the cells that
they connect to and are then moved in passes to the least squared wire
length, with start cells and ports fixed. Legalisation moves them alone,
every start cell being locked, and keeps six free sites beside each
(section 3 gives the runs that led to both). Start cells and the nets
that the change does not touch are held (dont_touch) through the repair,
which ran on the flow's extracted parasitics in both modes at SS, TT and
FF. The lines below are those of run ``eco1-route-6``:

.. code-block:: text

   [INFO FLW-0970] start: 123355 cells, 117576 signal nets
   [INFO FLW-0979] 101 registers rewired, 1464 cone cells, 859 cone inputs
   [INFO FLW-0980] 1314 dead gates removed
   [INFO FLW-0986] cone cells at the mean of their neighbours: wire (HPWL) 37152 um over 2323 nets
   [INFO FLW-0987] cone cells at the least squared wire length after 33 passes: wire (HPWL) 23105 um over 2323 nets
   max displacement           19.7 u
   [INFO FLW-0988] cone cells legalised: wire (HPWL) 34914 um over 2323 nets
   [INFO FLW-0982] 2580 nets open to repair
   [INFO RSZ-0094] Found 31 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0983] 1464 cells added, 1314 removed, 2580 nets with changed pins
   [INFO FLW-0985] 115861 nets left for detailed routing

The 31 setup endpoints are those below the stage's 30 ps margin. The
repair added no buffer, and the worst slack of every scene was the same
before and after the change (func SS setup +17.1 ps, hold +7.9 ps at FF in
both modes, the stage's own figures). The new nets carry no wire parasitics in this session.

3 Routing
=========

The first run (``eco1-route-1``) destroyed the wires of the 2,580 nets
whose pins had changed and left every other wire in place, then ran the
flow's detailed-route step. The router took the guides of every net
again, and its first iteration stood at over a million violations at 30%
with 20 GB, where the full route of the next run stood at 8,775 at the same point:

.. code-block:: text

   [INFO DRT-0184] Done with 482744 vertical wires in 10 frboxes and 333432 horizontal wires in 7 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       elapsed time = 00:02:54, memory = 15994.75 (MB).
       Completing 30% with 1196716 violations.
       elapsed time = 00:03:49, memory = 20379.24 (MB).

That run was stopped. The router does not keep the wires of unchanged
nets here (the closure ECO stage met the same in run eco-trial), so
ECO-1 routes every signal net again, clock nets included, as that stage
does, and its targets say so. The clock figures and the stamped clk_tx
window are therefore measured again on the ECO database (sections 5 and
6).

The second run (``eco1-route-2``) destroyed every signal wire after the
incremental global route and ran the same step. Its first four
iterations ended as below, against 31,623, 3,410, 2,269 and 77 in the
closure ECO stage's route of release-1.0, and each took 15 to 20 minutes
at eight threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43336.
   [INFO DRT-0199]   Number of violations = 13522.
   [INFO DRT-0199]   Number of violations = 12389.
   [INFO DRT-0199]   Number of violations = 9515.

The cell area in 5 um bins of its input database shows the cause. The
cone cells had been placed at the mean of the cells that they connect to,
which gathers them around the APB block south of the core's centre, and
legalisation, with every start cell locked, packed them into the nearest
fill gaps:

==================  ============  ================
Bin (um)            Cell area     of it cone cells
==================  ============  ================
140-145, 35-40      99%           51%
135-140, 30-35      87%           35%
140-145, 30-35      83%           34%
135-140, 35-40      81%           37%
145-150, 35-40      80%           31%
busiest bin         79%           0%
without new cells
==================  ============  ================

That run was stopped in its fifth iteration. The third run
(``eco1-route-3``) keeps two free sites beside every new cell in both
legalisations (``set_placement_padding``), which spreads them over about
twice the area.

The same bins after the third run's legalisation (``make eco1`` of commit
77d92e7) are below. The largest displacement rose from 5.3 to 8.5 um.

==================  ============  ================
Bin (um)            Cell area     of it cone cells
==================  ============  ================
140-145, 35-40      78%           30%
busiest bin         79%           0%
without new cells
==================  ============  ================

No bin that holds new cells is now above 85%. The ECO stage's own lines
were those of the second run (1,464 cells added, 1,314 removed, 2,580 nets
with changed pins, 114,745 nets left for detailed routing). The router
did better, but not well enough:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38713.
   [INFO DRT-0199]   Number of violations = 9522.
   [INFO DRT-0199]   Number of violations = 8818.

After its second iteration the violations lay on every layer from M1 to
M7 (eolKeepOut 4,579, short 1,808, metal spacing 1,242, end of line
1,046, cut spacing 412), not only around the new cells, and the wire came
to 628,782 um, 5.6% more than release-1.0's 595,275 um, with 10,375 um on
M7 against 3,949. The guides that it followed were release 1.0's for
every net but the 2,580 that the incremental global route had routed
again. That run was stopped in its fourth iteration.

The fourth run (``eco1-route-4``, commit 32a2f58) made the global route
again for every net, with the platform's layer settings, as the flow's
global-route stage makes it. It ended twice in its ECO session, with the
stop of the machine and then by hand, once the cause below was found. It
has no router lines.

The wire of the third run pointed at the placement of the new cells. The
half-perimeter wire length (HPWL) of every signal net, measured on the
databases by a scratch script, was 552,816 um for release 1.0 and 579,424
um for the third run, and the 2,323 nets that touch a new cell held 40,195
um of it. A cell placed once at the mean of its neighbours sits where its
first neighbours were, not where its nets are shortest, because many
neighbours are other new cells that were not yet placed. The fifth run
(``eco1-route-5``, commit 0fa8a7f) moves the new cells in passes to the
least squared wire length, with start cells and ports fixed, before
legalisation with the same two free sites:

.. code-block:: text

   [INFO FLW-0986] cone cells at the mean of their neighbours: wire (HPWL) 37152 um over 2323 nets
   [INFO FLW-0987] cone cells at the least squared wire length after 33 passes: wire (HPWL) 23105 um over 2323 nets
   [INFO FLW-0988] cone cells legalised: wire (HPWL) 26493 um over 2323 nets
   [INFO GRT-0018] Total wirelength: 794236 um

The global route had no overflow on any layer (release 1.0: 777,750 um).
The router's iterations then ran as below, against release 1.0's route:

==========  ===========  =================
Iteration   Release 1.0  eco1-route-5
==========  ===========  =================
0           31,623       34,812
1           3,410        6,113
2           2,269        4,810
3           77           1,395
4           9            819
5           9            573
6           0            439
7                        378
8                        302
9                        299
10                       281
==========  ===========  =================

The wire after the first iteration was 615,118 um, 2.7% above release
1.0's 598,878 at the same point (the third run: 631,803). From the fourth
iteration on, each took about seven minutes on one thread, and every
violation of the fifth iteration's report (573) lay between x = 140 and
170 um and y = 30 and 60 um, 556 of them in x = 150 to 170, y = 40 to 50,
where the new cells gather. Signal pins in 5 um bins, counted on the
run's global-route database, give the cause:

==========================  ==============  ================
5 um bins                   Most cell area  Most signal pins
==========================  ==============  ================
with new cells (52)         81%             678
without new cells           79%             531
==========================  ==============  ================

The run was stopped after its eleventh iteration. The sixth run
(``eco1-route-6``, commit f2ddd36) keeps six free sites beside each new
cell. On the fifth run's database, legalisation with six sites left every
bin with new cells at 511 signal pins or fewer, for 34,878 um of HPWL on
their nets and a largest displacement of 19.7 um (four sites: 567 pins,
29,754 um).

In the sixth run the ECO stage gave 34,914 um on those nets, and the
global route 808,881 um with no overflow on any layer. The router ended
with no violation after its sixth iteration, in 1 h 22 min at eight
threads and 20.0 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33341.
   [INFO DRT-0199]   Number of violations = 4802.
   [INFO DRT-0199]   Number of violations = 3472.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 623705 um.
   Elapsed time: 1:21:48[h:]min:sec. CPU time: user 34084.80 sys 628.67 (707%). Peak memory: 19959024KB.

The routed wire is 4.8% above release-1.0's 595,275 um. All 115,861 signal nets, clock nets
included, were routed again, and 2,580 of them have pins that changed.

4 Checks of the patched sources
===============================

``signoff run signoff/bonny_jta-eco1.toml --only
lock,design,bench,coverage,mutants,faults`` on the patched sources of
commit 77d92e7 gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        18 of 18 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 651 s
   PASS  faults       5 of 5 items passed, 301 s

Lines 99.2% and branches 98.7% were covered, 29 of 30 mutants and 16 of 20
in control logic were caught, and the twelve bench runs took 38.6 s.

The survivors of the mutant draw are those of release 1.0 (21, 90, 95,
101 and 103). No mutant of the draw falls on the lines that the RTL patch
adds, so the five deliberate faults of ``tests/faults/eco1-*.patch``,
listed as faults of the configuration, stand in for them (verification
plan, section 10). The four-state reset check (``make xcheck`` with the
patched sources) printed XCHECK PASS.

5 Sign-off and own checks of run eco1-route-6
=============================================

``make eco1`` went on from the routed database to the flow's final stage
(843 s), then ran ``signoff run signoff/bonny_jta-eco1.toml --record``
beside the project's own checks. Sign-off ended after the first record
of this run, with the verdict below (its ``--record`` rows are those of
bonny_jta-eco1 in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL bonny_jta-eco1 (28 passed)
   slack       setup/func/SS -0.055517 ns, u_peer_tracker/pc[2] to u_mac32/a0[24];
               11 of 26668 endpoints miss, by 0.256 ns in all
               hold/func/FF -0.008777 ns, u_precomp/g_chain[3] sram_wr_word[45] to
               the SRAM's wdata_in[45]; 5 of 26647 endpoints miss (shift: 7)
   electrical  slew SS: 18 pins over, worst scan_in_buffer_14/A 0.415 ns and
               input_hold_51_6/Y 0.398 ns (at most 0.32)
               capacitance SS/TT/FF: input_hold_51_6/Y 24.07 to 24.15 fF (at most 23.04)
               slew TT: 6 pins, FF: 12 pins over, worst u_peer_tracker/_13889_/B2
               0.324 and 0.329 ns

The other 28 checks passed, among them frozen (7 of 7), clocks (16 of
16), routing, drc, lvs, equiv, rtl, gatesim and mutants. The frozen figures of the same placement,
measured by the frozen check on the ECO stage's database of run
``eco1-route-3`` (section 2), are 1,464 cells added, 1,314 removed, none
moved or resized, and ports, pins, pin order, outline and clock tree
unchanged.

The timing figures before and after the ECO are listed below, from
release-1.0's sign-off and ``make reports`` and from the same on the ECO
database (sign-off's timing reports, worst slack of each scene).

==============================  ==================  ==================
Figure                          release-1.0         eco1-route-6
==============================  ==================  ==================
Setup, func, SS                 +17.1 ps            -55.5 ps
Setup, func, TT / FF            +115.3 / +158.9 ps  +115.6 / +161.0 ps
Setup, shift, SS                +842.1 ps           +841.4 ps
Hold, func, SS / TT / FF        +33.1 / +20.2 /     +20.0 / +8.4 /
                                +7.8 ps             -8.8 ps
Hold, shift, SS / TT / FF       +24.9 / +20.2 /     +20.0 / +8.4 /
                                +5.5 ps             -8.8 ps
clk_core insertion, SS/TT/FF    438.7 / 383.2 /     449.6 / 386.3 /
                                356.3 ps            355.4 ps
clk_core skew, SS/TT/FF         73.7 / 70.3 /       76.4 / 66.6 /
                                70.6 ps             64.8 ps
clk_tx skew, SS                 38.5 ps             40.2 ps
pclk skew, SS                   5.0 ps              5.6 ps
Hold-buffer area                5.80%               5.80%
SLVT share                      17.06%              17.12%
Routed wire                     595,275 um          623,705 um
==============================  ==================  ==================

The setup miss is in u_peer_tracker, which the change does not touch,
from pc[2] to u_mac32/a0[24] and four more endpoints of the same start.
One NAND2x1 on it drives 23.6 fF through its single load's net and takes
240 ps with a 302 ps slew. Every net was routed again after a new global
route, and that net now runs long. The port registers' spread and the
stamped clk_tx window are judged by sign-off's clocks and timing checks,
which passed.

The slew and capacitance misses lie on nets that the change does not
touch either, and their wires grew with the new route. Measured in
sign-off's SS extraction of both databases, the net from the delay cell
input_hold_51_6 (HB4xp67) to scan_in_buffer_14 carries 23.55 fF of wire
against 14.87 fF in release 1.0, the net input_hold_292_7_Y 18.62 fF
against 14.48, and u_peer_tracker/net9558 (a BUFx6f with 16 loads) 27.74
fF against 21.85. Two of the drivers sit in the south of the core, at
(144, 27) and (188, 20) um, next to the new cells' group, and the third,
input_hold_292_7, at (221, 197) um, far from it: the new global route
changed wires across the whole core.

The five hold misses lie in u_precomp, which the change does not touch:
three write-data inputs of the SRAM of delay line 3 and two registers.
Their clocks and data were routed again with every other net. The SRAM's
write clock is now clk_core's latest sink at SS (449.6 ps), where
release-1.0's was a clock gate of the LTF buffer at 438.7 ps. The same
hold misses are in the flow's own report of the final database (``make
reports``, -8.8 ps at FF in func).

Own checks on the ECO database, with release 1.0's scan chains:

==================  ======  ==============================================
Check               Result  Notes
==================  ======  ==============================================
reports             FAIL    clk_core insertion delay alone, 449.6 ps SS,
                            386.3 TT, 355.4 FF against 350
reports-bad         PASS    every bad case failed
scan-shift          PASS    16 chains
scan-shift-bad      PASS    the broken chain failed
xcheck              PASS    patched sources
xcheck-fault        PASS
handoff             FAIL    stopped before its checks: it looked for the
                            scan chains in the ECO results, which hold
                            none (now taken from release 1.0's)
handoff-bad         PASS    every bad case failed, on the views written
                            before the stop
frame-start-sdf     PASS    16 frames, worst first-sample error 727 ps
                            against 1015 ps
==================  ======  ==============================================

6 Hold repair
=============

The hold stage ``eco/eco1_hold.tcl`` (commit 66eb082, since replaced by
the repair stage of section 7) was a second ECO on the routed database of
the first. It adds delay buffers where hold misses (``repair_timing -hold``
at the ECO stage's 5 ps margin in both modes at SS, TT and FF, with the
HB delay cells freed), legalises them with every present cell locked, and
takes out the wires of only the nets whose pins changed, for the flow's
detailed-route step. It is not yet part of ``make eco1``, and it repairs
no setup. Its first run, on the database of run ``eco1-route-6``, found
17 endpoints below the margin in its own extraction and added 12 buffers,
which left 24 nets to route, with the worst hold slack then +3.7 ps at FF
in func and +6.0 ps in shift (the stage's figures, before routing):

.. code-block:: text

   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0990] 12 hold buffers added, 24 nets left for detailed routing

The flow's detailed-route step then read 1.03 million guides, those of
every net, although only 24 nets had no wire, and stood at 1,311,736
violations at 30% of its first iteration, as the first run of section 3
did. It was stopped. The routed database keeps the global-route guides of
every net, so the router routes every net again over the wires that are
still in place. A second trial took out the guides of the 117,714 nets
that keep their wires, so that only the 24 changed nets had guides:

.. code-block:: text

   [INFO FLW-0991] 117714 nets keep their wires, without guides
   [INFO FLW-0990] 12 hold buffers added, 24 nets left for detailed routing

The flow's detailed-route step then stopped at its own check that global
routing has run (it reads the database as not globally routed). A
detailed_route session of its own on the same database, with the step's
arguments at eight threads, read 155 guides, yet stood at 1,311,732
violations at 30% of its first iteration and 3,365,623 at its end, and
then reported breaks in connectivity with pins not visited on nets that
the stage had not touched (u_peer_tracker/net9572, apb_rst_in_core_n
among them). The router does not take the routed wires of this database
as connected, with the guides of the kept nets or without them, as in
the first run of section 3. It was stopped, and the hold stage is
replaced by the repair stage of section 7.

7 Repair stage
==============

``eco/eco1_fix.tcl`` (``make eco1-fix``, variant eco1_fix) is the second
ECO of ``make eco1``, on the routed database of the first. It repairs
slew and capacitance (``repair_design``), setup (``repair_timing
-setup`` with buffers only) and hold (``repair_timing -hold`` with the HB
delay cells freed) in both modes at SS, TT and FF, and only adds cells.
``repair_design`` also sizes drivers up; a start cell that it sized gets
its master back and a BUFx4f beside it that drives its net. Every start
cell is locked through legalisation, and a start cell whose master
changed stops the stage (FLW-0995). Every signal wire is then taken out,
and the flow's detailed-route step routes every net again on the guides
of the first ECO's global route, changed only for the nets that the
repair touched.

Nets that the repair leaves as they are keep the parasitics of their
routed wires (the stage's own extraction). Nets that it makes or changes
get them from their global route. Estimated from the global route
alone, the database read -66.5 ps of setup at SS where its extraction
reads -55.5, and -20.9 ps of hold at FF in shift where it reads -3.7, and
the hold repair then found 252 endpoints under a 15 ps margin and added
buffers until 373 new cells stood in the database (probe
``eco1-fix-probe-2``), whose incremental global route then stopped with
congestion (GRT-0116). The stage now lets the global route end with
congestion (``-allow_congestion``) and leaves the judgement to the
detailed router. The stage's lines on
the database of run ``eco1-route-6``, with margins of 30 ps (setup), 10
ps (hold), 15% (slew) and 10% (capacitance), are:

.. code-block:: text

   [INFO FLW-0971] before func_SS   max worst slack -55.5 ps
   [INFO FLW-0971] before func_FF   min worst slack -9.9 ps
   [INFO FLW-0971] before shift_FF  min worst slack -3.7 ps
   [INFO FLW-0992] before slew and capacitance misses: 19
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 34 buffers in 23 nets.
   [INFO FLW-0996] start cell input_hold_51_6 keeps HB4xp67_ASAP7_75t_SL, its net driven by eco1_fix_drive_1
   (five more start cells: u_peer_tracker/freq[9], input_hold_288_7, 292_7, 294_7, 299_7)
   [INFO RSZ-0094] Found 70 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 34 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO FLW-0971] after  func_SS   max worst slack 20.4 ps
   [INFO FLW-0971] after  func_FF   min worst slack 10.0 ps
   [INFO FLW-0971] after  shift_FF  min worst slack 10.2 ps
   [INFO FLW-0992] after slew and capacitance misses: 0
   [INFO FLW-0990] 125 buffers added, 117221 nets left for detailed routing

RSZ-0062 means that setup stayed under its 30 ps margin (+20.4 ps). The
125 cells, listed by the stage in ``eco1_fix_cells.txt``, are 51 HB4xp67
delay cells for hold and 74 buffers (BUFx2 to BUFx24). With the first
ECO's 1,464 cells, 1,589 cells are added, under the goal of 1,611. Legalisation moved the new buffers by 8.4 um at most.

Run ``eco1-fix-1`` is ``make eco1`` of commit d84689d in the build folder
of the earlier runs, where the base and the first ECO's routed database
(run eco1-route-6) were kept by content. Its stage printed the lines
above again, and the flow's detailed-route step routed all 117,221
signal nets in 1 h 6 min at eight threads and 19.5 GB, against 1 h 22
min in run eco1-route-6:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33637.
   [INFO DRT-0199]   Number of violations = 4926.
   [INFO DRT-0199]   Number of violations = 3331.
   [INFO DRT-0199]   Number of violations = 192.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 623606 um.

The stage took 4,401 s with its route and the final stage 606 s. The
stage's extraction of the routed database, read in the same way, gave
the figures below, within 3 ps of sign-off's (section 8):

==============  ===============  ===============
Scene           Setup            Hold
==============  ===============  ===============
func SS         +29.2 ps         +29.0 ps
func TT         +113.7 ps        +15.9 ps
func FF         +158.9 ps        +6.8 ps
shift SS        +857.1 ps        +20.0 ps
shift FF        +911.1 ps        +7.1 ps
==============  ===============  ===============

No slew or capacitance limit was missed. Setup at SS came out 8.8 ps
better than the stage's view before routing, and hold at FF 3.2 ps worse
in func and 3.1 ps worse in shift.

After the run, the libraries, the extraction, the scenes and the slack
report that ``eco/eco1.tcl`` and ``eco/eco1_fix.tcl`` shared were moved
into ``eco/eco_setup.tcl``. On the inputs of runs eco1-route-6 and
eco1-fix-1, each stage of the head wrote a global-route database equal
byte for byte to that of the run (sha1 425a54e9 for the first stage and
23e1466b for the repair stage, the first eight digits), and the same
cell lists and stage lines.

8 Sign-off and own checks of run eco1-fix-1
===========================================

``signoff run signoff/bonny_jta-eco1.toml --record`` on the final
database of run eco1-fix-1 gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS bonny_jta-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check passed as well (lock, size, placement, structure,
design, bench, coverage, rtl, parasitics, corners, lvs, power, equiv,
crossings, grid, ir, gatesim, macros, exceptions, constrained, sdc and
mutants). Its ``--record`` rows are those of bonny_jta-eco1 in
``runs/signoff.csv``. The frozen figures are 1,589 cells added (1,464
cone cells and 125 repair buffers), 1,314 removed, none moved or
resized, and ports, pins, pin order, outline and clock tree unchanged.
Sign-off counts 60,145 nets rerouted against release 1.0.

The worst path of each mode at SS and FF, from sign-off's timing check:

==============  ========  ===================================================
Check           Slack     Path
==============  ========  ===================================================
setup func SS   +29.2 ps  u_peer_tracker/pc[1] to u_mac32/a0[3]
hold func SS    +29.0 ps  u_peer_tracker/limit[2] to limit[0] (scan input)
setup func FF   +159.8    u_precomp/tx_parity to u_sync_tx_parity/stage1
                ps
hold func FF    +7.5 ps   u_precomp g_rotator[3] part_re_sin_hi[0] to
                          part_re_sin_hi[1] (scan input)
setup shift SS  +4,926    paddr[9] to u_apb_regs/prdata[27] (recovery:
                ps        +857.1 ps, rst_core_n to a reset synchroniser)
hold shift SS   +20.0 ps  u_precomp/write_gray[0] to u_sync_write_ptr/stage1[0]
setup shift FF  +5,290    paddr[9] to u_apb_regs/prdata[17] (recovery:
                ps        +909.8 ps)
hold shift FF   +4.5 ps   tx_data[81] to u_precomp/beat_data[81]
==============  ========  ===================================================

The figures of the three databases are listed below, from sign-off's
reports and ``make reports``.

==============================  ============  ============  ============
Figure                          release-1.0   eco1-route-6  eco1-fix-1
==============================  ============  ============  ============
Setup, func, SS                 +17.1 ps      -55.5 ps      +29.2 ps
Setup, func, TT / FF            +115.3 /      +115.6 /      +114.3 /
                                +158.9 ps     +161.0 ps     +159.8 ps
Hold, func, SS / TT / FF        +33.1 /       +20.0 /       +29.0 /
                                +20.2 /       +8.4 /        +17.1 /
                                +7.8 ps       -8.8 ps       +7.5 ps
Hold, shift, FF                 +5.5 ps       -8.8 ps       +4.5 ps
Slew and capacitance misses     0 and 0       18 and 1      0 and 0
clk_core insertion, SS/TT/FF    438.7 /       449.6 /       448.9 /
                                383.2 /       386.3 /       383.9 /
                                356.3 ps      355.4 ps      352.8 ps
clk_core skew, SS/TT/FF         73.7 / 70.3   76.4 / 66.6   75.8 / 63.9
                                / 70.6 ps     / 64.8 ps     / 61.9 ps
clk_tx skew, SS                 38.5 ps       40.2 ps       39.9 ps
pclk skew, SS                   5.0 ps        5.6 ps        4.9 ps
Hold-buffer area                5.80%         5.80%         5.82%
SLVT share                      17.06%        17.12%        17.10%
Routed wire                     595,275 um    623,705 um    623,606 um
==============================  ============  ============  ============

The port registers' spread, which sign-off's clocks check holds to 50 ps
for clk_core, is 31.6, 32.6 and 34.1 ps at SS, TT and FF (clk_tx 8.4,
5.9 and 4.5 ps, pclk 2.3 ps). The stamped clk_tx path (tx_parity to the
first stage of its synchroniser, Bonny-JTA Specification, section 6)
meets its maximum-delay bound by 33.5, 113.7 and 158.9 ps and its
minimum-delay bound by 174.7, 138.9 and 117.9 ps at SS, TT and FF in
func, in the stage's extraction of the routed database (the same
session as the table of section 7).

Own checks on the ECO database, with release 1.0's scan chains:

==================  ======  ==============================================
Check               Result  Notes
==================  ======  ==============================================
reports             FAIL    clk_core insertion delay alone, 448.9 ps SS,
                            383.9 TT, 352.8 FF against 350
reports-bad         PASS    every bad case failed
scan-shift          PASS    16 chains
scan-shift-bad      PASS    the broken chain failed
xcheck              PASS    patched sources
xcheck-fault        PASS
handoff             PASS    views of the ECO database (LEF, netlists,
                            GDS, SDC, SPEF and a Liberty model at SS, TT
                            and FF); the first run of ``make eco1`` read
                            an older hand-off makefile in that build
                            folder and stopped on the scan-chain file, so
                            ``make eco1-own`` of commit 75b15b4 ran the
                            own checks again
handoff-bad         PASS    every bad case failed
frame-start-sdf     PASS    16 frames at SS and FF, worst first-sample
                            error 727 ps against 1015 ps
alias-sdf           PASS    section 9
alias-sdf-bad       PASS    the delayed toggle failed (section 9)
==================  ======  ==============================================

9 Clear edge of ERRORS_RC with SDF
==================================

Design-review finding E1-8 (the request toggle taken at C2, so that the
clear moves to C5) is checked by ``make alias-sdf`` (verification plan,
section 10.5). The check writes the netlist and the SDF at each corner and
makes 160 ERRORS_RC reads, at 40 phases of pclk against clk_core, each with
one breaking tone counted at C3 to C6. It was run on the database of run
``eco1-route-6`` (``eco1/6_final.odb`` with its SPEF) and then on the final
database of the repair stage (``eco1_fix/6_final.odb`` with its SPEF). It
passed at both corners on both. The lines of the SS run on the repair
stage's database are:

.. code-block:: text

   toggle path: 196 ps from the CLK pin of u_apb_regs/request_toggle$_SDFFE_PN0P_ to u_apb_regs/u_sync_request/stage1$_DFF_P_ D, largest arcs with wires
   phase 162 ps: clear at C5 (late capture), SEQUENCE read with the event counted at C3 to C6: 1 1 0 0
   phase 187 ps: clear at C4, SEQUENCE read with the event counted at C3 to C6: 1 0 0 0
   phases 40 of 25 ps, rule misses 0, late capture at 7 phases
   late capture from phase 12 ps to 162 ps
   output delays: pready 473 ps after pclk, tone_ready 440 ps after clk_core
   times: netlist and SDF 117 s, compile 38 s, simulation 977 s
   ALIAS SDF PASS

The toggle path runs from the toggle flop through a hold buffer
(HB4xp67) and an inverter to the first synchroniser stage. The results
are listed below. The phase is that of P0 before C1 at the pins, and the
wall time is that of ``make alias-sdf`` with both corners side by side.

============  ======  ============  ==================  ===========  =========  ======
Database      Corner  Toggle path   Late capture (C5)   Clear at C4  Rule miss  Wall
============  ======  ============  ==================  ===========  =========  ======
eco1-route-6  SS      197 ps        7 phases, 12 to     33 phases    0          19 min
                                    162 ps
eco1-route-6  FF      98 ps         3 phases, 12 to     37 phases    0          19 min
                                    62 ps
eco1_fix      SS      196 ps        7 phases, 12 to     33 phases    0          19 min
                                    162 ps
eco1_fix      FF      97 ps         3 phases, 12 to     37 phases    0          19 min
                                    62 ps
============  ======  ============  ==================  ===========  =========  ======

At both corners the toggle reaches the synchroniser after C1 only when
P0 lies less than about 0.2 ns (SS) or 0.08 ns (FF) before C1, so the
pclk tree and the toggle path together are later than the clk_core tree
by about that much. No phase cleared at C3 or C6, and no event was lost
or counted twice.

The bad case ``make alias-sdf-bad`` adds 1.2 ns to the inverter that
drives the synchroniser. On both databases the check then failed, as it
must, at the 15 phases from 12 to 362 ps, where the toggle is taken at C3
and the clear moves to C6. The other 25 phases cleared at C5. The lines
on the repair stage's database are:

.. code-block:: text

   toggle path: 1.200 ns added to 1 arcs of u_apb_regs/_3647_ (INVx1_ASAP7_75t_L)
   phase 12 ps: clear at C6, SEQUENCE read with the event counted at C3 to C6: 1 1 1 0 FAIL
   phase 362 ps: clear at C6, SEQUENCE read with the event counted at C3 to C6: 1 1 1 0 FAIL
   phase 387 ps: clear at C5 (late capture), SEQUENCE read with the event counted at C3 to C6: 1 1 0 0
   phases 40 of 25 ps, rule misses 15, late capture at 25 phases
   times: netlist and SDF 118 s, compile 39 s, simulation 1008 s
   ALIAS SDF FAIL
   alias-sdf-bad: the delayed toggle failed as expected

The netlist and SDF steps now live in ``scripts/sdf_prepare.sh``, which the
frame-start sweep shares. ``scripts/frame_start_sdf.sh`` with one frame
(``FRAME_FRAMES=1``) on the database of eco1-route-6 passed at SS after the
change (first-sample error -117 ps). The full sweep of 16 frames with the
shared script (``make frame-start-sdf`` of commit 75b15b4 on the final
database of run eco1-fix-1) passed at SS and FF, with a worst
first-sample error of 727 ps against 1,015 ps at both corners, as the
sweep of eco1-route-6 with the earlier script gave.

10 Clean-checkout run
=====================

Run ``release-1.1`` is ``make eco1`` of commit 3d74de3 in a clean clone
with an empty build folder, so that every stage ran from synthesis on,
beside proof runs of ``make mutant-proofs`` at up to three threads and,
during the base's ECO and final stages, one CI run at nice 19. The stages
took the times below.

.. code-block:: text

   synth: done in 428 s        (patched RTL, reference netlist)
   synth: done in 512 s
   floorplan: done in 116 s
   place: done in 926 s
   cts: done in 941 s
   grt: done in 1170 s
   route: done in 2275 s
   eco: done in 3086 s
   final: done in 581 s
   route: done in 4197 s       (first ECO stage and its detailed route)
   fix: done in 4342 s
   final: done in 708 s

The base's final DEF and final Verilog netlist are byte for byte those of
run release-1.0 (sha1 5fa673e7 and 0aeb6716, the first eight digits), so
the base targets that ``make signoff`` shares with ``make eco1`` still
write release 1.0. As in release 1.0's own run, the database files from
the global route on differ in their sha1 from those of earlier build
folders, while the placed and clock-tree databases are equal (82474a30
and 73265b1c).

The first ECO stage printed the same stage lines as in run eco1-route-6,
and its detailed route the same violation counts (33,341, 4,802, 3,472,
141, 21, 0) and the same 623,705 um of wire, in 44 min at eight threads
and 19.4 GB. The repair stage printed the same lines as in run
eco1-fix-1 (section 7): 125 cells added, setup +20.4 ps at SS and hold
+10.0 ps at FF after repair, no slew or capacitance miss.
Its detailed route gave the same counts as in run eco1-fix-1 (33,637,
4,926, 3,331, 192, 49, 14, 14, 0) and 623,606 um of wire, in 54 min at
eight threads and 19.3 GB.

The final DEF and the final Verilog netlist of the repair stage are byte
for byte those of run eco1-fix-1 (sha1 38f4f3a7 and 00d4c514), so the
clean checkout rebuilt the database that sections 7 and 8 sign off.
The run's own ``signoff run signoff/bonny_jta-eco1.toml --record`` and
its own checks started at the end of the final stage and had not ended
when this record was written. Of the own checks, these had ended by
then: ``make reports`` failed on the clk_core insertion delay alone
(448.94, 383.85 and 352.78 ps at SS, TT and FF, with hold buffers at
5.82% and SLVT at 17.10%, as in run eco1-fix-1), the bad cases of
reports failed as they must, the scan shift simulation passed and its
broken chain failed, and the four-state check passed on the patched
sources while its fault gave 1,200 unknown samples. The sign-off
verdict, the other own checks and the figures compared with the README
are still to be recorded from this run. The integration
notes take their tables from the hand-off of run eco1-fix-1 (``make
handoff-doc`` with ``HANDOFF_RUN=eco1-fix-1``), whose final DEF and netlist
are those of this run.
