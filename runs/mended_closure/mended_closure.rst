================================================
Run record: closing the layout of the mended RTL
================================================

The layout of the mended RTL at 168b453 (run record "Layout of the mended
RTL") missed setup by 0.164 ns and slew at six tap-register inputs, and its
buffered ``test_mode`` net drove 31 loads against the fanout limit of 8.
The edit stage, the touch-up stage and a new stage after it were changed,
and both revisions were built again from the timing ECO's database with
``make signoff THREADS=12``.

1. Changes
==========

==========================  ==================================================  ==================================================
Miss                        Cause                                               Change
==========================  ==================================================  ==================================================
Setup, -0.164 ns over 13    every failing path started at                       a launching register on failing paths takes the
endpoints                   ``u_mf_bank.u_index[0]`` and ran through about      clock of its leaf buffer's input net, one stage
                            7.6 ns of logic; the touch-up had also taken out    earlier; a skew chain past the window first tries
                            two useful-skew delay cells 14 and 21 ps past its   a faster first stage; useful skew is tried again
                            clock window                                        inside the window (3c1fdf2)
Slew at six tap-register    ``a22oi_1`` drivers below the burst SRAM strip      an output over 2.0 ns of slew gets a ``buf_4``
inputs, worst 2.938 ns      drove about 250 um of wire, never buffered, and     beside it in the touch-up (3c1fdf2)
                            no stronger ``a22oi`` exists
``test_mode`` fanout 31     the port buffer's net drove every load, the 16      the edit stage builds a tree of ``buf_4`` with at
                            scan-output gates among them                        most 5 pins a net (3c1fdf2)
Clock slew at               the earlier launch clock came from a net 246 um     a stage after the touch-up moves such clock pins
``taps[171]`` CLK, 156.1    long, timed in the touch-up as a lumped load        back onto the nearest leaf buffer with room
ps (typical, limit 150)                                                         (4e460a5)
==========================  ==================================================  ==================================================

The last row was found by the first sign-off run of this layout, below.
In the edit stage the tree took the five antenna diodes off the old net.
``repair_antennas`` names its diodes from the first free ``ANTENNA_``
number and stopped with a segmentation fault in its first round when the
next name was taken (``ANTENNA_79``, after ``ANTENNA_74`` to ``ANTENNA_78``
had gone), so the stage renames the diodes with the highest numbers into
the freed ones.

2. The run
==========

The stages from the timing ECO's database of 168b453 onward were run
again: edit 16:03 to 16:30, touch-up 16:46 to 17:09, the first final
database at 17:10. The touch-up read these figures (its own estimates,
before its routing)::

   touch: 7 slow outputs buffered
   touch: clock window 2.177 to 2.727 ns
   touch: 277 early sinks lifted by 112 stages, 25 left
   touch: after the sizing, worst setup slack -0.207 ns (slow)
   touch: clocks of 8 registers delayed by 9 buffer stages
   touch: after the skew, worst setup slack -0.041 ns (slow)
   touch: u_mf_bank.u_index[0]$_DFFE_PN0P_ clocked from clknet_5_28__leaf_clk_mf_bank, before clkbuf_leaf_106_clk_mf_bank
   touch: 3 launch clocks taken one stage earlier
   touch: core_clk after the launch clocks: 5612 sinks, 2.115 to 2.714 ns, skew 0.599 ns
   touch: after the launch clocks, worst setup slack 0.141 ns (slow)
   touch: after the launch clocks, worst hold slack 0.088 ns (fast)

No skew chain was past the window this time, so none was trimmed. The
edit stage built the ``test_mode`` tree as
``eco: test_mode net net2329: 5 antenna diodes taken off, 10 buffers
added``.

The base's first sign-off run (3c1fdf2, from 17:10) passed setup
(+0.068 ns) and data slew, and failed clock slew at one pin::

   fail slew/func/typ_1p20V_25C: 156.14 ps (at most 150), u_mf_bank.taps[171]$_DFFE_PN0P_/CLK; 1 of 6342 pins over

Its slack and electrical checks also failed only because their pending
rows had nothing under them. The make command was stopped in revision B's
sign-off run, which had started with the same rows in place. The new stage
(4e460a5) then moved two clock pins::

   eco: clock pin u_mf_bank.taps\[171\]$_DFFE_PN0P_ (slew 0.184 ns) moved from clknet_5_4__leaf_clk_mf_bank to clknet_leaf_155_clk_mf_bank, 49 um away
   eco: clock pin u_mf_bank.taps\[60\]$_DFFE_PN0P_ (slew 0.151 ns) moved from clknet_5_5__leaf_clk_mf_bank to clknet_leaf_154_clk_mf_bank, 3 um away

Before the move, sign-off's extraction gave ``taps[171]`` 0.973 ns of
setup slack after it and ``taps[60]`` 1.657 ns, and both at least 0.316 ns
of hold at their inputs (fast corner, read with OpenSTA on sign-off's
SPEF).

3. Sign-off
===========

``make signoff THREADS=12`` at 4e460a5 ran the new stage from 18:28, wrote
the final database at 18:39 and started the base's sign-off run then. The
run ended at 20:05::

   PASS  electrical   19 of 19 items passed, 1057 s
   PASS  slack        39 of 39 items passed, 1066 s
   PASS  clocks       16 of 16 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 4804 s
   SIGNOFF PASS snowfinch_det: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.068 ns and hold slack +0.086 ns (fast corner), and the
typical corner's worst clock-pin slew 78.2 ps. The rtl check notes, as
before, that 262 of 20,837 compare points rest on 20,000 random cycles
rather than proof, and that it compared with ``scan_en`` and ``test_mode``
at 0. Revision B's ECO ran on the new base database beside the base's sign-off
run, and its own sign-off run followed from 20:06 to 21:26::

   PASS  frozen       12 of 12 items passed, 808 s
   PASS  drc          3 of 3 items passed, 4499 s
   SIGNOFF PASS snowfinch_det_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   check-revb-changes PASS: 12 frozen items pass; added or moved: 0 of 134546 placed cells of the base, 0.000% (bound 2.0%)

Its setup slack is +0.068 ns (0.0676 against the base's 0.0679) and its
hold slack +0.086 ns. ``make signoff`` returned 0.

The own checks of both revisions passed: clock tree (``core_clk``
insertion 2.721 ns, skew 0.574 ns over 5,612 pins), scan flush with the
new ``test_mode`` walk (``test_mode from its port buffer over 12 nets and
11 buffers to 26 loads, fanout at most 7``), reset, TopMetal2 and
floorplan (utilisation 50.5%). On the hand-off netlist of 168b453 the
new walk fails (``test_mode net net2329 has a fanout of 31, above 8``),
and on a copy of the new base netlist with every load of the tree hung
back on the port buffer's net it failed as expected
(``check-scan-test-mode-fanout-broken``, fanout 39). ``make handoff``
then rebuilt ``views/`` from both revisions' views.

4. Before and after
===================

The table compares the base's sign-off runs of the two layouts, with the
own checks' figures.

===========================  =========================  =========================
Figure                       Mended RTL (168b453)       Mended RTL (4e460a5)
===========================  =========================  =========================
Setup WNS, TNS (func, slow)  -0.164 ns, -0.975 ns       +0.068 ns, 0
Hold WNS (fast)              +0.082 ns (flow's report)  +0.086 ns
Slew misses                  6 pins, worst 2.938 ns     none
Clock-pin slew (typical)     79.9 ps                    78.2 ps
Own clock check, skew        0.544 ns                   0.574 ns
``test_mode`` largest net    31 loads                   7 loads
Cell area                    1,749,784 um2              1,751,502 um2
Power                        147.95 mW                  148.33 mW
IR drop, VDD and VSS         0.134%, 0.080%             0.134%, 0.081%
Sign-off verdict             FAIL (slack, electrical)   SIGNOFF PASS
===========================  =========================  =========================

5. Not done
===========

The layout was built again from the timing ECO's database of 168b453, not
from an empty ``build/``: the stages before the edit stage have the same
inputs, so their databases are those of that run. The touch-up's setup
figures are its own estimates, with every changed net timed as a lumped
load. No release run was made on the new databases. The own scan check
counts antenna diodes as fanout, and sign-off does not (its note: "antenna
diodes count as capacitance, and not as fanout"). The layout needs no ECO
or metal-change script of the earlier databases, and none is kept.
