.. ----------------------------------------------------------------------
.. integration.rst
.. Notes for placing Bonny-JTA in the SoC
.. ----------------------------------------------------------------------

==========================================
Bonny-JTA Integration Notes
==========================================

1 Design
========

Bonny-JTA is a hard macro, ``bonny_jta``, built flat on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). The SoC places two instances, one for each radio, and
each instance is the same cell with the same views. The die is 258.228 x
199.530 um. clk_core enters at the SW corner, the receive tones and transmit
samples at the N edge, the DAC bus and clk_tx at the E edge, and APB, pclk
and the scan ports at the S edge. The converter interface lies across the
die from clk_core, so the transceiver should sit east of each instance.

The views are those of release 1.2, release 1.1 with three repairs of
the RTL (Bonny-JTA Specification, section 9.3), laid out afresh and
repaired on its routed database. Sign-off passed on run
``release12-fix-1`` (Release 1.2 Runs, section 2). The ports, pins and
floorplan are those of release 1.0 and 1.1. The project's clk_core
insertion delay target stays missed (section 9). Every figure below names
the run that made the database it was read from. The tables of sections
4, 5 and 7 are written by ``scripts/handoff_tables.tcl`` from the hand-off
of that run and are replaced when the database is rebuilt.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` writes the views into ``build/handoff`` from the final
routed database and its extracted parasitics, checks each of them and
prints their sizes. ``make signoff`` runs it after the layout. The views
are listed below.

=======================  ===========================================================
File                     Content
=======================  ===========================================================
bonny_jta.gds            the flow's final GDS
bonny_jta.lef            abstract: pins, obstructions, VDD and VSS on M9
bonny_jta.v              netlist without fill, decap and tap cells, no supply ports
bonny_jta.phys.v         netlist with fill, decap and tap cells and VDD and VSS
bonny_jta.SS.spef,       extracted parasitics, coupling capacitance included
.TT.spef, .FF.spef
bonny_jta.func.sdc,      constraints of each mode as read on the netlist
bonny_jta.shift.sdc
bonny_jta_func_SS.lib,   timing models of func mode, one for each corner
_TT.lib, _FF.lib
bonny_jta.scan_chains    each chain's tree, length, first and last flop
.txt
=======================  ===========================================================

The GDS is the flow's own file. The kit's fakeram_256x64 and fakeregfile
macros have no layout, so their cells in the GDS are empty, and DRC and LVS
at the top must take them as black boxes.

The abstract keeps the pins of OpenROAD's ``write_abstract_lef`` and
replaces its obstructions. M1 to M8 are closed over the whole die except for
a cut-out one track wider than each signal pin on the pin's layer, so the
top reaches every pin from outside the die edge. M9 holds only the supply
straps, which are the supply pins, and is open between them. The abstract
carries no antenna figures for its pins.

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics and only the cell libraries differ between corners. The
SDC files are written by OpenSTA from the block's own constraints, with
every object named in full and the clocks propagated. They hold for this
netlist only.

2.2 Timing models
-----------------

Each model is written by OpenSTA's ``write_timing_model`` in an OpenROAD
session that loads one corner only. With more than one corner loaded, the
fast model takes the slow clock-to-output delays. The session reads the
routed database and its SPEF with the func SDC less its
``set_driving_cell`` commands, because the tool counts the driving cell of
the clock port into every arc.

``write_timing_model`` leaves out the port delays, loads, derates and source
latency while it builds a model. Its input setup and hold constraints
therefore hold no derate, and the top's derates never reach a constraint.
``scripts/handoff_model_fold.tcl`` times the same ports flat and folds the
difference into each model, which moved the input constraints by up to
60 ps at SS in run ``input-hold``. After the fold, the models give the
following:

- Input setup and hold constraints equal to the flat block's, with its own
  5% derate and the macros' 10%. The top must not derate timing checks
  (``-cell_check``) on the block's instances.
- Clock-to-output delays without derate, equal to the flat block's at the
  SDC's load of 10 fF. The top's cell derate applies to them, and at 5% it
  gives the block's own figures.
- The minimum and maximum insertion delay of each clock port, as clock
  tree path arcs.
- VDD and VSS as supply pins.

The models do not hold the following, and the top must allow for each:

- Scan shift. Only func mode is modelled, so shift timing at the top needs
  the netlist, the SPEF and the shift SDC.
- The hold of the outputs. A model keeps one clock-to-output table for
  each edge, the late one, so output hold at the top comes out optimistic
  by the spread between the early and late paths (section 5.2).
- The input slew. The constraints were written at zero input transition,
  so a slow edge at a pin adds delay inside the block that the model does
  not see.
- The resets. rst_core_n, rst_tx_n and presetn are bounded inside the block
  by a maximum delay without clock latency, which a model cannot hold. The
  top must bound them in the same way (section 6).
- Paths inside the block, crossings included.
- Power. The models carry no leakage or internal power.

No port path passes through a macro, since every port is registered next to
its pins, so the port arcs do not rest on the macros' typical-only views.
Every figure through a macro inside the block does, and is an estimate.

2.3 Checks
----------

``make handoff`` checks every view and fails if any check fails or does not
run to its end. ``make handoff-bad`` runs each check on a broken copy of its
view, made by ``tests/cases/handoff_bad.tcl``, and passes only when each
fails on its named line. The checks are listed below.

===========================  =========================================================  ==========================
Script                       Holds                                                      Bad case
===========================  =========================================================  ==========================
handoff_check_lef.tcl        the abstract reads with the kit's technology LEF, has      a pin moved to the W edge;
                             the die size, one pin for each netlist port with its       the stock abstract, whose
                             direction, each on its edge and layer, VDD and VSS on      obstructions cover the
                             M9, no obstruction over a pin, M1 to M8 closed             pins
handoff_check_netlist.tcl    the logical netlist links to the kit's Liberty with no     a buffer of an unknown
                             warning, and the physical one adds only fill, decap and    master
                             tap cells and the two supplies
handoff_check_spef.tcl       the SPEF reads on the netlist without warning, and every   the tone_valid net left
                             driver with a load is annotated                            out
handoff_check_sdc.tcl        each SDC reads on the netlist without one warning, so no   a synchronizer stage
                             object is unmatched                                        renamed
handoff_check_liberty.tcl    each model reads, has every port of the netlist, and its   the model before the fold;
                             input setup and hold and its clock-to-output delays are    a model cut off part way
                             within 2 ps of the flat netlist with SPEF at its corner
handoff_check_gds.py         one top cell ``bonny_jta`` with the die's extent, and a    the first megabyte of the
                             layout for every master except the fakeram and             GDS
                             fakeregfile macros
===========================  =========================================================  ==========================

The Liberty check times both sides with the SDC's derates and without its
driving cells. The output hold of the models is reported and not judged.

3 Physical interface
====================

3.1 Pins
--------

Signal pins on the N and S edges are on M5 and those on the E edge on M4.
No pin is on the W edge. The groups and their spans are listed below, in um
from the die's lower-left corner.

==========================================  ====  ===========================================
Ports                                       Edge  Span
==========================================  ====  ===========================================
tone_valid, tone_ready, tone_peer,          N     above the block's west end
tone_index
tone_data[32c+31:32c]                       N     above LTF group c, west of 168
tx_valid, tx_ready, tx_last, tx_data,       N     170 to the NE corner
tx_start_*, tx_time
dac_valid, dac_data[48c+47:48c]             E     beside delay-line macro c, chain 0 north
clk_tx, rst_tx_n                            E     between delay lines 1 and 2
scan_clk, scan_mode, scan_en, scan_in,      S     0.25 to 0.58 of the die width
scan_out, pclk, presetn, APB
clk_core, rst_core_n                        S     SW corner, 2 to 4 from the core edge
==========================================  ====  ===========================================

Inside the block, signals use M1 to M7 and the power grid uses M8 and M9.
Top-level signals may cross the block on M9 between the supply straps.

3.2 Supplies and IR drop
------------------------

VDD and VSS are pins on M9, 24 straps each, 1.6 um wide at a pitch of
10.8 um, running north to south over the full core height. The top's grid
must land on every strap, because the block's grid is fed from its M9
straps only.

The block's own static IR drop is limited to 2% of the supply on each rail,
measured from its M9 pins (Bonny-JTA Physical Design, section 5).
That share is the block's part of the chip's budget, and the drop of the
top's grid down to the M9 pins must stay within the rest. Run
``input-hold``, on the old grid and without the macro clock gates,
measured 7.11% on VDD (49.8 mV) and 6.05% on VSS at 139.9 mW. Run
``release-1.0``, on the present grid with the gates, measured 1.15% on VDD
(8.03 mV) and 1.07% on VSS (7.5 mV) at the workload's 73.7 mW, in
sign-off's static analysis with ideal supplies at the M9 pins.

4 Clocks
========

4.1 Clock planning
------------------

The clocks are listed below. clk_tx and pclk are asynchronous to clk_core,
and scan_clk drives all three trees in scan shift only.

========  =========  ===========  ==================  ===========================
Clock     Frequency  Pin          Source latency      Tree
========  =========  ===========  ==================  ===========================
clk_core  1.0 GHz    SW corner    120 ps, assumed     designed trunk and H-tree
clk_tx    320 MHz    E edge       none                tree builder
pclk      100 MHz    S edge       none                tree builder
scan_clk  100 MHz    S edge       none                each functional tree
========  =========  ===========  ==================  ===========================

The block's SDC assumes 120 ps of source latency on clk_core from the PLL
to the pin, which the top must not exceed. The insertion delay to every
flop and macro clock pin is then limited to 350 ps, source included. Port
delays count from the clock at the block pin, so the top's timing to the
PHY and the converter refers to the pin and the network latency below is
already inside the port figures of section 5.

.. begin generated clocks
.. Generated by scripts/handoff_tables.tcl from build/handoff, run release12-fix-1

The latencies of run release12-fix-1 are listed below, in ps, for each mode,
tree and corner. In shift scan_clk drives every tree. Insertion is the
source latency of the SDC plus the measured network latency, and skew is the
spread of the late arrivals over the tree's register and macro clock pins.

=====  ========  ========  ======  ======  =======  ========  =======  =============  ====
Mode   Tree      Clock     Corner  Source  Net min  Net mean  Net max  Insertion max  Skew
=====  ========  ========  ======  ======  =======  ========  =======  =============  ====
func   clk_core  clk_core  SS      120     241      274       315      435            75
func   clk_core  clk_core  TT      120     191      217       261      381            70
func   clk_core  clk_core  FF      120     165      188       234      354            69
func   clk_tx    clk_tx    SS      0       163      192       224      224            60
func   clk_tx    clk_tx    TT      0       121      143       167      167            45
func   clk_tx    clk_tx    FF      0       98       115       135      135            37
func   pclk      pclk      SS      0       272      273       274      274            2
func   pclk      pclk      TT      0       204      204       206      206            2
func   pclk      pclk      FF      0       164      165       166      166            2
shift  clk_core  scan_clk  SS      0       272      306       347      347            75
shift  clk_core  scan_clk  TT      0       213      239       283      283            70
shift  clk_core  scan_clk  FF      0       182      205       251      251            69
shift  clk_tx    scan_clk  SS      0       270      298       330      330            60
shift  clk_tx    scan_clk  TT      0       206      228       251      251            45
shift  clk_tx    scan_clk  FF      0       171      189       208      208            37
shift  pclk      scan_clk  SS      0       302      303       304      304            2
shift  pclk      scan_clk  TT      0       228      229       230      230            2
shift  pclk      scan_clk  FF      0       187      188       189      189            2
=====  ========  ========  ======  ======  =======  ========  =======  =============  ====

.. end generated clocks

4.2 Hold buffers
----------------

Hold buffers are the cells that timing repair inserted for hold and the
delay cells that the clock tree stage places behind each data input. Their
area is limited to 10% of the standard-cell area.

.. begin generated hold
.. Generated by scripts/handoff_tables.tcl from build/handoff, run release12-fix-1

The hold buffers of run release12-fix-1 and the worst hold slack of each
mode and corner are listed below. The netlist is the same in every row, so
only the slack changes.

=====  ======  =======  ==========  ======================  =====================
Mode   Corner  Buffers  Area (um2)  Share of cell area (%)  Worst hold slack (ps)
=====  ======  =======  ==========  ======================  =====================
func   SS      8772     883.6       5.76                    23.2
func   TT      8772     883.6       5.76                    21.4
func   FF      8772     883.6       5.76                    10.8
shift  SS      8772     883.6       5.76                    13.6
shift  TT      8772     883.6       5.76                    13.1
shift  FF      8772     883.6       5.76                    6.7
=====  ======  =======  ==========  ======================  =====================

.. end generated hold

5 Port budgets
==============

5.1 Budgets
-----------

The budgets below are those of the block's SDC, counted from the clock at
the block pin. Every minimum delay is 0, in both modes.

================  ========  =========  ===============  ================
Ports             Mode      Clock      Input delay max  Output delay max
================  ========  =========  ===============  ================
tone\_\*          func      clk_core   450 ps           450 ps
tx\_\*            func      clk_core   400 ps           400 ps
dac\_\*           func      clk_tx                      1.7 ns
APB               func      pclk       4.0 ns           4.0 ns
scan_in and data  shift     scan_clk   4.0 ns           4.0 ns
================  ========  =========  ===============  ================

In shift mode scan_in and every data port of the func rows are held to
4.0 ns against scan_clk. In func mode scan_mode and scan_en are held at 0,
and in shift mode both are held at 1. The reset inputs carry no clock.
Each is bounded to 1.0 ns of path delay without clock latency, and its
hold check is dropped.

5.2 Port slack
--------------

.. begin generated ports
.. Generated by scripts/handoff_tables.tcl from build/handoff, run release12-fix-1

The worst slack of each port group in func mode, in ps, is listed below for
run release12-fix-1. The ports are timed flat with extracted parasitics and
the budgets of section 5.1 but without driving cells, as the timing models
give them. The models reproduce every figure of this table except the hold
slack of the outputs, which they overstate by up to 34 ps at SS, 24 ps at TT
and 20 ps at FF.

================  ========  ========  =======  =======  =======
Ports             Clock     Setup SS  Hold SS  Hold TT  Hold FF
================  ========  ========  =======  =======  =======
Tone inputs       clk_core  34.0      69.9     42.1     22.5
Tone outputs      clk_core  63.0      375.0    301.4    263.4
Transmit inputs   clk_core  63.0      98.1     49.8     19.5
Transmit outputs  clk_core  50.2      388.0    296.7    244.3
DAC outputs       clk_tx    950.0     237.1    173.1    136.5
APB inputs        pclk      4923.7    190.9    127.8    95.0
APB outputs       pclk      5267.2    310.7    229.2    182.8
================  ========  ========  =======  =======  =======

.. end generated ports

6 Resets
========

Each domain has one active-low reset. Assertion is asynchronous and
deassertion is synchronized inside the block, so the top may assert the
resets in any order and alone. Each must last at least its minimum below,
which is four cycles of the slowest clock it reaches. Each reset must see
its minimum of every clock that it reaches while it is asserted, the
power-up reset included, so a reset taken while one of those clocks is
stopped is repeated once it runs. The effect of each alone is given in the
specification (Bonny-JTA Joint-Transmission Aligner, section 6.2) and
summarized below.

==========  =======  ===================================================================
Reset       Minimum  Effect alone
==========  =======  ===================================================================
rst_core_n  40 ns    clears the core, the core half of every crossing and, through
                     reset crossings, the pclk half of the APB handshake and the clk_tx
                     side of every delay line. tone_ready, tx_ready and tx_start_ready
                     are 0, and a core register access is answered with pslverr. A
                     frame in progress ends, and its remaining beats are not taken, so
                     the PHY drops them. A tone, beat or start taken at the clk_core
                     edge at which rst_core_n is first seen is dropped
rst_tx_n    12.5 ns  clears the clk_tx side and, through a reset crossing, the core half
                     of every delay line and the start queue. A frame in progress ends,
                     and core registers keep their values
presetn     40 ns    clears the APB handshake on both sides. pready is 0 and core
                     registers keep their values, but a write that it abandons may or
                     may not take effect
==========  =======  ===================================================================

The macros keep their contents through every reset. After the last reset
ends, every port can take a transfer in its first cycle, except that a
tone can first be taken at the sixth clk_core edge after rst_core_n rises,
and tx_start_ready rises at most 50 clk_core cycles after the later of
rst_core_n and rst_tx_n ends.

7 Scan
======

Shift is entered with scan_mode and scan_en at 1 and scan_clk running at up
to 100 MHz. scan_mode selects scan_clk at the root of every tree and holds
every synchronized reset released, so the reset pins have no effect on
shift. scan_en selects the scan input of every flop. The reset
synchronizer flops are in no chain. scan_in[i] and scan_out[i] are gated by
scan_mode, so in func mode the scan ports have no path into or out of the
block.

Each chain stays inside one clock tree, so no shift path crosses trees.
SDFHx1 has only an inverted output, so every flop inverts the shift data,
and a chain of odd length inverts its pattern. Each chain's length, first
flop and last flop are in ``bonny_jta.scan_chains.txt`` of the hand-off.

.. begin generated scan
.. Generated by scripts/handoff_tables.tcl from build/handoff, run release12-fix-1

The chains of run release12-fix-1 are listed below.

=======  ========  ==========  ============
Chains   Tree      Flops each  Flops in all
=======  ========  ==========  ============
0 to 13  clk_core  833 to 834  11674
14       clk_tx    566         566
15       pclk      84          84
=======  ========  ==========  ============

.. end generated scan

8 Crossings
===========

Every crossing lies inside the block, and each port group is synchronous to
its own clock. The crossings are listed below (Bonny-JTA Joint-Transmission
Aligner, section 6.3).

========  ========  =====================================  =======================
From      To        Signals                                Scheme
========  ========  =====================================  =======================
pclk      clk_core  request toggle, address, data          toggle synchronizer,
                                                           data held
clk_core  pclk      acknowledge toggle, read data          toggle synchronizer,
                                                           data held
clk_core  clk_tx    write pointer, 8-bit Gray              synchronizer
clk_core  clk_tx    start toggle, start count, shift and   toggle synchronizer,
                    late flag                              data held
clk_tx    clk_core  read pointer, 8-bit Gray               synchronizer
clk_tx    clk_core  tx_parity                              synchronizer (three
                                                           flops), stamped
clk_tx    clk_core  late toggle, underrun toggle           toggle synchronizer
any       any       reset requests                         reset synchronizer
========  ========  =====================================  =======================

The timing models hold none of them. A top that times the block flat must
take their bounds from the block's own SDC. clk_tx and pclk may have any
phase against clk_core.

The stamped tx_parity crossing and the late and underrun toggles come with
the frame start change of the specification (section 9.1). Unlike the
others, the tx_parity path is bounded both ways with clock latency
counted, because its delay enters the frame start, so a top that times the
block flat must keep both of its bounds.

9 Known misses
==============

Sign-off gave SIGNOFF PASS on run ``release12-fix-1``. One target of the
project's own stays missed, and it bears on integration as listed below.
The current list, with each figure, is kept in ``signoff/pending``.

==============================  ================================  ==========================================
Item                            Run release12-fix-1               Effect at the top
==============================  ================================  ==========================================
clk_core insertion delay        435.4 ps at SS against 350 ps     the port figures of section 5.2 already
                                (release 1.1: 448.9 ps)           hold it
==============================  ================================  ==========================================

10 Software sequence
====================

After rst_core_n and presetn end, software writes the 64 SIGN registers
with the LTF signs of the tones, FREQ_SCALE for the LTF symbol spacing,
RX_LATENCY and TX_LATENCY for the radio's receive and transmit paths, and
LEADER. The noise registers have usable reset values. The PHY reads the
time base from tx_time and gives each transmit start the air time of its
first sample in the same time base. A refused start is counted in
ERRORS.REFUSED, and its frame must still be sent through tx_last, because
the block takes and discards it.

From release 1.1 (change request ECO-1), firmware that reads the error
counts once per measurement interval reads ERRORS_RC (0x080) and
TX_ERRORS_RC (0x084) instead of ERRORS and TX_ERRORS. Each alias read
returns the counts of its register since the last core reset or alias
read and clears them in the same clk_core cycle, so no event is lost or
counted twice between intervals. An agent that reads an alias must be the
only reader of those counts, and psel must be low while presetn is
asserted. A reset that interrupts an alias read can lose that interval's
counts, as the interface states for each reset (Bonny-JTA Interface
Specification, section 2.4). Software that never reads an alias sees the
counts of release 1.0, and both addresses answered with pslverr before
release 1.1.
