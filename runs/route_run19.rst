.. ===========================================================================
.. route_run19.rst
.. Run 19: the flow of commit 9165b37, built whole again
.. ===========================================================================

================================================
Run 19: The Flow of Commit 9165b37, Built Whole
================================================

Run 19 is ``make -j3 signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit
ae68b4d, started at 01:16 in a fresh clone under ``/work`` whose build
folder was empty. Its stage inputs are those of commit 9165b37 (run 18);
the commits between changed only records and the README. Run 18's
build folder was lost before its 138 MHz sign-off, views and own checks
were read (``runs/route_run18.rst``, section 6), and its worktree had
no copy of the locked limits beside it, so its lock check was not
compared. This record is written in parts as the stages end.

1 Time Line
===========

Eight threads for the flow, three jobs of make. The stages took about
half their time in run 18. This session's machine has 15 cores (Xeon
at 2.60 GHz); run 18's processor was not recorded. From 02:01 to 02:58
a second flow ran beside it at eight threads (section 3).

=====================================  ========  ========  ==========
Stage                                  Ended     Minutes   Run 18
=====================================  ========  ========  ==========
start                                  01:16     \-        \-
synthesis, floorplan, scan, grid       01:18     2         3
placement                              01:33     15        25
tree                                   01:35     2         4
global route and repair                01:38     3         7
detailed route                         02:00     22        43
repair round 1                         02:22     22        45
repair round 2                         02:41     19        31
repair round 3                         02:50     9         12
clock skew stage                       02:57     7         12
final database, 133 MHz GDS            02:58     1         2
=====================================  ========  ========  ==========

The 133 MHz GDS stood 1 hour 42 minutes after the start (run 18: 3 hours
4 minutes).

2 Figures of the Ended Stages
=============================

Every stage report up to the final database gives run 18's figures,
which are run 16's:

==========================================  ==========  ==========
Figure (flow's reports, slow corner)        Run 18      Run 19
==========================================  ==========  ==========
placement: setup WNS, TNS                   -0.153,     -0.153,
                                            -1.492 ns   -1.492 ns
global route: setup WNS, TNS                -0.390,     -0.390,
                                            -8.625 ns   -8.625 ns
global route: hold WNS, fast corner         -0.131 ns   -0.131 ns
detailed route: antenna rounds              2           2
repair rounds: setup WNS after 1, 2, 3      -0.167,     -0.167,
                                            +0.057,     +0.057,
                                            +0.108 ns   +0.108 ns
repair rounds: cells added or resized       361, 172,   361, 172,
                                            33          33
skew stage: clock skew before, after        0.617,      0.617,
                                            0.504 ns    0.504 ns
final, 7.519 ns: setup WNS                  +0.108 ns   +0.108 ns
final, 7.519 ns: hold WNS, fast and slow    +0.030,     +0.030,
                                            +0.105 ns   +0.105 ns
final, 7.246 ns: setup WNS, TNS             -0.165,     -0.165,
                                            -2.607 ns   -2.607 ns
final: design area                          not read    2,192,842 um2
==========================================  ==========  ==========

The final design area is run 16's (run table, row 16).

3 Shared Legalisation, Checked on Run 19's Database
===================================================

The repair rounds (``eco.tcl``) and the clock skew stage
(``early_sinks.tcl``) each held the same cell snapshot and the same
legalisation of new and resized cells. Commit 9b0f7d9 moves both into
``flow/scripts/placement_changes.tcl``. The clock skew stage now also
treats a resized cell as changed, as the repair rounds do; it resizes
none. To show that the change keeps the results, a copy of run 19's
build folder, taken when its routed database stood, was given to
``make skew THREADS=8`` at the new commit. Make reused every stage up to
the routed database (unchanged stamps) and ran the three repair rounds
and the skew stage again (02:01 to 02:58). Each of the four databases
(``eco.odb``, ``eco2.odb``, ``eco3.odb``, ``skew.odb``) and each of
their reports came out byte for byte equal to run 19's. The 138 MHz
revision's rounds, which call the same procedures, were not run again
at the new commit in this check.

4 Misses and Next
=================

- Run 19 had not ended when this part was written: the 138 MHz
  revision, both sign-off runs, the views and the own checks were still
  to come.
