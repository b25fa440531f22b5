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

![Routed engine, run 11: the SRAM columns west and east with their names, placed cells in blue, signal pins in red on the west (segment bus), south (APB, scan) and east (trigger, readout) edges](runs/layout_routed_run11.png)

## Targets and results

The table holds each target of the specification against the latest
measured figure, with the commit and run that gave it. Run 11
(`runs/route_run11.rst`) took run 10's placement (commit f59ba0d, whose
inputs are unchanged since) and ran the tree stage and every later stage
of commit 8b0896c, followed by a whole `signoff run` of
`signoff/ztf_engine.toml`. It was built stage by stage on a shared
machine, not as one `make signoff` from a clean checkout.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput (mean cycles between triggers) | at most 24 | 24 | 8b0896c, run 11 sign-off (bench) |
| Frame-to-trigger latency | at most 96 cycles | 88 | 8b0896c, run 11 sign-off (bench) |
| Seed lanes | 4 to 8 | 5 | 3f634c4 |
| Logic cells after synthesis, without buffers and ties | about 40,000 (sign-off bar 62,000) | 40,224 | 8b0896c, run 11 sign-off (size) |
| RTL line and branch coverage | at least 90% | 99.3% lines, 97.5% branches | 8b0896c, run 11 sign-off (coverage) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30, 20 of 20; the four survivors are proved equivalent by `scripts/mutant_proof.sh` | 8b0896c, run 11 sign-off (mutants); 7e17fe2 |
| Reset hazard check (own) | pass | pass | 8b0896c, `make resets` |
| Scan shift on the final netlist, four-state run (own) | pass | pass, pass | 8b0896c, run 11 |
| Utilization, aspect ratio | 53 +- 3%, about 1.5:1 | 53.0% at the floorplan, 58.6% routed (missed, `runs/area_run10.rst`); 1.49 | 8b0896c, run 11 (`make targets`) |
| Die area | at most 3,885,200 um2 | 3,885,146 um2 | 8b0896c, run 11 sign-off (goals) |
| Routed setup WNS, slow corner, 7.519 ns | 0 | +0.015 ns (flow, equal to sign-off within 1 ps on run 10e); sign-off: +0.015 ns | 8b0896c, run 11 |
| Hold WNS, func and shift, every corner | 0 | met, +0.022 ns worst | 8b0896c, run 11 sign-off |
| Routed setup WNS at 7.246 ns before the ECO | reported | -0.258 ns (TNS -5.91 ns) | 8b0896c, run 11 final stage |
| Clock pin slew, typical corner | 150 ps | met | 8b0896c, run 11 sign-off (clocks) |
| Clock insertion, skew, SRAMs early (own report, slow corner) | 3.0 ns, 0.6 ns, 0.3 ns | 2.784 ns; 0.649 ns and 0.337 ns, missed | 8b0896c, run 11 (`make clock-report`) |
| Slew and capacitance, slow corner | Liberty limits | 3 slew and 3 capacitance misses (2.564 ns against 2.507, 318 fF against 300) | 8b0896c, run 11 sign-off |
| Port buffers | every port buffered | 132 ports meet logic directly, missed | 8b0896c, run 11 sign-off (electrical) |
| Router rules, antennas | 0, 0 | 0, 0 | 8b0896c, run 11 sign-off |
| Stricter antenna deck | ratio up to 220 | no marker | f59ba0d, run 10 GDS |
| Static IR drop per rail, fed at the chip's strap crossings | 3% | VSS 1.166%, VDD 0.081%; current density at most 47% of the limit | f59ba0d, run 10 (`runs/ir_sources.rst`) |
| Gate-level runs, equivalence, RTL comparison | pass | pass | 8b0896c, run 11 sign-off |
| Power on the workload, typical corner | reported | 49.05 mW | 8b0896c, run 11 sign-off |
| LVS | clean | pass | 8b0896c, run 11 sign-off |
| DRC (kit deck) | clean | pass (862 rules; SRAMs as black boxes, density not checked) | 8b0896c, run 11 sign-off |
| ECO revision at 138 MHz | passes sign-off within 4% | not signed off: one round on run 11 took 7.246 ns from -0.258 to -0.150 ns (30 endpoints, TNS -2.10 ns) with 69 cells added or moved (0.13%); its partial sign-off passed frozen and equivalence and failed slack | 8b0896c |
| CI time | about 20 minutes | 32 minutes, missed (placement takes 27) | 82244bd |

The design is not signed off. The whole `signoff run` of run 11 passed
lock, design, size, structure, antenna, placement, equivalence,
crossings, bench, grid, parasitics, corners, coverage, exceptions,
constraint coverage, SDC, gate-level runs, power, routing, macros, RTL
comparison, IR drop, LVS, mutants, DRC and goals. Setup (+0.015 ns) and
hold (+0.022 ns) were met in both modes at every corner, and the clock
check passed; the run still reports slack and clocks as failed only
because their pending rows, written before it, had nothing left to
cover, and those rows have since been removed. Electrical stays open in
`signoff/pending`: 3 slew and 3 capacitance misses at the slow corner,
and 132 ports that meet logic without a buffer, because the flow inserts
no port buffers (runs 9 and 10 had the same miss under the older
electrical row). The record row waits for a run that passes.

The flow's timing now equals sign-off's: the repair and final stages
read the nominal extraction with sign-off's capacitance scale per corner
(1.12 slow, 0.88 fast), which was the whole 0.58 ns gap of run 10. Setup
closed through a second repair round on the routed extraction that puts
strong buffers on slow nets near a miss, and the clock check through a
gate clone for every far group of a gated clock's registers. The own
clock report still misses skew (0.649 ns) and the SRAMs' lead
(0.337 ns), the own target check misses utilization, CI misses its
20 minutes, and the 138 MHz revision has one unfinished ECO round.
`runs/route_run11.rst` gives the causes and the steps taken.

The RTL is frozen at commit a2445b4 (specification, section 10); a later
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
| `scripts/` | own checks (floorplan targets, four- and eight-lane simulation, scan shift, four-state run, reset hazards, clock report, targets) |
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
`signoff run --early` on the placed database, four threads each. It took
32 minutes in a clean clone with an empty HOME on this machine at commit
82244bd with the present CI targets, at a load average of 10 to 20 on 15
cores, and placement alone takes 27 of them (`doc/verification.rst`,
section 10). `make place` builds up to placement, `make gds` the
routed database and GDS, `make eco-revision` the 138 MHz revision from
the 133 MHz final database, and `make signoff` both revisions with the
sign-off command on each and the own checks (`doc/verification.rst`);
give it `THREADS=8`. The stages of run 9 took about two and a half hours
to the GDS on a shared machine and the sign-off command about 55 minutes; the
whole target has not been timed as one run from a clean clone. `build/` may be a link to a folder elsewhere.
