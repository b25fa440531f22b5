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

![Routed engine, run 8: SRAM columns west and east, logic in the centre, TopMetal1 straps](runs/layout_routed_run8.png)

## Targets and results

The table holds each target of the specification against the latest
measured figure, with the commit and run that gave it. Run 8 is the
committed flow from synthesis to GDS with a whole `signoff` run
(`runs/route_run8.rst`).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput (mean cycles between triggers) | at most 24 | 24 | 3a618e1, run 8 sign-off (bench) |
| Frame-to-trigger latency | at most 96 cycles | 88 | 3a618e1, run 8 sign-off (bench) |
| Seed lanes | 4 to 8 | 5 | 3f634c4 |
| Logic cells after synthesis, without buffers and ties | about 31,000 (sign-off bar 93,000) | 40,291 | 3a618e1, run 8 sign-off (size) |
| RTL line and branch coverage | at least 90% | 99.1% lines, 97.0% branches | 3a618e1, `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | pass (26 of 30) | 3a618e1, run 8 sign-off |
| Utilization, aspect ratio | 53%, about 1.5:1 | 55% placed; 58.5% routed (missed by the own check); 1.49 | f91b536, run 8 |
| Placed setup WNS, slow corner, 7.519 ns | within 5% (-0.376 ns) | -0.358 ns (TNS -5.29 ns) | f91b536, run 8 |
| Routed setup WNS, slow corner, 7.519 ns | 0 | -2.792 ns, 126 endpoints, missed | 3a618e1, run 8 sign-off |
| Routed setup WNS at 7.246 ns | 0 after ECO | -2.578 ns (flow extraction) | 3a618e1, run 8 |
| Hold WNS, fast / typical / slow corner | 0 | -0.098 / -0.064 / -0.002 ns, missed | 3a618e1, run 8 sign-off |
| Recovery (reset release) | 0 | met | 3a618e1, run 8 sign-off |
| Clock insertion delay, skew, SRAMs early | 3.0 ns, 0.6 ns, 0.3 ns | 2.946 ns, 0.617 ns, 0.313 ns; skew and SRAMs missed | 3a618e1, run 8 (own report on the flow extraction) |
| Clock pin slew, typical corner | 150 ps | 288 ps on 8 of 7,677 pins, missed | 3a618e1, run 8 sign-off |
| Slew and capacitance, slow corner | Liberty limits | 133 slew and 88 capacitance misses | 3a618e1, run 8 sign-off |
| Router violations, antennas | 0, 0 | 0, 0 | 3a618e1, run 8 sign-off |
| Static IR drop per rail | 3% | 0.75% VSS, 0.08% VDD | 3a618e1, run 8 sign-off |
| Gate-level runs, equivalence, RTL comparison | pass | pass | 3a618e1, run 8 sign-off |
| Power on the workload, typical corner | reported | 51.4 mW (clock network 26.0 mW) | 3a618e1, run 8 sign-off |
| LVS | clean | pass | 3a618e1, run 8 sign-off |
| DRC (kit deck) | clean | 0 violations (SRAMs as black boxes, density not checked) | 3a618e1, run 8 sign-off |

The design is not signed off. A whole `signoff` run on the routed database of run 8 (both
modes, every corner) passed lock, design, bench, coverage, mutants,
gate-level runs, size, equivalence, RTL comparison, structure, crossings,
placement, macros, grid, routing, antennas, parasitics, corners, SDC,
constraint coverage, exceptions, power, IR drop, DRC, LVS and goals. Its
verdict was `SIGNOFF FAIL` only because the pending list still named
checks that now pass; the list now holds the four that are open: slack
(setup -2.79 ns behind the fitter's coefficient multiplexer, hold to
-0.098 ns on the fitter's s5 inputs), clocks (clock pin slew 288 ps on 8
pins), electrical (133 slew and 88 capacitance misses on long column
nets) and the run record. The project's own checks ran beside it: the
scan shift on the final netlist and the four-state run passed, the clock
report and the target check failed (skew 0.617 ns, SRAMs 0.313 ns early,
utilization 58.5% after routing). `runs/route_run8.rst` gives the causes
and the next steps.

The RTL is frozen at commit a2445b4, which took both resets at both
edges and made the APB crossing safe against either reset after a second
review of the plan (specification, section 10); a later RTL change needs a
reason from a report, a review finding or a failing test. The die is 2,401.44 x
1,617.84 um (3,885,146 um2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ztf_engine` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | events, coefficients and expectations written by the model |
| `flow/` | synthesis settings, constraints and the Tcl stages after synthesis |
| `scripts/` | own checks (floorplan targets, four- and eight-lane simulation) |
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
and eight-lane simulation and the four-state run, and beside them the flow
through placement, the floorplan check and `signoff run --early` on the
placed database, four threads each. It took 28 minutes in a clean
clone with an empty HOME on this machine (commit f3c38f7), and its
placement gave the same slack as run 8's (-0.358 ns, TNS -5.294 ns). `make place` builds up to placement, `make gds` the
routed database and GDS, and `make signoff` the whole flow with the
sign-off command and the own checks (`doc/verification.rst`); give it
`THREADS=8` for the sign-off command. The stages of run 8 add up to about
three hours from a clean checkout (94 minutes to the GDS, 85 for the
sign-off command and the own checks); it has not been timed as one run
from a clean clone. `build/` may be a link to a folder elsewhere.
