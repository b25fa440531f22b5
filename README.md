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

![Routed engine, run 14: the SRAM columns west and east with their names, placed cells in blue, signal pins in red on the west (segment bus), south (APB, scan) and east (trigger, readout) edges](runs/layout_routed_run14.png)

## Targets and results

The table holds each target of the specification against the latest
measured figure, with the commit and run that gave it. Run 14
(`runs/route_run14.rst`) is the committed flow from a clean clone with
the fitter's coefficient select behind the product clock gate (commit
d8858e4): every stage from synthesis, then repair rounds to +0.108 ns
setup and +0.030 ns hold at 133 MHz. Its `make signoff THREADS=8 SIGNOFF_ARGS=--record`
(commits d8858e4 to 37414d1, one clean clone) gave **SIGNOFF PASS for
`signoff/ztf_engine.toml`** (29 checks passed, DRC and LVS among them;
`runs/signoff.csv` now holds its figures; excerpt
`runs/run14_make_signoff_excerpt.txt`). The same run's
`signoff/ztf_engine_eco.toml` failed: setup at 7.246 ns -0.034812 ns on
one endpoint (open), and power and IR, because its workload ran at
7.519 ns (configuration mended in commit 5b6fce7; power then passed
with `--only power`, IR not run again). Run 14's own clock report
misses skew by 17 ps, and the own checks after the sign-off runs had
not ended when this was written. Release 1.0 is not reached.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput (mean cycles between triggers) | at most 24 | 24 | bcb1ad4, run 11b sign-off (bench) |
| Frame-to-trigger latency | at most 96 cycles | 88 | bcb1ad4, run 11b sign-off (bench) |
| Seed lanes | 4 to 8 | 5 | 3f634c4 |
| Logic cells after synthesis, without buffers and ties | about 40,000 (sign-off bar 62,000) | 40,224 | bcb1ad4, run 11b sign-off (size) |
| RTL line and branch coverage | at least 90% | 99.3% lines, 97.6% branches | 9bfab98, run 14 sign-off (coverage) |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30, 20 of 20 (run 14 sign-off); the four survivors are proved equivalent by `scripts/mutant_proof.sh` | 9bfab98, run 14 sign-off (mutants); d8858e4, `make mutant-proof` |
| Reset hazard check (own) | pass | pass | d8858e4, `make resets` |
| Scan shift on the final netlist, four-state run (own) | pass | pass (run 13's final netlist; run 11b), pass (`make xcheck` at 956f518) | 956f518, run 13; bcb1ad4, run 11b |
| Utilization, aspect ratio | 53 +- 3%, about 1.5:1 | 53.0% at the floorplan; routed 58.2% (run 13), 58.8% (run 11b), missed; 1.49 | 956f518, run 13; bcb1ad4, run 11b (`make targets`) |
| Die area | at most 3,885,200 um2 | 3,885,146 um2 | bcb1ad4, run 11b sign-off (goals) |
| Routed setup WNS, slow corner, 7.519 ns | 0 | +0.108 ns (run 14, flow and sign-off); run 11b: +0.001 ns; run 13: -0.026 ns | d8858e4, run 14; bcb1ad4, run 11b; 956f518, run 13 |
| Hold WNS, func and shift, every corner | 0 | met, +0.030 ns worst (run 14 sign-off, fast corner); +0.028 ns (run 11b) | 9bfab98, run 14; bcb1ad4, run 11b |
| Routed setup WNS at 7.246 ns before the ECO | reported | -0.165 ns (TNS -2.59 ns) on run 14; -0.299 ns on run 13 | d514d7e, run 14 final stage |
| Clock pin slew, typical corner | 150 ps | 121.3 ps (run 14); 140.4 ps (run 11b) | 9bfab98, run 14 sign-off (clocks) |
| Clock insertion, skew, SRAMs early (own report, slow corner) | 3.0 ns, 0.6 ns, 0.3 ns | run 14: 2.930 ns, 0.140 ns, met; skew 0.617 ns, missed (three registers on branch buffers); run 13: 2.905, 0.473, 0.166 ns, met | d514d7e, run 14; 956f518, run 13 |
| Slew, capacitance, fanout, port buffers | Liberty limits, every port buffered | met | bcb1ad4, run 11b sign-off (electrical) |
| Router rules, antennas | 0, 0 | 0, 0 | bcb1ad4, run 11b sign-off |
| Stricter antenna deck | ratio up to 220 | run 13's GDS: 4 nets without a diode at 200.1 to 200.9, within 220; run 11b's GDS: one net at 221.1 (over by 0.5%) | 956f518, run 13 GDS; bcb1ad4, run 11b GDS |
| Static IR drop per rail, fed at the chip's strap crossings | 3% | VSS 1.18%, VDD 0.08% (run 14); VSS 1.161%, VDD 0.076% (run 11b); current density within the kit's limits (run 11b) | 9bfab98, run 14 sign-off (ir); bcb1ad4, run 11b, `make current` |
| Gate-level runs, equivalence, RTL comparison | pass | pass | bcb1ad4, run 11b sign-off |
| Power on the workload, typical corner | reported | 48.43 mW, of which the clock network 24.72 mW (run 14); 49.17 mW, clock 25.44 mW (run 11b) | 9bfab98, run 14 sign-off (power) |
| LVS | clean | pass (runs 11b, 13 and 14) | 9bfab98, run 14 sign-off; bcb1ad4, run 11b |
| DRC (kit deck) | clean | pass, runs 11b, 13 and 14 (SRAMs as black boxes, density not checked) | 9bfab98, run 14 sign-off; bcb1ad4, run 11b |
| ECO revision at 138 MHz | passes sign-off within 4% | not signed off: run 14's four rounds took 7.246 ns from -0.165 to -0.035 ns (round 3 lost 33 ps in routing); earlier, -0.160 ns on run 11b and -0.082 ns on a copy of run 12's database (`runs/route_run14.rst`, section 4) | d514d7e, run 14; 36f470b, run 11b |
| CI time | about 20 minutes | 19.6 minutes (1,176 s) | 8315074, CI |

Run 11b is signed off at 133 MHz; the project as a whole is not: the
committed flow from a clean checkout gives run 13, which misses setup by
0.026 ns, the 138 MHz revision is not signed off, and the target check
misses utilization. `runs/route_run13.rst`
gives the causes, the attempts and the next steps, and `runs/run13_signoff_excerpt.txt` the sign-off run's verdicts.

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
19.6 minutes (1,176 s) in CI at commit 8315074, 26 minutes (1,536 s) at
commit 262f302, and 32 minutes in a
clean clone with an empty HOME on this machine at commit 82244bd at a
load average of 10 to 20 on 15 cores, where placement alone took 27 (`doc/verification.rst`,
section 10). `make place` builds up to placement, `make gds` the
routed database and GDS, `make eco-revision` the 138 MHz revision from
the 133 MHz final database, and `make signoff` both revisions with the
sign-off command on each and the own checks (`doc/verification.rst`);
give it `THREADS=8`. In run 13 a clean clone took 20 minutes from
synthesis to placement, 44 to the routed database and about 90 for the
three repair rounds and the GDS; the sign-off command takes about 45
minutes, most of it the kit's DRC. The whole target has not run to its
end in one go: its ECO revision was not run on run 13. `build/` may be a link to a folder elsewhere.
