=========================================
Run record: layout of the mended RTL
=========================================

Two faults were found in the frozen RTL and one in the flow's edit stage.
All three were mended and both revisions were laid out again from an empty
``build/`` with ``make signoff THREADS=12``. The base's sign-off run fails
on setup slack and on slew at the slow corner, so the new layout is not
signed off; the misses stand in ``signoff/pending``.

1. Faults and mend
==================

==========================  ==================================================  ==================================================
Fault                       Cause                                               Mend (c87d8b3)
==========================  ==================================================  ==================================================
LLR port repeats one word   ``drains`` in ``burst_ctrl`` was 2 bits. With the   ``drains`` is 3 bits, which holds the five
for ever after short        port stalled up to five drains are outstanding      outstanding drains
bursts behind a stalled     (four last words in the queue of ``llr_out`` and
port                        one drain waiting to read). The fourth start
                            wrapped the count to 0, and the clock gate of
                            ``llr_out`` stopped with ``llr_valid`` high
Stray ring word forwarded   the frame parser of ``ring_node`` left              every popped word without ``ring_in_first``
after a frame for another   ``FRAME_FORWARD`` only on a new header              ends the frame (``FRAME_DROP``)
node
Scan-output gates on the    ``test_mode_net`` in the edit stage took the port   antenna diodes are not counted as loads, and
unbuffered ``test_mode``    buffer's output only where the port net had one     any other load stops the stage with an error
port net                    load, and the global-route stage had added the
                            port's antenna diode
==========================  ==================================================  ==================================================

The bench has a test for each RTL fault (4b118a9). The ``stalls`` run queues
four one-symbol bursts on carriers 10 to 13 behind ``llr_ready`` held low,
then raises it; the ``commit`` run sends a third word after a frame for
node 5. On the RTL before c87d8b3 each failed, in a copy of the project
with only that file old::

   BENCH FAIL stalls: LLR word 0 of burst 1: got first 1 last 1 carrier 0a data 000,
     expected [case 5: first 1 last 1 carrier 0b data 000] (core cycle 2079, ...)
   BENCH FAIL commit: ring_out_first 0 where 1 was expected (data 1234) (core cycle 708, ...)

With the old bench both old files passed every run. On the mended RTL the
new bench passed 16 of 16 bench items, coverage 99.8% of lines and 98.9% of
branches, and mutants 29 of 30 and 20 of 20 (``signoff run --only``, 3
threads). The own scan check now also requires that the ``test_mode`` port
net drive its port buffer and antenna diodes only; on a copy of the new
netlist with one scan-output gate moved back to the port net it failed as
expected (``check-scan-test-mode-broken``).

2. The flow from an empty build
===============================

``make signoff THREADS=12`` started at 04:12:56 with ``build/`` empty and
an empty HOME. The timing ECO stopped twice, and its script was changed
each time before the command was started again, on the stages already
built:

- 06:23, in the setup repair: ``[ERROR GRT-0229] Vertical edge usage
  exceeds the maximum allowed. (112, 189) usage=65535 limit=2800``. The
  repair timed changed nets on global routes, so the incremental router
  rerouted every change and every undo, and a usage count wrapped below 0.
  Timing the changed nets on placement estimates under the same open
  incremental session then stopped on the removal of the chain buffers:
  ``[ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position.``
- From 168b453 the ECO runs its repair with the router closed (changed nets
  on placement estimates, all others on the extraction) and then one whole
  global route for the guides, as the edit and touch-up stages do. The
  repair reached -0.189 ns on its estimates, and detailed routing ended
  with 0 violations.

The stages ended at the times below (clock time), with these figures
(``report_stage``, func mode):

=========================  ========  ========  =========  ========  =========================
Stage                      End       WNS (ns)  TNS (ns)   Hold      Database (SHA-256)
=========================  ========  ========  =========  ========  =========================
Floorplan                  04:17     n/a       n/a        n/a       7c7e378fc01a
Placement                  04:29     -1.363    -3.72      +0.001    fda5b89076e8
Clock tree and repair      04:41     -1.589    -5.41      +0.051    003235f4852d
Global route, unrepaired             -2.544    -1071.1    -0.202
Global route               05:40     -1.152    -484.6     +0.033    ed8996e7f66a
Detailed route             06:02     n/a       n/a        n/a       7a295b77a081
Antenna repair             06:18     n/a       n/a        n/a       6a9592315dfa
Timing ECO, its start                -0.776    -64.8      -0.051
Timing ECO                 07:03     n/a       n/a        n/a       024f56d5f546
Edit stage                 07:37     n/a       n/a        n/a       6084e19951c8
Touch-up stage             08:18     -0.172    n/a        +0.080    4ccc5165d68b
Final database, GDS        08:20     -0.164    -0.975     +0.082    4ccc5165d68b
=========================  ========  ========  =========  ========  =========================

Hold is the fast corner's. The touch-up row is the stage's own estimate
after its sizing rounds; the final row is the flow's report on the
extracted views. The global route with its repair took 59 minutes, against
23 minutes for the frozen RTL's layout in the last clean clone; its setup
repair ran over 5,500 iterations with the worst path held at -0.848 ns.
The edit stage gated the 16 scan outputs by the buffered ``test_mode`` net
(``eco: 16 scan outputs gated by net2329``).

3. Sign-off
===========

The base's sign-off run started at 08:20 beside revision B's ECO, the
views and the own checks. It failed two checks::

   FAIL  electrical   17 of 19 items passed, 987 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_mf_bank.taps[31]$_DFFE_PN0P_/D
                2.938 ns (at most 2.507), _409552_/Y 2.934 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 6 pins over; worst u_mf_bank.taps[31]$_DFFE_PN0P_/D
                2.938 ns (at most 2.507), _409552_/Y 2.934 ns (at most 2.507)
   FAIL  slack        38 of 39 items passed, 994 s
           fail setup/func/slow_1p08V_125C: -0.16417 ns (at least 0), u_mf_bank.u_index[0]$_DFFE_PN0P_/Q
                to u_mf_bank.v_re[15]$_DFF_PN0_/D; 13 of 13098 endpoints miss, by 0.9745 ns in all

Size, structure, equivalence, bench, gatesim, crossings, coverage,
antenna, grid, parasitics, corners, macros, power, exceptions, clocks,
constrained, sdc, routing, IR drop, mutants, LVS and rtl passed. The rtl
check, the final netlist against the RTL, notes that it compared only with
``scan_en`` and ``test_mode`` at 0, and that 262 of 20,837 compare points
(``u_mf_bank.acc1`` bits among them) rest on 20,000 random cycles rather
than proof. Each of
the six slew pins is the D input of a tap register of ``u_mf_bank``, driven
by an ``a22oi_1`` that stands about 250 um south of it (the drivers of
``taps[31]``, ``taps[47]`` and ``taps[7]`` all at y = 793.80 um), with no
buffer on the net. The own checks of both revisions passed: clock tree
(``core_clk`` insertion 2.674 ns, skew 0.544 ns over 5,612 pins), scan
flush (the ``test_mode`` port net on its buffer and one antenna diode),
reset, TopMetal2 and floorplan (utilisation 50.5%).

Revision B's sign-off run followed on its ECO database and ended at
10:50. It failed the same two checks with the same figures (setup
-0.16417 ns at the same endpoint, 13 endpoints; the same six slew pins),
since the ECO left the base's failing paths and nets as they were, and
passed its other 28, the frozen items of the base, DRC and LVS among them.
``check-revb-changes`` passed its 12 frozen items with 0 of the base's
134,431 placed cells added or moved. ``make signoff`` returned 2.

The buffered ``test_mode`` net drives 31 loads in the hand-off netlist,
the 16 scan-output gates among them, against the fanout limit of 8. Sign-off
reads no fanout miss on it, since ``test_mode`` is constant under case
analysis in both modes.

4. Before and after
===================

===========================  =========================  =========================
Figure                       Frozen RTL (ab3b874)       Mended RTL (168b453)
===========================  =========================  =========================
Setup WNS, TNS (func, slow)  +0.011 ns, 0               -0.164 ns, -0.975 ns
Hold WNS (fast)              +0.065 ns                  +0.082 ns (flow's report)
Slew pins over the limit     0                          6
Standard-cell area           1,729,684 um2              1,749,784 um2
``test_mode`` port net       18 loads                   buffer and 1 diode
Sign-off verdict, base       SIGNOFF PASS               FAIL (slack, electrical)
===========================  =========================  =========================

5. Causes of the misses
=======================

Both were traced on copies of the stage databases, with the sign-off
SPEF and constraints, which reproduced sign-off's figures exactly
(-0.1642 ns, 13 endpoints, TNS -0.975 ns; slews 2.934, 2.746 and
2.568 ns).

The three slew nets had no buffer at any stage. Their ``a22oi_1``
drivers stood at y = 793.80 um from placement on, the top row below the
halo of the burst SRAM strip, because three of each gate's four inputs
come from below the strip while its tap register stands above it.
Detailed routing takes each net round the strip's east end: 227 fF
extracted against 49 fF on the placement estimate. The ECO's
``repair_design``, run again on a copy of the antenna database, found the
three pins (3.541, 3.037 and 2.535 ns) and left them, since it sizes its
fix on the placement estimate and the kit has no stronger ``a22oi``. The
edit and touch-up stages repair only capacitance near its limit and SRAM
input slew. A ``buf_4`` beside each driver, on a lumped load equal to the
extracted wire, brought the slews to 0.33 to 0.38 ns.

Every failing setup endpoint starts at ``u_mf_bank.u_index[0]`` and ends
at ``v_re`` or ``v_im`` bits 13 to 16 and 47 to 50, about 56 cells of
logic with no weak cell or long wire. The edit stage had given two groups
of these registers useful skew (``eco_skew_2`` and ``eco_skew_6``, a
``dlygate4sd1_1`` each); the touch-up stage took both out, since they put
the latest clock 14 and 21 ps past its window of 2.672 ns::

   touch: skew stage eco_skew_2 taken out (clock 2.686 ns past 2.672 ns)
   touch: skew stage eco_skew_6 taken out (clock 2.693 ns past 2.672 ns)

With both delay cells back on a copy of the final database (lumped
loads, not routed), 2 endpoints missed, worst -0.058 ns and TNS
-0.096 ns, with hold at the fast corner +0.081 ns or more on those
registers; the latest register clock rose from 2.674 to 2.714 ns.

6. Not done
===========

Neither fix was made with this run. Both misses, and the ``test_mode``
fanout, were closed in the next layout at 4e460a5 (run record "Closing
the layout of the mended RTL"). The figures of section 5 rest on lumped
loads, not on a routed and extracted database. No release run was made on
the new databases.
