.. ===========================================================================
.. route_run12.rst
.. Runs 11b and 12: port buffers, limits with margin, clock leaves by slew
.. ===========================================================================

==========================================================
Run Record: Port Buffers, Electrical and Clock Tree (Run 12)
==========================================================

1 Causes
========

Run 11 met setup and hold at sign-off and failed only its electrical
check:

.. code-block:: text

   FAIL  electrical  slew/func/slow: 3 pins over; worst _81879_/A 2.564 ns (at most 2.507)
                     capacitance/func/slow: 3 pins over; worst
                       u_readout.mask_captured[47]$_DFF_PN0_/Q 318.2 fF (at most 300)
                     port_buffers: 132 ports meet logic with no buffer or pad between:
                       acc_ready, apb_paddr[10], apb_paddr[11], apb_paddr[2], ... and 127 more

- Port buffers. The flow never inserted any: the ports that passed met a
  wrapper's hold cell or a fanout buffer of the placement repair by
  chance. Runs 9 and 10 had the same miss.
- Slew and capacitance. The second repair round buffers every pin over a
  limit on the first round's routed extraction, and then routes again;
  the new routing took six pins a few percent over.
- Own clock report: skew 0.649 ns (limit 0.6) and an SRAM 0.337 ns before
  the registers' mean (limit 0.3), both set by SRAM ``u_cp1``. The
  balance chains were built of delay cells of 1.10, 0.60 and 0.45 ns and
  one closing buffer, and a branch short by less than 0.21 ns got no
  chain, so a branch could stay up to 0.4 ns short of its aim.
- Clock power and area. ``scripts/clock_power.py`` on run 11's sign-off
  run: the clock network draws 25.40 of 49.05 mW, and its 1,954 tree
  buffers, every one an ``sg13g2_buf_16`` (the tree builder's "Sink
  buffer is sg13g2_buf_16"), 18.40 mW of it; 1,430 of 7,682 flip-flops
  run free, and the mean share of clock edges that reach a flip-flop is
  0.287.

2 Changes
=========

====================  =========  ==================================================
File                  Commit     Change
====================  =========  ==================================================
port_buffers.tcl      238cdff    An ``sg13g2_buf_4`` at each switching port whose
                                 net meets anything but buffers; clock ports, tied
                                 ports and antenna diodes left out. Placement runs
                                 it after the scan chains and reset trees, before
                                 its repair; the repair stage runs it again as a
                                 guard.
eco.tcl               238cdff    The second (sizing-only) round also buffers every
                                 pin within 10% of the slew or capacitance limit,
                                 whatever its slack.
eco.tcl               5e54d5f    Estimate and corner extraction read again after
                                 port buffers are inserted (EST-0104 otherwise).
cts.tcl               8c244a4    Leaf buffers take the smallest of buf_4, buf_8,
                                 buf_16 with an estimated slow-corner slew of at
                                 most 0.18 ns at every sink; balance chains end in
                                 buf_4 steps of 0.135 ns; the second balance pass
                                 keeps the first pass's aim.
====================  =========  ==================================================

The tree change was tried on run 10's placement up to the balance, with
the placement estimate (slow corner, ns):

===========================  ========  ===========  ===========  ==========
Tree                         Latest    Skew, all    SRAM before  Chain
                             sink      sinks        reg. mean    cells
===========================  ========  ===========  ===========  ==========
Run 11 (buf_16 leaves)       2.717     0.471        0.310        655
Steps 0.11, aim taken again  2.949     0.300        0.110        1,330
Steps 0.135, aim taken again 2.840     0.252        0.161        1,120
Steps 0.135, aim kept        2.804     0.286        0.151        1,016
Same, buf_4 leaves by slew   2.848     0.265        0.132        1,043
===========================  ========  ===========  ===========  ==========

With the first step delay the chains overshot (buf_4 into buf_4 measured
0.122 to 0.196 ns, mean 0.135), and the second pass drew every branch
after the latest one. The last row is commit 8c244a4.

3 Runs
======

Run 12 is the flow of commit 8c244a4 (repair stage of 5e54d5f) from
placement to GDS; synthesis, floorplan, scan and grid were unchanged and
taken from run 11's build with equal stamps. Run 11b is a fallback:
run 11's placement, tree and routing (commit 8b0896c) with the repair
stages of commit 5e54d5f, at six threads, whose stamps were rewritten by
hand so that the changed placement and tree scripts did not rebuild
those stages.

Both runs' stage figures follow (flow, slow-corner setup and fast-corner
hold in ns; every repair round reads sign-off's corner extraction). The
router ended every round with 0 violations.

===========================  =================  =================
Stage                        Run 12             Run 11b
===========================  =================  =================
Placement, setup             -0.156 (TNS -2.13) run 10's: -0.160
Tree, setup / hold           +0.002 / +0.039    run 11's: +0.059 / +0.006
Global route, setup / hold   -0.499 / -0.111    run 11's: -1.183 / -0.102
Port buffers                 253 at placement   135 in the first round
First round, setup (TNS)     -0.593 (-3.62)     -0.708 (-2.44)
Second round, setup (TNS)    -0.140 (-0.55)     -0.351 (-4.77)
Third round, setup (TNS)     -0.131 (-1.02)     +0.001 (0)
Final, hold fast / slow      +0.019 / +0.148    +0.028 / +0.070
Final, setup at 7.246 ns     -0.404 (-9.44)     -0.272 (-6.51)
Cells added or resized,      307, 223, 42       465, 174, 35
rounds 1 to 3
===========================  =================  =================

Run 12 stops at -0.131 ns. Every missing path starts at
``u_fitter.stage_valid[3]``, whose clock arrives at 2.640 ns, and ends at
a ``u_fitter.s3_sum`` or ``s3_carry`` register clocked at 2.37 to
2.47 ns: the new tree balances the branches' latest sinks, and this
launch register sits late in its branch while its captures sit early in
theirs. The third round's sizing could not reach it (42 changes). The
own clock report on run 12's final database meets every limit
(insertion 2.900 ns, skew 0.430 ns, earliest SRAM 0.178 ns before the
registers' mean), against 2.793, 0.652 and 0.341 ns on run 11b, which
keeps run 11's tree.

Run 11b closes setup at +0.001 ns in the flow after its third round.
The second round's pins within 10% of a limit (576 report lines) took
123 strong buffers, and its routing moved the worst path to -0.351 ns
(an ``o21ai_1`` on 74 fF at 1.13 ns slew); the third round's 35 changes
closed it.

4 Sign-off of Run 11b
=====================

A whole ``signoff run signoff/ztf_engine.toml -j 6 --record`` on run 11b,
from a checkout of commit bcb1ad4 with the pending list empty, took 50
minutes and ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3013 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ztf_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/slow_1p08V_125C   0.001205 ns, group_count[15] to peak_curvature[3] (lane 0)
   slack hold/func/fast_1p32V_m40C    0.02814 ns, record_write_data[168] to FL2 A_DIN[40]
   slack hold/shift/fast_1p32V_m40C   0.032553 ns
   clocks slew/func/typ_1p20V_25C     140.41 ps (at most 150); 0 of 7682 pins over
   ir drop/VSS                        1.1608 % (at most 3); VDD 0.075583 %
   power total                        49.17 mW on the workload, typical corner
   lvs top/ztf_engine                 compared 178773 instances, 55749 nets and 260 ports

``runs/signoff.csv`` is that run's record, written by the sign-off command.
Run 11b was built stage by stage on a shared machine, at six threads, from
run 11's routed database; it is not one ``make signoff`` from a clean
checkout, and the flow of commit bcb1ad4 from placement gives run 12, not
run 11b.

The stricter antenna deck of ``signoff help closing`` on run 11b's GDS
(19 minutes) marked four gate polygons on two nets near x = 2,171 and
2,181 um, y = 955 to 1,005 um, neither with a diode: cumulative ratios
221.1 and 200.9 (the kit's limit 200; a ratio up to 220 may stand). The
first is over that allowance by 0.5% and is listed as a miss; the nets
were not traced in this run.

Own checks on run 11b: scan shift through all eight chains pass
(1,084 or 1,085 flip-flops a ``clk`` chain, 93 on ``pclk``); current
density pass (worst VSS Metal1 at 60.5% of the kit's limit); the
views' read-back (``make views-base``) compared 466 port checks a corner
with the model within 1.4 ps. The own clock report misses skew
(0.652 ns) and the SRAMs' lead (0.341 ns), since run 11b keeps run 11's
tree, and the target check misses utilization (58.8%).

5 Next
======

- Run 12's tree meets the clock report; its setup miss is one late launch
  register in the fitter. Useful skew for that branch, or balancing the
  registers of a branch rather than its latest sink, is the next step,
  then a whole run.
- Utilization stays 58.8% on run 11b and reads 58.2% on run 12
  (``scripts/area_breakdown.tcl``): the tree's buffers fell from
  88,634 to 59,186 um2, and its balance chains rose from 9,508 to
  15,139 um2. 523 buf_16 leaves were not sized: the sizing takes only
  leaves whose loads are all registers, and takes a clock gate or one of
  the tree builder's dummy-load inverters (501 ``inv_1``) for a tree
  level.
  Tie cells hold 25,902 um2 (3,569 cells, one for each tied SRAM pin)
  and the reset tree 40,790 um2; those are the next classes.
- The repair rounds route every net again, so each round moves paths by
  up to 0.35 ns; routing only the changed nets would let them converge.

6 ECO Revision on Run 11b
=========================

``make eco-revision`` on run 11b's final database (at eight threads)
stopped in its first round:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_78769_/Y'
   and net '_36239_' at grid (2170800, 709200): found route to 2 pins, expected 3

The round's sizing had taken 7.246 ns from -0.272 to -0.026 ns before the
stop, in ``repair_design``. The antenna diodes of the last repair round
join nets after their global route, so a final database holds nets whose
global route misses a pin (inferred from the message; not traced
further). Both ECO rounds are now sizing and strong buffers only
(``ECO_SIZING_ONLY``), which need no global route of the old nets.

The sizing-only rounds on run 11b, at eight threads (slow-corner setup at
7.246 ns, fast-corner hold, ns):

=======  ==================  ==================  =====  =========================
Round    Setup before (TNS)  Setup after (TNS)   Hold   Cells added or resized,
                                                        strong buffers
=======  ==================  ==================  =====  =========================
1        -0.272 (-6.42)      -0.194 (-2.14)      0.018  108, 30 (8 made strong)
2        -0.194 (-2.14)      -0.160 (-1.03)      0.028  47, 6 (2 made strong)
=======  ==================  ==================  =====  =========================

Round 1's sizing reached -0.003 ns on the extracted wires before
routing; routing every net again left -0.194 ns. Round 2 closed part of
the rest and left -0.160 ns (TNS -1.03 ns). The revision is not closed;
more sizing rounds of this kind gain 0.03 to 0.08 ns each, and routing
only the changed nets would keep a round's gain.

``make eco-revision``'s count (``flow/scripts/eco_count.py``) against the
54,723 standard cells of run 11b's final database (fill, decap and
antenna diodes left out):

.. code-block:: text

   round         added  removed  resized    moved      total  percent
   round1           31        0       77       34         65    0.12%
   round2           17        0       30       16         98    0.18%
   eco_count: PASS, 0.18% of 4.0%

A partial sign-off of the revision (``signoff run
signoff/ztf_engine_eco.toml --only frozen,slack,equiv``) on round 2's
final database:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.15961 ns, u_fitter.stage_valid[3]$_DFF_PN0_/Q to
              u_fitter.s3_sum[15]$_DFF_PN0_/D; 20 of 16582 endpoints miss, by 1.03 ns in all
   figures: period_ns=7.246 setup_slack_ns=-0.15961 hold_slack_ns=0.027519
   SIGNOFF FAIL ztf_engine_eco (not signed off): 2 passed; failed: slack

Equivalence passed (the second of the two passed checks); the flow's
-0.160 ns equals sign-off's. The revision's worst path starts at the
same fitter register as run 12's miss at 133 MHz. No GDS, views or
whole sign-off run of the revision were made in this run.

