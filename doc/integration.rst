.. ===========================================================================
.. integration.rst
.. Notes for placing the engine in the trigger ASIC
.. ===========================================================================

================================
ztf_engine: Integration Notes
================================

1 Block
=======

The engine is a hard block for the trigger ASIC, which carries two of them.
It is delivered flat, with its 15 SRAM macros inside, as GDS, LEF, Liberty
(slow, typical and fast), a gate-level netlist, SPEF and the SDC of each
mode. Signals use Metal1 to Metal5. The block's supply grid ends on
TopMetal1, where its supply pins lie, and TopMetal2 is left to the chip.

2 Clocks
========

The block has two clocks, which are asynchronous to each other.

=====  ==========  ========  ======================================
Clock  func (ns)   shift     Source
=====  ==========  ========  ======================================
clk    7.519       40 ns     chip clock pad and root driver, north-east
pclk   20          40 ns     chip APB clock
=====  ==========  ========  ======================================

The ECO revision runs ``clk`` at 7.246 ns with the same pins and outline.
The insertion delay from the ``clk`` pin to every register and macro clock
pin is at most 3.0 ns with a skew of at most 0.6 ns at the slow corner, so
that both engines of an ASIC can be balanced from one root.

3 Port Timing
=============

Port budgets count from the mean clock arrival at the block's registers.
Every data port is specified with an ``sg13g2_buf_4`` driver and a 20 fF
load, and a minimum delay of 0 ns.

==============================  =====  ===============================
Ports                           Clock  Budget outside the block
==============================  =====  ===============================
seg_data, seg_frame             clk    input 2.9 ns
trig_valid, trig_bits           clk    output 3.3 ns
acc_valid, acc_ready            clk    3.6 ns each way
rd_data, rd_valid, rd_last,     clk    3.6 ns each way
rd_ready
apb_*                           pclk   10 ns each way
scan_in, scan_out               clk    10 ns each way, shift mode only
==============================  =====  ===============================

``rd_ready`` is the one input that reaches logic before a register. It
enables the load of the ``rd_`` output registers directly, which the
valid/ready rule requires.

4 Resets and Test
=================

``rst_n`` and ``presetn`` are asynchronous, active low, and taken at both
edges inside the block by two-stage synchronizers on their own clocks. They
can be asserted at any time and independently. Both clocks must run while
a reset is low, and ``rst_n`` must stay low for at least 60 ns. In scan shift mode ``test_mode`` and ``scan_en`` are 1, the
reset synchronizers are bypassed, and the eight chains (seven on ``clk``,
one on ``pclk``) are shifted from ``scan_in`` to ``scan_out``.

5 Pin Placement
===============

The segment bus enters on the west edge, by the link deserializers. The
trigger bits, the accept and the readout stream leave on the east edge, and
APB, resets and scan are on the south edge. The clock pin sits on the north
edge at its east end, beside the chip's clock pad. The pin order of each
edge is written with the hand-off views.
