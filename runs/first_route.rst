.. ===========================================================================
.. first_route.rst
.. First clock tree, route and GDS of the engine
.. ===========================================================================

=====================================
Run Record: First Route (Run 6)
=====================================

1 Run
=====

The placed database of run 4 (placement record) was taken through the
clock tree, global route, detailed route, fill, antenna repair and GDS with
``flow/scripts/cts.tcl``, ``global_route.tcl``, ``detail_route.tcl`` and
``finish.tcl`` at eight threads, each script run by hand with the settings
of ``flow/backend.mk``. Parasitics of the routed database were extracted
with OpenRCX, with one RC corner for both the slow and the fast reports.
The layout picture of this run is ``runs/layout_routed_run6.png``.

2 Results
=========

The figures of each stage are given below. Setup is at the slow corner and
hold at the fast corner, in ns.

======================  ======================  ================  ===============  ==================================
Stage                   Parasitics              Setup WNS / TNS   Hold WNS / TNS   Other
======================  ======================  ================  ===============  ==================================
placed (run 4)          placement, ideal clock  -0.143 / -2.41    \-
clock tree and repair   placement               -0.027 / -0.03    +0.016 / 0       1,526 hold buffers
global route            global route            -2.480 / -241.5   -0.514 / -58.0   overflow 0, 462 antenna diodes
routed                  extracted               -3.247 / -172.7   -0.242 / -23.7   router violations 0, 3 antenna nets
routed, 7.246 ns        extracted               -3.520 / -252.0   -0.242 / -23.7
======================  ======================  ================  ===============  ==================================

The clock figures from ``scripts/clock_report.tcl`` at the slow corner are
given below, against the limits of 3.0 ns insertion, 0.6 ns skew and
SRAMs at most 0.3 ns early.

=========================  =========  ======  ============
Tree                       Insertion  Skew    SRAMs early
=========================  =========  ======  ============
stock tree, scratch copy   3.278      0.881   0.013
trunk, placement estimate  3.680      0.637   0.226
trunk, extracted           3.463      1.065   0.331
=========================  =========  ======  ============

Detailed route took 72 minutes, 33 to reach zero violations and the rest
for three antenna rounds (41, 5, 4 and then 3 nets). The routed design has
4.03 m of signal wire and 384,230 vias.

3 Cause and Fix
===============

Global route first overflowed on Metal2 and Metal4 in rows at the same
height modulo the strap pitch (``GRT-0096 ... Metal2 ... 0 / 11 / 18984``).
The grid joined every core Metal5 strap to the Metal1 rail beneath it with
one via stack 1,600 um long, and those stacks walled off vertical routing.
The global-route stage replaced them with short stacks for this run, and
the grid stage now places the straps between rails (commit fa3d68f), so
the workaround is no longer needed.

One tie cell drove 2,154 SRAM test pins with a 49.96 ns slew
(``u_store.u_ss0.u_macro/A_BM[0] 0.38 49.96 -49.58``). Tie fanout was repaired
before ABC's buffers were removed, and their removal joined the ties' nets
again. The repair now follows the removal.

The clock trunk runs from a root ``sg13g2_buf_16`` at the pin through a
repeater, a centre hub and four quadrant hubs to 12 taps, with the tree
builder below the taps and the 139 gated nets. Because the tree builder
does not balance gated branches, the stage adds delay-cell chains at the
root of each branch (170 branches, 554 cells). They were balanced on
placement parasitics, and with extracted wires the skew grew from 0.64 to
1.07 ns. The plan's non-default rule on the trunk was dropped, because the
router disabled it on congested tap nets and then stopped with
``GRT-0183`` (heap underflow).

The setup loss from 0 ns after the tree to -3.25 ns after extraction comes
from long nets between macros of one column, which detour through the
40 um halos that the placement estimate does not see. The worst path is an
``sg13g2_o21ai_1`` driving 0.27 pF with a 4.0 ns slew into the address hold
cells of FL0 to FL3. Timing repair on global-route parasitics was not kept,
because ``repair_design`` legalized the whole block after every buffer.

4 Sign-off Timing
=================

The sign-off command's timing group was run on this database with a
configuration that pointed its files at the run's outputs
(``signoff run --only timing``, four threads, 7 minutes). Its own
extraction gives a worse setup slack than OpenRCX did. Parasitics,
corners, the SDC, constraint coverage and the exceptions passed. The
failing items are excerpted below.

.. code-block:: text

   FAIL  slack        31 of 39 items passed
     recovery/func/slow_1p08V_125C: -1.2545 ns, u_clk_reset.u_sync.q to
       u_readout.low_captured[112]/RESET_B; 157 of 7031 endpoints miss
     setup/func/slow_1p08V_125C: -3.8706 ns, u_fitter.stage_valid[3] to
       u_fitter.s3_sum[12]; 277 of 16472 endpoints miss
     hold/func/fast_1p32V_m40C: -0.20025 ns, u_fitter.s3_error[1] to
       u_fitter.s5_error[1]/SCD; 314 of 16412 endpoints miss
   FAIL  clocks       14 of 16 items passed
     slew/func/typ_1p20V_25C: 372.65 ps (at most 150); 145 of 7677 pins over
   FAIL  electrical   6 of 19 items passed
     slew/func/slow_1p08V_125C: 280 pins over; worst 4.538 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 136 pins over; worst
       u_readout.fit_address[7]/Q 635.2 fF (at most 300)
   figures: setup_slack_ns=-3.8706 hold_slack_ns=-0.20025 timed_endpoints=46201

The recovery misses are the engine reset's release, which reaches 7,000
registers over the whole die through one buffer tree and needs its own
balanced tree or a pipelined release per region. The setup misses are the
long macro-column nets and the fitter's enable fan-out.

5 Whole Sign-off Run
====================

The whole sign-off was then started on the same database (eight threads).
The synthesized netlist of run 4 had been removed from the build folder by
then, so size, equivalence and the gate-level runs on it ended in errors.
The verdicts seen before this record was written are given below.

==============  =======  =====================================================
Check           Verdict  Figure or cause
==============  =======  =====================================================
lock, design    pass
bench           pass     10 runs
coverage        pass
mutants         pass     26 of 30, control draw passed
placement       pass
grid, macros    pass
routing         pass     no router marker, open or short
parasitics      pass
corners, sdc    pass
constrained     pass
exceptions      pass
slack           fail     setup -3.87 ns, hold -0.20 ns, recovery -1.25 ns
clocks          fail     clock pin slew 372.65 ps at the typical corner
electrical      fail     280 slew and 136 capacitance misses at the slow corner
antenna         fail     3 nets, ratios up to 248 against 200
structure       fail     apb_paddr[1:0] and apb_penable unread, not yet
                         listed; two drivers on every scan_out net
crossings       fail     84 crossings without an entry
gatesim         fail     every run on the final netlist, bit 2 of APB write
                         data lost
power, ir       error    the workload fails on the final netlist
size, equiv     error    synthesized netlist missing
rtl             fail     19 of 7,820 registers differ (lane 3 pass registers)
lvs             pass     14 of 14 items
==============  =======  =====================================================

Every gate-level failure shows bit 2 of an APB write lost (OFFSET 0x0c
read as 0x08, a coefficient word 0x9001ff7f as 0x9001ff7b). The likely
cause is the scan stitching of this database, which left the tie buffer of
each ``scan_out`` port on the port's net while the chain's last flop also
drives it, and the ``pclk`` chain ends on a bit of ``u_apb.request_wdata``.
The stitching was fixed in commit 182cdcd, after this database was placed.
The cause is not confirmed until a database stitched with the fix passes
the gate-level runs. The crossing entries and
the unread inputs were listed in the sign-off configuration after this
run. DRC had not finished when this record was written.

6 Open
======

Setup, hold, clock insertion and skew, 3 antenna nets (ratios 204 to 248
against 200), and 223 slew, 94 capacitance and 63 fanout violations are
open. The next round balances the branches on global-route parasitics,
shortens the gated trees, limits wire length in placement repair, and
repairs timing at global route with the moves that proved fast (100 s for
-2.48 to -1.50 ns on a scratch copy). The KLayout DRC and LVS decks, the
stricter antenna deck, IR drop and the whole sign-off were not run on this
database.
