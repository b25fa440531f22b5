.. ===========================================================================
.. route_run8.rst
.. Run 8: the committed flow from synthesis to GDS and the whole sign-off
.. ===========================================================================

=====================================
Run Record: Full Pass (Run 8)
=====================================

1 Run
=====

Run 8 is the first run of every stage from the committed flow into the
configured build folder (``build/ztf_engine``): ``make gds`` and then
``make signoff THREADS=8``. Synthesis, floorplan, scan and grid ran at
commit ``ead24a7`` (their inputs have not changed since), placement and
the clock tree at ``f91b536``, and global route, detailed route, the
final views and the GDS at ``3a618e1``. Placement ran on four threads and
every later stage on eight. Two earlier attempts inside run 8 were
stopped and are given in section 4, with what they changed. The layout
picture of the routed database is ``runs/layout_routed_run8.png``.

The stage times, from the build folder's file times, are given below.
Placement shared the machine with trial runs of the clock-tree stage.

=====================  ==========
Stage                  Minutes
=====================  ==========
Synthesis              2.5
Floorplan, scan, grid  0.2
Placement              22.7
Clock tree             3.6
Global route, repair   7.5
Detailed route         54.5
Final views, GDS       2.7
Sign-off, own checks   85
=====================  ==========

2 Results by Stage
==================

Setup is at the slow corner and hold at the fast corner, in ns. Placement
times ideal clocks; later stages propagate them.

======================  ======================  ================  ===============  =====================================
Stage                   Parasitics              Setup WNS / TNS   Hold WNS / TNS   Other
======================  ======================  ================  ===============  =====================================
placed                  placement               -0.358 / -5.29    \-               reset tree 1,507 buffers, 5 levels
clock tree and repair   placement               -0.413 / -6.00    +0.042 / 0       95 gate clones, 785 delay cells
global route, repair    global route            -1.960 / -92.4    -0.234 / -3.77   overflow 0, 410 antenna diodes
routed                  extracted (OpenRCX)     -2.305 / -79.9    -0.133 / -1.20   router violations 0, antenna nets 0
routed, 7.246 ns        extracted (OpenRCX)     -2.578 / -102.0   -0.133 / -1.20
======================  ======================  ================  ===============  =====================================

Timing repair on global-route parasitics took setup from -3.696 to
-1.077 ns in 830 moves (167 buffers, 299 cells sized up); after the
incremental route of the changed nets and two antenna rounds the stage
reported -1.960 ns. Detailed route reached zero violations in 31 minutes
and took two antenna rounds after it (36, then 5 nets, then none). The
routed design has 3.89 m of signal wire and 379,023 vias; cells and
macros fill 58% of the core (55% placed).

The clock figures of ``scripts/clock_report.tcl`` on the routed
database with the flow's extraction, at the slow corner, are given
below against the limits of 3.0 ns insertion, 0.6 ns skew and SRAMs at
most 0.3 ns early.

=========================  =========  ======  ============  =======================
Tree                       Insertion  Skew    SRAMs early   Record
=========================  =========  ======  ============  =======================
trunk, extracted (run 6)   3.463      1.065   0.331         first_route.rst
tiles and clones (run 8)   2.946      0.617   0.313         this record
=========================  =========  ======  ============  =======================

Insertion now meets its limit. Skew misses by 17 ps and the earliest
SRAM clock pin (``u_store.u_ss3.u_macro/B_CLK``, 2.328 ns) is 13 ps
earlier than allowed. The plan's R9 estimate for the trunk was about
2.2 ns to the farthest sinks; the routed trunk of run 6 reached its taps
in 1.07 to 1.17 ns, and the farthest registers of run 8 (the readout's
record registers in the south-east) see 2.946 ns, most of it below the
taps in the gated branches and the delay chains that balance them.

3 Whole Sign-off
================

``signoff run signoff/ztf_engine.toml -j 8 --out build/signoff/ztf_engine``
on the routed database, in both modes at every corner. The verdict of
each check is given below.

The sign-off command and the own checks after it took 85 minutes on
eight threads, most of it in the kit's DRC deck (4,920 s as the check
reports it). Its last line was ``SIGNOFF FAIL``: every check that failed did so
only because the pending list still named it from run 6 ("nothing fails
under the pending row"), and the pending list has since been cut to the
four checks that are open. The checks and their figures are given below.

==============  =======  =========================================================
Check           Verdict  Figure or cause
==============  =======  =========================================================
lock, design    pass
bench           pass     10 runs; 24 cycles between triggers, latency 88 cycles
coverage        pass     99.1% of lines, 97.0% of branches, no exclusion
mutants         pass     26 of 30 and 19 of 20 in control logic
gatesim         pass     every run on the synthesised and final netlists, from
                         three random starts and from all ones
size            pass     40,291 logic cells (51,063 with buffers and ties),
                         7,677 registers
equiv           pass     7,677 registers, 74 outputs, 3,878 macro inputs
rtl             pass     7,820 registers, 74 outputs, 3,878 macro inputs
structure       pass
crossings       pass     84 crossings, each under its entry
placement       pass
macros, grid    pass
routing         pass     0 violations, opens or shorts; 3.89 m, 379,023 vias
antenna         pass     0 nets
parasitics      pass
corners, sdc    pass
constrained     pass
exceptions      pass
power           pass     51.4 mW on the workload at the typical corner
                         (clock network 26.0 mW)
ir              pass     0.75% on VSS (9.0 mV), 0.08% on VDD
drc             pass     862 rules, 0 violations; the kit's SRAMs are black
                         boxes and density was not checked
lvs             pass     178,431 instances, 55,626 nets, 260 ports
goals           pass     24 cycles (at most 24), 88 cycles (at most 96)
slack           open     setup -2.792 ns at the slow corner (126 endpoints);
                         hold -0.098 / -0.064 / -0.002 ns at the fast, typical
                         and slow corners (15, 8 and 2 endpoints); recovery met
clocks          open     clock pin slew 288 ps at the typical corner on 8 of
                         7,677 pins; port skew met
electrical      open     133 slew and 88 capacitance misses at the slow corner
record          open     runs/signoff.csv is not written yet
==============  =======  =========================================================

The worst setup path runs from ``u_fitter.stage_valid[3]`` through its
fanout buffers into the coefficient multiplexer, an ``sg13g2_o21ai_1``
that drives 0.18 pF with a 2.65 ns slew (2.06 ns of delay), and on
through the products into ``u_fitter.s3_sum``. The hold misses are the
fitter's ``s5_error`` and ``s5_z0`` inputs and a few lane pass registers'
scan inputs; no SRAM input is among them at any corner. The slew and
capacitance misses are led by the readout's fit address nets, which
reach the address hold cells of the four FL macros (619 fF against
300 fF). The worst of the eight clock pins over 150 ps,
``u_fitter.result[25]``, sits on a tree net of 6 loads driven by an
``sg13g2_buf_16``; the cause of its slew was not traced in this session.
Three tree nets of the routed database carry 14 to 17 loads, over the
limit of 8, although the tree stage split every clock net over 8; which
later step joined them was not traced either.

The project's own checks ran beside it (``make signoff``):

=====================  =======  ===================================================
Check                  Verdict  Figure
=====================  =======  ===================================================
scan shift, final      pass     8 chains shifted in order (117 s)
four-state reset run   pass     no control output unknown after reset
clock report           fail     skew 0.617 ns, SRAMs 0.313 ns early (insertion met)
targets                fail     utilization 58.5% routed against 53 +- 3%, skew,
                                SRAMs early; aspect ratio 1.493 and insertion met
=====================  =======  ===================================================

The scan shift script also printed that ``scan_out[5]`` has 4 drivers in
the netlist. Its count takes every pin on the port's net, and the net
carries antenna diodes; sign-off's structure check finds no net with
fighting drivers. The count is a known weakness of the script's warning,
not of its pass or fail.

The stages of run 8 add up to about three hours for ``make signoff``
from a clean checkout on this machine: 94 minutes to the GDS and 85 for
the sign-off command and the own checks. It was not timed as one run
from a clean clone.

4 Stopped Attempts and What They Changed
========================================

The first clock-tree attempt of run 8 (commit ``7ad0fd7``) bounded wires
at 400 um in placement and clock-tree repair. Global routing then ended
with 854 overflows, all over the east column's south macros (FL1, CF0,
CF1) where the capacity is zero: the bound had put repeater chains on
the straight line between two slots of the column, and the clock and
reset trees joined sinks of several slots. Commit ``f91b536`` dropped the
bound, gave every free slot of a side column its own clock tap and gate
clones, and kept the reset tree's two lowest levels inside one slot.
Global routing then had no overflow.

The next attempt repaired hold on global-route parasitics as well. That
repair legalised the whole block after every buffer (one buffer in two
minutes, 245 endpoints at -0.192 ns), and was stopped; commit
``3a618e1`` repairs setup only there.

5 Trial for the Next Round
==========================

A trial of the placement and clock-tree stages with a flow-only maximum
transition of 1.0 ns for repair (not in the SDC that sign-off reads)
gave -0.153 ns (TNS -1.48 ns) placed and +0.040 ns after the tree, against
-0.358 and -0.413 ns in run 8: it buffers the weak multiplexer outputs
that start the worst paths. Its global route ended with 44 overflows,
again over the macro columns, so the repair's buffers need keeping out of
the slots their nets do not use before it can be taken up. It is not in
the committed flow.

6 Open
======

- Setup: the fitter's coefficient multiplexer needs a stronger driver
  or a buffer at its output. Repair does not act on it, because its slew
  stays under Liberty's 2.5 ns until routing. Section 5's flow-only
  transition limit mends it but must keep its buffers in their slots.
- Hold: the fitter's ``s5`` inputs, by an ECO on the routed database.
- Clocks: trace the eight slow clock pins and the three tree nets over
  8 loads; skew and the earliest SRAM pin are 17 and 13 ps over.
- Electrical: the fit address nets to the FL macros, and the other long
  column nets.
- Utilization: 55% placed and 58.5% routed; the clock tree, the reset
  tree, repair, delay chains and diodes add 3.5 points after placement.
- Record: ``runs/signoff.csv`` once a whole run passes.
