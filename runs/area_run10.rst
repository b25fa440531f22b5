.. ===========================================================================
.. area_run10.rst
.. Run 10: standard-cell area from the scan netlist to routing
.. ===========================================================================

=======================================
Run Record: Cell Area by Cause (Run 10)
=======================================

1 Cause
=======

The core was sized for 826,049 um2 of scan-sized cells at 53% utilization,
and the own target check reads 58.5% on the final database of run 10,
outside the band of 53 +- 3%. The standard-cell area grew by 206,497 um2
(25.0%) between the scan netlist and the final database.

About half of the growth is the clock tree (108,689 um2), and most of that
is its 1,940 tree buffers, every one an ``sg13g2_buf_16`` (87,998 um2, 42.6%
of the growth). With the 98 trunk, tap and split buffers, the tree holds
2,038 cells of that size (92,443 um2). The tree builder was given three
sizes and chose the largest for the root, the sinks and its
characterization, as its log shows:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The reset tree follows with 40,790 um2 (19.8%) and the placement repair's
buffers with 34,791 um2 (16.8%), 3,033 of them ``sg13g2_buf_1`` on the
kit's fanout limit of 8. Hold buffers (10,337 um2), the branch balance
chains (9,827 um2), antenna diodes and the setup repair make up the rest.
Resizing of logic cells and flip-flops adds only 1,544 um2 over all
stages.

2 Method
========

``scripts/area_breakdown.tcl`` sorts every standard cell of a database into
a class by the names that the flow scripts and OpenROAD give new cells, and
by master. With ``PREVIOUS`` set it also compares two stages by instance
name: a cell found in both with another master counts as resized. With
``SPEF`` set it reports the setup and recovery slack of the buffers that
repair and the reset tree added. The classes are listed in the following
table.

================================  ===============================================
Class                             Cells
================================  ===============================================
logic from synthesis              every other cell of the netlist
scan flip-flops                   ``sg13g2_sdf*``
clock gates                       ``sg13g2_slgcp_1`` of the netlist
wrapper hold cells                ``sg13g2_dlygate*`` named ``*u_hold*``
tie cells                         ``sg13g2_tielo``, ``sg13g2_tiehi``
antenna diodes                    ``sg13g2_antennanp``, ``ANTENNA_*``
clock trunk, taps, splits         ``clk_root``, ``clk_trunk_*``, ``clk_hub_*``,
                                  ``clk_tap_*``, ``clk_split_*``
clock tree buffers                ``clkbuf_*`` (tree builder)
clock dummy loads                 ``clkload*`` (tree builder)
clock balance chains              ``clk_delay_*``
clock gate clones                 ``sg13g2_slgcp_1`` named ``*_clone<n>``
reset tree                        ``reset_tree_*``
repair_design buffers             ``fanout*``, ``wire*``, ``max_cap*``,
                                  ``load_slew*``, ``max_length*``
repair_timing buffers             ``rebuffer*``, ``split*``
hold buffers                      ``hold<n>``
repair stage strong buffers       ``eco_detour_*``
fill                              ``sg13g2_fill_*``, decap
================================  ===============================================

Utilization is counted as sign-off counts it: cells with a signal pin, tap
cells and macros, over the core area. Fill has no signal pin and is left
out, and the kit has no tap cells. The script gives 826,049 um2 and 53.0%
on the scan database, the figures of the floorplan report, and 58.5% on the
final database, the figure of the target check.

The databases read are those of run 10, the flow of commit f59ba0d (trial G
of the run 9 record, with the stream's pins that this commit moved):
``scan``, ``grid``, ``placed``, ``cts_tree``, ``cts``, ``grt``, ``routed``,
``eco`` and ``6_final``. Each stage was run against the one before it, and
the final database once more with its extraction, on one thread:

.. code-block:: text

   DATABASE=placed.odb PREVIOUS=grid.odb openroad -no_init -exit scripts/area_breakdown.tcl
   DATABASE=6_final.odb SPEF=6_final.spef openroad -no_init -exit scripts/area_breakdown.tcl

3 Area by Stage
===============

The area of each class at each stage is given in the following table, in
um2. The grid stage equals the scan stage and the final stage equals the
repair stage (``eco``) to the cell, so neither has a column.

===========================  =========  =========  =========  =========  =========  =========  =========
Class                        scan       placed     cts_tree   cts        grt        routed     eco
===========================  =========  =========  =========  =========  =========  =========  =========
logic from synthesis         291,699    292,345    292,345    292,498    292,926    292,926    292,935
scan flip-flops              487,838    488,046    488,046    488,068    488,088    488,088    488,088
clock gates                  4,287      4,287      4,287      4,287      4,287      4,287      4,287
wrapper hold cells           16,264     16,264     16,264     16,264     16,264     16,264     16,264
tie cells                    25,960     25,902     25,902     25,902     25,902     25,902     25,902
antenna diodes               0          0          0          0          2,754      3,250      4,311
clock trunk, taps, splits    0          0          4,445      4,445      4,445      4,445      4,445
clock tree buffers           0          0          87,998     87,998     87,998     87,998     87,998
clock dummy loads            0          0          3,674      3,674      3,674      3,674      3,674
clock balance chains         0          0          9,827      9,827      9,827      9,827      9,827
clock gate clones            0          0          2,745      2,745      2,745      2,745      2,745
reset tree                   0          40,790     40,790     40,790     40,790     40,790     40,790
repair_design buffers        0          31,874     31,874     32,913     33,697     33,697     34,791
repair_timing buffers        0          2,604      2,604      3,072      4,712      4,712      4,712
hold buffers                 0          0          0          8,067      8,067      8,067      10,337
repair stage strong buffers  0          0          0          0          0          0          1,439
Cells counted                826,049    902,112    1,010,802  1,020,551  1,026,177  1,026,673  1,032,546
Utilization                  53.0%      55.1%      57.9%      58.2%      58.4%      58.4%      58.5%
===========================  =========  =========  =========  =========  =========  =========  =========

4 Change by Stage
=================

The change of each class from the stage before is given in the following
table, in um2, with its share of the whole growth. Only classes that
change are listed.

===========================  ========  ========  ========  ========  ========  ========  =========  ======
Class                        placed    cts_tree  cts       grt       routed    eco       Total      Share
===========================  ========  ========  ========  ========  ========  ========  =========  ======
logic from synthesis         +646      0         +153      +428      0         +9        +1,236     0.6%
scan flip-flops              +208      0         +22       +20       0         0         +250       0.1%
tie cells                    -58       0         0         0         0         0         -58        0.0%
antenna diodes               0         0         0         +2,754    +496      +1,061    +4,311     2.1%
clock trunk, taps, splits    0         +4,445    0         0         0         0         +4,445     2.2%
clock tree buffers           0         +87,998   0         0         0         0         +87,998    42.6%
clock dummy loads            0         +3,674    0         0         0         0         +3,674     1.8%
clock balance chains         0         +9,827    0         0         0         0         +9,827     4.8%
clock gate clones            0         +2,745    0         0         0         0         +2,745     1.3%
reset tree                   +40,790   0         0         0         0         0         +40,790    19.8%
repair_design buffers        +31,874   0         +1,039    +784      0         +1,094    +34,791    16.8%
repair_timing buffers        +2,604    0         +468      +1,640    0         0         +4,712     2.3%
hold buffers                 0         0         +8,067    0         0         +2,270    +10,337    5.0%
repair stage strong buffers  0         0         0         0         0         +1,439    +1,439     0.7%
Total                        +76,063   +108,690  +9,749    +5,626    +496      +5,873    +206,497   100%
===========================  ========  ========  ========  ========  ========  ========  =========  ======

The changes of logic and scan flip-flops are resizes: 159 logic cells and
115 flip-flops at placement (``sg13g2_sdfrbpq_1`` to ``_2``), 41 and 12
after the tree and 106 and 11 at global route. Placement also removed the
eight ties on ``scan_out`` and their eight buffers when the chains were
stitched (58 um2 each).
The tree stage's ``repair_tie_fanout`` replaces all 3,569 ties under new
names at no change of area. The tree stage adds 494 hold buffers and the
repair stage 139.

5 Clock and Reset Trees
=======================

The buffers of both trees on the final database are given in the
following table. A leaf drives only sinks and an inner buffer only
buffers. The fanout is the mean number of loads.

===========================  ======  =============  ======  =========  ======
Tree                         Kind    Master         Cells   Area um2   Fanout
===========================  ======  =============  ======  =========  ======
clock trunk, taps, splits    inner   sg13g2_buf_16  98      4,445      5.3
clock tree buffers           leaf    sg13g2_buf_16  1,470   66,679     5.6
clock tree buffers           inner   sg13g2_buf_16  438     19,868     3.3
clock tree buffers           mixed   sg13g2_buf_16  32      1,452      4.3
reset tree                   leaf    sg13g2_buf_8   1,287   30,357     5.5
reset tree                   inner   sg13g2_buf_16  230     10,433     6.6
===========================  ======  =============  ======  =========  ======

Of the 438 inner tree buffers, 246 drive only one or two buffers, the
levels that balancing adds. The 677 balance chain cells are 500 chain
drivers (``sg13g2_buf_4``) and 177 delay cells, and 535 dummy loads
(mostly ``sg13g2_inv_1``) come from the tree builder. The reset tree's
halving leaves 830 of its 1,287 leaves with four or five loads, against the
eight allowed.

6 Recoverable Area
==================

Area that no timing or electrical limit needs is estimated in the
following table. The saving is against the final database, in um2. No
change was made to the flow.

==============================  ======  ========  ============================================
Item                            Cells   Saving    Mechanism
==============================  ======  ========  ============================================
clock tree leaves               1,455   44,807    size each leaf to the smallest buffer that
                                                  keeps its sinks under 140 ps, before branch
                                                  balance (``-sink_clustering_buffer`` or a
                                                  resize pass after the tree builder)
SRAM tie cells                  2,443   17,730    one tie for up to 8 pins of one macro and
                                                  polarity, instead of one per pin
reset tree, one size smaller    1,512   16,587    ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8``
                                                  above (``reset_tree.tcl`` settings), or
                                                  ``repair_timing -recover_power``
clock dummy loads               535     3,674     ``clock_tree_synthesis -dont_use_dummy_load``
repair buffers with slack,      422     3,398     ``repair_timing -recover_power``
one size smaller
Sum                                     86,196
==============================  ======  ========  ============================================

The leaf estimate was tried on the final database in memory, at the
typical corner with the flow's extraction, where the clock slew limit of
150 ps is judged. As built, 56 clock pins are over 150 ps (worst 332 ps),
the same count as sign-off gives for run 10. With every leaf at
``sg13g2_buf_8`` the count rose to 69 (375 ps), and at ``sg13g2_buf_4`` to
130 (489 ps), so a uniform size does not serve. Sized leaf by leaf, 1,447
leaves took ``sg13g2_buf_4``, 8 took ``sg13g2_buf_8`` and 15 stayed at
``sg13g2_buf_16``, with the same 56 pins over 150 ps.

The reset tree's slack is large: 1,512 of its 1,517 buffers have at least
1 ns of setup or recovery slack at the slow corner, and the worst recovery
path has +4.26 ns. The five others lie on the root path at +0.76 ns. Of the
repair buffers, 3,086 of 3,711 placement repair buffers and 60 of 410 setup
repair buffers have at least 1 ns of slack, but 3,033 of the former are
already ``sg13g2_buf_1`` and serve the fanout limit, so only the larger
ones can shrink.

With the sum recovered the cells take 946,350 um2 and utilization is
56.2%, still above the band. Taking the 470 other tree buffers down to
``sg13g2_buf_8`` would save another 10,233 um2 (56.0%). The band needs at
most 937,409 um2 of cells, a recovery of 95,137 um2. Hold buffers, balance
chains, antenna diodes, strong buffers and the trunk serve the hold, skew,
antenna, slew and capacitance limits and are not counted as recoverable.

7 Not Checked
=============

- The leaf sizing was judged on clock pin slew at the typical corner only.
  Skew, insertion delay, hold at the fast corner and the branch balance
  that the new leaf delays would change were not run.
- The reset tree, tie and repair buffer savings are bounds: slew,
  capacitance, removal and hold were not checked with the smaller cells.
- The inner tree buffers and the level balancing that adds them were not
  tried.
- Run 10 is the flow of commit f59ba0d. Later changes of the tree stage
  (far gated groups get their own clones) and of the repair stage are not
  in these databases.
