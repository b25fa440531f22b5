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

![Routed engine, run 11b: the SRAM columns west and east with their names, placed cells in blue, signal pins in red on the west (segment bus), south (APB, scan) and east (trigger, readout) edges](runs/layout_routed_run11b.png)

## Targets and results

The table holds each target of the specification against the latest
measured figure, with the commit and run that gave it. Run 11b
(`runs/route_run12.rst`) passed a whole `signoff run` of
`signoff/ztf_engine.toml` (SIGNOFF PASS, `runs/signoff.csv`). It is run
11's routed database (placement of commit f59ba0d, tree and routing of
commit 8b0896c) with the three repair rounds of commit bcb1ad4, which
buffer every port and repair slew, capacitance and setup on sign-off's
extraction. It was built stage by stage on a shared machine with the
repair rounds at six threads, not as one `make signoff` from a clean
checkout. Run 12 is the flow of commit bcb1ad4 from placement, as a
clean checkout builds it: its new clock tree meets the own clock report,
but it misses setup by 0.131 ns, so the committed flow does not yet
rebuild the signed-off database.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput (mean cycles between triggers) | at most 24 | 24 | bcb1ad4, run 11b sign-off (bench) |
| Frame-to-trigger latency | at most 96 cycles | 88 | bcb1ad4, run 11b sign-off (bench) |
| Seed lanes | 4 to 8 | 5 | 3f634c4 |
| Logic cells after synthesis, without buffers and ties | about 40,000 (sign-off bar 62,000) | 40,224 | bcb1ad4, run 11b sign-off (size) |
| RTL line and branch coverage | at least 90% | 99.3% lines, 97.5% branches | bcb1ad4, run 11b sign-off (coverage) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30, 20 of 20; the four survivors are proved equivalent by `scripts/mutant_proof.sh` | bcb1ad4, run 11b sign-off (mutants); 7e17fe2 |
| Reset hazard check (own) | pass | pass | 8b0896c, `make resets` (RTL unchanged since) |
| Scan shift on the final netlist, four-state run (own) | pass | pass (run 11b), pass (8b0896c, RTL unchanged since) | bcb1ad4, run 11b |
| Utilization, aspect ratio | 53 +- 3%, about 1.5:1 | 53.0% at the floorplan, 58.8% routed (missed, `runs/area_run10.rst`); 1.49 | bcb1ad4, run 11b (`make targets`) |
| Die area | at most 3,885,200 um2 | 3,885,146 um2 | bcb1ad4, run 11b sign-off (goals) |
| Routed setup WNS, slow corner, 7.519 ns | 0 | +0.001 ns (flow and sign-off) | bcb1ad4, run 11b |
| Hold WNS, func and shift, every corner | 0 | met, +0.028 ns worst | bcb1ad4, run 11b sign-off |
| Routed setup WNS at 7.246 ns before the ECO | reported | -0.272 ns (TNS -6.51 ns) | bcb1ad4, run 11b final stage |
| Clock pin slew, typical corner | 150 ps | 140.4 ps | bcb1ad4, run 11b sign-off (clocks) |
| Clock insertion, skew, SRAMs early (own report, slow corner) | 3.0 ns, 0.6 ns, 0.3 ns | run 11b: 2.793 ns; 0.652 ns and 0.341 ns, missed. Run 12's tree: 2.900, 0.430, 0.178 ns, met, in a run that missed setup | bcb1ad4, runs 11b and 12 (`make clock-report`) |
| Slew, capacitance, fanout, port buffers | Liberty limits, every port buffered | met | bcb1ad4, run 11b sign-off (electrical) |
| Router rules, antennas | 0, 0 | 0, 0 | bcb1ad4, run 11b sign-off |
| Stricter antenna deck | ratio up to 220 | run 11b's GDS: 4 gates on 2 nets without a diode, cumulative ratio 221.1 (over by 0.5%) and 200.9; run 10's GDS: no marker | bcb1ad4, run 11b GDS |
| Static IR drop per rail, fed at the chip's strap crossings | 3% | VSS 1.161%, VDD 0.076%; current density at most 60.5% of the limit | bcb1ad4, run 11b sign-off (ir), `make current` |
| Gate-level runs, equivalence, RTL comparison | pass | pass | bcb1ad4, run 11b sign-off |
| Power on the workload, typical corner | reported | 49.17 mW, of which the clock network 25.44 mW (`make clock-power`) | bcb1ad4, run 11b sign-off |
| LVS | clean | pass | bcb1ad4, run 11b sign-off |
| DRC (kit deck) | clean | pass (862 rules; SRAMs as black boxes, density not checked) | bcb1ad4, run 11b sign-off |
| ECO revision at 138 MHz | passes sign-off within 4% | not signed off: two sizing rounds on run 11b took 7.246 ns from -0.272 to -0.160 ns (TNS -1.03 ns) with 0.18% of the frozen cells added or moved (`runs/route_run12.rst`, section 6) | 36f470b, run 11b |
| CI time | about 20 minutes | 28 minutes, missed (placement takes most of it) | 8224ed0, CI |

Run 11b is signed off at 133 MHz; the project as a whole is not: the
138 MHz revision is not signed off, the committed flow from a clean
checkout gives run 12 (setup -0.131 ns at sign-off's extraction in the
flow), and no `make signoff` has run from a clean checkout. The own
clock report misses skew and the SRAMs' lead on run 11b, the own target
check misses utilization, and CI misses its 20 minutes.
`runs/route_run12.rst` gives the causes and the steps taken.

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
| `scripts/` | own checks (floorplan targets, four- and eight-lane simulation, scan shift, four-state run, reset hazards, clock report, targets) and reports (clock power, area by cause) |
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
28 minutes (1,674 s) in CI at commit 8224ed0, and 32 minutes in a
clean clone with an empty HOME on this machine at commit 82244bd at a
load average of 10 to 20 on 15 cores, where placement alone took 27 (`doc/verification.rst`,
section 10). `make place` builds up to placement, `make gds` the
routed database and GDS, `make eco-revision` the 138 MHz revision from
the 133 MHz final database, and `make signoff` both revisions with the
sign-off command on each and the own checks (`doc/verification.rst`);
give it `THREADS=8`. The stages of run 9 took about two and a half hours
to the GDS on a shared machine and the sign-off command about 55 minutes; the
whole target has not been timed as one run from a clean clone. `build/` may be a link to a folder elsewhere.
