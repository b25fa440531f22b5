.. ===========================================================================
.. route_run13.rst
.. Run 13: the whole make signoff from a clean checkout
.. ===========================================================================

===================================
Run 13: Clean-Checkout Sign-Off Run
===================================

Run 13 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of the repository, with ``build/`` a link to an empty folder. The
clone was made at commit 262f302, where ``make place THREADS=8`` and
``make route THREADS=8`` built the stages up to detailed routing; it was
then brought to commit a1dd53e, which changed no input of those stages
(their content stamps were unchanged, so make kept them), and
``make signoff`` built every later stage, both revisions, their views,
both sign-off runs and the own checks.

1 Causes Taken Up
=================

Run 12 (commit bcb1ad4 from placement) missed setup by 0.131 ns, and its
three repair rounds converged poorly (-0.593, -0.140, -0.131 ns).

- **Every failing path of run 12 launched at one register.** All of them
  started at ``u_fitter.stage_valid[3]``, clocked at 2.640 ns (late) into
  ``s3_sum`` and ``s3_carry`` registers clocked at 2.420 ns (early). The
  two registers' clocks are nearly equal at the late corner (2.64 and
  2.67 ns); the loss is the 5% OCV derate on their unshared clock path:
  they share only the tap (1.355 ns), and the launch branch carries a
  0.73 ns balance chain. The derate thus costs such a path about a tenth
  of 2.6 ns of unshared clock.
- **Every repair round routed all nets again.** A round extracted its
  input in the same session; extraction rewrites the routed wires in
  memory, and the detailed router then stopped on them (``DRT-1010``,
  non-orthogonal wire). Routing every net again moved paths by up to
  0.35 ns and took up to three antenna rounds, about 40 minutes a round.

2 Changes
=========

================================  =====================================================
Change                            Where
================================  =====================================================
Extraction in a session of its    ``flow/scripts/extract.tcl``, called by ``eco.tcl``;
own; each round routes only the   only nets on new, resized or moved cells and on
nets that it changes              moved clock pins are routed again (commit cabd4b5)
Useful skew in the 133 MHz        ``flow/scripts/useful_skew.tcl``: a register that
rounds                            launches failing paths moves up its own branch
                                  (buffers and delay cells only, never past a clock
                                  gate) within its inputs' setup slack and no earlier
                                  than the latest sink less 0.5 ns (commit cabd4b5)
Strong buffer on slow pins of     every sizing round: a pin slower than 0.5 ns on a
near-failing paths                path within 0.1 ns of failing gets an
                                  ``sg13g2_buf_8`` beside its driver (commit a1dd53e)
ECO revision: four rounds         ``flow/backend.mk``, one rule for every round
                                  (commit a1dd53e)
Both sign-off runs side by side   ``make signoff``, seven cores each (commit cabd4b5)
================================  =====================================================

3 Trials on Run 12's Database
=============================

Before run 13, the new round was run on copies of run 12's databases at
four threads (build folders outside the repository). Figures are the
flow's, on sign-off's extraction.

==========================================  ==========  ==========  ======  =======  ======
Trial                                       Before      After       Cells   Minutes  Hold
==========================================  ==========  ==========  ======  =======  ======
133 MHz round on run 12's ``eco3.odb``      -0.131      -0.001      21      22       +0.011
  (useful skew: 2 registers)
ECO round 1 at 7.246 ns on that result      -0.274      -0.113      82      13       +0.030
ECO round 2 (sizing only)                   -0.113      -0.148      11      14       +0.030
ECO round 3 (slow-pin buffers, commit       -0.148      -0.146      37      13       +0.030
  a1dd53e)
ECO round 4 (as round 3, and setup          -0.146      -0.082      13      12       +0.030
  buffering; not committed)
==========================================  ==========  ==========  ======  =======  ======

In each ECO trial the repair's own estimate before routing was within
0.01 ns of zero (+0.031, -0.009, +0.003, -0.004 ns), and routing the
changed nets lost 0.08 to 0.15 ns of it: the repair estimates a changed
net from its Steiner tree, and the routed wire runs round the SRAMs.
The setup buffering of the fourth trial added a single buffer, so it was
not kept.

4 First Try (Commit a1dd53e)
============================

The clone was brought to commit a1dd53e after detailed routing, and
``make signoff`` ran from the first repair round. Placement and routed
databases were byte for byte those of run 12 (same SHA-256 for
``placed.odb`` and ``routed.odb``), as a fixed thread count gives.

==================  ==========  ==========  ==========  ========  =======================
Stage               Setup WNS   Setup TNS   Hold WNS    Minutes   Notes
                    (slow)      (slow)      (fast)
==================  ==========  ==========  ==========  ========  =======================
placement           -0.156      -2.13       \-          20        from synthesis; as run 12
tree                +0.002      0           +0.039      3         1,043 chain cells
global route        -0.499      -15.42      -0.111      5
detailed route      \-          \-          \-          36        as run 12
repair ``eco``      -2.562 ->   -31.37 ->   +0.027      36        284 cells, 13 registers
                    -0.546      -1.26                             clocked earlier, 3
                                                                  antenna rounds
repair ``eco2``     +0.010      0           +0.035      18        187 cells (137 strong
                                                                  buffers), 4 registers
repair ``eco3``     +0.026      0           +0.034      17        11 cells
final, 7.519 ns     +0.026      0           +0.034      2
final, 7.246 ns     -0.247      -6.40       +0.034      \-        sizes the ECO revision
==================  ==========  ==========  ==========  ========  =======================

The repair rounds took 71 minutes together, against about two hours in
run 12, and reached +0.026 ns where run 12's reached -0.131 ns.

A sign-off run of ``signoff/ztf_engine.toml`` on this database (six
threads, beside the first ECO round) passed slack (39 of 39 items, setup
and hold in both modes at every corner), equivalence, LVS, IR drop,
power, gate-level runs and every other check it had finished, and failed
two:

- ``electrical``: fanout 9 on four clock nets (``clk_split_48``,
  ``clk_split_49`` and two more), where useful skew had put a ninth sink.
- ``clocks``: 168.51 ps of clock slew at the typical corner on one pin,
  ``u_readout.record_write_data[192]``, 857 um from its leaf buffer: the
  tree builder had clustered it with five registers of the same cloned
  gate 850 um away. The next sink came to 0.194 ns at the slow corner.

``make signoff`` was stopped in its first ECO round, and commit 600855a
mended both: useful skew skips a net that already drives eight sinks,
and the 133 MHz rounds give a sink slower than 0.185 ns (slow corner)
and farther than 250 um from its leaf buffer an ``sg13g2_buf_8`` of its
own (two sinks on this database). The cause of the far sink lies in the
tree stage (the clustering of a cloned gate's sinks); it was mended in
the repair stage here, because a tree stage change would have meant
another 50 minutes before the repair.

5 Second and Third Tries
========================

``make gds`` at commit 600855a redid the repair rounds from the routed
database. Its first round ran as intended (one far sink buffered, ten
registers clocked earlier, -2.562 -> -0.566 ns), and its second round
stopped with ``EST-0104`` (inconsistent parasitics state) at its first
strong buffer, after it had buffered a far sink under the name that the
first round had already given a buffer on the same clock net
(``clk_far_sink_1``). The same sequence with a repeated name within
one session did not stop on run 12's database; with round-named buffers
(below) the second round of run 13 buffered a far sink on that same net
and ran through, so the name reused across rounds is taken as the
cause. The far register of the first try was not taken either:
its slew passed 0.185 ns only after the last round's antenna diodes
joined its net.

Commit 92c9e5b gave the buffers the round's name and took every sink
over 500 um from its leaf buffer. A check of that procedure on run 12's
database, made while the third try's first round ran, found that it took
SRAM clock pins too (their origin lies hundreds of um from the pin), so
that try was stopped in its first round, and commit 956f518 leaves
macros out. On run 12's database the procedure then buffers three
registers: ``record_write_data[192]`` (857 um), ``record_write_data[128]``
(836 um) and ``s3_sum[3]`` (289 um, 0.192 ns).

6 Run 13 (Commit 956f518)
=========================

``make gds THREADS=8`` at commit 956f518 redid the repair rounds from
the routed database and built the final database and GDS. Figures are
the flow's, on sign-off's extraction.

==================  ==========  ==========  ==========  ========  =========================
Stage               Setup WNS   Setup TNS   Hold WNS    Minutes   Notes
                    (slow)      (slow)      (fast)
==================  ==========  ==========  ==========  ========  =========================
repair ``eco``      -2.562 ->   -31.37 ->   +0.028      34        289 cells, 10 registers
                    -0.541      -1.26                             clocked earlier, 3 far
                                                                  sinks, 3 antenna rounds
repair ``eco2``     -0.037      -0.05       +0.007      31        193 cells (144 strong
                                                                  buffers), 1 register,
                                                                  1 far sink
repair ``eco3``     -0.026      -0.03       +0.029      22        19 cells; +0.095 ns
                                                                  before routing
final, 7.519 ns     -0.026      -0.03       +0.029      2
final, 7.246 ns     -0.299      -7.15       +0.029      \-        sizes the ECO revision
==================  ==========  ==========  ==========  ========  =========================

Run 13 misses setup by 0.026 ns in the flow. Its worst path is again
``u_fitter.stage_valid[3]`` into ``u_fitter.s3_sum[10]``: the valid
register's fanout tree (four buffers, 0.69 ns) ahead of the third fitter
stage's adder (about 5.9 ns of logic), every gate on it already at a
strong size. The third round's repair read +0.095 ns before routing and
-0.026 ns after: the routed wires of the cells that it changed are
longer than their Steiner estimates. The first try, with the same
placement and tree and a different sequence of repair moves, reached
+0.026 ns; the margin between the two is that of the routing of a few
hundred changed nets.

Own checks on run 13 (clean clone): the clock report passes every limit
(insertion 2.905 ns, skew 0.473 ns, earliest SRAM pin 0.166 ns before
the registers' mean; ``pclk`` 0.524 to 0.590 ns); ``make xcheck``,
``make resets`` and ``make mutant-proof`` pass on the frozen RTL.
The scan shift on run 13's final netlist passes (all eight chains, 1,084
or 1,085 flip-flops a ``clk`` chain, 93 on ``pclk``). ``make views-base``
built the views of run 13 and read them back: the model matches the
block within 1.6 ps over 466 port checks at each corner, and every port
meets its budget (least setup margin 0.189 ns at ``rd_ready``, least
hold margin 0.042 ns at ``seg_frame``, fast corner).

A first sign-off run on run 13 (ten cores, started as soon as ``make
gds`` ended) failed slack by 0.026 ns on two endpoints, as the flow did,
passed electrical (19 of 19), and failed LVS on 3,220 moved cells: the
GDS was the first try's. ``make gds`` had not streamed it again, because
the DEF is written by the final stage's recipe with no rule of its own,
so make kept its old date. ``make views-base``, started beside the
sign-off run, then streamed the GDS from the new DEF. That run was
stopped, and a new whole sign-off run started on the new GDS (eleven
cores, without ``--record``, since ``runs/signoff.csv`` keeps the last
run that passed). The GDS now also depends on the database in
``flow/backend.mk``.

The whole sign-off run on run 13 (48 minutes, 47 of them the kit's DRC)
gave SIGNOFF FAIL with 28 checks passed and two failed:

- ``slack``: setup -0.026043 ns at the slow corner in func mode, two of
  16,577 endpoints (0.031 ns in all), ``u_fitter.stage_valid[3]`` into
  ``u_fitter.s3_sum[10]``; hold +0.029 ns. Equal to the flow's figure.
- ``record``: the figures differ from run 11b's in ``runs/signoff.csv``
  (power 47.45 against 49.17 mW, excepted endpoints 15,058 against
  15,080), since run 13 is another database.

Everything else passed: electrical (19 of 19), clocks (clock slew
125.9 ps at the typical corner), DRC, LVS, antennas, IR drop (1.216%),
power (47.45 mW, of which the clock network 23.70 mW against 25.44 mW
on run 11b), equivalence, gate-level runs, bench, coverage and mutants.
On its report, ``make current`` passes, and ``make targets`` passes all
but utilization (58.2%).

The stricter antenna deck on the first try's GDS (18 minutes) marked
three nets without a diode, with cumulative ratios 200.1, 200.6 and
200.9 (near x = 1,544, y = 213 um; x = 2,160, y = 1,118 um; x = 248,
y = 1,241 um): over the kit's 200, within the allowance of 220. On run
13's GDS (21 minutes) it marked the same three and a fourth near
x = 576, y = 1,222 um at 200.6, all within 220.

7 ECO Revision
==============

The 138 MHz revision was not run on run 13: its four rounds take about
an hour and a half, and run 13 itself missed 133 MHz. Its trials on run
12's database (section 3) reached -0.082 ns after four rounds. The row
``ztf_engine_eco:slack`` in ``signoff/pending`` stays open.

8 Misses and Next
=================

- **Setup at 133 MHz, -0.026 ns (run 13).** Attempts so far: the new
  tree of run 12 (-0.131 ns), useful skew and rounds that route only
  their changes (run 13's first try, +0.026 ns, which failed the fanout
  and clock slew that its moves caused), and the same with the far-sink
  buffers (run 13, -0.026 ns). The cause is structural: the fitter's
  third stage starts from ``stage_valid[3]`` through a four-buffer
  fanout tree into a 5.9 ns adder, and every run since run 12 fails
  there first. The next attempt is in the RTL: register the valid's
  gating of the third stage's operands one stage earlier, or duplicate
  the valid register for the adder's consumers (latency and throughput
  in cycles unchanged), with bench, coverage and mutants run again.
- **Repair estimate against routing.** Each round loses 0.05 to 0.15 ns
  between its estimate and its routed result. A setup margin of 0.15 ns
  in the last round, or a fourth round, is the cheaper step to try.
- **ECO revision** not closed (section 7); it needs a 133 MHz database
  with more margin, which the RTL step above would give.
- **Utilization** 58.2% (run 13's first try, sign-off) against 53 +- 3%.
  One attempt made (leaf buffers sized by slew, run 12: 58.8 -> 58.2%);
  sharing tie cells (25,902 um2 in 3,569 cells, one a pin) and smaller
  reset-tree leaves (``sg13g2_buf_8`` at 7,600 registers) are the next
  two, worth about 30,000 um2 or 1.7 points together.
- Not taken up in this run: NW.b1 spacing of the back-to-back SRAMs, the
  trunk's non-default rule, CI time (25.6 minutes, 1,536 s, at commit
  262f302).
