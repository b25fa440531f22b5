.. ===========================================================================
.. route_run21.rst
.. Run 21: reset tree supplies at placement, release 1.2
.. ===========================================================================

=======================================================
Run 21: Reset Tree Supplies at Placement, Release 1.2
=======================================================

CI on commit 5d18710 failed with exit code 2 after 1,510 s. The floorplan
check of the placed database gave one miss:

.. code-block:: text

   FAIL  every supply pin on VDD or VSS (2948 not: reset_tree_0_root/VDD reset_tree_0_root/VSS reset_tree_0_3_1472/VDD reset_tree_0_3_1472/VSS reset_tree_0_3_1471/VDD)

The 2,948 pins are the supply pins of the reset tree's 1,474 buffers.
Since commit ba34de3 (run 20) those buffers are held ``dont_touch``
through the placement repair, so that it keeps their sizes, and the
placement stage's last ``global_connect`` ran before they were
released. ``global_connect`` skips a ``dont_touch`` cell (ODB-0383 in
the placement log, once a buffer). The tree stage connects every
instance again, so the tree-stage, routed and final databases, the GDS
and LVS of run 20 were not touched. Only ``placed.odb`` was, which CI's
floorplan check and early sign-off read. ``make signoff`` did not run
the floorplan check, so run 20 passed.

Commit e7a4e66 releases the reset tree before that ``global_connect``
and adds the floorplan check (``make check``) to ``make signoff``.
Commit 3167b4c then added the equivalence proof of the ECO rounds
(``make eco-equiv``, ``doc/verification.rst``, section 15), which reads
no stage input.

Run 21 is ``make -j3 signoff THREADS=8 SIGNOFF_ARGS=--record`` at
commit e7a4e66, started at 17:29 in a fresh clone under ``/work`` with
the locked limits beside it and an empty build folder. It built every
stage, ran both sign-off runs and every own check in one invocation,
and ended at 20:30 after 3 hours 1 minute with exit code 0: **SIGNOFF
PASS for both configurations**, the lock compared, and every own check
passing, the floorplan check among them. ``make eco-equiv`` at commit
8a67b78 then ran in the same build folder and proved every round
equivalent.

1 Time Line
===========

Eight threads for the flow and three jobs of make, as in run 20. The
stage times are given in the following table.

=====================================  ========  ========  ==========
Stage                                  Ended     Minutes   Run 20
=====================================  ========  ========  ==========
start                                  17:29     \-        \-
synthesis, floorplan, scan, grid       17:31     2         1
placement                              17:50     19        19
tree                                   17:54     4         4
global route and repair                17:58     4         3
detailed route                         18:24     26        22
repair round 1                         18:45     21        17
repair round 2                         19:09     24        17
repair round 3                         19:16     7         5
clock skew stage                       19:23     7         5
final database, 133 MHz GDS            19:24     1         1
ECO rounds 1 to 4 (138 MHz)            19:56     32        19
138 MHz final database and GDS         19:57     1         1
views of both revisions, read back     20:08     11        8
both sign-off runs, own checks         20:30     \-        \-
=====================================  ========  ========  ==========

The stages took longer than run 20's because the checks that run 20
ran in a second invocation (the stricter antenna deck on one core
beside the repair rounds, frozen layout and clock power) now ran inside
this one, and the ECO rounds ran beside the 133 MHz sign-off run and
its antenna check. Work on the equivalence script ran beside it on one
or two cores until 18:20.

2 Against Run 20
================

The fix changes only the supply connections of ``placed.odb``, so
every database from placement on differs from run 20's in bytes. Every
stage report that both runs write is byte for byte run 20's (placement,
tree, global route, routing rules and antennas, the three repair
rounds, the final stage and the revision's four rounds), as are both
revisions' final DEF and netlist, the views' read-back report of both
revisions, the own checks' reports but for their run times, the area
breakdown of both final databases (``scripts/area_breakdown.tcl``), and
the layout picture drawn from the 133 MHz DEF
(``runs/layout_routed_run20.png`` stands for run 21). The GDS differ
only in the time stamp of their header. The sign-off command's reports
of both runs are equal but for run times, the database and GDS hashes
and the mutant draw (section 4).

3 Sign-Off and Own Checks
=========================

The results are given in the following table. Each equals run 20's.

=================================  ==================  ==================
Figure                             133 MHz             138 MHz ECO
=================================  ==================  ==================
verdict                            SIGNOFF PASS,       SIGNOFF PASS,
                                   29 passed           30 passed
setup slack, slow corner           +0.052810 ns        +0.072306 ns
hold slack, fast corner            +0.030973 ns        +0.030235 ns
power on the workload              36.84 mW            38.91 mW
clock network power                13.21 mW            13.78 mW
standard-cell area                 926,863 um2         928,706 um2
utilization                        55.7%               55.8%
frozen (logic, clock tree, pins,   \-                  pass, 7 of 7
pin order, outline, TopMetal1
and TopVia1)
clock insertion, skew (own)        2.984, 0.520 ns     2.985, 0.521 ns
earliest SRAM clock pin (own)      0.169 ns early      0.169 ns early
stricter antenna deck (own)        pass, worst 201.11  pass, worst 201.11
macros and supply wiring (own)     \-                  unchanged
rounds equivalent to 133 MHz       \-                  4 of 4 and the
(own)                                                  final database
=================================  ==================  ==================

The floorplan check of ``placed.odb`` met every target (utilization
53.8% at placement, 0 unconnected supply pins). ``make targets`` passed
all eight targets (ECO cells added or moved 0.17%, 90 of 52,438). The
scan shift on the 133 MHz final netlist passed, ``make xcheck``, ``make
resets`` and ``make mutant-proof`` passed, the views of both revisions
were read back, ``make wells`` found no marker on either GDS, ``make
current`` passed, and ``make clock-power`` wrote both revisions'
reports (13.207 mW, the parts summing to the sign-off figure). The
stricter antenna deck took 1,034 s and 716 s on one core. The bench
figures stand at 24 cycles between events and 88 from first beat to
trigger. ``--record`` wrote ``runs/signoff.csv`` with the content
already committed (excerpt ``runs/run21_make_signoff_excerpt.txt``).

The 138 MHz revision's rounds, from the flow's round reports and
``make eco-equiv``, are given in the following table (setup at the slow
corner, hold at the fast corner, in ns).

=======  =========  =========  =========  ===============  ==========
Round    Setup WNS  Setup TNS  Hold WNS   Cells added or   Equivalent
                                          resized
=======  =========  =========  =========  ===============  ==========
start    -0.220     -2.185     +0.031     \-               \-
1        +0.013     0          +0.029     93               yes, 58 s
2        +0.085     0          +0.030     11               yes, 62 s
3        +0.080     0          +0.030     0                yes, 59 s
4        +0.072     0          +0.030     1                yes, 61 s
final    +0.072     0          +0.030     \-               yes, 62 s
=======  =========  =========  =========  ===============  ==========

4 Mutant Draws
==============

The sign-off command's mutant draw differs from one run to the next on
the same inputs. In run 21 the 133 MHz run caught 26 of 30 and the
revision's run 27 of 30 with one set aside (mutant 4, "set aside by
rule, without proof, and redrawn"). Run 20's first invocation caught
27 of 30 in both, its second 26 of 30 in both. Every survivor of these
draws is one of the four mutants that ``make mutant-proof`` proves
equivalent (``ztf_lane_pass.sv:236``, ``ztf_readout_stream.sv:79``,
``ztf_lane_matrix.sv:216``, ``ztf_seg_rx.sv:72``), read from each
run's ``mutants.csv``. The control draw caught 20 of 20 in every run.

5 Release Runs
==============

Release 1.2 is commit 0ade089, which added this record (tag v1.2).
``signoff run --release`` ran on both configurations from 20:49, seven
cores each, each with ``--out`` a folder of its own, in run 21's clone
checked out at 0ade089, on run 21's databases and ``runs/signoff.csv``:

.. code-block:: text

   signoff/ztf_engine.toml --release
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  drc          3 of 3 items passed, 1182 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ztf_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff/ztf_engine_eco.toml --release
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ztf_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Both ended by 21:09. The release DRC leaves out the kit's extra rules
above 10,000 cells, which run 21's ``make signoff`` ran and passed.

6 Misses and Weaknesses
=======================

- CI time: the latest CI figure is 1,510 s (25.2 minutes) at 5d18710,
  which stopped early on the floorplan check, against the aim of about
  20 minutes. The row stays in ``signoff/pending``. ``.ci/run`` in a
  clean clone of commit 86eb8b1 with an empty HOME passed on this
  machine in 24 minutes 15 seconds (21:16 to 21:40), the floorplan
  check of its placed database included. CI on commit c367700, which
  landed with this record, passed in 1,619 s (27.0 minutes).
- A whole ``make signoff`` now takes about 3 hours, against 2 hours
  23 minutes for run 20's first invocation.
- The round equivalence ran after ``make signoff``, not inside it; from
  commit 3167b4c on ``make signoff`` runs it.
- Clock insertion stays 16 ps inside the own limit of 3.0 ns, and the
  133 MHz routed setup slack at +0.053 ns, as in run 20.
