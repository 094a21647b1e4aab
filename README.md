# Bonny-JTA

Bonny-JTA is the multi-AP joint-transmission timing and phase aligner of a
Wi-Fi 8 access point SoC. It measures the frequency, timing and phase offsets
of up to 16 peer access points from their sounding NDPs, tracks each peer with
a three-state Kalman filter, and pre-compensates the four transmit chains of a
joint transmission for the selected leader. The block is built flat on ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros, one instance for each
radio of the SoC.

<img src="runs/closure.png" width="360" alt="Routed layout, run closure-6">

This is release 1.0 of the block. The design is **not signed off**. Its
layout and sign-off figures come from run `closure-6`: `make signoff` on a
clean checkout of commit 027505a, in which the stages from synthesis to
detailed routing were taken by their content hashes from run `closure-5`
(a full rebuild from an empty build folder of commit b82f282, whose flow
inputs are the same) and the ECO and final stages were run again. Later
commits change the documents, the run records and the pending list, give
CI's flow stages one job slot and move shared code of the hand-off checks
into one file. None of them touches a flow stage, and no `make signoff` was
run on them; `make handoff` and its bad cases were run again with the
moved code.

`signoff run signoff/bonny_jta.toml --record` passed every check except
slack: setup in func at SS misses by 21.7 ps on 60 endpoints, the worst
from the tx_valid input (run record closure, section 7.2). Its electrical,
power and ir checks failed only on pending rows that nothing failed under
any more, and those rows are now removed. Of the project's own targets,
the clk_core insertion delay misses after three trees. Both misses stand
in `signoff/pending` with their figures.

The RTL was frozen at commit 8170660 with its outline: a die of 258.228 x
199.530 um (51,524 um2) and a core of 253.908 x 195.210 um. Commit 3faf749
changed it for the reasons listed in the specification (section 9.1): the
frame start on a counted clk_tx edge (review case R2-4) and the macro and
register-bank clock gates (static IR drop).

## Targets and results

Each figure names the run that made it. Layout and timing figures come from
run `closure-6` (runs/closure.rst, section 7): `signoff run
signoff/bonny_jta.toml --record` with extracted parasitics and 5% derates,
and `make reports` for insertion delay, skew, hold buffers and SLVT share.
Bench figures come from the bench check of that run.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Tone interval | at most 2.0 cycles | 2.000 | closure-6 (bench of 3561998) | met |
| DAC rate per chain | at least 640 Msample/s | 640.0 | closure-6 | met |
| Update latency | at most 600 cycles | 407 | closure-6 | met |
| First DAC sample against its due time | within 1.015 ns | 762 ps on the workload, 868 ps worst over the runs on RTL; 727 ps at SS and at FF with SDF on the routed netlist (16 of 16 frames) | closure-6; make frame-start-sdf on closure-3 | met |
| Setup, func, 5% OCV | slack at least 0 | -21.7 ps SS (60 endpoints, -675.1 ps in all), +102.5 ps TT, +150.7 ps FF | closure-6 | missed at SS |
| Setup, shift | slack at least 0 | +842.2 ps SS (recovery) | closure-6 | met |
| Hold, func | slack at least 0 | +34.4 ps SS, +20.4 ps TT, +6.7 ps FF | closure-6 | met |
| Hold, shift | slack at least 0 | +23.2 ps SS, +20.4 ps TT, +6.7 ps FF | closure-6 | met |
| Hold-buffer area | at most 10% of cell area | 5.88% | closure-6, make reports | met |
| clk_core insertion delay | at most 350 ps incl. 120 ps source | 437.2 ps SS, 381.7 TT, 354.7 FF | closure-6, make reports | missed (three trees) |
| Skew per domain | at most 80 ps | clk_core 72.2 ps SS (68.9 TT, 69.1 FF), clk_tx 41.5, pclk 5.8 | closure-6, make reports | met |
| Port registers against the tree mean | sign-off's bar, 50 ps | 36.4 ps SS, 37.4 TT, 38.9 FF (clk_core) | closure-6 | met |
| Slew at SS | at most 320 ps | no pin over the limit | closure-6 | met |
| Static IR drop | at most 2% per rail | 1.15% on VDD, 1.08% on VSS at 73.7 mW | closure-6 | met |
| Workload power | macros per the locked limits | 73.7 mW: macros 47.2, clock 7.7, sequential 11.6, combinational 7.2 (139.9 mW before the clock gates, run input-hold) | closure-6 | met |
| SLVT share of cells | at most 32% | 17.15% | closure-6, make reports | met |
| Cells | at most 150,000, 100,000 planned | 100,653 logic cells (buffers and ties aside), 116,010 placed, of them 8,948 hold buffers | closure-6, make reports | met |
| Utilization | 54% at 1.3:1 at the start | 57.2% routed | closure-6, make reports | met |
| Line and branch coverage | at least 90% | 99.2% and 98.7% | closure-6 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 29 of 30, 16 of 20 (5 survivors, each with its reason in the verification plan, section 9) | .ci/run on a clean checkout of 027505a | met |

The clk_core tree was built three times. The present tree feeds each
quadrant and the N-band spine on its own shortest route and places gate
copies as leaves. The ECO stage then resizes the clock cells at the ends
of the arrival range, which took the skew at SS from 100.7 to 72.2 ps and
the insertion delay to 437.2 ps (466.1 ps before the resize, run
closure-5). A third tree of another kind (the stock tree builder below the
root mux) came out about 100 ps later. For a clk_core pin at the SW corner
and this outline, the bound is about 370 ps of insertion, so the 350 ps
target cannot be met with this pin place. The physical design notes
(Bonny-JTA Physical Design, section 11) give each level's estimate and
measured figure.

The setup miss of closure-6 comes from the tx_valid port. Its input buffer
sits 106 um from the pin beside the logic it feeds, so the port's driver
drives a long wire whose route grew from 19.2 to 25.9 fF when the flow
routed every net again after the ECO, 32 ps more than the ECO's view with
its 10 ps margin. Run closure-4, on an earlier placement, met setup at SS
with +7.8 ps. A fix (port buffers at their pins) has not been run.

Checks that are waived or not run are these. In shift mode OpenSTA leaves
the registers behind a clock gate unclocked, because it passes no edge
through an ICG whose SE is held at 1. `make place-check` prints them as
WAIVE and fails on any other finding, and `signoff` times those registers
itself. The block is flat, so flat timing across a hierarchy does not
apply. `signoff run --release` was not run, because items are open.

The hand-off views (GDS, abstract LEF, netlists, SPEF at SS, TT and FF,
SDC of func and shift, and Liberty models of func at SS, TT and FF) were
built by `make handoff` from the final database of closure-6 and passed
every view check, and each bad case of `make handoff-bad` failed as it
must (runs/closure.rst, section 7.4). The integration notes
(Bonny-JTA Integration Notes) give their use, the latencies of each tree
and the known misses.

## Tools

The project needs these tools, installed on the build machine:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with its built-in `read_slang`
- Verilator 5, Icarus Verilog and Python 3

## Test command

    bash .ci/run

This runs `make ci`: the model's self-test and a check that the committed
cases are current, the four-state reset check and its failing case,
`signoff` on lock, design, bench, coverage and mutants, the flow through
global placement with its checks, the floorplan and scan check and its
failing case, and `signoff run --early` on the placed database. From a
clean checkout of commit d3577e7, with an empty HOME, it passed in 2,143 s
(36 minutes) while the hand-off checks of run closure-6 ran beside it for
part of the time. The sign-off groups took 13 minutes of that (bench
90 s, coverage 98 s, mutants 557 s) beside the flow, whose synthesis
(588 s), floorplan (126 s) and placement (1,044 s) set the total, so CI
misses the requirements' aim of 20 minutes. An earlier run on commit
027505a failed once in synthesis, because the flow's ORFS steps shared
the job slots of `make -j 2` and ran side by side, and the flow stages of
CI now get one slot of their own.

`make signoff` (outside CI) rebuilds the layout to GDS, runs `signoff run
signoff/bonny_jta.toml --record` and then the project's own checks: the
clock tree and cell reports with their bad cases, the scan shift
simulation of the routed netlist with its broken chain, and the four-state
reset check with its fault, and `make handoff` with its bad cases. At
twelve threads the flow took 12,194 s from synthesis to the final stage
in run closure-5 (with other jobs on the machine; 4,834 s in run
closure-3 on an idle one), and the sign-off run of closure-6 took 2,873 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ macro and cell simulation models |
| tb/ | top-level testbench, the four-state reset check and the scan shift testbench |
| model/ | bit-exact Python model, case generator and self-test |
| tests/cases/ | bench vectors generated by model/generate_cases.py, and the failing inputs of the floorplan, report and scan checks |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS configuration and Tcl hooks (floorplan, pins, macros, power grid, scan, clock trees, repair) |
| scripts/ | checks on the placed database, clock tree and cell reports, scan shift simulation, layout pictures |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, physical design, verification, review and integration notes |
| runs/ | run table and run records |
