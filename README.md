# Bonny-JTA

Bonny-JTA is the multi-AP joint-transmission timing and phase aligner of a
Wi-Fi 8 access point SoC. It measures the frequency, timing and phase offsets
of up to 16 peer access points from their sounding NDPs, tracks each peer with
a three-state Kalman filter, and pre-compensates the four transmit chains of a
joint transmission for the selected leader. The block is built flat on ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros, on a die of 258.228 x
199.530 um, one instance for each radio of the SoC.

<img src="runs/release12.png" width="360" alt="Routed layout of release 1.2 (final DEF of run release12-1, before the repair stage added five buffers)">

## Release 1.2

Release 1.2 is release 1.1 with three repairs of the RTL (Bonny-JTA
Specification, section 9.3):

- A PEER_SEL write completes only once the tracker has copied the peer, so
  a SNAP read after it never shows the previous snapshot. The copy is read
  beside a running update and never across its write-back.
- tone_ready is held low only for a refetch of a word that the next tone
  can need, so a SIGN write that meets the prefetch of the word after it
  no longer stalls the tone port for four or five cycles.
- The pclk side registers its copy of the core reset once before it steers
  the APB handshake, so a core reset at the acknowledge can no longer leave
  a transfer without pready, and the read data survives a core reset.

`make place-check` in shift mode now waives only the endpoints that
registers behind a clock gate held open by scan_en feed, and fails on any
other (Bonny-JTA Physical Design, section 8).

`rtl/` and `tb/` stay as release 1.0 froze them. `make source` applies the
patches of `eco/` in order (ECO-1's RTL and bench, then release 1.2's) to
a copy under `build/source`, which the flow, the bench and sign-off read.
Release 1.2 is laid out afresh from that copy with the flow of release
1.0, then `make fix` repairs the routed database with added buffers only
(`eco/eco1_fix.tcl`, ECO-1's repair script) and routes every net again.

Run `release12-1`, the flow from an empty build folder on the flow inputs
of commit bc8b8f3, failed sign-off on one slew (scan_out_buffer_14, 334
ps against 320 at SS, a scan port buffer 178 um from its port). The repair
stage of commit 492280d buffered that port, and run `release12-fix-1`
gave **SIGNOFF PASS** (28 passed) from `signoff run
signoff/bonny_jta.toml --record`. Its own checks passed but for the clk_core
insertion delay (Release 1.2 Runs, sections 1 to 4). Run `release-1.2`,
`make signoff` on a clean clone of commit 5a13041 with an empty build
folder, rebuilt every database, DEF and netlist of both runs byte for byte
(the GDS and SPEF differ only in their dates) and gave **SIGNOFF PASS**
with the same figures (Release 1.2 Runs, section 5).

| Item | Result | Run |
|---|---|---|
| New tests, failing on release 1.1 and passing on release 1.2 | SNAP after PEER_SEL (26 failures on 1.1), sign-fetch stall (18), apb_reset on the rewritten rst_core_n table (97), gate-level reset race (6 reads of 3,144 without pready); `make reset-race-bad` fails on 1.1 as it must | bc8b8f3 (verification plan, section 11) |
| Patched sources, `signoff run --only lock,design,bench,coverage,mutants` | PASS: lines 99.1%, branches 98.6%, mutants 29 of 30 and 16 of 20 | bc8b8f3 |
| `signoff run signoff/bonny_jta.toml --record` | **SIGNOFF PASS** (28 passed): setup +27.2 ps at SS, hold +10.8 ps at FF in func and +6.7 ps in shift, worst slew 283 ps | release12-fix-1 |
| Own checks | reports fail on the clk_core insertion delay alone (435.4 ps SS, 380.8 TT, 354.0 FF); reports-bad, scan-shift (16 chains), scan-shift-bad, xcheck, xcheck-fault, handoff, handoff-bad and alias-sdf pass; alias-sdf-bad fails as it must, and the frame-start sweep with SDF passes (727 ps against 1,015 ps at SS and FF) | release12-fix-1 |
| `make place-check` in shift | 10,146 endpoints waived behind 28 of the 32 held-open gates, none other; `make place-check-bad` fails on a scan input left open | release12-1, CI |

## Release 1.1

Release 1.1 was release 1.0 with change request ECO-1, the read-and-clear
aliases ERRORS_RC and TX_ERRORS_RC (Bonny-JTA Specification, section 9.2),
made as an ECO on release 1.0's final database: the cones of the 101
registers whose next state changes were copied into it, every signal net
was routed again, and a repair stage added buffers for setup, hold, slew
and capacitance (ECO-1 Runs, sections 3 to 7). Release 1.2 is laid out
afresh, so the first ECO stage is no longer part of the build or CI. Its
scripts stay in the tree (`eco/eco1.mk`, `eco/eco1.tcl`, `eco/cones.py`
and `signoff/bonny_jta-eco1.toml`) and run at commit dfb89a6 with `make
eco1`. Its RTL and bench patches and its repair script (`eco/eco1_fix.tcl`,
with `eco/eco_setup.tcl` and `eco/step.sh`) are part of release 1.2.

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

Layout and timing figures come from run `release12-fix-1` (Release 1.2
Runs, sections 2 and 3): `signoff run signoff/bonny_jta.toml --record` with
extracted parasitics and 5% derates, and `make reports` for insertion
delay, skew, hold buffers and SLVT share. Bench figures come from the bench
check of that run.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Tone interval | at most 2.0 cycles | 2.000 | release12-fix-1 | met |
| DAC rate per chain | at least 640 Msample/s | 640.0 | release12-fix-1 | met |
| Update latency | at most 600 cycles | 407 | release12-fix-1 | met |
| First DAC sample against its due time | within 1.015 ns | 762 ps on the workload, 868 ps worst over the runs on RTL; 727 ps at SS and at FF with SDF on the routed netlist (16 of 16 frames) | release12-fix-1; make frame-start-sdf on its netlist | met |
| Setup, func, 5% OCV | slack at least 0 | +27.2 ps SS, +114.5 ps TT, +160.0 ps FF | release12-fix-1 | met |
| Setup, shift | slack at least 0 | +819.7 ps SS | release12-fix-1 | met |
| Hold, func | slack at least 0 | +23.2 ps SS, +21.4 ps TT, +10.8 ps FF | release12-fix-1 | met |
| Hold, shift | slack at least 0 | +13.6 ps SS, +13.1 ps TT, +6.7 ps FF | release12-fix-1 | met |
| Hold-buffer area | at most 10% of cell area | 5.76% | release12-fix-1, make reports | met |
| clk_core insertion delay | at most 350 ps incl. 120 ps source | 435.4 ps SS, 380.8 TT, 354.0 FF | release12-fix-1, make reports | missed (three trees) |
| Skew per domain | at most 80 ps | clk_core 74.8 ps SS (70.0 TT, 69.2 FF), clk_tx 60.3, pclk 1.9 | release12-fix-1, make reports | met |
| Port registers against the tree mean | sign-off's bar, 50 ps | 35.7 ps SS, 37.6 TT, 39.6 FF (clk_core) | release12-fix-1 | met |
| Slew at SS | at most 320 ps | no pin over the limit, worst 283 ps | release12-fix-1 | met |
| Static IR drop | at most 2% per rail | 1.06% on VDD, 1.13% on VSS at 73.7 mW | release12-fix-1 | met |
| Workload power | macros per the locked limits | 73.7 mW: macros 47.2, clock 7.8, sequential 11.6, combinational 7.2 | release12-fix-1 | met |
| SLVT share of cells | at most 32% | 16.56% | release12-fix-1, make reports | met |
| Cells | at most 150,000, 100,000 planned | 116,220 placed, of them 8,772 hold buffers | release12-fix-1, make reports | met |
| Utilization | 54% at 1.3:1 at the start | 57.3% routed | release12-fix-1, make reports | met |
| Line and branch coverage | at least 90% | 99.1% and 98.6% | release12-fix-1 | met |
| Mutants caught | 26 of 30 all, 14 of 20 control | 29 of 30, 16 of 20 (5 survivors, each with its reason in the verification plan, section 9) | release12-fix-1 | met |

## Closed and open

Every target of the table is met but the clk_core insertion delay, so
the block is not signed off and `signoff run --release` was not run. The
hand-off views (GDS, abstract LEF, netlists, SPEF at SS, TT and FF, SDC of
func and shift, and Liberty models of func at SS, TT and FF) were built by
`make handoff` from the final database of run release12-fix-1 and passed
every view check, and every bad case of `make handoff-bad` failed as it
must. The integration notes (Bonny-JTA Integration Notes) give their use
and, from that hand-off, the latency of each tree, the hold buffers, the
port slacks and the known misses.

The items that stay open are listed below.

| Item | Figure | Run | Why it stays open |
|---|---|---|---|
| clk_core insertion delay | 435.4 ps SS, 380.8 TT, 354.0 FF against 350 ps | release12-fix-1, make reports | three trees missed it; an estimate from measured stage delays puts the farthest sinks at about 370 ps for the SW pin, and the latest sinks of the release are the west end of the N-band spine (Bonny-JTA Physical Design, section 11) |
| Refutation of precompensator mutant 91 | not refuted in 1,280 s, so `make mutant-proofs-bad` fails | make mutant-proofs-bad on 533445b | the two-copy miter is too large for the solver within the limit, while the same flow refutes request_without_start in step 1 (verification plan, section 9.1) |
| Proofs of survivors 95, 101 and 103 | undecided | make mutant-proofs | limits reached, or a miter that was not built; survivor 90 is proved equivalent on a cut miter (verification plan, section 9.1) |
| Release 1.1 (ECO-1) clean-checkout sign-off | `make eco1` of 3d74de3 from an empty build folder rebuilt eco1-fix-1's final DEF and netlist; its sign-off and own checks were ended by a stop and not run again | release-1.1 | superseded by release 1.2 |

In shift mode OpenSTA passes no rising edge through a clock gate whose SE
is held at 1, so the registers behind the gates launch nothing there.
`make place-check` waives an unconstrained endpoint in shift only when
every register that feeds it is clocked through such a gate, and fails on
any other. `signoff` times these paths itself (Bonny-JTA Physical Design,
section 8). The block is flat, so flat timing
across a hierarchy does not apply.

CI on a clean clone of 5a13041 took 1,109 s on an otherwise idle machine,
within the aim of 20 minutes, and 1,336 s and 2,262 s on clones of
a3cd15a and 492280d beside a detailed route and a sign-off run.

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

This runs `make ci`: `make source` (the patched copy under
`build/source`), the model's self-test and a check that the committed
cases are current, the four-state reset check and its failing case, the
gate-level reset race and its failing case on the release 1.1 RTL,
`signoff` on lock, design, bench, coverage and mutants of the patched
sources, the flow through global placement with its checks and the shift
check's failing case, the floorplan and scan check and its failing case,
and `signoff run --early` on the placed database.

`make signoff` (outside CI) lays the patched sources out to GDS, runs the
repair stage on the routed database (`make fix-final`), then `signoff run
signoff/bonny_jta.toml --record` beside the project's own checks: the
clock tree and cell reports with their bad cases, the scan shift
simulation of the routed netlist with its broken chain, the four-state
reset check with its fault, `make handoff` with its bad cases, the
ERRORS_RC clear-edge check with SDF (`make alias-sdf`) with its failing
case, and the frame-start sweep with SDF at SS and FF. Release 1.0 is
rebuilt by `make signoff` at commit f1e2de4 and release 1.1 by `make eco1`
at commit dfb89a6.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file; rtl/models/ macro and cell simulation models |
| tb/ | release 1.0's top-level testbench, the four-state reset check, the scan shift testbench and the two testbenches of the routed netlist with SDF |
| model/ | bit-exact Python model, case generator and self-test |
| tests/cases/ | bench vectors generated by model/generate_cases.py, and the failing inputs of the floorplan, report and scan checks |
| eco/ | the RTL and bench patches of ECO-1 and release 1.2 that `make source` applies, the repair script of `make fix`, and the ECO-1 scripts that build release 1.1 at commit dfb89a6 |
| tests/faults/ | deliberate bugs of the ECO-1 register block that the bench of release 1.1 caught (signoff/bonny_jta-eco1.toml) |
| tests/formal/ | miter proofs of the surviving mutants and their known non-equivalent mutants |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS configuration and Tcl hooks (floorplan, pins, macros, power grid, scan, clock trees, repair) |
| scripts/ | checks on the placed database, clock tree, region and cell reports, scan shift simulation, layout pictures |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, physical design, verification, review and integration notes |
| runs/ | run table and run records |
