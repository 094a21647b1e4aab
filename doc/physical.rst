.. ----------------------------------------------------------------------
.. physical.rst
.. Floorplan, power grid and scan of the flat block
.. ----------------------------------------------------------------------

==========================================
Bonny-JTA Physical Design
==========================================

1 Design
========

``bonny_jta`` is hardened flat on ASAP7 with OpenROAD-flow-scripts. The core
is a 1.30:1 rectangle sized for 54% starting utilization. The LTF buffer
fills the north-west as two rows of eight macros, the delay lines stand in a
column east of it, and the peer tracker's two macros sit on the south edge.
The estimator, CORDIC and tracker logic fill the centre and south, and the
precompensator fills the east column. Pins are placed by interface group
next to the logic that they serve.

The flow settings are in ``flow/config.mk``, grouped by stage, and every
floorplan, grid and scan step is a Tcl hook under ``flow/``. The regions
below are computed from the core outline in ``flow/regions.tcl``, and the
macros and pins are found by query on their names and masters.

2 Outline
=========

The outline is derived from the areas below, measured on the floorplan
database of run ``first`` (section 8). Scan insertion replaces each
DFFHQNx1 (0.2916 um2) by an SDFHx1 (0.3645 um2) before the outline is
judged, so it is counted here.

=============================================  ==========  ===========
Item                                           Cells       Area (um2)
=============================================  ==========  ===========
Standard cells after synthesis                 106,734     13,272
Standard cells after scan swap and repair      106,232     13,992
Taps and end caps                              7,459       218
16 fakeram_256x64 (16.72 x 42.00 um)           16          11,236
2 fakeregfile_64x64 (8.36 x 28.00 um)          2           468
4 fakeregfile_128x64 (8.36 x 33.60 um)         4           1,124
Total at floorplan                                         27,037
=============================================  ==========  ===========

At 54% the core needs 50,070 um2. Rounded to whole sites (0.054 um) and
rows (0.270 um) at 1.30:1, the core is 253.908 x 195.210 um (4,702 sites by
723 rows, 49,565 um2), which gives 54.5%. A ring of 2.16 um (8 rows) leaves
room for the pins, so the die is 258.228 x 199.530 um. The floorplan check
holds the starting utilization to 54 +- 3%.

The synthesized netlist has about twice the 50,000 cells of the plan (its
rotators alone hold about 33,000), so the outline is 28% larger than the
first estimate of 224 x 172 um. It is fixed at RTL freeze.

3 Floorplan
===========

3.1 Regions
-----------

The regions follow the data flow. Coordinates are in um from the core's
lower-left corner.

=================  ==========================  =======================================
Region             Place                       Contents
=================  ==========================  =======================================
North band         top 12.15 um                tone and transmit port registers
LTF buffer         x 0 to 183.4, below band    16 fakeram_256x64, chain c in group c
East column        x from 185.6                4 fakeregfile_128x64 north to south,
                                               NCO, rotators, read side, DAC registers
Centre and south   below the LTF buffer        estimator, CORDIC, tracker, APB
Tracker macros     x from 0.62 of the width,   fakeregfile_64x64, state then covariance
                   on the south edge
=================  ==========================  =======================================

3.2 Macros
----------

Every macro has its signal pins (139, 208 or 210) on one edge, on M4. Each LTF
group is two columns of two macros. The west column is mirrored (MY) and
the east column is not (R0), so both face the group's own channel. Bank b
of chain c is in column b mod 2 and row b div 2. The groups stand back to
back with a gap of 0.54 um, so no pin faces another macro. The delay-line
macros are mirrored to face east, toward the DAC registers and pins. The
tracker's state macro faces west and its covariance macro faces east.

The LTF channel is 11.88 um wide. Each channel serves four macros, so 556
signal pins leave it through its two mouths. The channel contains the
registered read data (4 x 64 SDFHx1, 93 um2) and up to five hold buffers
on each of the 4 x 74 inputs (1,480 BUFx2, 129 um2). On the 9.72 um of
rows inside the halos, over 84 um, that is 27% of the row area. Across its
full width each mouth offers 330 M3, 247 M5 and 185 M7 tracks.

3.3 Keep-outs
-------------

Rows are cut 1.08 um (4 rows, 20 sites) around every macro, so no cell
touches a macro pin. A soft placement blockage 4.05 um deep covers both
mouths of each LTF channel, where the escape routes leave. Global
placement keeps out of it, and repair buffers can still be legalized
there.

4 Pins
======

Pins on the north and south edges are on M5, those on the east edge on
M4. Each group is spread evenly over its span in bit order.

==========================================  ====  ===========================================
Ports                                       Edge  Span
==========================================  ====  ===========================================
tone_valid, tone_ready, tone_peer,          N     above LTF group 0, west end
tone_index
tone_data[32c+31:32c]                       N     above LTF group c, west of 168 um
tx_valid, tx_ready, tx_last, tx_data,       N     170 um to the NE corner
tx_start_*, tx_time
dac_valid, dac_data[48c+47:48c]             E     beside delay-line macro c
clk_tx, rst_tx_n                            E     between delay lines 1 and 2
scan_clk, scan_mode, scan_en, scan_in,      S     0.25 to 0.58 of the die width
scan_out, pclk, presetn, APB
clk_core, rst_core_n                        S     SW corner, 2 to 4 um from the core edge
==========================================  ====  ===========================================

5 Power grid
============

The grid runs from M1 rails to M9 straps, which are the block's supply
pins. Its layers are listed below.

=====  =========  ===========  ==========  ==============================================
Layer  Direction  Width (um)   Pitch (um)  Role
=====  =========  ===========  ==========  ==============================================
M1     H          0.018        0.54        rails, with M2, on every row edge
M2     H          0.018        0.54        rails
M4     H          0.096        0.77, 1.54  macro supply pins (LEF)
M5     V          0.120        5.40        straps, and over macros every 2.70 um
M6     H          0.288        5.40        straps, stopped at the macro halos
M8     H          1.600        5.40        mesh, both nets in each gap between M6 pairs
M9     V          1.600        10.80       mesh, block supply pins
=====  =========  ===========  ==========  ==============================================

M7 carries signals only, so the clock trunk and H-tree keep it to
themselves. M6 and M8 run the same way, so every M5 strap is joined to the
M8 straps of its net by a via stack at each crossing, in the core and over
the macros alike. Over a macro the stacks land on the macro grid's own M5
straps, which cross the macro's M4 pins, so the macro grid holds M5 to M8
inside each halo and the core M6 straps stop there. VDD has 1,172 stacks
in the core and 871 over the macros (48 on each LTF macro), VSS about as
many, and each net has 864 M8-to-M9 arrays. The two M8 straps in each gap
stand 1.0 um apart, because straps this wide need that spacing (M8.S.8).

The via arrays above M6 use a cut pitch of 0.114 um, because pdngen's
default arrays there break the cut spacing of V6 to V8. Each M5-to-M8 stack
holds at most five rows of cuts, so its M6 landing pad is 0.51 um tall
against M6's width limit of 0.64 um. Full arrays under the 1.6 um M8
straps left 1.5 um pads (run ``first-gds``).

5.1 Sizing
----------

Sign-off feeds each net over its M9 straps and adds the stated macro power
(2.0 mW for each 256x64 macro, 1.2 mW for each 1R1W macro) to the power
that the macros' Liberty gives at the workload. On run ``input-hold`` the
block drew 139.9 mW, and 110.1 mW of it in the macros, because every macro
clock pin toggled each cycle. With each macro's clock gated by its own
access, the LTF banks and delay lines keep about 14 mW of Liberty power
and the tracker macros next to none. The grid is sized for the macro
figures below, where the 14 mW is shared in proportion to the ungated
Liberty power (2.82 mW for an LTF macro, 3.68 mW for a delay line).

==================  =====  ===========  ============  ==========
Macro               Count  Stated (mW)  Liberty (mW)  Total (mW)
==================  =====  ===========  ============  ==========
fakeram_256x64      16     2.00         0.66          2.66
fakeregfile_128x64  4      1.20         0.86          2.06
fakeregfile_64x64   2      1.20         0.00          1.20
==================  =====  ===========  ============  ==========

The macros then draw 53.2 mW and the standard cells 29.8 mW, 83.0 mW in
all, or 119 mA at 0.70 V. The design review puts the gated block at about
91 mW, which the margin below covers. 2% of the supply is 14 mV.

The old grid fed each LTF macro only through the M6 straps across it, from
stacks on the one core M5 strap of its channel. The worst path of run
``input-hold`` ran to the west column of chain 0, and its drop by level is
listed below.

=====================================================  =========
Level on the worst VDD path, 139.9 mW                  Drop (mV)
=====================================================  =========
M9 to the stack, V8 and M8                             1.9
stack from M8 to the channel's M5 strap (V7, V6, V5)   19.9
channel M5 strap, 3.5 um to the M6 strap               15.7
V5 and M6, 21 um across the channel and the macro      12.0
macro M5 straps, V4 and M4 pins                        0.3
total                                                  49.8
=====================================================  =========

Denser M6 would have shortened only the last but one level. The stacks
over the macros take out the channel M5 strap and the M6 run, and spread
each macro's current over 48 stacks instead of the few in its channel.
The M8 pitch of 5.4 um doubles the core stacks, so no M5 strap carries its
rows' current more than 2.7 um. No M7 straps were needed.

5.2 Estimate before routing
---------------------------

``make ir-place`` runs OpenROAD's grid analysis on the placed database
(``scripts/ir_place.tcl``), with the kit's extraction figures for each
layer, each net fed over its M9 straps and the macros at the figures of
section 5.1. The standard cells take the workload's instance power of the
last sign-off run. Clock tree and hold cells are not placed yet, so the
placed cells are scaled by one factor (1.42) to the whole standard-cell
power. The target fails above the specification's limit, and ``make
ir-place-bad`` shows it failing on the old grid. The drop map of each net
is drawn by ``scripts/ir_map.py``. The results are listed below.

==================================  ============  ===========  ===========
Grid and power                      Block (mW)    VDD          VSS
==================================  ============  ===========  ===========
old, sign-off on the routed block   139.9         7.11%        6.05%
old, placed, ungated macros         139.9         7.10%        6.06%
old, placed, gated macros           83.0          4.03%        3.47%
new, placed, ungated macros         139.9         1.67%        1.67%
new, placed, gated macros           83.0          0.69%        0.69%
new, sign-off on the routed block   73.7          1.15%        1.08%
==================================  ============  ===========  ===========

The placed estimate on the old grid reproduces sign-off's figures to
0.01%. On the new grid the worst gated point is a cell in the LTF channel
of chain 2 (4.9 mV), where 1.2 mV falls in the stack, 1.6 mV in M5 and the
stack down to M2, and 2.1 mV along 5 um of rail. Ungated, the tracker
macros are worst (11.7 mV at 6.7 mW each). The routed block adds clock and
hold buffers to the LTF channels, so sign-off will read more than the
placed estimate there. These figures rest on the macros' typical Liberty
and are estimates.

Sign-off on the routed block of runs ``closure-6`` and ``closure-8`` read
8.08 mV (1.15%) on VDD and 7.55 mV (1.08%) on VSS at the workload's 73.7 mW
(8.03 mV, 1.147%, and 7.5 mV, 1.07%, in run ``closure-9``), with macros,
clock tree and hold cells in place. The worst VDD point, at a filler cell,
lies beside the column of register-file macros east of the LTF macros, and
the LTF channels between the macros
read 0.25 to 1.0%. The VDD maps of run ``input-hold``, of the placed
estimate on the new grid and of run ``closure-6`` are shown below, on one
colour scale that ends at the limit (``make ir-signoff-map``).

.. image:: ../runs/ir-before.png

.. image:: ../runs/ir-after-place.png

.. image:: ../runs/ir-after.png

6 Scan
======

Every DFFHQNx1 is replaced by SDFHx1 after the floorplan, keeping its
name, D, CLK and QN. The DFFASRHQNx1 flops of reset_sync have no scan twin
and are not scanned. After global placement each functional tree's flops
are cut into strips of equal count by x, one strip a chain. In each strip
the west half runs north and the east half returns south, so a chain
starts and ends near its ports on the south edge. SDFHx1 has only QN, so
each flop inverts the shift data.

The chains of run ``sdc-reread`` are listed below.

=======  ========  ===========
Chains   Tree      Flops each
=======  ========  ===========
0 to 13  clk_core  809 or 810
14       clk_tx    538
15       pclk      83
=======  ========  ===========

The rules for the chains are these:

- A chain stays inside one clock tree, so no shift path crosses trees.
- A chain holds at most 1,000 flops.
- A chain never ends on a synchronizer's first stage (``stage1``). The
  stitcher moves such a flop one place up the chain.
- scan_in[i] reaches the chain through an AND2 with scan_mode, and the
  chain's last QN reaches scan_out[i] the same way, in place of the RTL's
  tie. With scan_mode low in functional mode the scan ports have no
  functional path.
- scan_en reaches SE through a BUFx12f for each chain and a BUFx4f for
  each 40 flops along it, each placed at the centre of its loads. A single
  net of 12,000 loads had held the placer's buffering for over 20 minutes.

7 Clock trees
=============

7.1 clk_core
------------

The clk_core tree is built by ``flow/clock_tree.tcl`` ahead of the tree
builder, and the builder makes only the clk_tx and pclk trees. Its levels
are listed below, from the pin to the registers.

==================  ============================  ==============================================
Level               Cell                          Placement
==================  ============================  ==============================================
Root mux            AO22x2 (SLVT, clock_mux)      beside the clk_core pin, SW corner
Feed                BUFx24 (SLVT), 1 or 2 each    at the root, then every 160 um at most on the
                                                  line to its quadrant or to the spine
Pad                 BUFx24 (SLVT), 0 to 2 each    ahead of a quadrant buffer that arrives early
Quadrant            4 x BUFx24 (SLVT)             centre of its eight taps
Tap                 32 x BUFx24 (SLVT)            centre of its group of sinks
Leaf                BUFx8 (SLVT), or a copy of    centre of at most 24 sinks within 30 um
                    the bank's ICGx5 (SLVT)
==================  ============================  ==============================================

The sinks are cut into 32 groups of equal count by five halvings at the
median, and each quadrant is the union of eight groups. Each quadrant and
the N-band spine get a feed of their own from the root on the shortest
route, so the far quadrants do not pass the centre of the sinks and no
buffer drives more than one long wire. A feed buffer stands at the root and
a repeater every 160 um at most on the straight line to the quadrant
buffer, which for a BUFx24 on M6 is about the length that gives the least
delay. Once the tree is placed, the arrival of each quadrant buffer's input
is estimated at SS, and buffers ahead of an early quadrant bring it to
within 30 ps of the latest. Below each tap the sinks are halved along the
wider side of their spread until no group holds more than 24 and none
spreads over more than 30 um, and each group gets a leaf.

Registers behind a bank clock gate (the rotators, estimator, CORDIC and MAC
gates of the specification, section 6.1) are placed in the tree like the
others and tagged with their gate. A leaf holds the registers of one gate
only, and each such leaf is a copy of that gate, sized to ICGx5, with the
gate's enable and test enable. A gated register therefore sits at the same
depth as the others, and the gate's own delay takes a leaf's place. The
registers of the north band (the tone and transmit port registers) hang on
the spine in place of a quadrant.

The clock nets that drive no register (feeds, quadrant and tap nets) are
routed on M6 and M7 (``MIN_CLK_ROUTING_LAYER``), whose resistance is about
60% of M4's and M5's, and the flow estimates clock wires with M6's
figures. The feed and quadrant nets carry a non-default rule of double
spacing on M4 to M7 at the default width. Double-width wires broke the
kit's rules against widths that are even multiples of the minimum on M4,
M5 and M7 (run ``first-gds``).

7.2 Macro clock pins
--------------------

Every macro clock pin is driven by the macro's own clock gate in its SRAM
wrapper (specification, section 6.1). The gate's clock pin is taken off
the tree before the tree is built. Afterwards the gate is placed at the
macro's clock pin, sized to ICGx3, and fed from a BUFx24 placed beside the
buffer two levels above the leaf of most of the registers that drive the
macro's inputs (a tap on clk_core). A macro is then clocked at the same
depth as those registers (design review DR-9), and no tap or leaf carries
the macro's 25 fF pin and its wire. A macro without a gate gets a BUFx12f
in the gate's place. The ECO stage may later give a late gate a larger master
(section 7.5).

7.3 Tree balance in shift
-------------------------

In shift, scan_clk drives all three trees and the functional paths between
them are timed. The clk_tx and pclk trees are built by the tree builder
from a few hundred sinks and arrive 71 ps and 229 ps before clk_core at SS
(run ``input-hold``). A chain of BUFx4 (SLVT) after each of their root
muxes, three and ten cells long in that run, brings the mean SS arrival of
scan_clk at their registers to within 20 ps of clk_core's. The arrivals are measured with only scan_clk passing the muxes, and the chain
is grown in up to three rounds. No functional check changes, because the
crossings are bounded without clock latency and the port budgets follow
each tree's mean.

7.4 Repair
----------

The stock step's repair is skipped (``SKIP_CTS_REPAIR_TIMING``) and runs
in ``flow/cts_repair.tcl`` once the macro clock pins are hung and the trees
are balanced, with propagated clocks, a hold margin of 15 ps and a setup
margin of 5 ps. The HB delay cells are freed for this repair only. Port
delays count from the clock at the block pin, as the port limits and the
PHY's budgets do, so every picosecond of insertion delay comes out of the
output budgets and must be added to every input path for hold. Each data
input therefore gets HB4xp67 (SLVT) delay cells behind its port buffer
before the repair, as many as its own hold slack at FF asks with 28 ps a
cell and a target of 20 ps. The SLVT cell gains less delay from FF to SS
than the LVT one (1.65 against 1.78 times, from the kit's tables at a
5 ps input slew), which leaves the inputs' setup at SS more room. SLVT has
the smallest ratio of the kit's three flavours (RVT about 2.0), and the
HB cells have about the same ratio as the buffers of the same flavour, so
no other cell gives more. Repair alone stopped at -160 ps on the tone
inputs (RSZ-0064).

In place, with the routed wires, slews and the 5% derates, an HB4 of the
chain takes about 33 ps at FF and 66 ps at SS, so the chains sized at
28 ps come out one or two cells too long. In run ``closure-2`` the routed
inputs kept 74 to 135 ps of hold at FF while 13 of them missed setup at SS
by up to 18 ps (tx_valid, tone_data and tx_data bits). The ECO stage takes
the surplus cells out on the routed database (section 7.5).

7.5 ECO
-------

The flow's repair sees one SDC with the test controls free, at SS and FF.
``flow/eco.tcl`` runs as its own stage (``make eco``) on the routed
database. It extracts the routed parasitics with the platform's rules and
via resistances and times six scenes at once: func and shift, each at SS,
TT and FF. ``repair_design`` repairs slew with a margin of 15% of the
limit (5% left two pins over in run ``closure-4``),
``repair_timing -setup`` repairs setup with a margin of 30 ps, and
``repair_timing -hold`` repairs hold with a margin of 5 ps and no loss of
setup. The setup margin covers the change that routing every net again
brings after the stage. In run ``closure-1``, whose stage repaired hold
only, func setup at SS went from -5.8 to -10.5 ps across the stage, and in
run ``closure-6`` the worst path moved from +10.2 ps in the stage's view
to -21.7 ps in sign-off, 31.9 ps, with a margin of 10 ps.

Ahead of the repair, each input's delay chain is cut to its hold need.
While the input's setup slack in the worst scene is below 60 ps
(``ECO_TRIM_SETUP``) and its hold slack in the worst scene less 30 ps
stays at 20 ps or more (``ECO_TRIM_HOLD``), the cell before the last is
taken out (FLW-0964). 30 ps is above the FF delay of a routed chain cell
(27.2 to 28.7 ps in run ``closure-6``), and the 20 ps of hold kept covers
the FF share of the change above, about half of the 31.9 ps. The last cell stays, since it was placed by the input's loads and
drives them. In run ``closure-7`` the stage took out the last cell, and
the cell before it drove the loads of one input with 350 ps of slew that
the stage's own slew repair did not see, because the loads had moved onto
a net whose extracted parasitics did not hold them. Before run
``closure-7`` a cell was taken out only where setup missed the 10 ps
margin, so tx_data[90] ended at -15.5 ps at SS in run ``closure-6`` with
115.8 ps of hold to spare at FF.

The HB delay cells are freed just before the hold repair, for it alone.
Up to run ``closure-8`` they were freed for the whole session, and there
the slew repair took HB1xp67 as a wire buffer on four nets, and the stage,
which estimates no parasitics for the nets that it changes (EST-0027),
timed them without their wires. One of them took 103 ps at SS in
sign-off and left a tracker path 1.6 ps short. In run ``closure-9`` the
slew repair inserted 16 buffers in 13 nets, all of them BUF cells (the
final database holds 91 wire buffers and no HB among them), and setup at
SS ended at +17.1 ps.

The clk_core tree's skew is then brought under its limit. The macro
clock gates (ICGx3 with one or two 25 fF macro clock pins) take about
57 ps at SS, and on the routed database of run ``closure-5`` they put the
tracker's RAM pins 26 ps after the latest register (skew 100.9 ps in
sign-off's extraction). The stage lists the tree's sinks with the clock
cells above each, and the cells that drive sinks later than the earliest
sink plus the limit less a 4 ps guard (``ECO_SKEW_LIMIT``,
``ECO_SKEW_GUARD``) are swapped for the first larger master that brings
their sinks under it (FLW-0965). Taps and then leaves over sinks earlier
than the latest less that figure are swapped for smaller masters in the
same way. Each swap is judged on the routed parasitics, which the swap
keeps, and the stage prints the span before and after (FLW-0966,
FLW-0967). In run ``closure-6`` it resized three cells (a spine leaf and
the two tracker RAM gates) and took the span from 100.7 to 74.2 ps on the
ECO's extraction, and the final database gave 72.2 ps at SS.

New and resized cells are legalised with every other cell locked and
global routing is updated incrementally. The stage then takes every
signal wire off and writes the database where detailed routing reads the
global route, and the flow's own detailed-route and fill steps route it
again in a session of their own. Routing only the changed nets over the old
wires stopped the detailed router with a crash on nets that were not
touched (run ``eco-trial``). Routing every net in the ECO's own session
left the router's patches out of the database (run ``closure-3``, 42,538
routing markers in sign-off). The worst slack of each scene before and
after the repair is printed (FLW-0960), and the final stage takes the
routed result.

8 Flow and checks
=================

The flow is run by make from the project root at twelve threads
(``FLOW_CORES``). The thread count is part of every stage's input, because
placement and routing repeat exactly only at a fixed count, so every target
that depends on a stage must be run with the same count. Each stage runs again only when the content of its inputs
changes: its RTL, SDC, hooks, its own section of ``flow/config.mk``, the
tool versions and the previous stage. The scan swap replaces every flop,
so the SDC that ORFS writes after the floorplan has lost the exceptions on
flop pins. The flow copies the project's SDC over it for every later
stage.

Synthesis without ABC leaves constant table bits of the rotators as an
inverter or buffer behind a tie cell, one of them with 339 loads. The
flow's timer sees a constant there and repairs nothing, while sign-off
judges the slew of every pin. ``flow/constants.tcl`` replaces each such
cell by a tie cell of its output value before the floorplan (417 cells),
and the flow's tie fanout repair then gives each load its own tie cell.
Scan ports that the RTL leaves unread, and the chain ends at scan_out, get
a BUFx2 port buffer from the stitcher.

============================  ===================================================
Target                        Result
============================  ===================================================
``make source``               ``build/source``, the frozen ``rtl/`` and ``tb/``
                              with the patches of ``eco/`` applied in order
``make synth``                ``build/flow/synth.v`` of that copy
``make floorplan``            ``build/flow/floorplan.odb``
``make place``                ``build/flow/placed.odb``, after global placement,
                              repair and detailed placement
``make place-check``          check_setup in the three modes, SDC names, macro
                              legality, grid connectivity
``make place-check-bad``      the shift check on an ungated scan flop with its
                              scan input open, which must fail
``make check-floorplan``      utilization, keep-outs, pin sides, macro pins,
                              chains, routing layers
``make check-floorplan-bad``  the floorplan check on DAC pins moved west, which
                              must fail
``make cts``                  ``build/flow/cts.odb``, trees built and repaired
``make grt``                  ``build/flow/grt.odb``, global route and repair
``make route``                ``build/flow/routed.odb``, detailed route and fill
                              cells
``make eco``                  ``build/flow/eco.odb``, setup, hold and slew
                              repaired in both modes at SS, TT and FF, routed
                              again (section 7.5)
``make final``                ``6_final.odb``, ``.gds``, ``.v``, ``.sdc`` and
                              ``.spef`` in the flow's results
``make fix``                  slew, capacitance, setup and hold repaired on the
                              routed database with added buffers only, output
                              ports held to 320 ps, every net routed again on
                              its guides (``eco/eco1_fix.tcl``, variant fix)
``make fix-final``            the final views of the repaired database, which
                              sign-off and the own checks read
``make tree-estimate``        the clk_core tree built on the placed database and
                              each level estimated at SS
``make tree-levels``          each level of the built tree at SS with the final
                              SPEF
``make clock-regions``        clk_core arrival by quadrant and spine at SS, TT
                              and FF with the final SPEF (section 11.2)
``make clock-regions-bad``    the region report on a register hung on the root
                              and on a missing database, which must fail
``make ir-place``             static IR drop of the grid on the placed database
                              at the last sign-off run's gated power, and the
                              drop maps (``ir-place-bad`` fails on the old grid)
``make handoff``              hand-off views, their checks and the tree and cell
                              tables (integration notes)
``make signoff``              ``make fix-final``, then ``signoff run`` beside the
                              project's own checks (``make signoff-own``)
``make signoff-own``          reports and their bad cases, the scan shift
                              simulation and its broken chain, the four-state
                              reset check and its fault, the hand-off and its
                              bad cases, the ERRORS_RC clear edge with SDF and
                              its failing case, and the frame-start sweep with
                              SDF
============================  ===================================================

In shift, OpenSTA passes no rising edge through a clock gate whose SE is
held at 1, so the registers behind the gates launch nothing and capture
nothing. The endpoints that only they feed have no arrival and are
reported as unconstrained. Their inputs that an ungated register feeds go
untimed without a report, because check_setup sees a clocked arrival and a
clock pin in the clock network there. ``make place-check``
waives an unconstrained endpoint when its own register is clocked and every
startpoint of its fan-in is the clock pin of a register fed, through
buffers alone, by the GCLK pin of a clocked ICG whose SE is 1 by case
analysis. It prints the count of waived endpoints for each gate and fails
on any other unconstrained endpoint. ``signoff`` times these paths itself.

The platform's don't-use list is passed on make's command line with
DFFHQx4 added, because DFFHQx4 has no scan twin. The HB delay cells stay
on the list until the clock tree stage frees them for hold repair, since
ABC otherwise takes them as buffers.

9 Physical reports
===================

Sign-off times the whole block with extracted parasitics, and it judges
placement, utilization, slews and the port budgets. The block is hardened
flat as one level, so the flat timing across a hierarchy that a partitioned
design needs does not apply here, and sign-off's own timing already covers
every path. Two OpenROAD scripts report the remaining targets for each mode
and corner, on the routed database and its SPEF.

The targets and the lines that report them are listed below. Every limit is
the specification's.

=============================  =========  ===========================  =====================
Target                         Limit      Line                         Judged in
=============================  =========  ===========================  =====================
clk_core insertion delay       350 ps     ``clk_core_insertion_ps``    func, every corner
Skew of each tree              80 ps      ``TREE_skew_ps``             func and shift
Hold-buffer area               10%        ``hold_buffer_area_pct``     func and shift
SLVT share of standard cells   32%        ``slvt_cell_pct``            func and shift
=============================  =========  ===========================  =====================

9.1 Running the reports
------------------------

``make reports`` runs ``scripts/clock_report.tcl`` and
``scripts/cell_report.tcl`` in the modes func and shift at the corners slow,
typical and fast. That makes twelve single-thread OpenROAD sessions, run
four at a time, which take about two minutes on a placed database. Each
session loads one corner only, because several corners in one session
would mix their clock latencies. The slow, typical and fast corners read
the SS, TT and FF views of the LVT and SLVT libraries. The macros have one
typical view, which serves every corner.

The inputs are given by the make variables below.

================  =========================================================  ================
Variable          Default                                                    Use
================  =========================================================  ================
REPORT_DB         ``build/flow/results/asap7/bonny_jta/base/6_final.odb``    database
REPORT_SPEF       ``6_final.spef`` in the same folder, or empty for the      parasitics
                  placement estimate
REPORT_JOBS       4                                                          sessions at once
REPORT_TIMEOUT    1800                                                       s per session
================  =========================================================  ================

Each session writes ``build/reports/SCRIPT_MODE_CORNER.txt`` with one line
``PASS name value limit`` or ``FAIL name value limit`` for each target,
``INFO`` lines for the figures without a limit, and the session's exit
status. ``build/reports/summary.txt`` collects the target lines, the latency
of every tree and the cells of every unit. The target fails on any FAIL
line, on a missing input file, on a tree without sinks, on a figure that is
not a number, and on a session that crashed or timed out.

9.2 Clock trees
----------------

Each tree is found by a walk from its root clock_mux (``u_clock_mux_core``,
``u_clock_mux_tx`` and ``u_clock_mux_apb``) through every buffer and clock
gate to the register and macro clock pins. The tree is named by its
functional clock (clk_core, clk_tx or pclk), which is TREE in the line
names. The sinks include the write clocks of the 1R1W macros
(wclk), which the timer does not count as register clocks because they have
no clock-to-output arc. Every register and macro clock pin must belong to
exactly one tree (``sinks_outside_trees`` and ``sinks_in_two_trees``), and
every sink must have an arrival (``TREE_unclocked_sinks``). A tree without
sinks stops the report.

The clocks are propagated and the SDC's 5% derates apply. At each sink the
report takes the late arrival of the rising edge. That arrival is the
insertion delay, which holds the source latency as in the reference
"Clock Latency, Source vs Network" (section "Insertion Delay and Why It
Matters"). The network latency is the arrival less the clock's source
latency, which is read from the timer's own latency report (120 ps on
clk_core, none on the other clocks). The skew of a tree is its latest
arrival less its earliest, over the late arrivals of all its sinks.
Minimum, mean and maximum of both latencies are given for every tree, mode
and corner.

The insertion delay limit is judged on clk_core in functional mode at every
corner. In shift the three trees are reported as driven by scan_clk. Their
skew is judged per tree, and the spread of scan_clk over all three trees is
given without a limit, since no chain leaves its tree.

OpenSTA passes no clock through an ICG whose SE or ENA pin is held by case
analysis. In shift the clock report therefore releases the case analysis
on scan_en, which reaches the clock network only at the clock gates' SE
pins. Without this the registers and macros below the gates (about 5,000
registers and the 22 macros) would have no arrival, and the report would
fail on them as unclocked.

9.3 Cells
----------

Standard cells are the instances of LEF class CORE, including the tie
cells. Macros, tap cells (CORE WELLTAP) and fill and decap cells (CORE
SPACER) are counted apart and listed in the report.

A hold buffer is an instance named holdN, which is the name that
``repair_timing -hold`` gives to each buffer it inserts. The buffer is
placed in the module of the loads it drives, so its full name can be
``u_tone_ingest/hold8694``. The buffers are counted in the database and not
taken from the flow log, because the log's count ("Inserted N hold
buffers") can fall short of the buffers that the resizer leaves in. The
hold-buffer area is given as a share of the standard-cell area. The netlist
is the same in every mode and corner, so each report gives the worst hold
slack of its own mode and corner beside the area.

The SLVT share is judged by count and given by area as well. Utilization
is the area of the standard cells, taps and macros over the core area, as
in sign-off's placement figure, and it carries no limit here. The cells of
each top-level unit (u_estimator, u_precomp, u_peer_tracker, u_ltf_buffer,
u_tone_ingest, u_apb_regs) are counted with their area, SLVT share and hold
buffers. All other cells are counted as other, which includes the clock
tree and the buffers that the flow inserts at the top level.

9.4 Bad cases
--------------

``make reports-bad`` runs each case below on REPORT_DB. The case is
sourced after the database is read and before the parasitics and the SDC
(REPORT_CASE). The target passes only when
every case exits with a failure on its line.

=================================  =============================================  ========================
Case                               Change                                         Line that must fail
=================================  =============================================  ========================
``report_tx_leaf_delay.tcl``       four HB4xp67 cells in front of the clock pin   ``clk_tx_skew_ps``
                                   of the first DAC register
``report_slvt_swap.tcl``           every LVT standard cell swapped to its SLVT    ``slvt_cell_pct``
                                   twin
``report_hold_flood.tcl``          two HB4xp67 cells named holdN in front of      ``hold_buffer_area_pct``
                                   every flop's D pin
``report_tx_root_cut.tcl``         the clk_tx root clock_mux output               ``clk_tx_sinks``
                                   disconnected
REPORT_SPEF naming a missing file  nothing else                                   ``input``
=================================  =============================================  ========================

Note that a case proves its line only where the clean database passes
that line. The clock case delays a clk_tx leaf for this reason, since
clk_tx meets its skew limit once the tree is built, and every line fails
on a database without a tree.

10 Runs
=======

Runs are listed in ``runs/runs.csv``, and each run that decided something
has a record under ``runs/``. Run ``first-gds`` was the first to reach GDS,
run ``input-hold`` the first full sign-off run, and run ``closure-9``, the
first with SIGNOFF PASS, is the latest, which gives the figures of the README. The figures below come from the placed
runs before the clock tree. Timing is read at SS with 5% derates, ideal
clocks and placement parasitics. The SRAM views are typical only, so every
figure with an SRAM path in it is an estimate.

The stage times at four threads, and the timing of run ``sdc-reread``,
are given below. Synthesis took 223 to 255 s.

==========================  =================
Figure                      sdc-reread
==========================  =================
Floorplan                   149 s
Placement                   1,041 s
func setup WNS              -36.5 ps
func setup TNS              -2,679 ps
func hold WNS               +21.9 ps
shift setup WNS             +806.8 ps
shift hold WNS              +16.2 ps
Global-route overflow       0 (15.3% usage)
Standard cells placed       100,664
==========================  =================

Every failing endpoint starts at a tx_* port, whose transmit-start logic
takes ten levels after the port's 400 ps. Registering tx_start_valid and
tx_start_time at the port is needed in the RTL.

11 clk_core tree attempts
=========================

The specification allows the clk_core network at most 230 ps at SS (350 ps
of insertion with the 120 ps source latency) and a skew of 80 ps. Three
trees of different kinds were built, and all figures below are at SS with
the 5% derates, in ps, insertion including the source latency.

=========  ==========================================  ============  =========  ========  ======================
Attempt    Tree                                        Judged on     Insertion  Skew      Run
=========  ==========================================  ============  =========  ========  ======================
1          central trunk and quadrant H-tree, six      routed, SPEF  468.6      85.3      ``input-hold``
           cell levels
2          a feed of its own on the shortest route to  routed, SPEF  438.7      73.7      ``closure-9``
           each quadrant and the spine, padded
           quadrants, gate copies as leaves
           (section 7.1), ECO resize at the ends
           of the arrival range (section 7.5)
3          the stock tree builder below the root mux,  CTS, placed   about 562  about 57   ``tree-stock``
           24 sinks and 30 um a cluster, balanced      estimate
           levels
=========  ==========================================  ============  =========  ========  ======================

Attempt 2 is the tree of the flow. Its levels were estimated on the placed
database before it was built (``make tree-estimate``) and measured on the
routed database of run ``closure-6`` (``make tree-levels``), as listed below. Each figure is the
arrival at the cells of the level, minimum, mean and maximum.

==============  =====================  =====================
Level           Estimate               Routed
==============  =====================  =====================
Root mux        168.0                  167.2
Feed            205.7, 227.4, 267.4    201.9, 220.0, 251.2
Pad             255.6, 273.6, 286.6    246.3, 262.4, 272.1
Quadrant        303.1, 315.9, 334.0    288.9, 299.0, 308.3
Tap             346.4, 369.6, 398.4    329.8, 349.5, 369.7
Spine           354.0                  335.3
Sinks           382.3, 413.8, 453.6    364.9, 394.3, 437.2
==============  =====================  =====================

The estimate lies above the routed figure at every level below the root
mux, by 4 to 16 ps at the feeds and up to 30 ps at the taps. The cause of
that difference was not analysed. The routed sinks include the 24 macro clock pins, which the estimate does not
list. Before the ECO's resize the tracker's RAM pins arrived last (466.1 ps
in run ``closure-5``, skew 100.9 ps; 447.1 and 80.9 ps in run ``closure-3``). After it the latest sink is a
register on the spine (437.2 ps) and the earliest a register of quadrant 2,
next to the pin (364.9 ps), so the skew of 72.2 ps meets its limit at SS,
and 68.9 and 69.1 ps at TT and FF. Run ``closure-8``, on the same tree
and routing with the ECO's later input chain cuts, read 439.7 ps and
74.4 ps at SS (71.2 and 71.5 ps at TT and FF, ``make reports``), and run
``closure-9`` 438.7 and 73.7 ps at SS (70.3 and 70.6 ps at TT and FF); their
levels were not measured again.

Attempt 3, which leaves the distribution below the root mux to the tree
builder, came out about 100 ps later than attempt 2 at CTS and was not
taken further.

11.1 Estimate for the farthest sinks
------------------------------------

An estimate built from the stage delays of the placed tree puts the
farthest sinks at about 370 ps of insertion for this pin place and
outline. It rests on the assumptions below, and it does not prove that no
tree can meet 350 ps.

- The farthest sinks set the maximum. They lie about 440 um (Manhattan)
  from the clk_core pin at the SW corner.
- The root mux takes 48 ps at SS.
- A feed stage, a BUFx24 (SLVT) with up to 160 um of M6, takes 31 to
  38 ps (the estimated feed levels above), so 440 um takes three stages,
  about 105 ps.
- One fan-out stage from the last feed to the taps of a quadrant takes
  about 45 ps.
- The tap and leaf stages to at most 24 sinks within 30 um take about
  54 ps together.
- No pad buffer and no macro clock gate lies on the path.

That gives about 250 ps of network delay, or about 370 ps of insertion,
against the 230 ps and 350 ps of the specification. The routed tree of
attempt 2 has 317.2 ps of network delay (run ``closure-6``). On its far
branches most of the difference lies in the feed to the NE quadrant, which
reaches its quadrant buffer 141 ps after the root mux against about 105 ps
for straight repeated wire. The premise that the farthest sinks set the
maximum does not hold on release 1.0, as the next sections show.

11.2 Arrival by region
----------------------

``make clock-regions`` runs ``scripts/region_report.tcl`` at SS, TT and FF,
one corner to a session, with the libraries and parasitics of ``make
reports`` in func mode. The script walks clk_core down from the root mux
and puts every register and macro clock pin in the region of the feed
that it hangs from. The regions are those of the tree (section 7.1). The
four quadrants are the tap sinks split at their medians, x first, so they
are numbered SW, NW, SE and NE, and the spine holds the sinks of the N
band (the top 12.15 um of the core, section 3.1). A sink below no region's
feed (``clk_core_sinks_outside_regions``) or without an arrival fails the
report. Distances are Manhattan, from the centre of the clk_core pin at
(4.7, 0.1) um to the centre of the sink's cell, in die coordinates.

The report was run on release-1.0's database, which is the final database
of the flow of commit 8add259 (Closure and Release Runs, section 11.3),
with the flow's SPEF, since sign-off's own extracted parasitics of
release-1.0 are not kept. BUILD stands for that run's flow folder. The
three sessions ran side by side on one thread each and took 171 s.

.. code-block:: text

   make clock-regions REPORT_DB=BUILD/results/asap7/bonny_jta/base/6_final.odb \
                      REPORT_SPEF=BUILD/results/asap7/bonny_jta/base/6_final.spef

Every one of the 11,686 sinks (11,662 registers and 24 macro clock pins)
lies in a region. The arrivals at SS are listed below, in ps including
the 120 ps source latency, with the distance of each region's latest and
earliest sink from the pin.

======  ======  =====  =====  =====  ===============  =================
Region  Sinks   Min    Mean   Max    Latest (um)      Earliest (um)
======  ======  =====  =====  =====  ===============  =================
SW      2,773   373.6  388.1  413.0  37.1             177.2
NW      2,785   379.3  399.3  432.0  219.4            209.1
SE      2,778   365.0  375.5  433.0  175.1            195.2
NE      2,781   391.1  410.3  435.3  287.1            285.6
spine   569     376.5  411.3  438.7  224.9            320.5
======  ======  =====  =====  =====  ===============  =================

The latest sink of each region at SS is listed below.

======  =============================================================  ==============
Region  Latest sink                                                    Place (um)
======  =============================================================  ==============
SW      ``u_estimator/g_lane[0].u_lane/u_rotator/part_im_sin_lo[12]``  (6.1, 35.8)
NW      ``u_ltf_buffer/g_chain[2].g_bank[2].u_sram/u_macro/clk``       (102.2, 122.0)
SE      ``u_peer_tracker/u_state_ram/u_macro/wclk``                    (163.8, 16.2)
NE      ``u_precomp/g_chain[2].u_delay_line/u_sram/u_macro/wclk``      (191.9, 100.0)
spine   ``u_ltf_buffer/g_chain[0].g_bank[1].enable``                   (42.7, 187.0)
======  =============================================================  ==============

The maxima at the three corners are listed below. Each region has the
same latest sink at every corner except NW at FF, where a read data
register of LTF bank 0 of chain 0 at (21.5, 143.2) um arrives last.

======  =====  =====  =====
Region  SS     TT     FF
======  =====  =====  =====
SW      413.0  355.2  326.5
NW      432.0  363.3  330.5
SE      433.0  365.0  329.3
NE      435.3  370.6  336.7
spine   438.7  383.2  356.3
======  =====  =====  =====

The latest sink of the block at every corner is a register at the west
end of the spine, 224.9 um from the pin. The farthest sinks, at the east
ends of the NE quadrant and of the spine (424.0 and 433.6 um), arrive at
416.5 and 419.6 ps at SS, 19 to 22 ps earlier. In NW, SE and NE the
latest sink is a macro clock pin behind its clock gate (section 7.2),
within 7 ps of the maximum. Distance alone does not order the
arrivals, because every branch first runs to the centre of its sinks. The
SW quadrant's feed runs to its quadrant buffer at (97.9, 39.8) um and
back, so its latest sink stands 37 um from the pin.

11.3 The west end of the spine
------------------------------

The spine is fed like a quadrant, but it has no taps. Its feed runs
319 um from the root mux to the centre of the band's sinks at (138.5,
191.8) um through three feed buffers, and one BUFx24 there
(``clock_spine``) drives all 41 leaves of the band on one net without a
repeater. These are 14 leaf buffers and 27 gate copies from x = 26 to
243 um, with 36.5 fF of wire and 85 to 108 fF in all. A leaf at the west
end is therefore reached over about 400 um of wire, first past it to the
centre of the band and then 80 to 112 um back, at the far end of the most
heavily loaded net of the tree. The slew at the leaf inputs grows from
71 ps at the buffer to about 155 ps at the west end.

The west branch is the longer of the two (112 um against 105 um), and its
leaves are BUFx8 cells with up to 23 sinks spread over up to 23 um, one of
them (``clock_spine_leaf_2``) resized to BUFx10 by the ECO (FLW-0965),
which left its sinks the latest. The east end has gate copies (ICGx5)
with 17 or 18 sinks each. The west leaves take their input at 383 to
384 ps against 378 ps at the east end, and their sinks arrive at 437 to
439 ps against 421 to 424 ps. These figures were read at SS in a
separate OpenROAD session on the same database and SPEF, which listed
every load of the spine net with its arrival and slew. That session is
not a make target.

The path to the latest sink is listed below, from the report at SS.

==========================  =======================  ==============  =========
Cell                        Master                   Place (um)      Out (ps)
==========================  =======================  ==============  =========
``u_clock_mux_core/u_mux``  AO22x2_ASAP7_75t_SL      (4.9, 2.3)      167.2
``clock_spine_feed_0``      BUFx24_ASAP7_75t_SL      (7.5, 3.4)      202.4
``clock_spine_feed_1``      BUFx24_ASAP7_75t_SL      (51.1, 65.5)    241.9
``clock_spine_feed_2``      BUFx24_ASAP7_75t_SL      (112.6, 128.7)  287.8
``clock_spine``             BUFx24_ASAP7_75t_SL      (138.5, 191.8)  335.3
``clock_spine_leaf_2``      BUFx10_ASAP7_75t_SL      (58.3, 192.9)   426.3
sink ``enable`` register    DFF                      (42.7, 187.0)   438.7
==========================  =======================  ==============  =========

11.4 Estimate for the latest sinks
----------------------------------

The same assumptions as in section 11.1, applied to the sinks at the west
end of the spine, 225 um from the pin, give the estimate below. It is
compared stage by stage with the release's path of section 11.3, in ps.

=================  ======================================  ===============================================
Stage              Estimate, shortest route                Release 1.0, path to the latest sink
=================  ======================================  ===============================================
Source latency     120                                     120.0
Root mux           48                                      47.2
Feeds              two stages for 225 um at 31 to 38 ps,   three stages over 319 um to the band's centre,
                   about 70                                35.2, 39.5 and 45.9, together 120.6
Fan-out buffer     45                                      10.0 of wire and 37.5 in ``clock_spine``, 47.5
Taps               54 for tap and leaf together            no tap, 48.2 on the spine net to the leaf
Leaves             (in the tap figure)                     42.8, with 155 ps of input slew
Wire to the sink   (in the tap figure)                     12.4 over 21 um
Insertion          about 337                               438.7
=================  ======================================  ===============================================

On these assumptions the sinks that set the release's maximum would arrive
at about 337 ps, below the specification's 350 ps, and the farthest sinks
at about 370 ps would set it instead. The release's path spends about
100 ps more. About 50 ps of it lies in the feeds, which run 319 um to the
band's centre instead of 225 um to the west end, and about 50 ps below the
spine buffer, where the spine net alone takes 48 ps.

Note that the release's tap and leaf stages also take more than the 54 ps
assumed. On the path to the latest SW register the tap takes 56.0 ps and
the gate copy with its wire 60.8 ps, and the farthest sinks of the
release arrive at 416.5 and 419.6 ps, 47 to 50 ps above the estimate
for them. The estimate of 370 ps is therefore optimistic, and a tree planned
from it should be expected to come out later. No tree with a repeated
spine fed to its ends has been built.
