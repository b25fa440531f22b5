.. ===========================================================================
.. design_review.rst
.. Findings of the plan review and their fixes
.. ===========================================================================

=========================
ztf_engine: Design Review
=========================

1 Scope
=======

The plan was reviewed once before any design work, against the requirements
alone. Each finding below was shown with a concrete failing case, and the
plan was changed before the RTL was written. No requirement was eased.

2 Findings
==========

The table lists every finding with its severity, the fix that the design
carries and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Events at cycles 0 and 24: the next event's seed and pass overwrite a
       lane's results while the fitter still reads lanes 4 and 5
     - high
     - Every lane holds two seeds and loads a track register at the end of
       its pass, which the fitter reads
     - Workload run at exactly 24-cycle spacing, every track field compared
       through the record stream
   * - R2
     - Four accepts in a row at offset 250: the fourth copy starts over 159
       cycles late and copies the wrong or overwritten events
     - high
     - Each queued accept stores its first event number, copies have
       priority over the stream, and the offset is clamped to a maximum
       derived in the specification (section 7.4)
     - Accept run: four accepts at the maximum offset, an accept beside a
       trigger, an offset write above the maximum
   * - R3
     - At eight lanes a record needs two fit-buffer words and 15 stream
       words per event, while the offset still allowed 255
     - high
     - Words per event and the offset maximum are derived for each lane
       count, and the fit buffer holds 128 events at seven or eight lanes
     - Own simulation of the top at four and eight lanes
       (``scripts/sim_lanes.sh``)
   * - R4
     - An engine reset during an APB write: the write is performed after the
       release, or a short pulse is missed and the request replayed
     - high
     - The engine reset sets a ``pclk`` synchronizer asynchronously, open
       accesses end with ``PSLVERR``, requests are served only after being
       seen low, and macro input registers use a synchronous reset
     - Reset-phase run: engine reset at several phases of APB reads,
       register writes and coefficient writes
   * - R5
     - A registered ``rd_ready`` learns of a stall one cycle late, so a word
       is lost or sent twice
     - high
     - ``rd_ready`` drives the load enable of the ``rd_`` output registers
       directly, the one exception to registered ports
     - Back-pressure run with ``rd_ready`` random every cycle and long
       stalls
   * - R6
     - After an engine reset the offset was 0 and a capture streamed
       never-written buffer contents
     - medium
     - The offset resets to 7, and the header marks every event that has not
       completed since the reset
     - Accept in the first cycle after an engine reset, gate-level runs from
       random memory contents
   * - R7
     - The east column was 780 um wide for 784.48 um macros
     - high
     - Columns are sized from the widest macro plus the halo
     - Floorplan check in CI and the first placement
   * - R8
     - Lane and die area were undercounted, six lanes come to about 41,000
       cells
     - medium
     - Units re-costed, ``LANES`` set from the first synthesis, die derived
       from the measured area
     - First synthesis record and the utilization check at placement
   * - R9
     - The insertion delay to the far south-west macros came to 2.7 to
       3.1 ns against a 3.0 ns limit
     - medium
     - A planned trunk of strong buffers to taps in each column half and lane
       strip, the tree builder only below the taps
     - Clock-tree run with the project's insertion and skew report
   * - R10
     - SRAM data hold at the slow corner (1.0 ns) is missed by about 0.4 ns
       on up to 720 data and 150 address pins
     - medium
     - A delay cell on every macro data and address input, macros clocked at
       most 0.3 ns early
     - Hold at the slow and fast corners on every macro input after the
       clock tree

3 Second Review
===============

A second reading of the plan against the requirements, after the first
full layout, gave three cases on the resets. Each was turned into a
directed check (``scripts/reset_check.sh``, Own Verification Checks,
section 4), which failed on the RTL of commit 3926760, and the design was
fixed at the cause. The table lists them in the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_n`` falls just before the edge at which a granted coefficient
       write is loaded into the macro's input registers. The engine's
       registers clear at once, inside that edge's setup window, so the
       address register can take a partly cleared value while the
       synchronously reset write enable still takes 1, and a wrong word of
       a memory that survives reset is written
     - high
     - Both resets are taken at both edges by their synchronizers, so every
       register is cleared just after a clock edge and the clear paths into
       the macro input registers are timed
     - Reset hazard check, case 1, and the ``reset_during_apb`` run of the
       testbench
   * - S2
     - ``presetn`` falls while the ``clk`` side is about to copy a request.
       The interface returns to idle and, with ``apb_psel`` high, reloads
       the held address and data from the bus at the next ``pclk`` edge,
       so the copy takes the next access's values. An acknowledge of the
       abandoned request could also end the next access
     - high
     - The held request is loaded only outside the APB reset, and no access
       starts until 15 ``pclk`` cycles after it, which covers the
       abandoned request and its acknowledge
     - Reset hazard check, case 2, and the ``apb_reset`` run of the
       testbench
   * - S3
     - The engine reset sets the APB side's engine-in-reset flag at once,
       so it changes inside the setup window of several ``pclk`` registers
       that may then disagree (``apb_pready`` set with ``apb_pslverr``
       clear, or a hung state machine)
     - high
     - The flag is a plain two-stage ``pclk`` synchronizer of the engine
       reset, the acknowledge passes one stage more so that the flag is
       never seen later, and the held read data has no reset and is not
       reloaded during an engine reset
     - Reset hazard check, case 3, and the ``reset_during_apb`` run of the
       testbench

