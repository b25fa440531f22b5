.. ===========================================================================
.. route_run9.rst
.. Run 9: east column reordered, read registers fixed, repair after routing
.. ===========================================================================

=====================================
Run Record: Floorplan Rework (Run 9)
=====================================

1 Cause
=======

Run 8 missed setup by 2.79 ns at sign-off, although its tree stage ended
at -0.41 ns. The tree stage's database of run 8 was rebuilt from the
committed flow (run A below, -0.358 ns placed and -0.413 ns after the
tree, as in run 8), and its global route was read again. The worst path
there is the fitter's coefficient multiplexer, whose output net the
placement estimate takes as short:

.. code-block:: text

      3    0.171    2.554    1.959    6.044 ^ _74643_/Y (sg13g2_o21ai_1)
      2    0.010    0.326    0.570    6.614 v _74645_/Y (sg13g2_nand2_2)
                                     -1.960   slack (VIOLATED)

   _74643_ sg13g2_o21ai_1 1941600 453600
      _74645_ sg13g2_nand2_2 B 1935360 601020

The driver lies at y = 453.6 um, in the channel between CF0 and CF1, and
its loads at y = 601 um, in the east gap. CF1 (784 um wide) stands
between them, and no vertical wire crosses an SRAM, so the route runs
round the macro's west end. A count over the placed database found 1,259
nets with pins in two different side regions of one column.

2 Trials
========

Each trial ran from synthesis to global route, except where stated, on
the RTL of commit a2445b4. Their results are given in the following
table (slack at the slow corner in ns; the global-route figures are after
its setup repair and incremental route).

=====  ==============================================  ========  ========  ==================  ==============
Trial  Change                                          Placed    Tree      Global route        Overflow
=====  ==============================================  ========  ========  ==================  ==============
A      run 8's flow (commit 3926760)                   -0.358    -0.413    -1.960 / -92.4      0
B      1.0 ns transition limit for repair              -0.153    +0.040    stopped             not converging
C      CF pair facing the gap, channels kept for the   -0.118    +0.018    stopped             509
       macros' own cells
D      CF pair facing the gap only                     -0.178    +0.014    -0.627 / -17.6      0
E      as C, channels half open (max density 50%)      -0.104    +0.057    stopped             792
F      as D, read registers fixed at their pins        -0.097    +0.032    -0.782 / -19.4      0
=====  ==============================================  ========  ========  ==================  ==============

Trial C kept all logic other than the macros' own cells out of the pin
channels. That doubled the nets through the mouth of the FL0 and FL1
channel (466 against 219 in run A), and the global route overflowed over
those macros' west ends (509 GCell edges, capacity 0 at several of
them). With the channels half open (E) it overflowed more. Trial D
routed, and its worst path at global route was an FL1 read into
``u_readout.low_captured[102]``, which the placer had left a millimetre
from the macro behind three wire buffers (-0.627 ns). Trial F fixes every
register on an SRAM output pin beside its pin (626 of them) and places
the rest again.

The worst paths of D and F after global route are the stream's read
multiplexer (``sg13g2_a221oi_1`` at 0.27 to 0.32 pF and 5.2 to 6.1 ns
slew) into ``u_readout.u_stream.rd_data``. Its inputs come from the CP
read registers in the CP channel, and ``rd_data`` sits at the east pins
in the gap, so this net also runs round CF0. The repair after routing on
trial D's routed database (its first form) reported -0.222 ns on its own
estimates but -1.138 ns once re-routed and extracted: the repair plans
buffers on Steiner trees, took these nets as short and left their weak
drivers. The repair stage now puts an ``sg13g2_buf_8`` beside every
logic cell whose output misses slew or capacitance on the extracted
wire, before the repair (74 on trial D's database, where the multiplexer
path then met setup).

3 Repair Stage Development
==========================

The repair stage on the routed database was developed on run A's routed
database. Its steps and what each first run stopped on are listed below.

=====================================  ==================================================
Attempt                                Outcome
=====================================  ==================================================
global-route estimates for changed     ``GRT-0229`` (edge usage 65535) in the first
nets                                   setup repair move
placement estimates                    ``RSZ-3009`` in hold repair: a buffer on a net that
                                       feeds a dont_touch hold cell
hold cells released                    repair complete; the incremental detailed route
                                       stopped with ``DRT-1010`` (non-orthogonal wire) on
                                       nets of SRAM pins, then of block pins
wires of those nets removed            the router read the guides of all 54,981 nets and
                                       routed every net again over the old wires
                                       (533,495 violations at 20%); stopped
all signal wires removed               clean: 0 violations, 0 antenna nets; hold from
                                       -0.133 to +0.011 ns (fast), setup from -2.305 to
                                       -2.125 ns on run A's database
=====================================  ==================================================

4 Run 9
=======

Run 9 is trial F carried through detailed routing, the repair stage, the
final views and the GDS, with the flow of commit 5c69fb2, followed by a
whole ``signoff run`` (both modes, every corner, six jobs). Placement ran
on six threads and every later stage on eight, while other trials shared
the machine. The build folder was ``build/ztf_engine`` through a link.

The stage times, from the build folder's file times, are given below.

=====================  ==========
Stage                  Minutes
=====================  ==========
Synthesis              2
Floorplan, scan, grid  0.2
Placement              24
Clock tree             3
Global route, repair   5
Detailed route         38
Repair stage           41
Final views, GDS       4
=====================  ==========

The results by stage are given in the following table (slow corner for
setup, fast corner for hold; the flow's own extraction after routing).

=============================  ============  ============  ============
Stage                          Setup WNS     Setup TNS     Hold WNS
=============================  ============  ============  ============
Placement                      -0.097        -1.38         \-
Clock tree                     +0.032        0             +0.044
Global route, after repair     -0.782        -19.42        -0.769
Detailed route                 -1.427        -9.22         -0.534
Repair stage                   -0.550        -1.94         +0.023
Final, at 7.246 ns             -0.823        -7.47         +0.023
=============================  ============  ============  ============

The repair stage put 81 strong buffers on long nets, 173 buffers and 30
resizes for slew and capacitance, 10 buffers and 10 resizes for setup
and 143 hold buffers (450 cells added or resized in all, no hold cell
resized). Its own estimate after the setup repair was -0.074 ns, and
-0.550 ns once the nets were routed and extracted again.

5 Sign-off
==========

The whole sign-off run on the final database of run 9 gave the lines
below for the checks that did not pass.

.. code-block:: text

   OPEN  slack   setup/func/slow_1p08V_125C: -1.0957 ns, u_fitter.result[10]$_DFF_PN0_/Q to
                 u_decision.term_window_tight$_DFF_PN0_/D; 64 of 16583 endpoints miss
                 hold/func/slow_1p08V_125C: -0.00912 ns, ... to
                 u_readout.u_stream.gen_entry[1].word_data[31]$_DFF_PN0_/SCD; 1 of 16521
   OPEN  clocks  slew/func/typ_1p20V_25C: 272.89 ps (at most 150),
                 u_readout.u_stream.gen_entry[1].word_data[22]$_DFF_PN0_/CLK; 17 of 7682 pins over
   OPEN  electrical  slew/func/slow: 17 pins over, worst u_store.u_ss3.u_macro/A_WEN 1.216 ns
                 capacitance/func/slow: 26 pins over, worst u_fitter.result[20]$_DFF_PN0_/Q 694.8 fF
   FAIL  antenna nets: net50092 on Metal3 at u_store.u_ss1.gen_hold_write_address[1].u_hold/A
                 (ratio 596.93, at most 200.00)
   FAIL  routing rules/Min_Area/Metal2: 8433, Metal3: 764, Metal4: 424; Metal_Spacing/Metal2: 14
                 note: no wire has a patch: extract_parasitics drops them, so write the
                 database and the DEF before it
   FAIL  drc     M2.d (min. Metal2 area): 41066, M3.d: 3317, M4.d: 1275, M2.b: 9, M2.a: 4

Hold at the fast and typical corners passed, and the hold miss at the
slow corner lies behind the late clock branch below. Setup at sign-off
is 0.55 ns worse than the flow's own extraction: the sign-off extraction
of the slow corner uses the maximum RC rules. The worst paths run from
the fitter's result registers into the decision unit; the result
registers drive nets of up to 695 fF, which the repair stage saw below
the limit in the nominal extraction.

The routing failure is a fault of the repair stage, not of the router:
it extracted parasitics before writing its database, and extraction
drops the router's patches. Commit 070fde1 writes the database first, as
the final stage already did (section 6). The antenna net is the last of
97 that the repair stage's three rounds of diodes left.

The clock report (own script, flow extraction) gave insertion 3.741 ns,
skew 1.770 ns and the earliest SRAM clock pin 0.320 ns early, all missed.
The 24 latest sinks (3.61 to 3.74 ns, against a mean of 2.29 ns) are all
``u_readout.u_stream.gen_entry[1].word_data``, behind one clock gate in
the capture channel (``east_988``). These registers take the CP read
data and are among those fixed at the SRAM pins, and the same gate's
sinks give the 17 clock pins over 150 ps. How the branch came to be
1.45 ns late was not traced. The scan shift on the final netlist, the
four-state run and the reset hazard check passed.

6 Run 9b
========

The repair stage of commit 070fde1, which writes its database before the
final extraction, was run again on run 9's routed database, followed by
the final views, the GDS and ``signoff run --only routing, antenna, drc,
lvs, slack, electrical, clocks, parasitics, corners, placement,
structure, equiv``. Its timing is that of run 9 to the picosecond, since
the stage repeats exactly on eight threads. Routing passed (6 of 6
items, no minimum-area miss left), LVS passed, and equivalence,
structure, placement, parasitics and corners passed. Antenna (the same
net), slack, electrical and clocks gave run 9's figures. The kit's DRC deck was still running when this record was written, so run 9b has no DRC figure.

7 Trial G
=========

Trial G is run 9's flow with the stream's pins (``rd_data``, ``rd_valid``,
``rd_last``, ``rd_ready``) moved from the east gap to the east edge of the
capture channel between CP0 and CP1, so that the stream's multiplexer
and output registers sit beside the CP read registers. At global route
it gave -0.299 ns (TNS -11.18 ns) against run 9's -0.782 ns, with no
overflow (placed -0.160 ns, tree +0.047 ns). Carried through detailed
routing and the repair stage of commit 070fde1, it gave the results
below (flow extraction, slow corner for setup).

=============================  ============  ============  ============
Stage                          Setup WNS     Setup TNS     Hold WNS
=============================  ============  ============  ============
Detailed route                 -1.549        \-            \-
Repair stage                   -0.252        -0.252        +0.006
=============================  ============  ============  ============

One endpoint misses, and no antenna net is left. The pin move is
committed after run 9 (commit f59ba0d), and its sign-off run is
the next one; it was not run in this session.

8 Not Checked and Next Steps
============================

- The 138 MHz revision is configured (``make eco-revision``,
  ``signoff/ztf_engine_eco.toml``) but no round ran to completion: the
  one started on run 9's database was stopped when the patch fault was
  found, and the one started on run 9b's database (repair estimate
  -0.342 ns at 7.246 ns, 134 cells added or resized) was still in its
  antenna rounds when this record was written. No ECO sign-off ran.
- The late gated branch (``gen_entry[1]``, +1.45 ns) was not traced.
- The fitter's result registers drive up to 695 fF at sign-off's
  extraction while the repair stage, on the nominal extraction, saw them
  under the limit. The repair stage should take a capacitance margin
  that covers the maximum-RC rules.
- The repair stage's three antenna rounds left one net; more rounds or a
  diode at the hold cell's input are needed.
- A whole run of the flow with trial G's pin move, and the capture
  copy's paths from the FL read registers to the CP write registers,
  which also run round macros.
- CI was not timed again after placement gained its second pass.
