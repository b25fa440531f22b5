.. ===========================================================================
.. route_run18.rst
.. Run 18: the flow without the trunk rule, built whole
.. ===========================================================================

=====================================================
Run 18: The Flow Without the Trunk Rule, Built Whole
=====================================================

Run 18 is ``make -j3 signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
9165b37, started at 20:31 in a fresh worktree whose build folder was
empty. It builds the flow after the clock trunk's rule was taken out
again (run 17, ``runs/route_run17.rst``), with the routing steps that
the detailed-route stage, the repair rounds and the clock skew stage
now share. The record was written in parts as the stages ended. The
machine was shut down at about 01:30, while the 138 MHz revision's
sign-off run, the views and the own checks were still running, and the
build folder under ``/var/cache`` was lost with it: what had not been
read by then is listed in section 6 as not read.

1 Changes Against Run 16
========================

- ``flow/scripts/global_route.tcl`` takes every clock net's rule off
  before global routing, as at f6b421e; only its comment is new.
- ``flow/scripts/route_changes.tcl`` holds the fill, detailed route and
  antenna rounds of the detailed-route stage (with its report step,
  ``-drc_report_iter_step 5``), the repair rounds and the clock skew
  stage. The commands and their order are those of f6b421e.
- Synthesis, floorplan, scan, grid, placement and the tree stage read
  the same files as in run 16.

2 Time Line
===========

Eight threads for the flow. Beside it ran the CI function checks of
section 5 at four threads (20:33 to 20:44) and the trunk trial of
section 4 at eight threads (21:11 to 21:21, global route only).

=====================================  ========  ========  ==========
Stage                                  Ended     Minutes   Run 16
=====================================  ========  ========  ==========
start                                  20:31     \-        \-
synthesis, floorplan, scan, grid       20:34     3         2.7
placement                              20:59     25        27.4
tree                                   21:03     4         3.0
global route and repair                21:11     7         6.1
detailed route                         21:53     43        46.9
repair round 1                         22:39     45        48.8
repair round 2                         23:09     31        38.0
repair round 3                         23:21     12        14.1
clock skew stage                       23:33     12        \-
final database, 133 MHz GDS            23:35     2         \-
ECO round 1 (138 MHz)                  23:48     13        \-
ECO round 2                            00:02     14        \-
ECO round 3                            00:14     12        \-
ECO round 4                            00:28     14        \-
=====================================  ========  ========  ==========

The 133 MHz GDS stood 3 hours 4 minutes after the start (run 16: 3 hours
24 minutes). The 133 MHz sign-off run started beside the ECO rounds
after the GDS; its DRC took 4,209 s, and its verdict was read before
01:00.

3 Figures of the Ended Stages
=============================

Placement, the tree stage and global route give run 16's figures to
the last digit:

==========================================  ==========  ==========
Figure (slow corner unless named)           Run 16      Run 18
==========================================  ==========  ==========
placement: setup WNS                        -0.153 ns   -0.153 ns
placement: setup TNS                        -1.492 ns   -1.492 ns
global route: setup WNS                     -0.390 ns   -0.390 ns
global route: setup TNS                     -8.625 ns   -8.625 ns
global route: hold WNS, fast corner         -0.131 ns   -0.131 ns
==========================================  ==========  ==========

The detailed-route stage, now through ``route_changes.tcl``, needed two
antenna rounds as in run 14 and left 0 router and 0 antenna
violations. The repair rounds then read as in runs 14 to 16, on the
flow's extraction of each corner as sign-off makes it:

==========================  ==========  ==========  ==========
Figure (flow's reports)     Round 1     Round 2     Round 3
==========================  ==========  ==========  ==========
setup WNS before, slow      -2.338 ns   -0.167 ns   +0.057 ns
setup WNS after, slow       -0.167 ns   +0.057 ns   +0.108 ns
setup TNS after, slow       -0.335 ns   0           0
hold WNS after, fast        +0.024 ns   +0.023 ns   +0.030 ns
hold WNS after, slow        +0.109 ns   +0.099 ns   +0.105 ns
cells added or resized      361         172         33
strong buffers, long nets   99          128         12
buffers made strong         9           35          1
registers clocked earlier   11          0           0
antenna rounds              3           2           0
==========================  ==========  ==========  ==========

Every figure equals run 14's, which runs 15 and 16 repeated
(``runs/route_run14.rst``), so taking the trunk's rule out again and
routing the detailed-route stage through the shared steps gave back
the flow of release 1.0.

The clock skew stage buffered three early registers, as in run 15, and
the final stage reads as in run 16:

==========================================  ==========  ==========
Figure (flow's reports, slow corner)        Run 16      Run 18
==========================================  ==========  ==========
skew stage: clock skew before, after        0.617,      0.617,
                                            0.504 ns    0.504 ns
skew stage: latest clock sink               2.930 ns    2.930 ns
final, 7.519 ns: setup WNS                  +0.108 ns   +0.108 ns
final, 7.519 ns: hold WNS, fast and slow    +0.030,     +0.030,
                                            +0.105 ns   +0.105 ns
final, 7.246 ns: setup WNS, TNS             -0.165,     -0.165,
                                            -2.607 ns   -2.607 ns
==========================================  ==========  ==========

4 The Trunk Rule at Global Route
================================

Run 17 left open why the trunk's rule, which evens the trunk, made
global route 0.146 ns worse. Trial 18a runs the global-route stage of
commit b9c6278 (the rule on the seven trunk nets) on run 18's tree-stage
database at eight threads. It reads -0.536 ns setup, -21.667 ns TNS and
-0.126 ns hold, run 17's figures exactly, so the two global routes
differ by the rule alone. ``scripts/trunk_report.tcl`` with
``SPEF=global_route`` then gives the clock arrivals on both databases
with the global router's parasitics:

==========================================  ==========  ==========
Figure (slow corner, global route)          No rule     Rule
==========================================  ==========  ==========
hub inputs, latest of four                  1.109 ns    0.959 ns
tap inputs, earliest and latest of 24       1.409 and   1.279 and
                                            1.539 ns    1.393 ns
mean clock arrival, lanes 0 to 4            2.999 to    2.903 to
                                            3.027 ns    2.929 ns
mean clock arrival, readout                 3.130 ns    2.978 ns
worst path's launch (lane 4, pass unit)     3.044 ns    2.980 ns
worst path's capture (lane 2, pass unit)    2.996 ns    2.903 ns
taps of the two: input arrival              1.429 and   1.354 and
(``clk_tap_centre_2_0``, ``_1_1``)          1.411 ns    1.305 ns
==========================================  ==========  ==========

The wide trunk is faster, so every sink is about 0.1 ns earlier, but not
by the same amount. Both taps of the worst path hang on the south-west
hub's net, and with the rule the router takes that net along another
course: the capture tap gains 106 ps and the launch tap 75 ps, so the
clock against this path grows from 48 to 77 ps. The trees below the two
taps are the same within 13 ps. Across the block the taps' mean
arrivals move by 6 to 212 ps, which reorders the skew that placement
and the tree stage's repair had worked against. The remaining 0.12 ns
of the global-route difference lies in the data paths, which the
global-route stage's own repair then treats differently; that part was
not traced. The rule stays out of the flow: it would need the tree
stage to see the trunk as it will be routed, which the tree stage's
estimate does not.

5 Placement Time (CI)
=====================

The placement stage's log, stamped line by line as it was written,
splits the stage's 25 minutes at eight threads as follows (CI runs it
at four threads, where it took 29 to 30 minutes):

======================================================  ========
Step (run 18, eight threads)                            Minutes
======================================================  ========
first global placement (timing-driven, routability)     7.6
second global placement, read registers at SRAM pins    8.2
scan stitch, reset trees, port buffers                  2.5
repair_design                                           4.7
repair_timing (setup)                                   1.3
detailed placement, mirroring, reports                  0.4
======================================================  ========

About half of each global placement is its timing-driven buffering
estimate, which runs on one core. A CI that stopped after the second
global placement (which the specification allows) would save about
6.5 minutes of the 36 and still miss the aim of about 20 minutes, so it
was not made a fourth attempt. The function checks of CI
(``make ci-function``, four threads) took 11.2 minutes beside the run.

6 Sign-off, and What Was Not Read
==================================

``signoff run signoff/ztf_engine.toml --record`` inside the run gave
**SIGNOFF PASS** for the 133 MHz configuration with 28 checks passed:
setup +0.107939 ns and hold +0.030038 ns, power 48.463 mW on the
workload, standard-cell area 1.0225e6 um2, DRC and LVS passed, each
equal to run 16. The ``runs/signoff.csv`` that ``--record`` wrote was
the committed file byte for byte. Run 16 passed 29: the worktree of
run 18 lay under ``/var/cache``, with no copy of the locked limits
beside the repository, so the sign-off command printed the lock check
as not applicable instead of comparing it. A whole run is therefore
made in a clone under ``/work`` (run 19).

The ECO rounds read -0.034 ns (119 cells), +0.033 ns (11), +0.001 ns
(2) at 7.246 ns after rounds 1 to 3, as in run 15; round 4's report was
not read. Not read before the build folder was lost, and so not
claimed for run 18: the 138 MHz sign-off run, the views of both
revisions and their read-back, the wells check and the own checks
(scan shift on the final netlist, clock report of both revisions,
current density, clock power, targets), the exit code of ``make
signoff`` and the run's total time. The layout picture of run 18's final
DEF (``scripts/layout_picture.py``) was byte for byte the committed
``runs/layout_routed_run15.png``.

7 Misses and Next
=================

- **Run 18 not ended**: its 138 MHz sign-off, views and own checks are
  unread (section 6). Run 19 (``runs/route_run19.rst``) builds commit
  ae68b4d, whose stage inputs are those of 9165b37, whole in a clone
  under ``/work``.
- ``flow/scripts/eco.tcl`` and ``flow/scripts/early_sinks.tcl`` still
  repeat the legalisation of new cells (15 lines, which differ in how a
  changed cell is told); the flow was not changed while run 18 read it.
- **Utilization** and **CI time**: listed misses after three attempts
  each, now also rows of ``signoff/pending``.
