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

![Routed engine, run 9: SRAM columns west and east, logic in the centre, TopMetal1 straps](runs/layout_routed_run9.png)

## Targets and results

The table holds each target of the specification against the latest
measured figure, with the commit and run that gave it. Run 9 is the
committed flow from synthesis to GDS at commit 5c69fb2 with a whole
`signoff` run (`runs/route_run9.rst`); run 9b is its repair stage run
again at commit 070fde1, which keeps the router's patches, with the
sign-off checks of the layout and timing.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput (mean cycles between triggers) | at most 24 | 24 | 5c69fb2, run 9 sign-off (bench) |
| Frame-to-trigger latency | at most 96 cycles | 88 | 5c69fb2, run 9 sign-off (bench) |
| Seed lanes | 4 to 8 | 5 | 3f634c4 |
| Logic cells after synthesis, without buffers and ties | about 31,000 (sign-off bar 62,000) | 40,224 | 5c69fb2, run 9 sign-off (size) |
| RTL line and branch coverage | at least 90% | 99.3% lines, 97.5% branches | e5fce32, `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30, 20 of 20 | e5fce32, `signoff --only mutants`; passed again in run 9 |
| Reset hazard check (own) | pass | pass (failed on the RTL before a2445b4) | a2445b4, `scripts/reset_check.sh` |
| Utilization, aspect ratio | 53%, about 1.5:1 | 53.0% at the floorplan, 55% placed, 58% routed (missed by the own check); 1.49 | 5c69fb2, run 9 |
| Placed setup WNS, slow corner, 7.519 ns | within 5% (-0.376 ns) | -0.097 ns (TNS -1.38 ns) | 48ae903, run 9 |
| Routed setup WNS, slow corner, 7.519 ns | 0 | -1.096 ns, 64 endpoints, missed | 5c69fb2, run 9 sign-off |
| Routed setup WNS at 7.246 ns | 0 after ECO | -0.823 ns before any ECO round (flow extraction) | 5c69fb2, run 9 |
| Hold WNS, fast / typical / slow corner | 0 | met / met / -0.009 ns (one endpoint) | 5c69fb2, run 9 sign-off |
| Clock insertion delay, skew, SRAMs early | 3.0 ns, 0.6 ns, 0.3 ns | 3.741 ns, 1.770 ns, 0.320 ns, all missed (one late gated branch) | 5c69fb2, run 9 (own report on the flow extraction) |
| Clock pin slew, typical corner | 150 ps | 273 ps on 17 of 7,682 pins, missed | 5c69fb2, run 9 sign-off |
| Slew and capacitance, slow corner | Liberty limits | 17 slew and 26 capacitance misses | 5c69fb2, run 9 sign-off |
| Router rules, antennas | 0, 0 | 0 after the patch fix (run 9 had 9,621 minimum-area misses); 1 antenna net, missed | 070fde1, run 9b sign-off (routing, antenna) |
| Static IR drop per rail | 3% | 1.21% (14.5 mV, the worse rail) | 5c69fb2, run 9 sign-off |
| Gate-level runs, equivalence, RTL comparison | pass | pass | 5c69fb2, run 9 sign-off |
| Power on the workload, typical corner | reported | 48.3 mW (clock network 24.6 mW) | 5c69fb2, run 9 sign-off |
| LVS | clean | pass | 5c69fb2, run 9 sign-off |
| DRC (kit deck) | clean | 45,671 violations, 45,658 of them minimum area on Metal2 to Metal4 from the dropped patches (SRAMs as black boxes, density not checked) | 5c69fb2, run 9 sign-off |
| ECO revision at 138 MHz | passes sign-off within 4% | not signed off: configured (`make eco-revision`); a first round on run 9b's database had not finished at landing (its repair estimated -0.342 ns with 134 cells, 0.24%) | 070fde1 |

The design is not signed off. The whole `signoff` run on the final
database of run 9 (both modes, every corner) passed lock, design, bench,
coverage, mutants, gate-level runs, size, equivalence, RTL comparison,
structure, crossings, placement, macros, grid, parasitics, corners, SDC,
constraint coverage, exceptions, power, IR drop, LVS and goals. It
failed routing and DRC on 45,658 minimum-area misses, because the repair
stage dropped the router's patches (fixed in commit 070fde1, run 9b), and
antenna on one net. Slack (setup -1.096 ns from the fitter's result
registers into the decision unit), clocks (one late gated branch of the
stream's entry registers), electrical and the run record stay open in
`signoff/pending`. The own scan shift, four-state and reset hazard checks
passed; the clock report and the target check failed. The 138 MHz ECO
revision is configured, and its first round had not finished when this was written. `runs/route_run9.rst`
gives the causes and the next steps.

The first full pass (run 8) missed setup by 2.79 ns because fitter logic
split between a pin channel and the east gap ran round a 784 um SRAM:
the SRAMs block Metal1 to Metal4, so no vertical wire crosses one. Run 9
turns the coefficient pair CF1 and CF0 to face the fitter's gap, fixes
each SRAM read register beside its pin, repairs timing once more on the
routed database, and puts a strong buffer on each weak driver of a net
that the router takes round a macro. A trial that moves the stream's
pins to the capture channel (trial G) gave -0.252 ns on one endpoint
after the repair stage (flow extraction), against -0.550 ns for run 9;
the move is committed after run 9, and its whole run and sign-off are
the next step.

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
