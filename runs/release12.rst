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
inputs of commit bc8b8f3, and ``make signoff`` then ran sign-off beside the
project's own checks.

The picture shows M4 to M7 of the final DEF of run ``release-1.2``, drawn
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

@@SIGNOFF@@

3 Own checks
============

@@OWN@@

4 Against release 1.1
=====================

@@COMPARE@@
