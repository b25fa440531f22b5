# ztf_engine

The Level-1 z-vertex track finder and fitter engine for one 22.5-degree
sector of the drift chamber. It takes 144 segments per event on a 112-bit
bus, seeds five track candidates on the outer axial superlayers, fills a
curvature-by-dip pattern matrix for each, keeps the nearest segment of every
superlayer, fits z0, curvature and dip, and sends four trigger bits exactly
88 cycles after the event's first beat. Hit masks and fits wait in latency
buffers for a Level-1 accept, which streams eight events out on a 32-bit
valid/ready port. It is one flat IHP SG13G2 block with 15 SRAM macros, built
for 133 MHz with a 138 MHz timing-ECO revision.

![Routed engine, run 20: the SRAM columns west and east with their names, placed cells in blue, signal pins in red on the west (segment bus), south (APB, scan) and east (trigger, readout) edges](runs/layout_routed_run20.png)

## Targets and results

The table holds each target of the specification against the latest
measured figure, with the commit and run that gave it. Run 21
(`runs/route_run21.rst`) is `make -j3 signoff THREADS=8 SIGNOFF_ARGS=--record`
at commit e7a4e66 in a fresh clone whose build folder was empty: it
built every stage from synthesis to both revisions' GDS, the 138 MHz
revision's four ECO rounds, the views of both revisions, both sign-off
runs and every own check in one invocation of 3 hours 1 minute, and
ended with exit code 0. **Both configurations gave SIGNOFF PASS in run
21**: `signoff/ztf_engine.toml` (133 MHz, 29 checks passed, the lock
among them) and `signoff/ztf_engine_eco.toml` (138 MHz ECO revision, 30
passed, the frozen check among them), and every own check passed, the
utilization target and the floorplan check of the placed database
among them. `make eco-equiv` at 8a67b78 then proved each of the
revision's four rounds and its final database equivalent to the
133 MHz netlist in the same build folder (`doc/verification.rst`,
section 15). `runs/signoff.csv` holds run 21's figures (excerpt
`runs/run21_make_signoff_excerpt.txt`).

Run 21 repeats run 20 (commit ba34de3, `runs/route_run20.rst`) with one
fix: CI at 5d18710 found the reset tree's 2,948 supply pins open in the
placed database, because the placement stage connected supplies while
the tree's buffers were still held `dont_touch`; the tree stage
connected them, so no later database was affected. Both revisions'
final DEF and netlist and every stage report of run 21 are byte for
byte run 20's. Run 20 recovered standard-cell area and clock power in
the flow after synthesis: tie cells shared up to the fanout limit, the
reset tree and every clock buffer sized to its load, no dummy loads,
and balance chains of delay cells at their measured delays
(`runs/route_run20.rst`, section 3). Against run 19 (release 1.1) the
standard cells went from 1,022,549 to 926,863 um2 and the clock
network's power on the workload from 24.76 to 13.21 mW at 133 MHz
(tables by area class and clock power part in `runs/route_run20.rst`,
section 6). The clock trunk's non-default rule was tried in run 17 and
is kept out (`runs/route_run17.rst`, `runs/route_run18.rst`, section 4).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput (mean cycles between triggers) | at most 24 | 24 | e7a4e66, run 21 sign-off (bench) |
| Frame-to-trigger latency | at most 96 cycles | 88 | e7a4e66, run 21 sign-off (bench) |
| Seed lanes | 4 to 8 | 5 | 3f634c4 |
| Logic cells after synthesis, without buffers and ties | about 40,000 (sign-off bar 62,000) | 40,024 | e7a4e66, run 21 sign-off (size) |
| RTL line and branch coverage | at least 90% | 99.3% lines, 97.6% branches | e7a4e66, run 21 sign-off (coverage) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 (133 MHz) and 27 of 30 with one set aside by the command (138 MHz), 20 of 20 in both; the draw differs from run to run, and every survivor of runs 20 and 21 is one of the four that `scripts/mutant_proof.sh` proves equivalent | e7a4e66, run 21 sign-off (mutants) and `make mutant-proof` in it |
| Reset hazard check, four-state run (own) | pass | pass, pass | e7a4e66, run 21 (`make resets`, `make xcheck`) |
| Scan shift on the final netlist (own) | pass | pass (seven clk chains of 1,084 or 1,085 flip-flops, one pclk chain of 93) | e7a4e66, run 21 |
| Utilization, aspect ratio | 53 +- 3%, about 1.5:1 | 53.0% at the floorplan; routed 55.7% (133 MHz), 55.8% (138 MHz), met (run 19: 58.3%); 1.49 | e7a4e66, run 21 sign-off (placement) and `make targets` |
| Standard-cell area (own report) | reported | 926,863 um2 (133 MHz), 928,706 um2 (138 MHz); run 19: 1,022,549 and 1,024,880 um2 | e7a4e66, run 21 (`scripts/area_breakdown.tcl`) |
| Die area | at most 3,885,200 um2 | 3,885,146 um2 | e7a4e66, run 21 sign-off (goals) |
| Routed setup WNS, slow corner, 7.519 ns | 0 | +0.053 ns (flow and sign-off) | e7a4e66, run 21 sign-off |
| Hold WNS, func and shift, every corner | 0 | met, +0.030 ns worst (fast corner), both revisions | e7a4e66, run 21 sign-off |
| Routed setup WNS at 7.246 ns before the ECO | reported | -0.220 ns (TNS -2.29 ns) | e7a4e66, run 21 final stage |
| Clock pin slew, typical corner | 150 ps | 126.5 ps, both revisions | e7a4e66, run 21 sign-off (clocks) |
| Clock insertion, skew, SRAMs early (own report, slow corner) | 3.0 ns, 0.6 ns, 0.3 ns | 2.984 ns, 0.520 ns, 0.169 ns (133 MHz); 2.985 ns, 0.521 ns, 0.169 ns (138 MHz), met | e7a4e66, run 21 (`make clock-report`, both revisions) |
| Slew, capacitance, fanout, port buffers | Liberty limits, every port buffered | met | e7a4e66, run 21 sign-off (electrical) |
| Router rules, antennas | 0, 0 | 0, 0 | e7a4e66, run 21 sign-off |
| Stricter antenna deck (own) | ratio up to 220 | four gate shapes without a diode at 201.11 in each revision's GDS, within 220 (run 19: one net at 200.06) | e7a4e66, run 21 (`make antenna`, both GDS) |
| Macros and supply wiring of the 138 MHz revision (own) | unchanged | unchanged: 15 SRAMs in place and orientation, every special shape of VDD and VSS; the sign-off command's frozen check holds TopMetal1 and TopVia1 as well | e7a4e66, run 21 (`make frozen-layout`) |
| Static IR drop per rail, fed at the chip's strap crossings | 3% | 133 MHz: VSS 1.14%, VDD 0.07%; 138 MHz: VSS 1.20%, VDD 0.07%; current density within the kit's limits (`make current`, 133 MHz) | e7a4e66, run 21 sign-off (ir), `make current` |
| Gate-level runs, equivalence, RTL comparison | pass | pass | e7a4e66, run 21 sign-off |
| Power on the workload, typical corner | reported | 133 MHz: 36.84 mW, of which the clock network 13.21 mW; 138 MHz: 38.91 mW, clock 13.78 mW | e7a4e66, run 21 sign-off (power) |
| Clock network power on the workload (own aim) | at least 20% below run 19 (24.76 and 25.81 mW) | 46.7% below at 133 MHz, 46.6% below at 138 MHz | e7a4e66, run 21 sign-off (power), `make clock-power` |
| LVS | clean | pass, both revisions | e7a4e66, run 21 sign-off |
| DRC (kit deck) | clean | pass, both revisions (SRAMs as black boxes, density not checked) | e7a4e66, run 21 sign-off |
| NWell rules between back-to-back SRAMs, merged GDS (own wells check) | no marker | none (NW.b, NW.b1, NW.f1), both revisions; the facing NWells are one net (VDD), 2.18 um apart | e7a4e66, run 21 (`make wells` on both GDS) |
| ECO revision at 138 MHz | passes sign-off within 4% | SIGNOFF PASS: four ECO rounds took 7.246 ns from -0.220 to +0.072 ns setup, hold +0.030 ns; 90 cells added or moved, 0.17% of the frozen database's 52,438 placed cells (`make targets`) | e7a4e66, run 21 |
| ECO rounds proved equivalent to the frozen netlist (own) | each round | rounds 1 to 4 and the final database equivalent to the 133 MHz netlist, 58 to 62 s each; `make eco-equiv-test` fails a NAND2 turned NOR2 and a removed register | 8a67b78, `make eco-equiv` on run 21's databases |
| CI time | about 20 minutes | 27.0 minutes (1,619 s) in CI at c367700, the latest CI figure, which passed with the floorplan check of the placed database; 25.2 minutes (1,510 s) at 5d18710, which stopped on that check, 22.3 (1,340 s) at 0088d12, 41.5 at b9c6278 and 36.3 at 57ecfa6 before; above the aim, so the row stays in `signoff/pending` (three attempts at the placement stage: `runs/route_run16.rst`, section 5.3; `runs/route_run17.rst`, section 4) | c367700, 5d18710, 0088d12, b9c6278 and 57ecfa6, CI |

**Release 1.2** is commit 0ade089 (tag v1.2), which added run 21's record,
with run 21's databases and views. Run 21 built commit e7a4e66 whole
from an empty build folder by one `make signoff`, which passed as a
whole; the later commits up to the release add the round equivalence
(run on run 21's databases by `make eco-equiv`) and records. Both
revisions are signed off by the sign-off command (SIGNOFF PASS), every
own target is met but CI time, which stays in `signoff/pending` as the
project's own row (key `ci-time`; the sign-off command neither prints
nor judges it). `signoff run --release` in a checkout of 0ade089 on
run 21's databases gave SIGNOFF PASS for both configurations (30 and 31
checks passed, the record 17 of 17 among them; its DRC leaves out the
kit's extra rules for a design of over 10,000 cells, which run 21's
`make signoff` had run and passed; `runs/route_run21.rst`, section 5).
An earlier candidate for release
1.2, commit 176dd83 on run 20's databases, passed the release runs but
not CI (the floorplan check above), and did not land. Release 1.1 (commit c8f0c4f, run 19, tag v1.1) and
release 1.0 (commit f6b421e, run 16, tag v1.0) missed the utilization
target (58.3%) and drew 24.76 mW in the clock network; they stay
buildable from their commits.

The RTL is frozen at commit d8858e4 (specification, section 10), which
moved the fitter's coefficient select behind the product clock gate
because every failing path of runs 12 and 13 started there; a later
RTL change needs a reason from a report, a review finding or a failing
test. The die is 2,401.44 x 1,617.84 um (3,885,146 um2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ztf_engine` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/` | cases written by the model (`cases/`), benches of the scan shift, four-state and reset hazard checks |
| `flow/` | synthesis settings, constraints and the Tcl stages after synthesis |
| `scripts/` | own checks (floorplan targets, four- and eight-lane simulation, scan shift, four-state run, reset hazards, clock report, frozen macros and supply wiring of the ECO revision by `make frozen-layout`, tested by `make frozen-test`, equivalence of the ECO rounds by `make eco-equiv`, tested by `make eco-equiv-test`, targets, NWell and antenna rules on the GDS) and reports (clock power, area by cause) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, units, floorplan, integration notes, design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The flow needs the tools of this machine on `PATH`: Yosys (with `read_slang`),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is not part of this repository.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the four-
and eight-lane simulation, the four-state run and the reset hazard check,
and beside them the flow through placement, the floorplan check and
`signoff run --early` on the placed database, four threads each. The
latest CI figure is 27.0 minutes (1,619 s, commit c367700, passed),
against the aim of about 20. Placement takes
most of it: its two global
placements and its repair steps, which run on about one core. The
three attempts to shorten it, and why each was kept out, are in
`doc/verification.rst`, section 10. `make wells` runs the
kit's NWell rules on a merged GDS (`doc/verification.rst`, section 12).
`make antenna` runs a stricter copy of the kit's antenna deck on a
merged GDS, which judges the nets into the SRAMs and fails on a ratio
above 220 (`doc/verification.rst`, section 14); `make antenna-test` shows
it failing on a gate with a 400:1 wire. `make eco-equiv` proves each
repair round of the 138 MHz revision, and its final database,
equivalent to the 133 MHz netlist (`doc/verification.rst`, section 15);
`make eco-equiv-test` shows it failing on a changed gate and a removed
register. `make
place` builds up to placement, `make gds` the routed database and GDS,
`make eco-revision` the 138 MHz revision from the 133 MHz final
database, and `make signoff` both revisions, their views, the sign-off
command on each and the own checks (`doc/verification.rst`, section 7);
give it `THREADS=8` and `-j3`, so that the 133 MHz sign-off run starts
beside the revision's repair rounds and the RTL checks beside the flow.
In run 21 an empty build folder took 3 hours 1 minute to the end of
`make signoff`, every own check included (`runs/route_run21.rst`,
section 1). In run 16 an empty build folder took 5 hours 58 minutes to the end of
`make signoff`: 3 hours 24 minutes of stages from synthesis to the
133 MHz GDS, then the revision's four rounds and its GDS (72 minutes)
beside the 133 MHz sign-off run (92 minutes), then the ECO sign-off run
(78 minutes, most of it the kit's DRC) beside the views and the own
checks. `build/` may be a link to a folder elsewhere.
