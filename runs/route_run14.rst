.. ===========================================================================
.. route_run14.rst
.. Run 14: the fitter's coefficient select behind the product gate
.. ===========================================================================

=====================================================
Run 14: Coefficient Select Behind the Product Gate
=====================================================

Run 14 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit d8858e4, with ``build/`` a link to an empty folder under
``/var/cache``. It built every stage from synthesis to the routed
database, and its first repair round, and stopped in the second round
with ``EST-0104`` (section 2). Commit d514d7e mended that; the clone was
brought to it, and ``make signoff`` was started again with the same
arguments. Make kept every stage up to the routed database (their
content stamps were unchanged) and built the repair rounds and every
later stage, both revisions, their views, both sign-off runs and the
own checks. The commits between (d8bf7c8, fdf0c5a, 9bfab98) changed
records and ``signoff/pending`` only.

1 Cause and Change
==================

Every failing path of runs 12 and 13 launched at the fitter's stage
valid bit ``u_fitter.stage_valid[3]`` and ended in the third stage's
product registers (``s3_sum``, ``s3_carry``): run 12 at -0.131 ns, run
13 at -0.026 ns, and the worst paths at 7.246 ns too. The bit selects
the coefficient word (``cf1_word`` or ``cf0_word``) at the sixty
multiplexers ahead of the Booth recoders, so each path holds the
register's fanout tree (four buffers, about 0.7 ns) and the whole dot
product. The register was clocked from the free clock, through a balance
chain of 0.73 ns, and the product registers from the product clock gate:
the two shared only the tap, and the 5% derate on the unshared clock
path cost about 0.13 ns a path (``runs/route_run13.rst``, section 1).

Commit d8858e4 takes the select a second time behind the product gate
(``coefficient_select`` in ``rtl/ztf_fitter.sv``). It drives the sixty
multiplexers and nothing else, and shares its clock path with the
product registers down to their common leaf branch. It equals
``stage_valid[3]`` in every cycle in which the gate's enable
(``|stage_valid[5:2]``) is high, which are the only cycles whose
products are loaded; the comment at the register gives the argument, and
an immediate assertion beside it checks it in every RTL simulation
(``doc/verification.rst``, section 11; it was seen to fail on a bad
input). Latency and throughput in cycles are unchanged, and the
register is one more scan flip-flop.

Function sign-off on the changed RTL (``signoff run --only
lock,design,bench,coverage,mutants -j 4``, 7 minutes): every check
passed; the bench's ten runs give 24 cycles between events and a latency
of 88 cycles; coverage 99.3% of lines and 97.6% of branches; 26 of 30
mutants and 20 of 20 control mutants caught, with the same four
survivors as before, which ``scripts/mutant_proof.sh`` proves equivalent
(its patches touch no file that changed).

2 Stages
========

Figures are the flow's: estimates up to global route, then sign-off's
extraction at each corner. Times are wall-clock at eight threads, from
the database files' dates.

==================  ==========  ==========  ==========  ========  ==============================
Stage               Setup WNS   Setup TNS   Hold WNS    Minutes   Notes
                    (slow)      (slow)      (fast)
==================  ==========  ==========  ==========  ========  ==============================
synthesis to        \-          \-          \-          3
floorplan
placement           -0.153      -1.49       \-          29        run 13: -0.156, -2.13
tree                -0.144      -0.14       +0.029      4         one clock-gate check from the
                                                                  reset synchronizer
global route        -0.390      -8.63       -0.131      7         run 13: -0.499, -15.42
detailed route      \-          \-          \-          54        two antenna rounds
repair ``eco``      -2.338 ->   -27.41 ->   +0.024      52        361 cells (99 strong buffers),
                    -0.167      -0.34                             11 registers clocked earlier,
                                                                  1 far sink, 3 antenna rounds
repair ``eco2``     +0.057      0           +0.023      40        172 cells (128 strong buffers,
                                                                  35 buffers made strong),
                                                                  2 antenna rounds
repair ``eco3``     +0.108      0           +0.030      14        33 cells
final, 7.519 ns     +0.108      0           +0.030      2         hold at the slow corner +0.105
final, 7.246 ns     -0.165      -2.59       +0.030      \-        sizes the ECO revision
==================  ==========  ==========  ==========  ========  ==============================

From the clean clone to the 133 MHz GDS took 3 hours 26 minutes of
stages, without the stopped try. The stage-3 paths of the fitter no
longer lead any stage: at the tree stage the coefficient select's worst
path into ``s3_sum`` reads +0.072 ns, with 0.229 ns of clock
reconvergence pessimism removed where run 13's valid register had
little, and after the first repair round the worst paths run from the
readout's event word into the capture write data and from the fourth
lane's matrix into the first's.

The first try of the second repair round stopped with ``EST-0104``
(inconsistent parasitics state) at its first strong-buffer insertion:
the loop had resized a weak fanout buffer just before. A test on run
14's routed database with its extraction showed the cause: a
``swapMaster`` followed by ``insert_buffer`` stops with ``EST-0104``,
while insertions first and resizes after, with the parasitics read
again, pass. Commit d514d7e makes the round work in that order; the
first round, whose order had happened to be safe, then gave the same
figures as before (361 cells, -0.167 ns).

3 Sign-Off of the 133 MHz Revision
==================================

As soon as the final database and GDS existed, a sign-off run of
``signoff/ztf_engine.toml`` was started on them in the clone (seven
cores, ``--out`` a folder of its own, without ``--record``), beside the
ECO revision's rounds. ``signoff/pending`` then held the rows
``ztf_engine:record`` (``runs/signoff.csv`` keeps run 11b) and
``ztf_engine_eco:slack``; the setup row had been dropped (commit
9bfab98) once the last repair round read +0.108 ns.

Every check that had ended by the time of this record passed: lock,
design, size, structure, placement, antenna, bench, grid, crossings,
equivalence, coverage, parasitics, electrical (19 of 19), slack (39 of
39), corners (12 of 12), exceptions, clocks (16 of 16), constrained,
sdc, gate-level runs (20 of 20), macros, power, routing, rtl, mutants,
IR drop and LVS (14 of 14). Setup at the slow corner is +0.108 ns
and hold at the fast corner +0.030 ns, equal to the flow's final stage;
the IR drop reads 1.18% on VSS and 0.08% on VDD. The mutants are 26 of
30 and 20 of 20, with the same four survivors. The kit's DRC then passed too (3 of 3, 78 minutes at seven cores beside
the rounds), and goals passed. The run ended SIGNOFF OPEN with 29 checks
passed and only ``record`` open: one of its 17 items, the count of
excepted endpoints (15,114 against run 11b's 15,080 in
``runs/signoff.csv``), differs, under the pending row for the record.
Its figures: power 48.43 mW on the workload (clock network 24.72 mW),
clock slew 121.3 ps at the typical corner, clock latency 2.489 ns and
sign-off's clock skew figure 0.587 ns (slow corner), cell area
1,022,478 um2, 40,024 logic cells. Excerpt:
``runs/run14_signoff_excerpt.txt``.

The own clock report (``scripts/clock_report.tcl`` on the final database
and its slow-corner extraction, run by hand) gives insertion 2.930 ns
(limit 3.0), the earliest SRAM clock pin 0.140 ns before the registers'
mean (limit 0.3), and skew 0.617 ns, over the limit of 0.6 by 17 ps.
The skew is the tree's, not the repair rounds': the routed database
before any round reads 0.611 ns. One register,
``u_store.write_beat_data[16]``, is clocked at 2.313 ns, and two more
(``u_store.read_beat[1]``, ``gen_lane[1].u_lane.u_pass.held[12]``) at
2.335 and 2.341 ns, about 0.09 ns before every other sink (the next at
2.432 ns); the latest are the readout's ``low_captured`` registers
behind their gate, at 2.930 ns. Each of the three early registers hangs
directly on a branch buffer of the west tap's tree
(``clkbuf_4_11__f_clk_tap_west_609_clk_regs`` and two more), one level
above the leaf buffers that drive their neighbours. Without the first,
the skew would be 0.595 ns.

4 ECO Revision at 7.246 ns
==========================

The revision's four rounds (``ECO_ROUNDS``, sizing and strong buffers,
clock tree frozen) ran on run 14's final database in the same
``make signoff``. Figures are the flow's, on sign-off's extraction.

=======  ==========  ==========  ========  ======  =======  ===============================
Round    Before      After       Hold      Cells   Minutes  Note
                     (TNS)       (fast)
=======  ==========  ==========  ========  ======  =======  ===============================
round1   -0.165      -0.051      +0.029    105     26       81 strong buffers, 12 buffers
                     (-0.05)                                made strong, 1 antenna round
round2   -0.051      -0.020      +0.030    6       15
                     (-0.02)
round3   -0.020      -0.053      +0.030    1       13       one cell; routing its nets
                     (-0.05)                                moved the path by 33 ps
round4   -0.053      -0.035      +0.030    0       15       two pin swaps only
                     (-0.04)
=======  ==========  ==========  ========  ======  =======  ===============================

The worst path after rounds 2 and 3 runs from the fifth lane's matrix
(``gen_lane[4].u_lane.u_matrix.entry_index[1]``) into the first lane's
(``gen_lane[0].u_lane.u_matrix.mark_present[4]``). Round 3 changed a
single cell, and routing its nets again cost 33 ps on that path: the
detailed router also moves the neighbours of the nets it routes, so a
round of a handful of cells can lose more than it gained.

The added and moved cells come to 101 of the frozen database's 55,383
standard cells (0.18% of the 4% allowed; fill, decap and antenna diodes
left out), from ``flow/scripts/cell_list.tcl`` and
``flow/scripts/eco_count.py`` run by hand on the clone's databases into
a scratch folder, since ``make signoff`` does not build that report:

.. code-block:: text

   round         added  removed  resized    moved      total  percent
   round1           81        0       24       15         96    0.17%
   round2            4        0        2        1        101    0.18%
   round3            0        0        1        0        101    0.18%
   round4            0        0        0        0        101    0.18%

``make signoff`` then built the views of both revisions and read them
back: at each corner the Liberty model matches the block's own timing on
its netlist and SPEF within 1.4 ps over 466 port checks (none outside
0.010 ns), and every port meets its budget (least margin: hold at
``seg_data[109]``, fast corner, 0.056 ns; 0.057 ns in the revision).

The sign-off run of ``signoff/ztf_engine_eco.toml`` in the same ``make
signoff`` (commit 37414d1) failed ``power`` besides the open slack
(-0.034812 ns on the one endpoint, equal to the flow): the workload ran
``clk`` at 7.519 ns while the mode signs off 7.246 ns. Commit 5b6fce7
gives ``[power]`` the workload ``test=workload +period_ns=7.246``; a run
of that configuration with ``--only power`` on run 14's revision then
passed (4 of 4 items, 50.99 mW).

The sign-off run of ``signoff/ztf_engine.toml`` in the same ``make
signoff`` (seven cores, ``--record``, ``signoff/pending`` of commit
37414d1 with the ECO row alone) gave SIGNOFF PASS: 29 checks passed,
none open, with the figures of section 3 (setup +0.107939 ns, hold
+0.030038 ns, power 48.43 mW); DRC took 77 minutes. ``runs/signoff.csv``
takes its rows. The ECO configuration's run of the same ``make
signoff`` also wrote rows for ``ztf_engine_eco``; they are left out of
the committed file, since that run failed. Its ``ir`` check could not
run for the same reason as ``power`` (the workload's power was not
known) and was not run again after the fix. Excerpt:
``runs/run14_make_signoff_excerpt.txt``.

The own checks of ``make signoff`` that had ended when this record was
written: the scan shift on run 14's final netlist, ``make xcheck``,
``make resets`` and ``make current`` passed, ``make clock-power`` wrote
its report, and ``make clock-report`` failed on the skew of 0.617 ns
(above); ``make mutant-proof`` had proved two of the four survivors
equivalent and was still running, and ``make targets`` had not run.

5 Area: Shared Ties and Smaller Reset Leaves
============================================

The own target check holds routed utilization to 53 +- 3% (cells with a
signal pin and macros over the core, 3,763,755 um2; one point is
37,600 um2). Run 13 read 58.2%. Run 14's tree-stage database holds the
following classes that no timing or electrical limit obviously needs at
their present size (``scripts/area_breakdown.tcl`` on ``cts.odb``):

================================  ======  =========  =================================
Class                             Cells   um2        Note
================================  ======  =========  =================================
tie cells                         3,569   25,902     one a constant pin: 2,145 low
                                                     (mostly SRAM test pins), 1,424
                                                     high (reset pins of flip-flops
                                                     without a reset, SRAM delay pins)
reset tree leaves, buf_8          1,249   29,460     recovery slack over 3.8 ns
reset tree inner, buf_16          225     10,206
clock tree buffers, buf_16        1,044   47,356     the tree builder's choice
clock balance chains              1,055   15,314
================================  ======  =========  =================================

Attempt 2 of the area work (attempt 1 was run 13's sized clock leaves)
was tried on a copy of run 14's ``placed.odb`` by ``scripts/area_trial.tcl``
(three threads): the ties are split one a pin as the tree stage splits
them, then shared by ``flow/scripts/share_ties.tcl`` (up to eight pins
of one tie type in a 20 um square take one tie cell at their centre),
and the reset tree's 1,249 leaf buffers go from ``sg13g2_buf_8`` to
``sg13g2_buf_4``; the cells are then legalized.

==========================================  ==========  ==========
Figure (placement estimate, slow corner)    Before      After
==========================================  ==========  ==========
tie cells                                   3,569       1,507
tie cell area                               25,902      10,937
reset tree area                             39,666      28,335
cells counted                               903,089     876,792
utilization                                 55.1%       54.4%
setup worst slack                           -0.153 ns   -0.175 ns
worst recovery slack (reset pins)           \-          +4.166 ns
slew, capacitance, fanout violators         0           0
largest legalization move                   \-          18.2 um
==========================================  ==========  ==========

The trial saves 26,300 um2, 0.7 points. Applied to run 13's 58.2% it
would give about 57.5%, still outside the band. Even with the
clock tree's ``sg13g2_buf_16`` buffers at ``sg13g2_buf_8`` as well
(about 22,700 um2 more, untried, and bound by the clock slew limit) the
total is about 1.3 points, so the band's upper edge of 56% cannot be
reached by resizing alone inside the frozen outline: it needs about
83,000 um2 less than run 13 had. The scan flip-flops alone hold 488,074
um2, 13.0 points. The change was not taken into run 14, which was
already running, and is not in the flow; utilization stays a listed
miss.

6 Misses and Next
=================

- **Clock skew 0.617 ns against 0.6 (own clock report).** Three
  registers of the west tap hang on branch buffers one level above the
  leaves. Next: in the tree stage, or in the 133 MHz repair rounds
  beside the far-sink buffers, give a register clocked more than about
  0.05 ns before its tap's other sinks a buffer of its own, as far sinks
  get one now.
- **ECO revision at 7.246 ns.** After four rounds the revision reads -0.035 ns (TNS -0.035 ns, one endpoint) in the flow; its final stage, views and sign-off run were still to come when this record was written. Attempts so far: two sizing
  rounds on run 11b (-0.160 ns), four rounds that route only their
  changes on a copy of run 12's database (-0.082 ns), and run 14's four
  rounds from -0.165 ns. Each round's repair reads about zero before
  routing, and routing its nets loses 0.03 to 0.15 ns. Next: a setup
  margin in the revision's rounds that covers that loss, and rounds that
  stop when a round's routed slack is worse than its input's.
- **Utilization** (section 5): 58.2% in run 13; the band's edge of 56%
  needs about 83,000 um2 less, more than resizing gives.
- **Release 1.0** needs both revisions signed off by one ``make
  signoff``; it is not reached.
