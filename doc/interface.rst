.. ===========================================================================
.. interface.rst
.. Ports, registers and the rules seen at them
.. ===========================================================================

==========================
ztf_engine: Port Interface
==========================

1 Ports
=======

The engine has the ports below. Every output is driven by a register and
every input is captured by a register without logic in front of it, except
``rd_ready``, which enables the load of the ``rd_`` output registers
directly. Port timing is in the integration notes.

======================  =====  =====  ======  =====================================
Port                    Dir    Width  Clock   Function
======================  =====  =====  ======  =====================================
clk                     in     1              engine clock
rst_n                   in     1      async   engine reset, active low
seg_data                in     112    clk     eight segments per beat
seg_frame               in     1      clk     high with beat 0 of an event
trig_valid              out    1      clk     one pulse per accepted event
trig_bits               out    4      clk     trigger bits, zero when not valid
acc_valid               in     1      clk     Level-1 accept offered
acc_ready               out    1      clk     accept can be taken
rd_data                 out    32     clk     record word
rd_valid                out    1      clk     word valid
rd_last                 out    1      clk     last word of a record
rd_ready                in     1      clk     sink takes the word
pclk                    in     1              APB clock
presetn                 in     1      async   APB interface reset, active low
apb_paddr               in     12     pclk    byte address
apb_psel                in     1      pclk    select
apb_penable             in     1      pclk    access phase
apb_pwrite              in     1      pclk    write
apb_pwdata              in     32     pclk    write data
apb_prdata              out    32     pclk    read data
apb_pready              out    1      pclk    access ends
apb_pslverr             out    1      pclk    access failed
scan_en                 in     1      static  scan shift enable
test_mode               in     1      static  reset bypass for test
scan_in                 in     8      clk     scan chain inputs (chain 7 on pclk)
scan_out                out    8      clk     scan chain outputs (chain 7 on pclk)
======================  =====  =====  ======  =====================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0. In scan
shift mode both are 1, the two reset synchronizers are bypassed, and the
eight chains shift on their clocks. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``pclk``.

2 Streams
=========

2.1 Segment bus
---------------

The segment bus has no flow control. Framing, beat order and the event
format are given in the specification, section 2. While the engine is in
reset every beat is ignored and no frame is counted.

2.2 Accept and record stream
----------------------------

``acc_valid``/``acc_ready`` and ``rd_valid``/``rd_ready`` follow the usual
valid/ready rule, in which a transfer happens in a cycle where both are
high. ``acc_valid`` may be held high while ``acc_ready`` is low, and may be
dropped without a transfer. ``rd_ready`` may change in any cycle. The
accept queue, the windows and the record format are given in the
specification, section 7.

Note that a fifth accept offered while four are pending is not taken:
``acc_ready`` is low, and the accept is taken in the first cycle in which
``acc_ready`` is high again and ``acc_valid`` is still high.

3 Registers
===========

3.1 Access
----------

The registers are reached over APB (AMBA 3, with ``PREADY`` and
``PSLVERR``). ``apb_paddr[1:0]`` is ignored. Every access that reaches the
engine takes wait states, because it crosses to the ``clk`` domain and back.
One that meets the engine in reset can end without a wait state (section
4.1). The interface serves one access at a time, in order. It takes the
address, direction and write data at the rising edge of ``pclk`` at which
it starts the access, the first with ``apb_psel`` high once it is free
(section 4.2), and ignores later changes on them within the same access.

An access ends with ``apb_pslverr`` high, no effect and read data 0 when the
address is not in the map below, or when the engine is in reset (section 4).
Writes to read-only registers are ignored and end without error.

3.2 Map
-------

The registers are listed below. Reset values apply after an engine reset.

=======  ============  ====  ===========  ====================================
Offset   Name          Type  Reset        Fields
=======  ============  ====  ===========  ====================================
0x000    ID            RO    0x5A5401nn   [7:0] ``LANES``, [15:8] version 0x01,
                                          [31:16] 0x5A54
0x004    STATUS        RO    0x00000000   [7:0] next event number,
                                          [10:8] pending accepts (0 to 4),
                                          each field up to three cycles
                                          behind the pins
0x008    FRAME_ERRORS  RW    0x00000000   [15:0] framing errors since the
                                          last clear, saturating at 0xFFFF,
                                          up to three cycles behind the
                                          pins; any write clears it in one
                                          cycle of the access
0x00C    OFFSET        RW    0x00000007   [7:0] capture offset, clamped to
                                          7 to ``OFFSET_MAX``
0x010    Z0_WINDOW     RW    0x0064039C   [9:0] ``z0_lo`` (-100),
                                          [25:16] ``z0_hi`` (100), signed
0x014    CURV_CUTS     RW    0x00003010   [6:0] ``curv_tight`` (16),
                                          [14:8] ``curv_loose`` (48)
0x018    MIN_HITS      RW    0x00000005   [3:0] least number of hits
0x400    COEF          RW    none         coefficient memory, 256 words
 to
0x7FC
=======  ============  ====  ===========  ====================================

Unused bits read as 0 and ignore writes.

The coefficient memory holds 64 entries of two 64-bit words (specification,
section 4.2). Entry ``e`` word ``w`` is at offset ``0x400 + 16 e + 4 w``:

=====  =======================
w      Contents
=====  =======================
0      ``CF0[e]`` bits [31:0]
1      ``CF0[e]`` bits [63:32]
2      ``CF1[e]`` bits [31:0]
3      ``CF1[e]`` bits [63:32]
=====  =======================

A coefficient write changes only its own 32 bits. Every bit of a
coefficient word reads back as written. A coefficient access
waits for a cycle in which the fitter does not read, and every fit uses
either the old or the new value of each word written during it.

``STATUS[7:0]`` is the number that the next accepted event will get.

4 Resets
========

4.1 Engine reset
----------------

``rst_n`` is taken at both edges through a two-stage synchronizer on
``clk``, so the engine enters and leaves reset at a ``clk`` edge. Let ``E0``
be the first rising edge of ``clk`` at which ``rst_n`` is sampled low, and
``E1`` the first at which it is sampled high again. The engine is in reset
from edge ``E0 + 1`` until edge ``E1 + 1``: its registers are cleared just
after ``E0 + 1``, and inputs sampled at that edge are lost with the rest of
the engine's state. A frame sampled at edge ``E1 + 2`` or later is taken,
and ``acc_ready`` is first sampled high at edge ``E1 + 3``. ``clk`` must
run while ``rst_n`` is low, and ``rst_n`` must stay low for at least 60 ns
(three ``pclk`` periods), so that the APB interface sees the reset.

An engine reset clears every event in flight, the accept queue, the stream,
the event count, the frame error count and the register file, which
returns to its reset values. It does not change the coefficient memory.
While the engine is in reset ``trig_valid``, ``acc_ready`` and ``rd_valid``
are low and no trigger is sent. Events whose frames came before the reset
produce no output after it. A coefficient write that the engine started
before it entered reset is either made in full or not at all, and no other
word is written.

The APB interface learns of an engine reset through a two-stage
synchronizer on ``pclk``. An access that is in progress when the engine
enters reset ends with ``apb_pslverr`` high, and a coefficient write in it
may or may not have been made, unless the engine had already answered it,
in which case it ends normally with its own read data. No other register or
coefficient word changes. An access that starts while the engine is in
reset ends with ``apb_pslverr`` high and no effect. One that starts within
4 ``pclk`` cycles after the engine leaves reset may end either that way or
normally, and an access that starts later is served. A
request from before a reset is never performed after it.

4.2 APB reset
-------------

``presetn`` is taken at both edges through a two-stage synchronizer on
``pclk``. Let ``P0`` be the first rising edge of ``pclk`` at which
``presetn`` is sampled low, and ``P1`` the first at which it is sampled high
again. The APB interface is in reset from edge ``P0 + 1`` until edge
``P1 + 1``, and ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low
during that time. ``pclk`` must run while ``presetn`` is low. The reset
clears only the APB interface, and the engine, its registers and its
traffic are not affected. The held address, write data and direction of the
last request are not changed by it.

An access in progress at an APB reset is abandoned, and a write in it may
or may not take effect. After the reset the interface starts no access
before edge ``P1 + 17``, so that the ``clk`` side can finish the abandoned
request. An access whose ``apb_psel`` is high before then waits, with
``apb_pready`` low, and is then served, except that one that meets the
engine in reset ends at once with ``apb_pslverr`` high and no effect
(section 4.1).

5 Conflicts
===========

The engine contains several points where two requests can meet on one
address or resource. The outcome of each is given below.

===================================  ==================================================
Meeting                              Outcome
===================================  ==================================================
store write and pass read            never the same address: the pass of an event and
                                     the writes of the next two use different slots
fit-buffer write and capture read    the write has the cycle and the copy waits one
                                     cycle (two at seven or eight lanes), so a copied
                                     event is always a whole record
hit-mask write and capture read      the same, for the hit-mask buffer
capture copy and stream read         the copy has priority on a capture macro, and the
                                     stream waits
APB coefficient access and fit read  the fit read has priority, and the access waits
                                     for the next free cycle (at most 2 cycles)
accept while four are pending        not taken, ``acc_ready`` is low
accept in the cycle of a trigger     the event of that trigger counts as complete
APB access during engine reset       ``PSLVERR`` and no effect (section 4.1)
two accesses from APB                served one at a time in order
===================================  ==================================================
