.. ===========================================================================
.. route_run11.rst
.. Runs 10 and 11: sign-off parasitics in the flow, setup closed
.. ===========================================================================

=================================================
Run Record: Timing Agreement and Closure (Run 11)
=================================================

1 Run 10
========

Run 10 is the committed flow of commit f59ba0d (run 9's flow with the
stream's pins facing the capture channel), built from synthesis to GDS as
trial G of run 9's record, followed by a whole ``signoff run`` (both
modes, every corner, six jobs). Kit DRC and antennas passed, so the
repair stage's patch fix and the pin move cleared every layout miss of
run 9. Three checks stayed open.

.. code-block:: text

   OPEN  slack   setup/func/slow: -0.83131 ns, u_fitter.result[7]$_DFF_PN0_/Q to
                 u_decision.term_window_loose$_DFF_PN0_/D; 64 of 16573 endpoints miss
                 hold/shift/fast: -0.099233 ns, scan_in[1] to
                 gen_lane[0].u_lane.u_pass.pair_best[21]$_DFF_PN0_/SCD; 2 of 15544
   OPEN  clocks  slew/func/typ: 331.8 ps (at most 150),
                 u_readout.record_write_data[110]$_DFF_P_/CLK; 56 of 7682 pins over
   OPEN  electrical  slew/func/slow: 34 pins over, worst u_readout.u_fl2.u_macro/A_DIN[26] 1.768 ns
                 capacitance/func/slow: 24 pins over, worst fanout58152/X 534.2 fF
                 port_buffers: 134 ports meet logic with no buffer or pad between

The flow's own extraction of the same database read -0.252 ns. The
stricter antenna deck (``signoff help closing``) ran on run 10's GDS in
31 minutes and marked nothing.

2 Timing That Agrees With Sign-off
==================================

Sign-off extracts once with the nominal rules and the technology LEF's cut
resistances, as the flow does (the two nominal SPEFs of run 9 were the
same file), and reads that extraction with its capacitance scaled by 1.12
at the slow corner and 0.88 at the fast corner. The flow read the nominal
SPEF at every corner. ``flow/scripts/parasitics.tcl`` (commit 443c108)
now writes the scaled corner SPEFs and reads each with ``read_spef
-corner``, in the repair stages and the final stage.

The repair stage of commit f59ba0d with these parasitics was run again on
run 10's routed database (run 10e). Its final figures and those of a
``signoff run --only slack,clocks,electrical`` on its final database are
compared in the following table (ns).

====================================  ==========  ==========
Figure                                Flow        Sign-off
====================================  ==========  ==========
Setup WNS, slow, func                 -0.663      -0.66288
Setup TNS, slow, func                 -2.371      -2.371
Hold WNS, fast, func                  +0.013      +0.013484
Hold WNS, slow, func                  +0.043      +0.043215
====================================  ==========  ==========

The two agree within 1 ps, against 0.58 ns of difference on run 10.

3 Repair Stage
==============

Run 10e's worst path ran through a ``sg13g2_buf_1`` that the repair
stage's own ``repair_design`` had put on the fitter result net, planned
on the Steiner estimate, and which drove 303 fF of routed wire (1.58 ns).
The stage was changed step by step, each step judged on the routed
database of run 10 or of trial H (section 4).

======  =====================================================  ================
Run     Repair stage                                           Setup WNS / TNS
======  =====================================================  ================
10e     f59ba0d with sign-off's corner parasitics              -0.663 / -2.37
10f     sizing first on the extracted wires; buf_1 and buf_2   -0.869 / -2.39
        barred from buffering; slow input pins mended at
        their drivers
10f, 2  second round, sizing and strong buffers only           -0.596 / -2.09
H, 1    as 10f on trial H's routed database                    -0.951 / -8.77
H, 1    delay cells barred from buffering too (9d652af)        -0.629 / -2.18
H, 2    second round, also buffering slow nets near a miss     +0.015 / 0
======  =====================================================  ================

With ``sg13g2_buf_1`` and ``buf_2`` barred, the resizer took the delay
cells for fanout buffers (98 of them in trial H's first try, 2.4 ns each
on 400 fF), which set that try's worst paths. After the first round the
worst paths of every run were the capture copy, from the event word
register through the word multiplexer to the CP write registers. That
multiplexer is split between the FL0 and FL1 reads at y = 285 um and the
FL2 and FL3 reads at y = 1,340 um, so its select and its result each
cross about 1 mm. Its ``sg13g2_nand2_2`` drove 388 fF with a 1.9 ns slew,
inside the cell's own limits and with no larger size to take, so sizing
alone did not mend it. The second round (``eco2``) reads the first
round's routed extraction and puts a strong buffer on the driver of every
pin slower than 0.75 ns at the slow corner whose slack is under 0.3 ns,
as well as on every slew or capacitance miss.

4 Run 11
========

Run 11 is trial H: the flow of run 10 with the tree stage's change of
commit 443c108 (a small group of a gated clock's registers more than
150 um from every large group gets its own gate clone) and the repair
stages of commit 8b0896c. Placement was taken from run 10's build (same
inputs, identical stamps) and every later stage was built in a build
folder of its own on eight threads. The results by stage are given in the
following table (slow corner for setup, fast corner for hold; the flow's
extraction read as sign-off reads it after routing).

=============================  ============  ============  ============
Stage                          Setup WNS     Setup TNS     Hold WNS
=============================  ============  ============  ============
Placement                      -0.160        \-            \-
Clock tree                     +0.059        0             +0.006
Global route, after repair     -1.183        -20.60        -0.102
Repair stage, before           -3.132        -38.88        -0.043
Repair stage, round 1          -0.629        -2.18         +0.020
Repair stage, round 2          +0.015        0             +0.022
Final, at 7.246 ns             -0.258        -5.91         +0.023
=============================  ============  ============  ============

At the tree stage the gate clones gave seven more clones, and the clock
pins over 150 ps on the estimate fell from 8 to 2. Global route read
worse than run 10's (-0.299 ns), on one capture-copy net of 287 fF that
the later repair mended. The first round added or resized 328 cells and
the second 93.

The whole sign-off run of run 11 and the own checks are in section 5. The
layout picture is ``runs/layout_routed_run11.png``.

5 Sign-off of Run 11
====================

The whole ``signoff run`` of run 11 (six jobs, 63 minutes, DRC the
longest) ended with the lines below.

.. code-block:: text

   PASS  drc      3 of 3 items passed, 3788 s   (862 KLayout rules)
   PASS  lvs      14 of 14 items passed
   OPEN  electrical  slew/func/slow: 3 pins over; worst _81879_/A 2.564 ns (at most 2.507)
                 capacitance/func/slow: 3 pins over; worst u_readout.mask_captured[47]$_DFF_PN0_/Q
                 318.2 fF (at most 300)
                 port_buffers: 132 ports meet logic with no buffer or pad between
   figures: power_mw=49.053 period_ns=7.519 setup_slack_ns=0.015191 hold_slack_ns=0.022136
   SIGNOFF FAIL ztf_engine (not signed off): 26 passed; failed: slack, clocks;
                 open: electrical, record

Every slack item and every clock item passed (clock pin slew 138.56 ps
against 150 ps at the typical corner, against 331.8 ps in run 10). The
slack and clocks checks are reported failed because the pending list
read at the start of the run still held their rows, with nothing left
to cover; the rows were removed afterwards. The sign-off setup slack
(+0.015191 ns) and hold slack (+0.022136 ns) equal the flow's. The
``port_buffers`` item failed in runs 9 and 10 as well, under the older
electrical row: the flow inserts no buffer at the ports.

The own checks on run 11 gave the results below.

======================  ===========================================================
Check                   Result
======================  ===========================================================
Scan shift, final       pass (103 s)
Four-state run          pass
Reset hazard check      pass (232 s)
Clock report            insertion 2.784 ns pass, skew 0.649 ns and SRAMs early
                        0.337 ns missed (limits 0.6 and 0.3 ns; slow corner at
                        sign-off's scale)
Target check            utilization 58.6% missed (53 +- 3%), aspect 1.493 pass,
                        clock skew and SRAM lead missed as above
======================  ===========================================================

6 ECO Revision, Round 1
=======================

``make eco-revision`` ran one round of the repair stage (eco.tcl at
7.246 ns, at most 1% buffers, sign-off's corner parasitics) on run 11's
final database, then the final stage and the GDS. The round is recorded
in the following table (slow corner for setup; cells counted by
``flow/scripts/eco_count.py`` against the 54,504 standard cells of the
frozen database, fill, decap and antenna diodes left out).

=======  ==============  =============  ==========  ==========  =====  =======  =====  ===========
Round    Setup WNS (ns)  Setup TNS      Hold, fast  Hold, slow  Added  Resized  Moved  Total, %
=======  ==============  =============  ==========  ==========  =====  =======  =====  ===========
before   -0.258          -5.73          +0.023      +0.077      \-     \-       \-     \-
round1   -0.150          -2.10          +0.013      +0.072      39     65       30     69, 0.13%
=======  ==============  =============  ==========  ==========  =====  =======  =====  ===========

One round does not close 7.246 ns. The round re-routes every signal net
from the global routes (the router cannot take up its own wires at the
SRAM pins, run 9's record), not only the changed ones. A partial sign-off of the revision (``--only frozen,slack,equiv``)
passed the frozen table and equivalence and failed slack at -0.14994 ns
(``u_fitter.stage_valid[3]`` to ``u_fitter.s3_sum[6]``, 30 endpoints),
as the flow gave. A second round was not run.

7 Not Done
==========

- The flow's ``make gds`` of commit 8b0896c has not been run from a clean
  checkout. Run 11's first repair round failed in its closing reports,
  after it had written its database, because the repair script was edited
  while the run read it; its stamp was rewritten by hand (the edit changed
  only the second round's steps) and the second round, final stage and
  GDS then ran under make.
- The NW.b1 markers of the back-to-back SRAM pairs need the pairs spaced
  in the floorplan, which needs a whole run; the wells deck was not run.
- The clock trunk still has no non-default rule (GRT-0183 on the trunk
  nets), and its cost in trunk slew and insertion was not measured.
- The clock network's power share, its gated sinks and their enables'
  activity were not reported. Every tree buffer is ``sg13g2_buf_16``
  (``runs/area_run10.rst``).
