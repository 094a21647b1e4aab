# Bonny-JTA

Bonny-JTA is the multi-AP joint-transmission timing and phase aligner of a
Wi-Fi 8 access point SoC. It measures the frequency, timing and phase offsets
of up to 16 peer access points from their sounding NDPs, tracks each peer with
a three-state Kalman filter, and pre-compensates the four transmit chains of a
joint transmission for the selected leader. The block is built flat on ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros, one instance for each
radio of the SoC.

<img src="runs/closure.png" width="360" alt="Routed layout, run closure-9, whose final DEF equals that of run release-1.0">

This is release 1.0 of the block: the design and flow files of commit
f1e2de4. `make signoff` on a clean checkout of that commit with an empty
build folder (run `release-1.0`) gave **SIGNOFF PASS** (28 checks passed)
from `signoff run signoff/bonny_jta.toml --record`. Every figure of its
report equals that of run `closure-9`, which took the stages up to
detailed routing from an earlier run by their content hashes, and the two
runs wrote the same final DEF and netlist byte for byte (Closure and
Release Runs, section 11). Later commits change the documents and run
records, and commit 5447b1d makes the scan stitch of the placement stage
faster without changing what it writes. The flow of commit 8add259, which
carries that change, wrote the same final DEF and netlist from an empty
build folder (section 11.3 there); its sign-off run is not recorded.

One of the project's own targets stays open: the clk_core insertion delay
(438.7 ps at SS against 350 ps) misses after three trees, and
`make reports`, which checks it, fails on it. It stands in
`signoff/pending` with its figures, so `signoff run --release` was not
run.

The RTL was frozen at commit 8170660 with its outline: a die of 258.228 x
199.530 um (51,524 um2) and a core of 253.908 x 195.210 um. Commit 3faf749
changed it for the reasons listed in the specification (section 9.1): the
frame start on a counted clk_tx edge (review case R2-4) and the macro and
register-bank clock gates (static IR drop).

## Targets and results

Each figure names the run that made it. Layout and timing figures come from
run `release-1.0` (Closure and Release Runs, section 11): `signoff run
signoff/bonny_jta.toml --record` with extracted parasitics and 5% derates,
and `make reports` for insertion delay, skew, hold buffers and SLVT share.
Bench figures come from the bench check of that run. Run `closure-9`
(section 10 there) gave every one of these figures too.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Tone interval | at most 2.0 cycles | 2.000 | release-1.0 | met |
| DAC rate per chain | at least 640 Msample/s | 640.0 | release-1.0 | met |
| Update latency | at most 600 cycles | 407 | release-1.0 | met |
| First DAC sample against its due time | within 1.015 ns | 762 ps on the workload, 868 ps worst over the runs on RTL; 727 ps at SS and at FF with SDF on the routed netlist (16 of 16 frames) | release-1.0; make frame-start-sdf on closure-3 | met |
| Setup, func, 5% OCV | slack at least 0 | +17.1 ps SS, +115.3 ps TT, +158.9 ps FF | release-1.0 | met |
| Setup, shift | slack at least 0 | +842.1 ps SS (recovery) | release-1.0 | met |
| Hold, func | slack at least 0 | +33.1 ps SS, +20.2 ps TT, +7.8 ps FF | release-1.0 | met |
| Hold, shift | slack at least 0 | +24.9 ps SS, +20.2 ps TT, +5.5 ps FF | release-1.0 | met |
| Hold-buffer area | at most 10% of cell area | 5.80% | release-1.0, make reports | met |
| clk_core insertion delay | at most 350 ps incl. 120 ps source | 438.7 ps SS, 383.2 TT, 356.3 FF | release-1.0, make reports | missed (three trees) |
| Skew per domain | at most 80 ps | clk_core 73.7 ps SS (70.3 TT, 70.6 FF), clk_tx 38.5, pclk 5.0 | release-1.0, make reports | met |
| Port registers against the tree mean | sign-off's bar, 50 ps | 37.3 ps SS, 38.3 TT, 39.8 FF (clk_core) | release-1.0 | met |
| Slew at SS | at most 320 ps | no pin over the limit, worst 290.2 ps | release-1.0 | met |
| Static IR drop | at most 2% per rail | 1.15% on VDD, 1.07% on VSS at 73.7 mW | release-1.0 | met |
| Workload power | macros per the locked limits | 73.7 mW: macros 47.2, clock 7.7, sequential 11.6, combinational 7.2 (139.9 mW before the clock gates, run input-hold) | release-1.0 | met |
| SLVT share of cells | at most 32% | 17.06% | release-1.0, make reports | met |
| Cells | at most 150,000, 100,000 planned | 115,874 placed, of them 8,816 hold buffers | release-1.0, make reports | met |
| Utilization | 54% at 1.3:1 at the start | 57.1% routed | release-1.0, make reports | met |
| Line and branch coverage | at least 90% | 99.2% and 98.7% | release-1.0 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 29 of 30, 16 of 20 (5 survivors, each with its reason in the verification plan, section 9) | release-1.0 | met |

The clk_core tree was built three times. The present tree feeds each
quadrant and the N-band spine on its own shortest route and places gate
copies as leaves. The ECO stage then resizes the clock cells at the ends
of the arrival range, which took the skew at SS from 100.7 to 73.7 ps and
the insertion delay to 438.7 ps (466.1 ps before the resize, run
closure-5). A third tree of another kind (the stock tree builder below the
root mux) came out about 100 ps later. For a clk_core pin at the SW corner
and this outline, the bound is about 370 ps of insertion, so the 350 ps
target cannot be met with this pin place. The physical design notes
(Bonny-JTA Physical Design, section 11) give each level's estimate and
measured figure.

Setup at SS took four runs on the same routing. In closure-6 it missed
by 21.7 ps from the tx_valid input, whose delay chain had kept more hold
than it needed. The ECO stage now cuts each input's chain to its hold
need with a 30 ps setup margin, and closure-7 met setup at SS with
+7.1 ps but left five pins over the slew limit, because the cell taken
out of one chain was the one that drove the loads. Closure-8 takes out
the cell before the last instead and met slew, but missed setup by
1.6 ps on a path through an HB1xp67 that the ECO's slew repair took as a
wire buffer and timed without its wire. Closure-9 frees the HB cells for
hold repair alone and met setup at every corner.

The survivors of the mutation check were tried with the project's own
miter proofs (`make mutant-proofs`, verification plan, section 9.1).
Mutant 21 is proved equivalent, and 90, 95, 101 and 103 stay undecided at
the 20-minute limit. The proof flow refutes its bad mutants of the SRAM
wrapper and the tracker, but did not refute mutant 91 of the
precompensator within the limit, so `make mutant-proofs-bad` fails and
is listed as a miss.

Every target of the table above is met but the clk_core insertion
delay. The items that stay open at release 1.0 are listed below.

| Item | Figure | Run | Why it stays open |
|---|---|---|---|
| clk_core insertion delay | 438.7 ps SS, 383.2 TT, 356.3 FF against 350 ps | release-1.0, make reports | three trees missed it; the bound for the SW pin and this outline is about 370 ps |
| Refutation of precompensator mutant 91 | not refuted in 1,202 s, so `make mutant-proofs-bad` fails | make mutant-proofs-bad | the two-copy miter is too large for the solver within the limit |
| Proofs of survivors 90, 95, 101 and 103 | undecided | make mutant-proofs | limits reached, or a miter that was not built (verification plan, section 9.1) |
| CI time | 2,360 s against the aim of 20 minutes | CI on a clean clone of 18392ef | synthesis and placement take about 1,900 s |

Checks that are waived or not run are these. In shift mode OpenSTA leaves
the registers behind a clock gate unclocked, because it passes no edge
through an ICG whose SE is held at 1. `make place-check` prints them as
WAIVE and fails on any other finding, and `signoff` times those registers
itself. The block is flat, so flat timing across a hierarchy does not
apply. `signoff run --release` was not run, because items are open.

The hand-off views (GDS, abstract LEF, netlists, SPEF at SS, TT and FF,
SDC of func and shift, and Liberty models of func at SS, TT and FF) were
built by `make handoff` from the final database of release-1.0 and passed
every view check, and each bad case of `make handoff-bad` failed as it
must (Closure and Release Runs, section 11.2). The netlists, SDC and
Liberty models are byte for byte those of closure-9. The integration notes
(Bonny-JTA Integration Notes) give their use, the latencies of each tree
and the known misses.

## Tools

The project needs these tools, installed on the build machine:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  design off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with its built-in `read_slang`
- Verilator 5, Icarus Verilog and Python 3
- SymbiYosys (`sby`) with z3, for `make mutant-proofs` only

## Test command

    bash .ci/run

This runs `make ci`: the model's self-test and a check that the committed
cases are current, the four-state reset check and its failing case,
`signoff` on lock, design, bench, coverage and mutants, the flow through
global placement with its checks, the floorplan and scan check and its
failing case, and `signoff run --early` on the placed database. From a
clean checkout of commit 18392ef, with an empty HOME and a single-threaded
proof run beside it, it passed in 2,360 s (39 minutes). The sign-off
groups took about 11 minutes of that (bench 74 s, coverage 124 s,
mutants 614 s) beside the flow, whose synthesis (714 s, of it 662 s in
Yosys, whose ABC pass maps the 96 modules one after another), floorplan
(156 s) and placement (1,171 s, of it 812 s in the routability- and
timing-driven global placement step) set the total, and the checks on
the placed database took about 5 minutes more. Its placement databases
carry the same sha1 as those of run release-1.0 (the first 20 digits, as
the flow's log prints them). The scan stitch inside
placement took 214 s in release-1.0 and takes about 3 s since commit
5447b1d, with the same result (Closure and Release Runs, section 11.3).
Earlier runs took 2,674 s on commit e270d30, beside a `make signoff` of
the same flow files at twelve threads, and 2,143 s on commit d3577e7,
beside lighter jobs. CI misses the requirements' aim of 20 minutes:
synthesis and placement alone take about 1,900 s at twelve threads.
Neither was shortened further: a faster ABC script or a placement without
its timing passes would give another netlist or placement than the one
that release 1.0 signs off, and no such run was made. The flow stages of CI run with one job
slot of their own, because the ORFS steps of synthesis once ran side by
side under `make -j 2` and 1_synth read a netlist not yet written.

`make signoff` (outside CI) rebuilds the layout to GDS, runs `signoff run
signoff/bonny_jta.toml --record` and then the project's own checks: the
clock tree and cell reports with their bad cases, the scan shift
simulation of the routed netlist with its broken chain, and the four-state
reset check with its fault, and `make handoff` with its bad cases. At
twelve threads the flow took 12,194 s from synthesis to the final stage
in run closure-5 (with other jobs on the machine; 4,834 s in run
closure-3 on an idle one). In run release-1.0, from an empty build
folder with no other run on the machine, the flow took 12,693 s
(synthesis 497 s, floorplan 130, placement 1,378, clock tree 1,304,
global route 1,467, detailed route 2,994, ECO 4,051, final 872) and the
sign-off run 2,897 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ macro and cell simulation models |
| tb/ | top-level testbench, the four-state reset check and the scan shift testbench |
| model/ | bit-exact Python model, case generator and self-test |
| tests/cases/ | bench vectors generated by model/generate_cases.py, and the failing inputs of the floorplan, report and scan checks |
| tests/formal/ | miter proofs of the surviving mutants and their known non-equivalent mutants |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS configuration and Tcl hooks (floorplan, pins, macros, power grid, scan, clock trees, repair) |
| scripts/ | checks on the placed database, clock tree and cell reports, scan shift simulation, layout pictures |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, physical design, verification, review and integration notes |
| runs/ | run table and run records |
