.. ===========================================================================
.. spec.rst
.. Engine specification: function, arithmetic and timing
.. ===========================================================================

====================================================
ztf_engine: Level-1 z-Vertex Track Finder and Fitter
====================================================

1 Design
========

The engine finds and fits tracks in one 22.5-degree sector of the drift
chamber and sends four trigger bits for every event. Every trigger ASIC holds
two engines, and eight ASICs cover the chamber. The engine is one flat block
in IHP SG13G2 with 15 SRAM macros. It runs on ``clk`` at 133 MHz (7.519 ns),
and a timing-ECO revision of the same routed database runs at 138 MHz
(7.246 ns). Configuration, status and the fit coefficients are reached over
APB on ``pclk`` (50 MHz), which is asynchronous to ``clk``.

Segment finders send 144 segments per event on a 112-bit bus, eight segments
per beat in 18 beats. An event can start every 24 cycles. For each event the
engine seeds ``LANES`` track candidates on the outer axial superlayers, fills
a curvature-by-dip pattern matrix for each seed, takes its peak, picks the
nearest segment in every superlayer, fits z0, curvature and dip, and tests the
tracks against programmable windows. The trigger bits leave exactly
``LATENCY`` cycles after the event's first beat. Hit masks and fit results
are kept in latency buffers, and a Level-1 accept copies eight events into a
capture buffer, which is sent on a 32-bit valid/ready stream.

The number of seed lanes is the top-level parameter ``LANES`` (4 to 8). The
value that the block is built with is given in section 9.

2 Event Format
==============

2.1 Segments
------------

Every beat carries eight 14-bit segments. Segment ``k`` (0 to 7) occupies
``seg_data[14k+13:14k]`` with the fields below.

=========  ========  ================================================
Bits       Field     Meaning
=========  ========  ================================================
[3:0]      cell      drift cell within the sector
[9:4]      fine_phi  position within the cell
[12:10]    phi_err   phi error class, 0 (best) to 7
[13]       valid     1 for a real segment
=========  ========  ================================================

The phi code of a segment is ``phi = cell * 64 + fine_phi`` (10 bits,
unsigned), on a scale common to all superlayers. A segment with ``valid`` at
0 is ignored by every step except the hit mask, and its other bits carry no
meaning.

2.2 Beats and superlayers
-------------------------

``seg_frame`` is high with beat 0 only. Every beat belongs to one superlayer,
as the following table gives. The superlayer index ``s`` is used throughout
this document, and ``L(s)`` and ``st(s)`` are its bin shift and stereo sign.

=====  ==========  ============  ========  =========
s      Superlayer  Beats         L(s)      st(s)
=====  ==========  ============  ========  =========
0      A1          2, 3          3         0
1      U2          4, 5          3         +1
2      V3          6, 7          3         -1
3      A4          8, 9          2         0
4      U5          10, 11        2         +1
5      V6          12, 13        2         -1
6      A7          0             1         0
7      U8          14, 15        1         +1
8      V9          16, 17        1         -1
9      A10         1             1         0
=====  ==========  ============  ========  =========

The last beat of a superlayer is beat 0, 1, 3, 5, 7, 9, 11, 13, 15 or 17.
Slots 0 to 3 of beats 0 and 1 hold the home sector's A7 and A10 segments in
quality order, and slots 4 to 7 come from the neighbouring sectors.

The six stereo superlayers are numbered ``j`` = 0 to 5 for the fit in the
order U2, V3, U5, V6, U8, V9 (s = 1, 2, 4, 5, 7, 8). The axial superlayers
are A1, A4, A7 and A10 (s = 0, 3, 6, 9).

2.3 Framing
-----------

A frame is a cycle in which ``seg_frame`` is sampled high while the engine is
out of reset. A frame is accepted when no frame was accepted in the 23
cycles before it, which includes the first frame after a reset. The beat of
an accepted frame is beat 0, and the 17 cycles that follow are beats 1 to 17
of the same event, whatever ``seg_frame`` shows in them.

A frame that is not accepted is a framing error. The frame error counter
(register ``FRAME_ERRORS``) is raised by one, and the beats that follow it
are ignored unless they belong to an accepted event. Note that a frame bit
within beats 1 to 17 of an accepted event is also counted as an error, and
that its beat is still taken as data. No trigger is sent for a rejected
frame.

Every accepted event gets an event number, which counts from 0 after the
engine reset and wraps at 256.

3 Seed Lanes
============

3.1 Seeds
---------

Lane ``i`` seeds on segment ``i/2`` of beat 0 (A7) for even ``i`` and on
segment ``(i-1)/2`` of beat 1 (A10) for odd ``i``. The seed phi ``p0`` is
that segment's phi code. A lane whose seed is not valid gives an empty
track, in which every field is zero.

Every segment of the event is compared with the seed through its phi
difference ``delta = phi - p0``, a signed value from -1023 to 1023.

3.2 Pattern matrix
------------------

The matrix has 16 curvature bins ``c`` (0 to 15) and 8 dip bins ``d``
(0 to 7). Bin ``b = 16 d + c`` holds a count of superlayers from 0 to 10.
Every count is zero at the start of an event.

For every beat the lane forms a 24-bit vector ``E``, whose bit ``u + 4``
stands for column ``u`` from -4 to 19. Every valid segment of the beat
marks the column ``t = (delta >>> L(s)) + 8``, where ``>>>`` is an
arithmetic shift (rounding toward minus infinity). A segment with
``phi_err`` of 4 or more also marks columns ``t - 1`` and ``t + 1``.
Columns outside -4 to 19 are dropped. ``E`` is the OR over the segments of
the beat.

The beat's bin mask has bin ``(c, d)`` set when ``E`` has column
``c + st(s) * (d - 4)`` set. For an axial superlayer every dip row is the
same, and a stereo superlayer shifts the rows by one column for each dip
bin, in opposite senses for U and V.

The masks of the beats of one superlayer are ORed, and at the superlayer's
last beat every bin of the combined mask is raised by one. A superlayer
therefore counts at most once in any bin.

3.3 Peak
--------

The peak is the bin with the highest count. Among equal counts the lowest
``b`` wins. The peak gives ``pc`` (curvature bin), ``pd`` (dip bin) and the
peak count.

3.4 Nearest-segment pass
------------------------

After the peak is known, the lane reads all 18 beats of the event again from
the segment store and keeps, for every superlayer, the segment nearest to
the peak's prediction. For superlayer ``s`` the prediction is

``centre(s) = ((pc - 8) + st(s) * (pd - 4)) * 2^L(s) + (2^L(s) >> 1)``

and the residual of a valid segment is ``r = |delta - centre(s)|``,
saturated at 255. Invalid segments are no candidates.

Within a beat the segment with the smallest residual is the beat's best,
and the lowest slot wins a tie. The first beat of a superlayer that has a
valid segment sets the held best. A later beat of the same superlayer replaces it only when its best
residual is strictly smaller, so the earlier beat wins a tie.

At the last beat of the superlayer, the superlayer is hit when a best
exists and ``r < 2^(L(s)+1)``. Hit bit ``h(s)`` is then 1 and the nearest phi
``p(s)`` is the best segment's phi code. Otherwise ``h(s)`` is 0 and
``p(s)`` is 0.

The track of a lane with a valid seed holds ``p0``, ``pc``, ``pd``, the hit
map ``h(0..9)`` and the nearest phis ``p(0..9)``.

4 Fitter
========

4.1 Inputs
----------

The fitter takes the lanes' tracks in lane order. For every superlayer
``x(s) = p(s) - p0`` when ``h(s)`` is 1, and 0 otherwise (signed, -1023 to
1023).

4.2 Coefficients
----------------

The coefficient address is the stereo hit map
``a = sum over j of h(s_j) * 2^j``, where ``s_j`` is the superlayer of stereo
index ``j``. Each address holds two 64-bit words, one in each coefficient
memory.

============  ============  ===========================================
Word          Bits          Field
============  ============  ===========================================
CF0           [10j+9:10j]   ``cz(j)``, z0 coefficient, signed, j = 0 to 5
CF0           [63:60]       ``z0_err``, z0 error class
CF1           [10j+9:10j]   ``cd(j)``, dip coefficient, signed, j = 0 to 5
CF0, CF1      others        ignored
============  ============  ===========================================

The coefficient memory is not cleared by any reset. Its contents are
written over APB before use (section 8).

4.3 Arithmetic
--------------

All values are two's complement integers, and ``>>>`` rounds toward minus
infinity. ``sat(v, n)`` limits ``v`` to the range of an ``n``-bit signed
value.

The stereo residual removes the curvature part of the prediction:

``y(j) = x(s_j) - ((pc - 8) * 2^L(s_j))`` when ``h(s_j)`` is 1, else 0.

``y`` lies within -1079 to 1087 and needs 12 bits.

=========  =================================================================
Result     Definition
=========  =================================================================
z0         ``sat((sum over j of cz(j) * y(j)) >>> 8, 10)``
dip        ``sat((sum over j of cd(j) * y(j)) >>> 10, 6)``
curvature  ``sat((v * K(n)) >>> 6, 8)``
z0_err     ``CF0[63:60]``
hit_map    ``h(9..0)``
=========  =================================================================

For the curvature, the axial superlayers other than the seed's own
(A1, A4, and A10 for an A7 seed or A7 for an A10 seed) contribute
``x(s) * 2^(3 - L(s))`` when hit, ``v`` is the sum of those contributions,
``n`` is the number of them that are hit (0 to 3), and ``K`` is 0, 64, 32 and
21 for ``n`` of 0, 1, 2 and 3. The curvature is thus close to the mean
axial deflection in eighths of a curvature bin.

4.4 Track result
----------------

The fit result of one track is 38 bits wide. An empty track (invalid seed)
gives zero in every field.

=========  =========  ======================================
Bits       Field      Format
=========  =========  ======================================
[9:0]      z0         signed
[17:10]    curvature  signed
[23:18]    dip        signed
[27:24]    z0_err     unsigned
[37:28]    hit_map    bit ``s`` for superlayer ``s``
=========  =========  ======================================

5 Decision
==========

Every track is tested against the windows in the registers ``Z0_WINDOW``,
``CURV_CUTS`` and ``MIN_HITS``, as they stand when the track is decided, so
a write during an event can apply to only some of its tracks. A track qualifies when its hit map is not
zero and has at least ``MIN_HITS`` bits set. For a qualifying track the
following terms are formed, where ``|curvature|`` is taken as an unsigned
value from 0 to 128.

=========  ===================================================
Term       Definition
=========  ===================================================
inside     ``z0_lo <= z0 <= z0_hi``, signed comparison
tight      ``|curvature| <= curv_tight``
loose      ``|curvature| <= curv_loose``
=========  ===================================================

The four trigger bits of the event are formed over its qualifying tracks as
follows.

=====  ==========================================================
Bit    Set when
=====  ==========================================================
0      at least one track is inside and tight (high pT, on vertex)
1      at least one track is inside and loose
2      at least two tracks are inside and loose
3      at least one track is tight and not inside (off vertex)
=====  ==========================================================

``trig_valid`` is high for exactly one cycle per accepted event, with the
event's trigger bits on ``trig_bits``. ``trig_bits`` is zero whenever
``trig_valid`` is low.

6 Latency and Throughput
========================

Cycles are counted at rising edges of ``clk``. If the frame of an accepted
event is sampled at edge ``T``, ``trig_valid`` for that event is sampled high
at edge ``T + LATENCY``, with ``LATENCY = 88`` for every value of ``LANES``.
Events are processed in the order they arrive, and one event every 24
cycles is sustained without limit, so the mean spacing of the trigger
outputs equals the spacing of the accepted frames.

The internal schedule below is informative and counts cycles from edge
``T``. Only ``LATENCY`` is seen at the ports.

==============================================  ================
Step                                            Done by cycle
==============================================  ================
port register and framing                       2
seeds captured                                  4
matrix filled (18 beats)                        25
peak                                            31
nearest-segment pass (18 reads from the store)  55
fit of all tracks (one every 2 cycles)          55 + 2 LANES + 12
decision and record write                       below 85
trigger output after fixed delay                88
==============================================  ================

7 Readout
=========

7.1 Latency buffers
-------------------

The hit-mask buffer holds one 144-bit word for every event, in which bit
``8b + k`` is the ``valid`` bit of segment ``k`` of beat ``b``. The fit
buffer holds one record for every event:

============================  ==========================
Bits                          Field
============================  ==========================
[38i+37:38i]                  track result of lane ``i``
[38 LANES+3:38 LANES]         trigger bits
[38 LANES+11:38 LANES+4]      event number
above                         zero
============================  ==========================

The record is ``R = 38 LANES + 12`` bits wide. Both buffers are addressed by
the event number. With seven or eight lanes a record takes two words of the
fit buffer, which then holds the last 128 events; otherwise it holds 256.

An event is complete once its ``trig_valid`` has been high. The newest
complete event at an accept is the last event whose ``trig_valid`` was high
in the cycle of the accept or earlier. Until an event completes after an
engine reset, the newest complete event number is 255.

7.2 Accepts
-----------

An accept is a cycle in which ``acc_valid`` and ``acc_ready`` are both high.
Up to four accepts are pending at once. An accept is pending from its cycle
until the last word of its record has been sent.

``acc_ready`` comes from a register, and ``acc_valid`` is captured by a
register before any logic sees it, so the ready of a cycle is computed one
cycle ahead as if the accept offered in the current cycle were taken. For
cycle ``c`` let ``A`` be the number of accepts taken in cycles up to
``c - 2``, ``S`` the number of records whose last word was sent in cycles up
to ``c - 2``, and ``r`` the value of ``acc_ready`` in cycle ``c - 1``. Then
``acc_ready`` is high in cycle ``c`` exactly when ``A + r - S < 4``. Four
accepts in consecutive cycles are therefore all taken, and ``acc_ready`` is
low whenever four accepts are pending. Note that with three accepts pending
and none offered, ``acc_ready`` alternates between high and low.
``acc_ready`` is low while the engine is in reset.

Each accept captures a window of eight consecutive events. The first event
of the window is ``F = N - OFFSET`` (mod 256), where ``N`` is the newest
complete event at the accept and ``OFFSET`` is the register value in that
cycle. The window is ``F`` to ``F + 7``.

``OFFSET`` resets to 7 and is held between 7 and ``OFFSET_MAX``, which is
224 for ``LANES`` up to 6 and 96 for 7 or 8. A written value outside that
range is clamped and reads back clamped. At the largest offset the oldest
event of the fourth pending window is still in both latency buffers when it
is copied. The derivation is in section 7.4.

7.3 Record stream
-----------------

Records are sent in the order of their accepts. A record is one header word
followed by ``W`` words for each event of the window, oldest first, with
``W = 5 + ceil(R / 32)`` (13 words at six lanes, 15 at eight). ``rd_last``
is high with the last word of a record and low otherwise.

The header word has the fields below.

=========  ============================================================
Bits       Field
=========  ============================================================
[7:0]      ``OFFSET`` used for the window
[15:8]     first event number ``F``
[23:16]    stale mask, bit ``i`` for event ``F + i``
[31:24]    0xA5
=========  ============================================================

For every event the five hit-mask words come first, holding hit-mask bits
[31:0], [63:32], [95:64], [127:96] and [143:128] (upper bits zero), and then
``ceil(R / 32)`` fit words holding record bits ``[32m+31:32m]``, zero-padded
above ``R``.

An event of the window is stale when it has not completed since the last
engine reset, that is when no event has completed yet or when it lies after
the newest complete event ``N`` in the count from the reset. The words of a
stale event are whatever the buffers hold and carry no meaning.

The stream follows the valid/ready rule. A word is sent in a cycle in which
``rd_valid`` and ``rd_ready`` are both high. While ``rd_valid`` is high and
``rd_ready`` is low, ``rd_data``, ``rd_valid`` and ``rd_last`` hold.
``rd_valid`` is low while the engine is in reset and whenever no word is
ready. The timing of the first word of a record is not specified.

7.4 Offset range
----------------

A copy reads one event from both latency buffers and writes its ``W`` words
into a capture buffer, one word a cycle, so an event takes at most
``W + 2`` cycles and a window at most ``8 (W + 2) + 4`` cycles, which is
124 cycles at six lanes and 140 at eight. Copies run in accept order and
never wait for the stream. The copy of the fourth pending window therefore
ends at most 496 cycles (six lanes) or 560 cycles (eight) after its accept,
during which at most 21 or 24 events complete. The hit-mask word of an event is written up to three
events before it completes. With buffers of 256 events, the oldest event
``N - OFFSET`` is still present when ``OFFSET + 21 + 3 < 256``, that is for
offsets up to 231, and the maximum of 224 leaves seven events of margin.
With the 128-event fit buffer of seven or eight lanes the condition is
``OFFSET + 24 < 128``, which holds up to 103, and the maximum of 96 leaves
the same margin.

8 Registers
===========

The register map and the APB rules are given in the interface document,
section 3.

9 Build Parameters
==================

The block is built with the parameter values below. ``LANES`` was set from
the first synthesis. Four lanes would give the smallest block, but a
four-lane record (164 bits) leaves the fourth fit-latency macro without a
bit to hold, so synthesis removes it and the block would no longer carry
its 15 macros. Five lanes is the smallest count that uses every macro. At
five lanes the synthesized netlist holds about 40,000 logic cells, measured
as 40,224 cells without buffers and ties by the size check of the run 9
sign-off (commit 5c69fb2). The other measured counts are in the run
records.

=============  ========
Parameter      Value
=============  ========
LANES          5
LATENCY        88
OFFSET_MAX     224
W              12
=============  ========

10 RTL Freeze
=============

The RTL (``rtl/``) is frozen at commit ``d8858e4``. It was first frozen
at commit ``fa8fcab`` after the first full pass (runs 6 and 8), whose
worst setup path starts at a weak multiplexer cell that placement repair
leaves driving a long net and whose hold misses come from clock skew, both
matters of the flow (run record of run 8). A second review of the plan
then showed three reset hazards (design review, section 3), and commit
``a2445b4`` changed the reset synchronizers, the APB interface and the
register file's response registers to remove them. On this RTL the
benches cover 99.3% of its lines and 97.5% of its branches with no
exclusion, and the mutant draw passes with 26 of 30 and 20 of 20 caught
(``signoff run --only lock,design,bench,coverage,mutants`` on commit
``e5fce32``). A later change to the
RTL needs a reason from a report, a review finding or a failing test, and
the commit that makes it gives that reason.

Commit ``d8858e4`` made the one change since. Every failing setup path of
runs 12 and 13 (run records of runs 13 and 14) launched at the fitter's
stage valid bit ``stage_valid[3]``, which selects the coefficient word
for the third stage's products; its clock path shared only the tap with
that of the product registers. The select is now a register of its own
behind the product clock gate (``coefficient_select``), equal to
``stage_valid[3]`` in every cycle whose products are loaded, with an
assertion in the RTL that checks it. Latency and throughput in cycles
are unchanged, the benches cover 99.3% of the lines and 97.6% of the
branches, and the mutant draw passes with 26 of 30 and 20 of 20 caught,
with the same four survivors.
