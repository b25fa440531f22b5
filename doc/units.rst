.. ===========================================================================
.. units.rst
.. Unit partitioning, internal interfaces and schedule
.. ===========================================================================

=====================
ztf_engine: Units
=====================

1 Partitioning
==============

The engine is one pipeline with a fixed schedule, started by every accepted
frame. The units below are instantiated once in ``ztf_engine`` except the
seed lane, which is instantiated ``LANES`` times. Every unit is clocked by
``clk`` except ``ztf_apb_if``, which runs on ``pclk``.

==================  ==================  ==================================================
Instance            Module              Function
==================  ==================  ==================================================
u_clk_reset         ztf_reset_sync      engine reset release on ``clk``
u_pclk_reset        ztf_reset_sync      APB reset release on ``pclk``
u_rx                ztf_seg_rx          port registers, framing, beat broadcast, hit mask
u_store             ztf_seg_store       segment store (SS0 to SS3) and pass reads
gen_lane[i].u_lane  ztf_seed_lane       seed, matrix, peak, pass, track register
u_fitter            ztf_fitter          shared fit, coefficient memories (CF0, CF1)
u_decision          ztf_decision        windows, trigger bits, record, output delay
u_readout           ztf_readout         latency buffers (HM, FL), accepts, capture (CP), stream
u_regs              ztf_regs            register file and coefficient access on ``clk``
u_apb               ztf_apb_if          APB slave and handshake crossing on ``pclk``
==================  ==================  ==================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``ztf_sram_2p_256x32``, ``ztf_sram_1p_256x48``, ``ztf_sram_1p_256x64``,
``ztf_sram_1p_64x64``, ``ztf_sram_1p_256x32``, ``ztf_clock_gate``,
``ztf_sync`` and ``ztf_reset_sync``. The kit macro inside an SRAM wrapper is
always the instance ``u_macro``, and the cell inside a clock gate is
``u_icg``.

All units use the synchronized engine reset ``rst_n`` as an asynchronous
reset, except registers that drive SRAM inputs, which have a synchronous
reset only. The synchronizer takes both edges of the pin, so the
asynchronous clears happen just after a ``clk`` edge and their paths to the
SRAM input registers are timed like any other.

2 Internal Interfaces
=====================

Every signal below is driven from a register. Times are rising edges of
``clk``, counted from edge ``T`` at which the port register samples the
frame of an accepted event.

2.1 Beat broadcast (u_rx to u_store and every lane)
---------------------------------------------------

========================  =====  ===============================================
Signal                    Width  Meaning
========================  =====  ===============================================
beat_valid                1      one beat of an accepted event
beat_index                5      beat number 0 to 17
beat_data                 112    the beat as received
beat_event                8      event number
========================  =====  ===============================================

Beat ``b`` is driven from edge ``T + 2 + b``. The broadcast of beat 17 is
edge ``X = T + 19``. The lanes and the store register the broadcast again at
their inputs.

2.2 Hit mask (u_rx to u_readout)
--------------------------------

``mask_write`` pulses once per event, no later than edge ``X + 2``, with
``mask_event`` (8) and ``mask_data`` (144, bit ``8b + k``).

2.3 Pass stream (u_store to every lane)
---------------------------------------

``pass_valid``, ``pass_index`` (5), ``pass_data`` (112) and ``pass_event``
(8) carry the event's 18 beats read back from the store. Beat ``b`` is
driven from edge ``X + 12 + b``. ``pass_event`` holds its value until the
next pass starts. A lane must have its peak ready when pass beat 0 arrives
at its input register (edge ``X + 13``).

2.4 Tracks (every lane to u_fitter)
-----------------------------------

Every lane drives ``track_load`` (a one-cycle pulse) and ``track``
(``ztf_pkg::track_t``, 128 bits) from registers. ``track`` changes only at
``track_load`` and is held for at least 24 cycles. All lanes load in the
same cycle, at edge ``X + 34`` (``T + 53``). The fitter starts on lane 0's
``track_load`` and samples ``pass_event`` then.

A lane does not store the 128 bin counts themselves. Because the count of
bin ``(c, d)`` is the sum of the axial count of column ``c``, the U count of
column ``c + d - 4`` and the V count of column ``c - d + 4``, the lane keeps
16 axial and 23 U and 23 V column counts (140 flip-flops in place of 512)
and forms the bin counts during the peak search, two dip rows per cycle.
The first superlayer of each kind in an event (A7, U2, V3) loads its counts
in place of adding to them, which clears the previous event.

2.5 Results (u_fitter to u_decision)
------------------------------------

========================  =====  ===============================================
Signal                    Width  Meaning
========================  =====  ===============================================
result_valid              1      one track result
result_lane               3      lane number
result                    38     ``ztf_pkg::result_t``
result_last               1      result of the last lane of the event
result_event              8      event number
========================  =====  ===============================================

Results come in lane order, at most one every two cycles.

2.6 Record and completion (u_decision to u_readout)
---------------------------------------------------

``record_write`` pulses once per event with ``record_event`` (8) and
``record`` (``38 LANES + 12`` bits, the fit buffer record). ``done_valid``
and ``done_event`` (8) are driven from the same edge as ``trig_valid`` and
tell the readout which event has completed. The record is written before
the event completes.

2.7 Register file (u_regs)
--------------------------

``u_regs`` drives the configuration (``cfg_offset`` 8, ``cfg_z0_lo`` 10,
``cfg_z0_hi`` 10, ``cfg_curv_tight`` 7, ``cfg_curv_loose`` 7,
``cfg_min_hits`` 4) from registers, and takes ``frame_error`` (pulse) and
``next_event`` (8) from ``u_rx`` and ``pending`` (3) from ``u_readout``.

The coefficient port between ``u_regs`` and ``u_fitter`` has the signals
below. A request is held until ``coef_done``.

========================  =====  ===============================================
Signal                    Width  Meaning
========================  =====  ===============================================
coef_request              1      access wanted, held until done
coef_write                1      write
coef_address              8      entry [7:2], word [1:0]
coef_wdata                32     write data
coef_done                 1      one-cycle pulse, access made
coef_rdata                32     read data, valid with ``coef_done``
========================  =====  ===============================================

2.8 APB crossing (u_apb to u_regs)
----------------------------------

``u_apb`` raises the level ``apb_request`` and holds ``request_address``
(12), ``request_write`` and ``request_wdata`` (32) stable while it is high.
``u_regs`` synchronizes the request, makes the access, and raises the level
``apb_ack`` with ``ack_rdata`` (32) and ``ack_error`` held. ``u_apb``
synchronizes the acknowledge, ends the APB access, and drops the request.
``u_regs`` then drops the acknowledge. After an engine reset ``u_regs``
serves a request only once it has seen the request low. ``u_apb`` also
takes ``engine_rst_n``, the synchronized engine reset, as a level through a
two-stage ``pclk`` synchronizer, and takes the acknowledge through one
stage more, so that it sees an engine reset no later than the acknowledge
that the reset forces. ``ack_rdata`` and ``ack_error`` have no reset.

3 Schedule
==========

The schedule below gives the edge by which each step is done. ``LATENCY``
is 88 for every value of ``LANES``, and ``u_decision`` delays the trigger
output to meet it exactly.

==============================================  =============================
Step                                            Edge
==============================================  =============================
frame sampled by the port register              T
beat 0 broadcast                                T + 2
beat 17 broadcast                               T + 19 (X)
pass beat 0 from the store                      X + 12
pass beat 17 from the store                     X + 29
track registers loaded                          X + 34
trigger output register                         T + 87
``trig_valid`` sampled high                     T + 88
==============================================  =============================
