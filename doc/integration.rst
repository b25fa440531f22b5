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
It is delivered flat, with its 15 SRAM macros inside, and measures
2401.44 x 1617.84 um. Signals use Metal1 to Metal5. The block's supply grid
ends on TopMetal1, where its supply pins lie, and TopMetal2 is left to the
chip.

The block ships in two revisions with the same outline, pins, macros, power
grid and clock tree. The 133 MHz revision runs ``clk`` at 7.519 ns. The
138 MHz revision is the same database after timing ECO rounds, and runs
``clk`` at 7.246 ns. Both are delivered with the views of section 2.
In release 1.2 both revisions pass the block's sign-off and its own
targets, routed utilization among them (55.7% and 55.8%). Their
databases and views were built whole from an empty build folder in run
21 (commit e7a4e66, ``runs/route_run21.rst``). Run 20 (commit ba34de3,
``runs/route_run20.rst``) first took the clock network from 24.76 to
13.21 mW at 133 MHz on the workload with smaller clock and reset
buffers, shared tie cells and shorter balance chains. Run 21 changed
only the supply connections of the placed database, and both
revisions' final DEF and netlist, every stage report and the views'
read-back report came out byte for byte as in run 20, so the figures
below that name run 20 hold for run 21's databases and views as well.
Release 1.1 (commit c8f0c4f, run 19) and release 1.0 (commit f6b421e,
runs 15 and 16) had the same outline, pins, macros, grid and timing
budgets. Figures below name the run that gave them; run 20's are
those of commit ba34de3.

2 Hand-off Views
================

2.1 Files
---------

``make views`` builds the views of both revisions from their final
databases, and ``make views-base`` or ``make views-eco`` builds one of
them. The files are written to ``views/`` in the revision's build folder
(``BUILD`` for 133 MHz, ``ECO_BUILD`` for 138 MHz) and are not kept in the
repository. Each revision has the files below.

=========================  ====================================================
File                       Content
=========================  ====================================================
ztf_engine.gds             layout, the flow's final GDS (a link to it)
ztf_engine.lef             abstract: outline, pins, obstructions
ztf_engine_pins.csv        every pin with its side, layer, position and order
ztf_engine.v               gate-level netlist of the final database
ztf_engine_slow.lib        timing model, 1.08 V, 125 C
ztf_engine_typ.lib         timing model, 1.20 V, 25 C
ztf_engine_fast.lib        timing model, 1.32 V, -40 C (SRAMs -55 C)
ztf_engine_slow.spef       extraction, capacitance x 1.12
ztf_engine_typ.spef        extraction, capacitance x 1.00
ztf_engine_fast.spef       extraction, capacitance x 0.88
ztf_engine_func.sdc        functional mode constraints
ztf_engine_shift.sdc       scan shift mode constraints
=========================  ====================================================

The three SPEF files hold one nominal extraction, and differ only in their
``*C_UNIT`` line. This is the scaling that the block's own sign-off applies
to its corners.

The obstructions of the abstract cover Metal1 to Metal5 over the whole
outline, less each signal pin with half a routing pitch round it, so a pin
can be reached only on its own layer from outside the edge. OpenROAD's own
abstract covers the pins as well, and the views step writes the
obstructions again so that no reader of the LEF takes a pin as blocked.

2.2 Which View Where
--------------------

The views are used as given in the following table.

==================================  =============================================
Task at the chip                    Views
==================================  =============================================
Floorplan, placement, routing       ztf_engine.lef with the kit's technology LEF,
                                    ztf_engine_pins.csv
Timing with the block as one cell   ztf_engine_slow.lib for setup,
                                    ztf_engine_fast.lib for hold, functional mode
Flat timing of the chip             ztf_engine.v, ztf_engine_CORNER.spef for each
                                    instance (``read_spef -path``)
Block timing on its own             ztf_engine.v, ztf_engine_CORNER.spef,
                                    ztf_engine_func.sdc or ztf_engine_shift.sdc
Scan shift timing at the chip       ztf_engine.v, SPEF and ztf_engine_shift.sdc
GDS merge, DRC, LVS                 ztf_engine.gds, ztf_engine.v
==================================  =============================================

The timing models are written one corner to a session from the functional
SDC, without any driving cell on the block's inputs, so that the chip's own
drivers are counted once. They hold no port delay, external load or OCV
derate, since the chip applies its own. ``scan_en`` and ``test_mode`` are
at 0 in them, and they have no arcs for scan shift. The arcs from
``rst_n``, ``presetn`` and ``scan_in`` come from the block's maximum-delay
bounds on those ports, and the chip should time those ports as the
block's SDC does (a maximum delay of one ``clk`` period, no hold check).
Each model also carries the clock tree latency of ``clk`` and ``pclk``
(``min_clock_tree_path`` and ``max_clock_tree_path``), which the chip's
tree must allow for.

The mode SDC files refer the port budgets to a register nearest the mean
clock arrival (``-reference_pin``), and they apply only to the block's own
netlist.

2.3 Read-back
-------------

The views step reads every view back with the tool that uses it: the GDS in
KLayout, the abstract and the models in OpenROAD in a test top that
instantiates the block, the netlist with the kit's LEF and Liberty, each
SPEF onto the netlist, and each mode's SDC. A message while an SDC is read
fails the step, as does a driver with loads that the SPEF leaves without
parasitics. The test top is also routed, every block pin to a port on the
top's edge, and must route with no open net and no violation. Every
budgeted port is then timed through the model and on the netlist with its
SPEF under the same terms at each corner, and the worst slack of each port
and check is compared. The step fails when a difference exceeds 10 ps or a
port is timed on one side only.

The largest differences on run 20's final databases (commit ba34de3)
are given in the following table for the 133 MHz revision; the 138 MHz
revision reads the same within 0.2 ps (466 port checks at each corner,
none outside 0.010 ns in either revision; runs 15 and 19 read up to
1.4 ps, and the trial G database of run 9's record up to 7.4 ps). The
largest of all are on clock to output.

======  ==============  =============  =============  ===========
Corner  Input setup     Input hold     Output max     Output min
======  ==============  =============  =============  ===========
slow    -0.1 ps         -0.1 ps        +1.3 ps        -1.2 ps
typ     -0.1 ps         +0.1 ps        +1.4 ps        -1.3 ps
fast    -0.1 ps         -0.1 ps        +1.3 ps        -1.3 ps
======  ==============  =============  =============  ===========

A positive difference is slack that the model shows and the block does not.

3 Pins
======

3.1 Sides
---------

The segment bus enters on the west edge, by the link deserializers. The
trigger bits, the accept and the readout stream leave on the east edge, and
APB, resets and scan are on the south edge. The clock pin sits on the north
edge at its east end, beside the chip's clock pad and root driver.

Every signal pin is 0.20 um wide and 0.72 um deep (``clk`` 1.0 um), on
Metal2 on the north and south edges and on Metal3 on the east and west
edges. The sides are summarized in the following table (positions along
the edge, from the block's south-west corner).

=====  ======  =====  ========================================  ===================
Side   Layer   Pins   Ports                                     Position (um)
=====  ======  =====  ========================================  ===================
West   Metal3  113    seg_data, seg_frame                       y 761.9 to 856.0
East   Metal3  7      acc_valid, acc_ready, trig_valid,         y 786.2 to 791.3
                      trig_bits
East   Metal3  35     rd_data, rd_valid, rd_last, rd_ready      y 998.8 to 1027.3
South  Metal2  102    apb_*, pclk, presetn, rst_n, scan_en,     x 758.4 to 1244.2
                      test_mode, scan_in, scan_out
North  Metal2  1      clk                                       x 2376.5
=====  ======  =====  ========================================  ===================

The stream pins face the capture channel between the CP0 and CP1 macros,
and the accept and trigger pins face the east gap below the CF0 macro.

3.2 Pin Order File
------------------

``ztf_engine_pins.csv`` is written from the final database and lists every
pin shape, one a line, with the columns ``pin``, ``direction``, ``use``,
``side``, ``layer``, ``x_um``, ``y_um`` and ``order``. The position is the
centre of the pin shape. The order counts from 1 along each edge, west to
east on the north and south edges and south to north on the east and west
edges. The supply straps are listed with the side ``top`` and counted west
to east.

4 Clocks
========

The block has two clocks, which are asynchronous to each other. They are
given in the following table.

=====  ==========  ========  ======================================
Clock  func (ns)   shift     Source
=====  ==========  ========  ======================================
clk    7.519       40 ns     chip clock pad and root driver, north-east
pclk   20          40 ns     chip APB clock
=====  ==========  ========  ======================================

``pclk`` may stop between accesses while both resets are high. The ECO
revision runs ``clk`` at 7.246 ns with the same pins and outline.
The insertion delay from the ``clk`` pin to every register and macro clock
pin must be at most 3.0 ns, with a skew of at most 0.6 ns at the slow
corner, so that both engines of an ASIC can be balanced from one root.

The measured figures are given in the following table (slow corner, the
project's clock report, ``scripts/clock_report.tcl``, on each final
database with its slow-corner extraction). Run 9's tree missed both
limits because of one late gated branch in the capture channel. Trial
G, run 9's flow with the stream pins moved, meets the insertion limit
and misses the skew limit. Runs 11 to 15 were read with sign-off's
capacitance scale.

===========  =======  ==================  ==================  =================
Revision     Run      Insertion (ns)      Skew (ns)           Earliest SRAM pin
===========  =======  ==================  ==================  =================
133 MHz      9        3.741               1.770               0.320 ns early
133 MHz      trial G  2.869               0.695               0.277 ns early
133 MHz      11       2.784               0.649               0.337 ns early
133 MHz      11b      2.793               0.652               0.341 ns early
133 MHz      12       2.900               0.430               0.178 ns early
133 MHz      13       2.905               0.473               0.166 ns early
133 MHz      14       2.930               0.617               0.140 ns early
133 MHz      15       2.930               0.504               0.140 ns early
138 MHz      15       2.930               0.504               0.142 ns early
133 MHz      19       2.930               0.504               0.140 ns early
138 MHz      19       2.930               0.504               0.142 ns early
133 MHz      20       2.984               0.520               0.169 ns early
138 MHz      20       2.985               0.521               0.169 ns early
===========  =======  ==================  ==================  =================

Run 20's tree (commit ba34de3) has its clock buffers sized to their
loads, mostly ``sg13g2_buf_4``, where runs 15 and 19 had
``sg13g2_buf_16`` at every inner level. Its insertion delay is 0.054 ns
longer and 16 ps short of the limit, because every buffer on the path
of the latest registers was kept at the size that holds their arrival
at the tree stage's estimate, and the routed tree came out a little
later.

Run 14's tree left three registers of the west tap on branch buffers,
clocked 0.09 ns before every other sink, and missed the skew limit by
17 ps. Run 15 is run 14 with the clock skew stage
(``flow/scripts/early_sinks.tcl``), which gives each register clocked
more than 0.55 ns before the latest sink a buffer of its own on the
routed database: three buffers, and the earliest register moves from
2.313 to 2.426 ns (``runs/route_run15.rst``). The latest sinks are the
readout's ``low_captured`` registers behind their clock gate.

The ECO revision's rounds do not change the clock tree; ``make
signoff`` reads the clock report on the revision's own final database as
well, and it gives the 133 MHz figures within 2 ps (runs 15 and 20).
Both engines of a chip can therefore be balanced to the same tree. The
figures above are late arrivals with the 5% late derate of the
constraints; sign-off's mean register clock arrival at the slow corner
is 2.576 ns in both revisions of run 20 (2.489 ns in runs 15 and 19).

The ``pclk`` tree of run 20 reaches its 93 registers in 0.518 to
0.584 ns (run 15: 0.503 to 0.583 ns).

5 Port Timing
=============

Port budgets count from the mean clock arrival at the block's registers.
Every data port is specified with an ``sg13g2_buf_4`` driver and a 20 fF
load, and a minimum delay of 0 ns. The budgets are given in the following
table.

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

The slack left inside the block against these budgets is given in the
following table: setup at the slow corner, hold at the fast corner, worst
port of each group. The figures are those of run 20's final databases
(commit ba34de3, ``runs/route_run20.rst``), with the flow's own
extraction and sign-off's capacitance scale, as the read-back step of
``make views`` reports them (``views_work/check.txt``). The 138 MHz
column is timed at 7.246 ns; the hold figures of the 138 MHz revision
are within 3 ps of the 133 MHz ones. For outputs, setup is the maximum and hold the
minimum output check.

==============================  ===============  ===============  ===============
Ports                           Setup, 133 MHz   Setup, 138 MHz   Hold, 133 MHz
==============================  ===============  ===============  ===============
seg_data                        2.658            2.381            0.064
seg_frame                       2.833            2.563            0.301
acc_valid                       2.166            1.888            0.309
rd_ready                        0.100            0.093            0.215
trig_valid, trig_bits           2.082            1.814            0.336
acc_ready                       1.304            1.035            0.626
rd_data, rd_valid, rd_last      2.243            1.971            0.189
apb_* inputs                    6.856            6.856            0.127
apb_* outputs                   8.891            8.891            0.168
scan_in, shift mode             28.395           28.390           0.045
scan_out, shift mode            27.843           27.848           0.219
==============================  ===============  ===============  ===============

Every port meets its budget in both revisions. The least margins are
hold at ``scan_in[2]`` in shift mode (0.045 ns) and at ``seg_data[108]``
(0.064 ns), and setup at ``rd_ready``, the one input that reaches logic
before a register (0.100 and 0.093 ns). Run 15's least margins were
0.056 ns (hold, ``seg_data[109]``) and 0.135 and 0.101 ns (setup,
``rd_ready``). On
trial G, before the port buffers, ``rd_ready`` missed its budget by
0.149 ns and ``scan_in[1]`` missed hold in shift mode by 0.099 ns.
Since run 11b each switching port meets an ``sg13g2_buf_4`` at its pin
(``flow/scripts/port_buffers.tcl``).

6 Resets
========

``rst_n`` and ``presetn`` are asynchronous, active low, and taken at both
edges inside the block by two-stage synchronizers on their own clocks. They
can be asserted at any time and independently. The reset rules are given
in the Port Interface document, section 4, and are summarized here.

Let ``E0`` be the first rising ``clk`` edge at which ``rst_n`` is sampled
low, and ``E1`` the first at which it is sampled high again. The engine is
in reset from edge ``E0 + 1`` until edge ``E1 + 1``. ``clk`` must run while
``rst_n`` is low, and ``rst_n`` must stay low for at least 60 ns (three
``pclk`` periods), so that the APB interface sees the engine reset. A frame
is taken from edge ``E1 + 2``, and ``acc_ready`` is first sampled high at
edge ``E1 + 3``.
During the reset ``trig_valid``, ``acc_ready`` and ``rd_valid`` are low.

The APB interface is in reset from edge ``P0 + 1`` to edge ``P1 + 1`` of
``pclk``, defined in the same way for ``presetn``, and ``pclk`` must run
while ``presetn`` is low. After an APB reset the interface starts no access
before edge ``P1 + 17``. An access that starts earlier waits with
``apb_pready`` low, except that one that meets the engine in reset ends at
once with ``apb_pslverr`` high and no effect.

At power-up both resets are held low until both clocks run. They may then
be released in either order, since each reset acts on its own domain.

7 Power
=======

The block's supply pins are ``VDD`` and ``VSS`` on TopMetal1: 32 straps of
each, 4.0 um wide, running north and south over the full height of the
core at a pitch of 75.6 um, with ``VSS`` 8.0 um west of ``VDD``. The
straps are also the pins of the abstract, and every strap is listed in the
pin order file. The block's SRAMs take their supplies from the same grid.

The chip joins the block from its own TopMetal2 straps, which run east and
west across the block, with a TopVia2 array (2 x 5 cuts on a 10 um strap)
where a strap of one rail crosses a TopMetal1 strap of the same rail (a
macro grid with ``add_pdn_connect`` only). Sign-off feeds the block at
those crossings for chip straps 10.0 um wide, one of each rail every
151.2 um (``VDD`` at y = 52.92 + 151.2 k um and ``VSS`` at y = 128.52 +
151.2 k um from the block's origin), which gives 352 ``VDD`` and 320
``VSS`` feed points. The chip's grid over the block must be at least that
dense. For another strap pitch the points are written again by
``scripts/power_sources.tcl``.

On the workload the 133 MHz revision draws 30.7 mA per rail (36.8 mW at
the typical corner), at most 0.60 mA through one crossing and 5.65 mA
from one chip strap (run 20, commit ba34de3, ``make current``). The
138 MHz revision draws 38.9 mW. The static drop from the crossings is
1.14% on ``VSS`` and 0.07% on ``VDD`` at 133 MHz and 1.20% and 0.07% at
138 MHz (run 20 sign-off), so at least 1.80% of the 3% limit per rail is
left for the chip's pads, ring and straps. Run 10, before the area and
clock power recovery of run 20, drew 40.8 mA per rail (48.9 mW) with
1.17% on ``VSS`` (``runs/ir_sources.rst``). A finer chip grid
lowers the block's figure only slightly, because its drop is made in the
Metal1 rails above the mirrored store SRAMs.

8 Keep-outs and Halos
=====================

The chip must not route on Metal1 to Metal5 over the block, and the
abstract obstructs those layers over the whole outline. TopMetal1 over the
block holds only the block's supply straps. TopMetal2 over the block
belongs to the chip.

The block places no cell within 15.36 um of its east and west edges or
15.12 um of its north and south edges, which is the margin between its
outline and its core. The pins are reached on their own layer from outside
the edge, so the chip must leave Metal2 tracks free in front of the north
and south pins and Metal3 tracks in front of the east and west pins.

The abstract carries no antenna figures, so a net that crosses the block's
edge can break the antenna rule in the GDS while the chip's own antenna
check passes. The chip should put an antenna diode (``sg13g2_antennanp``)
beside each of the block's input pins and beside each gate that a block
output drives, before its global routing.

9 Scan and Test
===============

Every flip-flop is a scan flop, on one of eight chains: seven on ``clk``
(chains 0 to 6) and one on ``pclk`` (chain 7). Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The test controls are given in the
following table.

==========  ===========  ===========  ==========================================
Port        Functional   Scan shift   Effect
==========  ===========  ===========  ==========================================
scan_en     0            1            every scan flop takes its scan input
test_mode   0            1            both reset synchronizers are bypassed,
                                      so ``rst_n`` and ``presetn`` act directly
==========  ===========  ===========  ==========================================

Both controls are static within a mode. In shift mode both clocks run at
25 MHz, and ``scan_in`` and ``scan_out`` have 10 ns budgets on their own
clock. The chain lengths of a build are in the chain list that stitching
writes (``reports/scan_chains.txt``). In run 20 (commit ba34de3), as
in runs 15 and 19, they are 1,084 or 1,085 flip-flops on each of the
seven ``clk`` chains and 93 on the ``pclk`` chain.

While ``scan_en`` is 1 the SRAMs' memory enables are held low, so
shifting never writes them. The SRAMs have no test access from outside the
block, and their built-in test ports are tied off (section 10).

10 SRAM Tie-offs
================

The SRAM wrappers tie the macros' unused pins as given in the following
table. A delay cell (``sg13g2_dlygate4sd3_1``) sits in front of every
address, data and mask pin, because the macros' hold times are close to
1 ns at the slow corner.

==========================  ====================================  ========
Pins                        Macros                                Tied to
==========================  ====================================  ========
A_DLY, B_DLY                all (B_DLY on the two-port macros)    1
A_BIST_*, B_BIST_*          all                                   0
A_BM, B_BM                  all but the 64x64 coefficient macros  all 1
A_REN                       two-port 256x32 (port A writes only)  0
B_WEN, B_DIN                two-port 256x32 (port B reads only)   0
==========================  ====================================  ========

``A_DLY`` and ``B_DLY`` are tied high as the SRAM datasheet requires. The
SRAMs' timing models ignore them, and no sign-off check judges them.

11 Not Checked
==============

The views of both revisions were built and read back on run 20's final
databases by ``make signoff`` (commit ba34de3, ``runs/route_run20.rst``).
The following items were not checked:

- Access to the abstract's pins at the chip's own floorplan. The test top
  places the block alone, 120 um from every edge.
- Timing at the chip with the models, or flat timing of the chip.
- The SPEF files carry the flow's own extraction with sign-off's
  capacitance scale. They were not compared with the parasitics that
  sign-off itself extracts.
- The combined static IR drop of chip and block.
- Power, noise and signal-integrity data: the models hold timing only.
- Timing models of scan shift mode. The shift SDC is read back, but the
  models cover the functional mode alone.
- DRC and LVS of the GDS. The views step reads the flow's own GDS, which
  the block's sign-off checks.
- DRC between the block and chip cells placed against its outline.
