# Bonny-JTA

Bonny-JTA is the multi-AP joint-transmission timing and phase aligner of a
Wi-Fi 8 access point SoC. It measures the frequency, timing and phase offsets
of up to 16 peer access points from their sounding NDPs, tracks each peer with
a three-state Kalman filter, and pre-compensates the four transmit chains of a
joint transmission for the selected leader. The block is built flat on ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros, on a die of 258.228 x
199.530 um, one instance for each radio of the SoC.

<img src="runs/closure.png" width="360" alt="Routed layout of release 1.0 (final DEF of run closure-9, equal to that of run release-1.0)">

@@RELEASE12@@

## Release 1.1

Release 1.1 was release 1.0 with change request ECO-1, the read-and-clear
aliases ERRORS_RC and TX_ERRORS_RC (Bonny-JTA Specification, section 9.2),
made as an ECO on release 1.0's final database: the cones of the 101
registers whose next state changes were copied into it, every signal net
was routed again, and a repair stage added buffers for setup, hold, slew
and capacitance (ECO-1 Runs, sections 3 to 7). Release 1.2 is laid out
afresh, so the ECO's scripts are no longer part of the build or CI. They
stay in the tree (`eco/eco1.mk`, `eco/eco1.tcl`, `eco/eco1_fix.tcl`,
`eco/eco_setup.tcl`, `eco/cones.py`, `eco/step.sh` and
`signoff/bonny_jta-eco1.toml`) and run at commit dfb89a6 with `make eco1`.
Its RTL and bench patches, `eco/eco1-rtl.patch` and `eco/eco1-tb.patch`,
are part of release 1.2.

Run `eco1-fix-1` (`make eco1` of commit d84689d) gave **SIGNOFF PASS** for
bonny_jta-eco1 (30 passed): setup +29.2 ps at SS, hold +7.5 ps at FF in
func and +4.5 ps in shift, 1,589 cells added and 1,314 removed, none moved
or resized. Its own checks failed on the clk_core insertion delay alone
(448.9 ps at SS). Run `release-1.1`, `make eco1` of commit 3d74de3 from a
clean checkout with an empty build folder, rebuilt eco1-fix-1's final DEF
and netlist byte for byte, but its sign-off and own checks were ended by
a stop of the machine before they finished and were not run again (ECO-1
Runs, sections 8 to 10). The review of the change (findings E1-1 to E1-9)
is kept in the design review findings, section 1.5.

## Release 1.0

Release 1.0 is the design and flow of commit f1e2de4, whose `make signoff`
rebuilds it. Run `release-1.0`, `make signoff` on a clean checkout of that
commit with an empty build folder, gave **SIGNOFF PASS** (28 checks
passed) from `signoff run signoff/bonny_jta.toml --record` (Closure and
Release Runs, sections 10 and 11). Its RTL and bench stay frozen in `rtl/`
and `tb/`.

## Targets and results

Layout and timing figures come from run `release-1.0` (Closure and Release
Runs, section 11): `signoff run signoff/bonny_jta.toml --record` with
extracted parasitics and 5% derates, and `make reports` for insertion
delay, skew, hold buffers and SLVT share. Bench figures come from the bench
check of that run. Run `closure-9` gave every one of these figures too.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Tone interval | at most 2.0 cycles | 2.000 | release-1.0 | met |
| DAC rate per chain | at least 640 Msample/s | 640.0 | release-1.0 | met |
| Update latency | at most 600 cycles | 407 | release-1.0 | met |
| First DAC sample against its due time | within 1.015 ns | 762 ps on the workload, 868 ps worst over the runs on RTL; 727 ps at SS and at FF with SDF on the routed netlist (16 of 16 frames) | release-1.0; make frame-start-sdf on release-1.0's netlist | met |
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

## Closed and open

Every target of the table is met but the clk_core insertion delay. The
hand-off views (GDS, abstract LEF, netlists, SPEF at SS, TT and FF, SDC of
func and shift, and Liberty models of func at SS, TT and FF) were built by
`make handoff` from the final database of release-1.0 and passed every
view check, and every bad case of `make handoff-bad` failed as it must
(Closure and Release Runs, section 11.2). Those of release 1.1 were
built and checked in the same way from the final database of run
eco1-fix-1 (ECO-1 Runs, section 8). The integration notes (Bonny-JTA
Integration Notes) give their use and, from eco1-fix-1's hand-off, the
latency of each tree, the hold buffers, the port slacks and the known
misses.

The items that stay open are listed below.

| Item | Figure | Run | Why it stays open |
|---|---|---|---|
| clk_core insertion delay | 438.7 ps SS, 383.2 TT, 356.3 FF against 350 ps | release-1.0, make reports | three trees missed it; an estimate from measured stage delays puts the farthest sinks at about 370 ps for the SW pin, and the latest sinks of the release are the west end of the N-band spine (Bonny-JTA Physical Design, section 11) |
| Refutation of precompensator mutant 91 | not refuted in 1,280 s, so `make mutant-proofs-bad` fails | make mutant-proofs-bad on 533445b | the two-copy miter is too large for the solver within the limit, while the same flow refutes request_without_start in step 1 (verification plan, section 9.1) |
| Proofs of survivors 95, 101 and 103 | undecided | make mutant-proofs | limits reached, or a miter that was not built; survivor 90 is proved equivalent on a cut miter (verification plan, section 9.1) |
| Release 1.1 (ECO-1) clean-checkout run | `make eco1` of 3d74de3 from an empty build folder rebuilt eco1-fix-1's final DEF and netlist; its sign-off and own checks had not ended at this commit | release-1.1 | the run takes about six hours on this machine (the base 2 h 40 min, the two ECO stages 2 h 22 min, then sign-off beside the own checks) |
| CI time | 1,542 s against the aim of 20 minutes | CI on a clean clone of 3d74de3 | synthesis and placement take most of it (Closure and Release Runs, section 12) |

In shift mode OpenSTA passes no rising edge through a clock gate whose SE
is held at 1, so the registers behind the gates launch nothing there.
`make place-check` waives an unconstrained endpoint in shift only when
every register that feeds it is clocked through such a gate, and fails on
any other. `signoff` times these paths itself (Bonny-JTA Physical Design,
section 8). The block is flat, so flat timing
across a hierarchy does not apply.

The histories behind these figures are kept in the run records and the
physical design notes: the three clk_core trees (Bonny-JTA Physical Design,
sections 7.5 and 11), the four runs that closed setup at SS (Closure and
Release Runs, sections 7 to 10), and the flow and CI times (Closure and
Release Runs, section 12).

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
`signoff` on lock, design, bench, coverage and mutants, `signoff` on
lock, design and bench of `bonny_jta-eco1` on the patched sources, the flow
through global placement with its checks, the floorplan and scan check and
its failing case, and `signoff run --early` on the placed database.

`make signoff` (outside CI) rebuilds the layout to GDS, runs `signoff run
signoff/bonny_jta.toml --record` and then the project's own checks: the
clock tree and cell reports with their bad cases, the scan shift
simulation of the routed netlist with its broken chain, the four-state
reset check with its fault, and `make handoff` with its bad cases.
`make eco1` (outside CI) builds release 1.0 to its final stage where the
build folder does not hold it already, applies ECO-1 and its repair
stage, and runs `signoff run signoff/bonny_jta-eco1.toml --record` beside
the same own checks on the ECO database, the frame-start sweep with SDF at
SS and FF, and the ERRORS_RC clear-edge check with SDF (`make alias-sdf`)
with its failing case.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/models/ macro and cell simulation models |
| tb/ | top-level testbench, the four-state reset check, the scan shift testbench and the two testbenches of the routed netlist with SDF |
| model/ | bit-exact Python model, case generator and self-test |
| tests/cases/ | bench vectors generated by model/generate_cases.py, and the failing inputs of the floorplan, report and scan checks |
| eco/ | the RTL and bench patches of change request ECO-1 and the scripts that build it on release 1.0's database |
| tests/faults/ | deliberate bugs of the ECO-1 register block that the bench must catch |
| tests/formal/ | miter proofs of the surviving mutants and their known non-equivalent mutants |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS configuration and Tcl hooks (floorplan, pins, macros, power grid, scan, clock trees, repair) |
| scripts/ | checks on the placed database, clock tree, region and cell reports, scan shift simulation, layout pictures |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, physical design, verification, review and integration notes |
| runs/ | run table and run records |
