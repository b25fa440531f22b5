.. ===========================================================================
.. verification.rst
.. Own checks beside the sign-off command
.. ===========================================================================

===================================
ztf_engine: Own Verification Checks
===================================

1 Checks
========

The ``signoff`` command judges function, logic, timing and layout. Four
short scripts of the project cover what it does not measure: the scan
chains are shifted at gate level, the RTL is simulated with four-state
values after each reset, the clock tree is measured over every sink, and the
outline, clock and ECO targets of the specification are read from the
reports. Every script exits 0 only when all of its items pass. A missing
input, a figure that cannot be read or a simulation that cannot be built
counts as a failure.

The scripts, their make targets and their run times on this machine are
listed below.

======================  ==============  ===========================  ========
Script                  Make target     Input                        Run time
======================  ==============  ===========================  ========
scripts/scan_shift.sh   scan-shift      placed database, chain list  2 min
scripts/xcheck.sh       xcheck          RTL                          20 s
scripts/reset_check.sh  resets          RTL                          70 s
clock_report.tcl        clock-report    database with a clock tree   35 s
check_targets.py        targets         sign-off and clock reports   1 s
======================  ==============  ===========================  ========

2 Scan Shift
============

2.1 Operation
-------------

``scripts/scan_shift.sh`` takes a netlist or a database (default
``build/ztf_engine/placed.odb``) and the chain list that stitching writes
(default ``reports/scan_chains.txt`` beside it). A database is first written
out as Verilog by OpenROAD. The netlist is simulated in Icarus Verilog with
the testbench ``tests/scan/ztf_scan_tb.sv``, which holds the engine in shift
mode as given in the table below.

==========================  ===============================================
Input                       Value
==========================  ===============================================
scan_en, test_mode          1
rst_n, presetn              1, so the bypassed resets hold nothing
clk, pclk                   40 ns, in phase
scan_in[i]                  own pseudo-random sequence of each chain
all other inputs            0
==========================  ===============================================

Every chain is shifted for its length plus 256 cycles of the longest chain.
``scan_in`` changes and ``scan_out`` is sampled at the falling edge. A chain
passes when every bit that was sent comes out on its own ``scan_out``
exactly as many cycles later as the chain list gives flops, with no bit
unknown. For a chain that misses, the testbench searches for the length at
which its own pattern does come out and prints it, or prints the first
bits that differ.

The chain list must name seven chains on ``clk`` and one on ``pclk``. Before
the simulation the script also reports every ``scan_out`` port with more
than one driver in the netlist, because such a port reads as unknown.

2.2 Cell models
---------------

Combinational cells and the SRAM macros use the kit's functional models.
The scan flip-flops (``sg13g2_sdfrbpq_*``, ``sg13g2_sdfrbp_*``) and the
clock gate ``sg13g2_slgcp_1`` are replaced by the models in
``tests/scan/ztf_scan_cells.v``, which have the kit's function and a 100 ps
clock-to-Q delay. With the kit's zero-delay models, a flop behind a clock
gate or a tree buffer sees its edge some delta cycles late and captures its
neighbour's new value. The SRAMs are idle in shift mode, because their
wrappers hold ``MEN`` low while ``scan_en`` is high.

2.3 Failure on a broken chain
-----------------------------

With ``--break`` the script swaps the nets on two ``SCD`` pins, a third and
two thirds of the way through the netlist, and simulates that copy. On a
netlist of the placed five-lane engine in which all eight chains had
passed, this joined a flop of chain 0 and one of chain 1. Both chains failed and the other six passed, as below, and
the script exited with 1.

.. code-block:: text

   SCAN chain 0: MISS, 250 of 256 bits differ after 1085 flops and no other length fits
   SCAN chain 1: MISS, 133 of 257 bits differ after 1084 flops and no other length fits
   SCAN chain 2: 1084 flops, 257 bits out in order
   SCAN FAIL: 2 of 8 chains

3 Four-State Reset Check
========================

3.1 Operation
-------------

``scripts/xcheck.sh`` simulates the RTL of ``design.json`` in Icarus
Verilog with the testbench ``tests/xcheck/ztf_xcheck_tb.sv``, the kit's cell
models and the kit's SRAM models, whose contents start unknown. The
testbench runs the sequence in the table below with ``clk`` at 7.519 ns and
``pclk`` at 20 ns.

====  ====================================================================
Step  Stimulus
====  ====================================================================
1     both resets low from time 0, ``presetn`` and then ``rst_n`` released
2     APB read of ``ID`` and all 256 coefficient words written
3     eight events at 24-cycle spacing, one accept, stream taken at random
4     ``rst_n`` low for 3 cycles during an APB read and four events
5     APB read in the first cycle after the engine reset ends
6     six events and an accept
7     ``presetn`` low for 2 cycles during an APB write and four events,
      then an APB read
8     an accept and 250 cycles for the triggers and the stream
====  ====================================================================

The control outputs are checked in every cycle of their clock from the
second rising edge at which the domain's reset is low, so that registers
with a synchronous reset have also been cleared. The ``clk`` outputs
(``trig_valid``, ``trig_bits``, ``acc_ready``, ``rd_valid``, ``rd_last``,
``scan_out``) are sampled at the falling edge of ``clk``, and
``apb_pready`` and ``apb_pslverr`` at the falling edge of ``pclk``. Any
unknown bit is a miss. The run also fails when no trigger and no stream word
are seen, because it would then not exercise the outputs.

3.2 Sources
-----------

The default ``--source rtl`` simulates the RTL files themselves. Icarus
Verilog 13 first refused two forms in the fitter and the decision unit (an
unpacked array ``localparam`` and a loop-variable index into a packed array
inside a packed struct). Both were rewritten in commit fa8fcab without a
change of function, and the run on the RTL passes with 7,781 ``clk`` and
2,925 ``pclk`` cycles checked, 18 triggers and 250 stream words.

``--source yosys`` simulates the Verilog that Yosys writes after ``proc``
instead. Its processes are then multiplexers, which pass an unknown select
on more pessimistically than an ``if`` does, so this form can report a miss
that the RTL itself would hide but not the reverse. It passes too.

3.3 Failure on a missing reset
------------------------------

``--with FILE`` puts a copy in place of the design file of that name. A
copy of ``ztf_decision.sv`` whose trigger-bit accumulators (the block at
line 107) had their asynchronous reset removed gave the lines below and
exit code 1.

.. code-block:: text

   XCHECK MISS 52249.0 ns: trig_bits = xxx1
   XCHECK FAIL: 1 unknown control outputs

4 Reset Hazard Check
====================

4.1 Operation
-------------

``scripts/reset_check.sh`` simulates the RTL of ``design.json`` in Icarus
Verilog with the testbench ``tests/resets/ztf_resets_tb.sv`` and the same
kit models as the four-state check. Unlike the sign-off testbench, it reads
a few signals inside the design, because the hazards below do not show at
the ports in a simulation without delays. ``clk`` runs at 7.519 ns and
``pclk`` at 20 ns with a phase of 3.217 ns. Every coefficient word is
preloaded first and read back after every case, and every APB access has a
watchdog of 250 ``pclk`` cycles.

The cases and their checks are listed below.

====  ==========================================  ==============================================
Case  Stimulus                                    Checks
====  ==========================================  ==============================================
1     ``rst_n`` falls 0.1 to 0.9 ns before each   ``engine_rst_n`` changes only at a rising
      of four ``clk`` edges around the edge at    ``clk`` edge, other coefficient words are
      which a coefficient write reaches the       unchanged, the written word holds its old or
      macro (20 runs)                             new value
2     ``presetn`` falls 0.4 to 22.6 ns after the  the held address, data and direction stay
      request of a coefficient write rises, at    unchanged from the rise of the request until
      four ``clk`` phases, with the bus moved to  the ``clk`` side copies them, the next access
      the next access at once (28 runs)           is served with its own outcome, no other word
                                                  changes
3     ``rst_n`` falls 0.1 to 0.6 ns before one    ``engine_in_reset`` in the APB interface
      of three ``pclk`` edges while an APB read   changes only at a rising ``pclk`` edge, the
      is open (9 runs)                            read ends once, with ``apb_pslverr`` high
====  ==========================================  ==============================================

A monitor also flags ``apb_pready`` high outside an access. The script
prints every miss and a line for each case, and ends with ``RESETS PASS``
only when every case passed. It takes about 70 s.

4.2 Failure on the earlier reset scheme
---------------------------------------

The RTL at commit 3926760 asserted both resets asynchronously
and set the APB side's engine-in-reset flag directly. On it the check
failed with exit code 1: the edge checks of cases 1 and 3 in every run,
and the held request in 8 of the 28 runs of case 2, where the interface
loaded the next access's address and data at the first ``pclk`` edge of
the APB reset while the ``clk`` side was about to copy them. Some lines of
that run are given below.

.. code-block:: text

   RESETS MISS case 1 engine_reset_edge at 103352.315 ns: engine_rst_n went to 0 7.419 ns after a rising clk edge and 0.100 ns before the next (case 1 run 0, rst_n 0.10 ns before edge W-2)
   RESETS MISS case 2 request_hold at 1610325.433 ns: request rose at 1610303.217 ns as 4a8/1/a2000009, changed at 1610323.217 ns to 624/1/b2000009, copied 22.216 ns after the rise (case 2 run 9, phase 2.80 ns, presetn 7.80 ns after the request)
   RESETS MISS case 3 flag_edge at 2606923.117 ns: engine_in_reset went to 1 19.900 ns after a rising pclk edge and 0.100 ns before the next (case 3 run 0, rst_n 0.10 ns before pclk edge S+0)
   RESETS case 1 engine reset before a coefficient write edge: 20 runs, FAIL, engine_reset_edge 20 flag_edge 20
   RESETS case 2 APB reset during a coefficient write: 28 runs, FAIL, request_hold 8
   RESETS case 3 engine reset before a pclk edge during a read: 9 runs, FAIL, engine_reset_edge 9 flag_edge 9

The outcome checks were each seen to fail on a changed copy of the RTL: an
asynchronous reset on a coefficient macro's address register (case 1, a
wrong word), the engine-reset branch removed from the interface's wait
state (case 3, the read ended without ``apb_pslverr``), and the held
address loaded during the APB reset (case 2, a wrong word). No change was
found that makes the check of case 2 on a stale acknowledge fail, so that
check has not been seen to fail.

5 Clock Report
==============

5.1 Operation
-------------

``scripts/clock_report.tcl`` runs in OpenROAD on a database with a built
clock tree. It reads the slow Liberty of the cells and the SRAMs, the SDC in
``func`` mode with its derates, and the SPEF if one is given, or else
estimates parasitics from placement. Clocks are propagated. OpenROAD passes
no arguments to a script, so the settings are taken from the environment as
the following table gives.

=============  =========  ================================================
Variable       Default    Meaning
=============  =========  ================================================
DATABASE       none       database with a clock tree
SPEF           none       parasitics at the slow corner
OUT            none       file that receives the report
INSERTION_MAX  3.0        insertion delay limit (ns)
SKEW_MAX       0.6        skew limit (ns)
EARLY_MAX      0.3        how early an SRAM clock pin may be (ns)
=============  =========  ================================================

The sinks of a clock are the clock pins of its edge-triggered registers and
the Liberty clock pins of the SRAMs that it reaches (19 on ``clk``, none on
``pclk``). Clock gate pins are not sinks. For each sink the late rising
arrival is taken. The insertion delay of a clock is its latest arrival, and
its skew is the latest minus the earliest. For ``clk`` the time by which the
earliest SRAM clock pin precedes the mean register arrival is also judged,
because the SRAMs' input hold times allow them to be clocked at most 0.3 ns
early.

5.2 Failure on a stock tree
---------------------------

The engine's flow builds a planned trunk before the tree builder. On a
scratch tree built from the placed database by ``clock_tree_synthesis``
alone, the report gave the figures below and exit code 1. The same database
passed with ``INSERTION_MAX=3.5`` and ``SKEW_MAX=1.0``.

.. code-block:: text

   clk   insertion    3.278 ns  limit 3.000      FAIL
   clk   skew         0.881 ns  limit 0.600      FAIL
   clk   sram_early   0.013 ns  limit 0.300      PASS
   pclk  insertion    0.568 ns  limit 3.000      PASS
   pclk  skew         0.054 ns  limit 0.600      PASS

6 Target Check
==============

6.1 Operation
-------------

``scripts/check_targets.py`` reads a sign-off ``report.json`` and the output
of the clock report, and prints one line for each target with its figure
and verdict. The targets and the figures that they are computed from are
listed below.

========================  ==================================  ============
Target                    Figure                              Rule
========================  ==================================  ============
utilization               ``utilisation_pct``                 53 +- 3 %
aspect ratio              ``core_width_um / core_height_um``  1.5 +- 0.05
clk, pclk insertion       clock report, ``insertion``         <= 3.0 ns
clk, pclk skew            clock report, ``skew``              <= 0.6 ns
SRAM clock early          clock report, ``sram_early``        <= 0.3 ns
ECO cells added or moved  ``cells_added``, ``cells_moved``    <= 4 %
========================  ==================================  ============

The ECO line is judged only when ``--eco`` names the ECO revision's
report. Its share is the added and moved cells over the standard cells of
the frozen start, which is ``placed_cells - cells_added + cells_removed``.
Because the start of the ECO configuration is the 133 MHz database, the
share covers all rounds together.

6.2 Failure on a missing figure
-------------------------------

Run on the report of an early sign-off run on the synthesized netlist,
which has no placement figures, with the scratch clock report of section
5.2 and a missing ECO report, the script printed five failures and exited
with 1.

.. code-block:: text

   utilization       -         53 +- 3 %   FAIL  (utilisation_pct not in .../report.json)
   clk insertion     3.278 ns  <= 3.00 ns  FAIL
   check_targets: 3 passed, 5 failed

7 Make Targets
==============

The make targets call the scripts on the files of the build, as listed
below. ``xcheck`` and ``resets`` need no build.

============  ===============================================================
Target        Files
============  ===============================================================
scan-shift    ``SCAN_DB`` (default ``build/ztf_engine/placed.odb``;
              ``make signoff`` passes ``6_final.odb``),
              ``reports/scan_chains.txt``
xcheck        sources of ``design.json``
resets        sources of ``design.json``
clock-report  ``CLOCK_DB`` (default ``build/ztf_engine/6_final.odb``),
              ``CLOCK_SPEF``, writes ``reports/clock_report.txt``
targets       ``SIGNOFF_REPORT`` (default
              ``build/signoff/ztf_engine/report.json``), the clock report,
              and ``ECO_REPORT`` when set
============  ===============================================================

``make signoff`` builds both revisions to GDS, runs the sign-off command
on each (``signoff/ztf_engine.toml`` and ``signoff/ztf_engine_eco.toml``)
and then each of these five (the scan shift and the clock report on the
133 MHz final database, the clock report with the flow's extraction,
``6_final.spef``, and the target check with the ECO revision's report).
It runs all of them even when one fails, and fails when any did. On run 9
the scan shift, the four-state run and the reset hazard check passed,
and the clock report and the target check failed (utilization 58.5%,
insertion 3.741 ns, skew 1.770 ns, SRAMs 0.320 ns early;
``runs/route_run9.rst``). The ECO revision's sign-off and the target
check's ECO line have not run yet, and the run was made stage by stage,
not as one ``make signoff``.

8 Mutants
=========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first draw
left six survivors. Three could be reached by a better test: a lost reset
of the stream's read-valid register, a lost upper wide mark in one lane and
a stuck bit of one lane's U-column count. The bench now resets the engine
while the stream reads every cycle, the events include ghost hits one to
three bins from the track segments and 64 events with tracks at the corners
of the pattern matrix, and the workload's accept windows tile its last 128
events so that every one of their fits reaches the stream. With these
changes the draw passes (run of commit fa8fcab). The reset change of
commit a2445b4 brought one new survivor, the interface's held request
reloaded in any state and not only at the start of an access. The
specification then stated that the bus values are taken at that start,
and the coefficient run changes them within eight accesses, which catches
it. The draw passes again with 26 of 30 and 20 of 20 (run of commit
e5fce32). The survivors that remain are listed below with the reason that
no test of the ports reaches them.

=========================================  ===============================================
Mutant                                     Reason
=========================================  ===============================================
``ztf_lane_pass.sv:236``, last-beat test   the commit at the first beat of a two-beat
stuck at 1                                 superlayer is overwritten at its last beat
                                           before the track is loaded
``ztf_readout_stream.sv:79``, read valid   the register is loaded every cycle from
never reset                                registers that are reset, and the reset
                                           synchronizer holds reset for at least two
                                           edges
``ztf_lane_matrix.sv:216``, previous       the same: loaded every cycle that the fill
columns never reset                        runs, and read only at the second beat of a
                                           superlayer
``ztf_seg_rx.sv:72``, beat index never     the same: loaded at every frame, and read
reset                                      only with ``beat_valid``
=========================================  ===============================================

These four were not proved equivalent by the command, which gave up on the
whole design, so they stay counted as survivors.

9 Floorplan Check
=================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan
and scan targets (utilization, aspect ratio, macros inside the core, on the
grid, clear of each other and of rows in their halos, channels and gaps,
pin edges, routing and supply layers, supply pins on VDD or VSS, and every
scan flop on exactly one chain). ``make check`` runs it, and CI runs it on
the placed database.

``tests/cases/spoil_floorplan.tcl`` moves CF0 100 um north onto CF1 and puts
``seg_data[0]`` on the north edge. On the database of placement run 5 the
check passed, and on the spoiled copy it gave the lines below and exit
code 1.

.. code-block:: text

   FAIL  u_fitter.u_cf0.u_macro on the site and row grid
   FAIL  u_fitter.u_cf0.u_macro clear of u_fitter.u_cf1.u_macro
   FAIL  no row inside a macro halo (11 found)
   FAIL  east column: channel of -13.2 um under u_fitter.u_cf1.u_macro
   FAIL  pins on their edges {seg_data[0] (north, wanted west)}
   check_floorplan: 5 misses
