.. ----------------------------------------------------------------------
.. release12.rst
.. Layout and sign-off of release 1.2
.. ----------------------------------------------------------------------

=========================
Release 1.2 Runs
=========================

Release 1.2 is release 1.1 with three repairs of the RTL (Bonny-JTA
Specification, section 9.3) and a stricter shift waiver in the placement
check. ``make source`` applies ``eco/eco1-rtl.patch``, ``eco/eco1-tb.patch``,
``eco/release12-rtl.patch`` and ``eco/release12-tb.patch`` to a copy of the
frozen ``rtl/`` and ``tb/`` under ``build/source``, and the flow of release
1.0 (unchanged since f1e2de4 but for the file list it synthesizes) lays that
copy out from synthesis to GDS. No ECO script is used. The run below was
made at twelve threads in a build folder that started empty, on the flow
inputs of commit bc8b8f3. ``make signoff`` of that database (run
``release12-1``) failed sign-off on one slew, and the repair stage of
section 2 (run ``release12-fix-1``, commit 492280d) mended it. Sign-off
and the project's own checks then passed but for the insertion delay.

The picture shows M4 to M7 of the final DEF of run ``release12-1``, drawn
by ``scripts/layout_image.py``. The floorplan, macros and pins are those of
release 1.0.

.. image:: release12.png
   :width: 480

1 Flow
======

The stage times are listed below. The first start of the run was stopped
twice in synthesis and placement, once to stamp synthesis with the file
list of design.json rather than the copy's bench runs, and once for the
change that keeps read_data_core through a core reset
(Bonny-JTA Verification Plan, section 11). The stages below are those of the third
start.

==========  ========  ==================================================
Stage       Time/s    Lines of the stage
==========  ========  ==================================================
synth       309
floorplan   66        utilization 55.4% of 49,565 um2, 16 scan chains
place       576
cts         555       337 data inputs delayed for hold with 3,403 cells
grt         744       setup repair from -67.0 ps (252 endpoints, the
                      worst at a tone_ingest in_data register) to +3.7
                      ps, hold to +14.6 ps with 385 buffers, short of
                      the 15 ps margin
route       1511      0 violations, 600,925 um of wire
eco         1657      55 cells added, resized or moved, routed again with
                      0 violations, 600,537 um, 23 min of detailed route
                      at 19.1 GB
final       342
==========  ========  ==================================================

The ECO stage of the flow read the routed database in both modes at SS,
TT and FF:

.. code-block:: text

   [INFO FLW-0960] before func_SS   max worst slack -13.6 ps
   [INFO FLW-0960] before func_FF   min worst slack -1.2 ps
   [INFO FLW-0960] before shift_FF  min worst slack 2.2 ps
   [INFO FLW-0964] 157 input delay cells taken out
   [INFO FLW-0967] 4 clock cells resized, clk_core sinks 360.6 to 436.1 ps, skew 75.5 ps
   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0961] 55 cells added, resized or moved

The final DEF and Verilog netlist have the sha1 sums 0f4fc9a5 and
e371e91a. The placement checks of CI passed on the placed database
(utilization, keep-outs, pins, 16 chains of 833 or 834 clk_core flops,
566 clk_tx and 84 pclk flops, layers), and ``make place-check`` waived
10,146 endpoints behind 28 clock gates in shift and failed on its bad case.

2 Sign-off
==========

Run ``release12-1`` ran ``signoff run signoff/bonny_jta.toml --record``
on the base flow's final database. Every group passed but electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 866 s
           fail slew/func/SS: 1 pins over; worst scan_out_buffer_14/Y 0.334 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst scan_out_buffer_14/Y 0.334 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 873 s
   SIGNOFF FAIL bonny_jta (not signed off): 27 passed; failed: electrical

scan_out_buffer_14 is the port buffer that the scan stitcher puts at the
end of chain 14, the clk_tx chain. It stood at (214.4, 52.1) um, near the
chain's last flop, and drove 178 um of wire to scan_out[14] at (88.8, 0)
um. The flow's timer, with its own extraction, read 268 ps at that pin and
372 ps at the port. Liberty limits reach cell pins only, so neither the
flow's ECO stage nor repair_design saw a miss there.

The repair stage (``make fix``) runs ``eco/eco1_fix.tcl``, ECO-1's repair
script, on the base flow's routed database as variant fix, with setup
and hold margins of 10 ps, since routing every net again on the same
guides moved slack by a few ps in ECO-1. The script now also holds the
output ports to the specification's 320 ps and puts a BUFx4f beside each
port over it, because repair_design does not buffer a net that ends at a
port. A first try with only the port limit set found the two slew misses
but added no buffer. The stage's lines:

.. code-block:: text

   [INFO FLW-0971] before func_SS   max worst slack 26.8 ps
   [INFO FLW-0971] before shift_FF  min worst slack 6.3 ps
   [INFO FLW-0997] port scan_out[14] over 320 ps, buffered at 88.764 0.12
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO FLW-0971] after  shift_FF  min worst slack 10.3 ps
   [INFO FLW-0992] after slew and capacitance misses: 0
   [INFO FLW-0990] 5 buffers added, 117509 nets left for detailed routing

The five cells are the port buffer and four HB4xp67 hold buffers. The
detailed route of every net on its guides ended with 0 violations in
about 20 minutes at twelve threads (1,698 s for the stage, 375 s for the
final views). Run ``release12-fix-1`` then gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 526 s
   PASS  slack        42 of 42 items passed, 532 s
   PASS  drc          3 of 3 items passed, 2113 s
   PASS  mutants      2 of 2 items passed, 2228 s
   SIGNOFF PASS bonny_jta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of both runs are below (``report.json``).

==========================  ================  ==================
Figure                      release12-1       release12-fix-1
==========================  ================  ==================
Setup func SS               +26.8 ps          +27.2 ps
Setup func TT / FF          +113.9 / +159.5   +114.5 / +160.0
Setup shift SS              +819.9 ps         +819.7 ps
Hold func SS / TT / FF      +24.5 / +22.1 /   +23.2 / +21.4 /
                            +10.4 ps          +10.8 ps
Hold shift SS / TT / FF     +12.9 / +12.8 /   +13.6 / +13.1 /
                            +6.7 ps           +6.7 ps
Worst slew at SS            334 ps (miss)     283 ps
Port registers, clk_core    35.3 / 37.2 /     35.7 / 37.6 /
SS / TT / FF                39.2 ps           39.6 ps
IR drop VDD / VSS           1.05% / 1.13%     1.06% / 1.13%
Workload power              73.73 mW          73.74 mW
Placed cells                116,215           116,220
Wire                        600,538 um        600,544 um
==========================  ================  ==================


3 Own checks
============

``make signoff-own`` ran beside sign-off on the repaired database:

.. code-block:: text

   FAIL  reports (build/reports.log)
   PASS  reports-bad
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  xcheck
   PASS  xcheck-fault
   PASS  handoff
   PASS  handoff-bad
   PASS  alias-sdf
   PASS  alias-sdf-bad
   PASS  frame-start-sdf

The reports fail on the clk_core insertion delay alone, which stays in
``signoff/pending``:

.. code-block:: text

   clock_func_slow      FAIL    clk_core_insertion_ps          435.42   350.00  u_ltf_buffer/g_chain[0].g_bank[1].write$_DFF_P_/CLK
   clock_func_typical   FAIL    clk_core_insertion_ps          380.83   350.00  u_ltf_buffer/g_chain[0].g_bank[1].write$_DFF_P_/CLK
   clock_func_fast      FAIL    clk_core_insertion_ps          354.01   350.00  u_ltf_buffer/g_chain[0].g_bank[1].write$_DFF_P_/CLK

clk_core skew is 74.8, 70.0 and 69.2 ps at SS, TT and FF, clk_tx 60.3 ps
and pclk 1.9 ps at SS. Hold buffers take 5.76% of the cell area, SLVT
cells are 16.56% of the cells, and utilization is 57.3%. The scan shift
simulation passed on all 16 chains. The ERRORS_RC clear-edge check passed
at SS and FF, with the late capture at 3 of its 40 phases at SS. The
frame-start sweep with SDF passed at SS and FF, with a worst first-sample
error of 727 ps against 1,015 ps on 16 of 16 frames.


4 Against release 1.1
=====================

The figures below set release 1.2 beside release 1.1 (run eco1-fix-1,
ECO-1 Runs, section 8) and release 1.0 (run release-1.0).

==========================  ==============  ==============  ================
Figure                      release-1.0     eco1-fix-1      release12-fix-1
==========================  ==============  ==============  ================
Setup func SS               +17.1 ps        +29.2 ps        +27.2 ps
Hold func FF                +7.8 ps         +7.5 ps         +10.8 ps
Hold shift FF               +5.5 ps         +4.5 ps         +6.7 ps
clk_core insertion SS       438.7 ps        448.9 ps        435.4 ps
clk_core skew SS            73.7 ps         76 ps           74.8 ps
Hold-buffer area            5.80%           5.82%           5.76%
SLVT share                  17.06%          17.10%          16.56%
Wire                        595,275 um      623,606 um      600,544 um
==========================  ==============  ==============  ================

Not run on this database: ``signoff run --release``, which the open
insertion delay would fail.


5 Clean checkout
================

Run ``release-1.2`` is ``make signoff`` on a clean clone of commit 5a13041
with an empty build folder, at twelve threads. Its flow inputs are those of
release12-1 and release12-fix-1, because the later commits changed only
documents and the model's self-test. The base flow took 1 h 55 min to GDS,
and the repair stage with its final views 39 min.

Each of the 44 result files of the base flow and the 19 of the repair stage
equals that of the earlier runs byte for byte, from the synthesized netlist
to the final database, DEF and netlist (sha1 0f4fc9a5 and e371e91a for the
base flow, 8fd34b9f and f71cea93 after repair), except the GDS and SPEF
files. Those differ only in the dates of their GDS library and structure
records and in the SPEF date line. Sign-off gave the same figures, and
``--record`` wrote the same ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 878 s
   PASS  drc          3 of 3 items passed, 2000 s
   PASS  mutants      2 of 2 items passed, 2158 s
   figures: ... setup_slack_ns=0.027243 hold_slack_ns=0.006709 ...
   SIGNOFF PASS bonny_jta: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group was not applicable because the clone had no locked limits
beside it to compare, so the 28 passed groups of release12-fix-1 read 27
here. ``make signoff-own`` gave the same verdicts as in section 3: reports
failed on the clk_core insertion delay alone (435.42, 380.83 and 354.01 ps
at SS, TT and FF), and reports-bad, scan-shift, scan-shift-bad, xcheck,
xcheck-fault, handoff, handoff-bad, alias-sdf (late capture at 3 of 40
phases), alias-sdf-bad and frame-start-sdf (727 ps against 1,015 ps on 16
of 16 frames) passed. ``make signoff`` took 200 min in all and ended with
exit status 2 on the reports target.

