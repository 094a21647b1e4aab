# Bonny-JTA

Bonny-JTA is the multi-AP joint-transmission timing and phase aligner of a
Wi-Fi 8 access point SoC. It measures the frequency, timing and phase offsets
of up to 16 peer access points from their sounding NDPs, tracks each peer with
a three-state Kalman filter, and pre-compensates the four transmit chains of a
joint transmission for the selected leader. The block is built flat on ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros, one instance for each
radio of the SoC.

<img src="runs/closure.png" width="360" alt="Routed layout, run closure-4">

The design is **not signed off**. Run `closure-4` (the ECO and final
stages of commit ec22141 on the routed database of run `closure-3`, flow of
commit 89666d1, RTL of commit 3faf749, constraints of commit 2832caa)
passed 18 sign-off checks, among them DRC, LVS, routing, equivalence, rtl,
crossings, clocks, exceptions and slack in every mode and corner. Its
SIGNOFF FAIL comes from three causes: the bench of that commit predated the
frame-start change, so bench, gatesim, coverage, mutants, power, ir and
goals failed on their workload run; two pins are 0.3 and 13.4 ps over the
slew limit at SS; and the pending rows of rtl and slack, which nothing
failed under any more, had not been removed. The bench with the
frame-start runs landed after that run (commit daa86db, all twelve runs
pass), and a `make signoff` from a clean checkout with it has not been run
yet. Every open item stands in `signoff/pending` with its figure.

The RTL was frozen at commit 8170660 with its outline: a die of 258.228 x
199.530 um (51,524 um2) and a core of 253.908 x 195.210 um. Commit 3faf749
changed it for the reasons listed in the specification (section 9.1): the
frame start on a counted clk_tx edge (review case R2-4) and the macro and
register-bank clock gates (static IR drop).

## Targets and results

Each figure names the run that made it. Layout and timing figures come from
run `closure-4` (runs/closure.rst): `signoff run signoff/bonny_jta.toml
--record` with extracted parasitics and 5% derates, and `make reports` for
insertion delay, skew, hold buffers and SLVT share. Bench figures come from
the bench check of commit daa86db.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Tone interval | at most 2.0 cycles | 2.000 | bench of daa86db | met |
| DAC rate per chain | at least 640 Msample/s | 640.0 | bench of daa86db | met |
| Update latency | at most 600 cycles | 407 | bench of daa86db | met |
| First DAC sample against its due time | within 1.015 ns | 762 ps worst over the frame-start runs on RTL; 727 ps at SS and at FF with SDF on the routed netlist (16 of 16 frames) | bench of daa86db, make frame-start-sdf on closure-3 | met |
| Setup, func, 5% OCV | slack at least 0 | +7.8 ps SS, +102.1 ps TT, +150.4 ps FF | closure-4 | met |
| Setup, shift | slack at least 0 | +838.9 ps SS (recovery) | closure-4 | met |
| Hold, func | slack at least 0 | +34.6 ps SS, +20.3 ps TT, +6.5 ps FF | closure-4 | met |
| Hold, shift | slack at least 0 | +21.9 ps SS, +20.3 ps TT, +6.5 ps FF | closure-4 | met |
| Hold-buffer area | at most 10% of cell area | 5.86% | closure-4, make reports | met |
| clk_core insertion delay | at most 350 ps incl. 120 ps source | 447.1 ps SS, 387.0 TT, 359.2 FF | closure-4, make reports | missed (three trees) |
| Skew per domain | at most 80 ps | clk_core 80.9 ps SS (73.1 TT, 72.8 FF), clk_tx 39.5, pclk 6.5 | closure-4, make reports | missed at SS on clk_core |
| Port registers against the tree mean | sign-off's bar | 40.6 ps against 50 ps | closure-4 | met |
| SLVT share of cells | at most 32% | 17.2% | closure-4, make reports | met |
| Slew at SS | at most 320 ps | 333.4 ps at u_precomp/_5328_/A1, 320.3 ps at scan_out_buffer_14/Y | closure-4 | missed on 2 pins |
| Static IR drop | at most 2% per rail | not measured on the routed grid; 0.69% on VDD estimated on the placed grid at gated power | closure-4, make ir-place | open |
| Cells | at most 150,000, 100,000 planned | 100,653 logic cells (buffers and ties aside), 115,934 placed | closure-4 | met |
| Utilization | 54% at 1.3:1 at the start | 57.1% routed | closure-4 | met |
| Routing and DRC | no marker | 0 router markers; DRC 0 markers in the classes that stock blocks pass (45,636 in the others, not judged) | closure-4 | met |
| Line and branch coverage | at least 90% | 99.2% and 98.7% | coverage check on the bench of 3561998 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 29 of 30, 16 of 20 (5 survivors, each with its reason in the verification plan, section 9) | .ci/run on a clean checkout of 027505a | met |

The clk_core tree was built three times. The present tree feeds each
quadrant and the N-band spine on its own shortest route and places gate
copies as leaves, and it took the insertion delay from 468.6 to 447.1 ps
and the skew from 85.3 to 80.9 ps at SS. A third tree of another kind (the
stock tree builder below the root mux) came out about 100 ps later. For a
clk_core pin at the SW corner and this outline, the bound is about 370 ps
of insertion, so the 350 ps target cannot be met with this pin place. The
physical design notes (Bonny-JTA Physical Design, section 11) give each
level's estimate and measured figure.

The input setup miss of run input-hold is closed. The clock tree stage
sizes each input's delay chain from its own hold need, and the ECO stage
takes out the cells that the routed block does not need (52 in closure-4),
so the tone and transmit inputs meet setup at SS and hold at FF. The ECO
stage repairs setup, hold and slew in both modes at SS, TT and FF on the
routed database and hands it to the flow's own detailed-route step.

Checks that are waived or not run are these. Power by group before and after the clock gates, and the
IR drop map of the routed grid, need sign-off's workload run with the
present bench and were not measured. In shift mode OpenSTA leaves the
registers behind a clock gate unclocked, because it passes no edge through
an ICG whose SE is held at 1. `make place-check` prints them as WAIVE and
fails on any other finding, and `signoff` times those registers itself. The
block is flat, so flat timing across a hierarchy does not apply. The
hand-off views of closure-4 were built by `make handoff` and pass their
checks (integration notes, section 2), and release 1.0 has not been cut.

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
clean checkout of commit 027505a, with an empty HOME, it passed in 2,663 s
(44 minutes) while a flow run held twelve threads of the machine beside
it. The sign-off groups took 14 minutes of that (bench 74 s, coverage
114 s, mutants 621 s), and the flow through placement took the rest
(synthesis 646 s, floorplan 162 s, placement 1,520 s). The same stages
took 776 s together in run closure-3 on an idle machine, so CI alone is
expected near the requirements' aim of 20 minutes, which has not been
measured.

`make signoff` (outside CI) rebuilds the layout to GDS, runs `signoff run
signoff/bonny_jta.toml --record` and then the project's own checks: the
clock tree and cell reports with their bad cases, the scan shift
simulation of the routed netlist with its broken chain, and the four-state
reset check with its fault, and `make handoff` with its bad cases. At
twelve threads the flow takes about 85 minutes from synthesis (run
closure-3) and the sign-off run about 30.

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
