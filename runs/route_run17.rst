.. ===========================================================================
.. route_run17.rst
.. Run 17: the clock trunk's rule in a whole run, and a third placement trial
.. ===========================================================================

=====================================================================
Run 17: The Clock Trunk's Rule in a Whole Run, Third Placement Trial
=====================================================================

Run 17 is ``make -j3 signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
5c18811, started at 15:27 in a build folder that was empty. It is the
first whole run with the clock trunk's non-default rule of commit
99006f7 and the repair stages' shared routing steps of commit d5ee431.
This record was written once the run's third repair round had ended:
the figures below are those of the stages that had ended, and the
sign-off runs, the views and the own checks of this run are not in it.
Release 1.0 (run 16, commit f6b421e) is unchanged by it.

1 Changes Against Run 16
========================

- ``flow/scripts/global_route.tcl`` keeps the rule ``clock_trunk_all``
  (twice the width and spacing from Metal2 to Metal5) on the seven
  trunk nets and takes the tree stage's rule off the tap nets only.
- ``flow/scripts/route_changes.tcl`` holds the fill, incremental
  detailed route and antenna rounds that ``eco.tcl`` and
  ``early_sinks.tcl`` had each repeated; on run 16's databases it gave
  the same reports byte for byte.
- Synthesis, floorplan, scan, grid, placement and the tree stage read
  the same files as in run 16.

2 Time Line
===========

Eight threads for the flow; beside it, from 16:31 to 17:11, the
placement trial of section 4 at four threads (eight for its tree and
global route).

=====================================  ========  ========  ==========
Stage                                  Ended     Minutes   Run 16
=====================================  ========  ========  ==========
start                                  15:27     \-        \-
synthesis, floorplan, scan, grid       15:30     3         2.7
placement                              15:59     29        27.4
tree                                   16:03     4         3.0
global route and repair                16:10     7         6.1
detailed route                         17:08     58        46.9
repair round 1                         17:40     32        48.8
repair round 2                         18:47     67        38.0
repair round 3                         19:18     31        14.1
=====================================  ========  ========  ==========

The RTL checks that ``make signoff`` starts beside the flow (four-state
run, reset hazard check, mutant proofs) passed by 15:34.

3 Figures of the Ended Stages
=============================

Placement and the tree stage read as in run 16 (placement -0.153 ns
setup WNS, -1.492 ns TNS). From global route on the trunk rule acts.

==========================================  ==========  ==========
Figure (slow corner unless named)           Run 16      Run 17
==========================================  ==========  ==========
placement: setup WNS                        -0.153 ns   -0.153 ns
global route: setup WNS                     -0.390 ns   -0.536 ns
global route: setup TNS                     -8.6 ns     -21.7 ns
global route: hold WNS, fast corner         -0.131 ns   -0.126 ns
global route: wirelength                    4,812 mm    4,824 mm
global route: overflow                      0           0
detailed route: router violations           0           0
detailed route: antenna violations          0           0
==========================================  ==========  ==========

The worst path at global route runs from ``gen_lane[4]``'s pass unit
(``entry_index[1]``, clock arrival 2.980 ns) to ``gen_lane[2]``'s
(``target[9]``, 2.626 ns): 0.354 ns of the 0.536 ns miss is the
clock's difference between the two lanes' leaf trees in the global
router's estimate. The repair rounds, which read the extracted routed
database, decide whether that holds.

On the routed database before any repair round, with its slow-corner
extraction (``scripts/trunk_report.tcl`` and ``scripts/clock_report.tcl``,
run by hand):

==========================================  ==========  ==========
Figure (slow corner)                        Run 14      Run 17
==========================================  ==========  ==========
tap input arrival, mean (24 taps)           1.053 ns    1.077 ns
tap input arrival, spread (max - min)       0.160 ns    0.069 ns
tap input arrival, latest                   1.172 ns    1.113 ns
tap input slew, worst                       0.437 ns    0.271 ns
clock insertion, all sinks                  \-          2.897 ns
clock skew, all sinks                       0.611 ns    0.560 ns
earliest SRAM clock pin before the mean     \-          0.194 ns
==========================================  ==========  ==========

Run 14's routed database is the flow of run 16 without the rule (runs
14 to 16 built the same stages). The tap figures equal those of the
trial on run 14's tree-stage database (``runs/route_run16.rst``,
section 5.2), and the routed skew before the rounds falls from 0.611
to 0.560 ns. The earliest register is still
``u_store.write_beat_data[16]`` (2.337 ns), the latest the readout's
``record_write_data[99]`` (2.897 ns). Before the first round the worst
routed setup slack is -1.705 ns (``u_readout.event_word[0]``); the first
round's hold repair added 134 hold buffers.

The first two repair rounds, with the flow's figures on sign-off's
extraction at each corner ("repair" is the round's own estimate before
routing):

=========  ==================  ==================  ==================
Round      Run 14 (no rule)    Run 17 routed       Run 17 repair
           routed after        after               estimate
=========  ==================  ==================  ==================
before     -2.338 ns           -1.705 ns           \-
round 1    -0.167 ns           -0.402 ns, TNS      +0.033 ns
                               -3.69, hold -0.038
round 2    +0.057 ns           -0.316 ns, TNS      +0.003 ns
                               -0.98, hold +0.011
round 3    +0.108 ns           -0.019 ns, TNS      \-
                               -0.02, hold -0.001
=========  ==================  ==================  ==================

Run 14's rounds are those that runs 15 and 16 repeated. The second
round added 117 strong buffers on long routed nets, made 33 buffers
strong, inserted 48 hold buffers and needed three antenna rounds;
its incremental route ended in ``DRT-0206`` and routed every net again,
which is why it took 67 minutes. After it the worst path runs again
from the fifth lane's matrix (``entry_index[0]``, clock 2.570 ns, its
output at 0.534 ns slew into four loads) through a chain of six fanout
buffers into the first lane's ``mark_present[7]`` (clock 2.356 ns):
the family of paths that led runs 14 to 16 after their first round,
with 0.214 ns of clock against it. Run 16 had reached +0.057 ns at this
point and +0.108 ns after the third round; run 17 is 0.37 ns behind it
after two rounds and reads -0.019 ns setup and -0.001 ns hold at the
fast corner after the third (one endpoint each), against run 16's
+0.108 and +0.030 ns. The trunk rule, which evens the trunk, has not
helped the repair rounds in this run: the 133 MHz flow of HEAD misses
by 19 ps before its skew stage, which had not ended when this was
written.

4 Third Placement Trial (CI Time)
=================================

CI runs the flow through placement, and that stage took 30 minutes of
CI's 36 at four threads. The third attempt kept both placement calls
but made the second, which places the rest around the SRAM read
registers fixed at their pins, incremental (``global_placement
-incremental``), so that it would start from the first result instead
of placing anew. It ran in a scratch clone on run 17's grid-stage
database, placement at four threads as in CI.

The placer answered ``GPL-0156 Identified all instances as placed.
Skipping incremental mode``: with every cell placed, the incremental
mode places nothing, so the trial is the first placement with the read
registers moved to their pins and the rest left where it was.

==========================================  ==========  ==========
Figure (slow corner)                        Run 17      Trial
==========================================  ==========  ==========
placement stage, minutes (threads)          29 (8)      29 (4)
placement: setup WNS, TNS                   -0.153,     -0.136,
                                            -1.49 ns    -1.92 ns
global route: setup WNS                     -0.536 ns   -0.657 ns
global route: setup TNS                     -21.7 ns    -14.3 ns
global route: hold WNS, fast corner         -0.126 ns   -0.232 ns
global route: wirelength                    4,824 mm    4,800 mm
global route: overflow                      0           0
==========================================  ==========  ==========

The stage took as long at four threads without the second placement
as it had with it in a local ``.ci/run`` at commit 6dcc1e7 (30
minutes, ``README.md``), so the second
placement is not where the stage's time goes; the trial reads
0.12 ns worse setup and 0.11 ns worse hold at global route, and is
kept out. With the two attempts of ``runs/route_run16.rst``,
section 5.3, this is the third attempt at CI time: the miss stays
listed. The log gives no time per step; the stage's timed placements
call the timing repair estimate at each of their net reweights, and
the stage ends with ``repair_design`` and ``repair_timing``, which run
on about one core. Those, not the number of placements, are what the
next attempt would have to measure first.

5 Misses and Next
=================

- **Run 17 not ended**: its build folder was lost with the session
  after the third repair round, so its skew stage, GDS, revision,
  views, sign-off runs and own checks were never read. The RTL checks
  (xcheck, resets, mutant-proof) had passed at 15:34.
- **Global route reads 0.146 ns worse** with the trunk rule (section
  3), the routed database after two repair rounds 0.37 ns worse
  than run 16's at the same point (-0.316 ns against +0.057 ns), and
  after the third -0.019 ns setup and -0.001 ns hold (run 16: +0.108,
  +0.030). The rule was taken out again after this run (commit
  9165b37), without a trace of why the lanes' clock arrivals moved
  against the lane-to-lane paths; run 18 builds the flow without it.
- **CI time**: a listed miss after three attempts (section 4).
- **Utilization**: a listed miss after three attempts
  (``runs/route_run15.rst``, section 5).
