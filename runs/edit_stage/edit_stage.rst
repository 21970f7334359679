======================================
Run record: edits after the timing ECO
======================================

The base database is the rebuild by the committed flow at the freeze
outline (run record "First routed pass"). Its whole sign-off run after
the ECO of 87542a0 left, among its open items, 3 clock pins over the
clock-slew limit, 19 SRAM output pins over their capacitance limit, 15
antenna nets, and, in the project's four-state check, scan_out[0] to
scan_out[13] unknown later in operation. None of these is a timing
repair, and the ECO's repair had left each of them. Figures are at the
slow corner in func mode unless a line says otherwise.

1. Changes tried inside the ECO
===============================

Each of these was a working-tree variant of eca7bba on a copy of the
routed base database (``/var/cache`` scratch build, 8 threads); none was
committed, and each stopped before the ECO's detailed route.

==========================================  =====================================================
Variant                                     Outcome
==========================================  =====================================================
Clock pins moved and scan outputs gated     stopped in remove_buffers (EST-0104, inconsistent
through odb after the ECO's global route    parasitics state)
The same ahead of its global route, SRAM    stopped in insert_buffer with a location (SIGFPE in
outputs buffered by insert_buffer           the detailed placer's pointOffMacro)
The same with SRAM buffers made through     stopped in remove_buffers (GRT-0703, no routing
odb                                         segment at a pin position)
All edits in a session ahead of the ECO,    GRT-0703 again; with the rebuffer chains removed in
its database extracted again                that session, repair_design stopped (RSZ-0074, a
                                            global route reaching 1 of 3 pins)
The ECO alone, buf_1 barred from setup      setup repair went from -3.464 to -1.496 ns in 29
repair, slew and capacitance margins 20%,   iterations of its estimates and stayed there to
0.10 ns more hold uncertainty at the SRAM   iteration 940 (TNS -273.8 to -66.1 ns), then
clock pins                                  stopped in the global router (GRT-0228, an edge
                                            usage of 65535 against 3400)
==========================================  =====================================================

The last row shows what barring buf_1 gains on the estimates: -1.496 ns
against the -1.663 ns that the repair of 87542a0 reached with it. The
run could not be completed, so the committed ECO is unchanged.

2. The edit stage
=================

The edits therefore stand in a stage of their own after the ECO
(``make edit``, ``flow/eco_edit.tcl``), on the ECO's routed database
with its own extraction at the slow corner. No resizer command runs in
it; every change is made through the database:

- A register or SRAM clock pin whose slow slew is over 0.15 ns, on a
  clock net that also drives clock buffers, moves to the nearest of
  those buffers with room under the fanout limit of 8. The buffer is
  driven by the same net and does not invert.
- Each scan_out port's output buffer becomes an AND gate of the chain's
  last flop and test_mode, so that scan_out is low outside test mode,
  as the RTL has it.
- Each SRAM output net over 45 fF at the slow corner gets a buf_4 just
  outside the SRAM's halo, beyond the pin.
- Each pin that the ECO's antenna report names gets one diode for each
  started multiple of a ratio of 400.

Only the new cells are placed (every other cell is locked), the changed
nets lose their wires, a whole global route gives the guides, detailed
routing routes the nets without wires, and antenna rounds as in the
antenna stage follow. A first version, with a report parser that took
side-area ratios too (up to 23 diodes at one pin), ran on a scratch copy
of the base database (4 threads): 0 routing violations after 11 min 26 s
and 4 antenna nets left. The committed stage on the base database (12
threads, 22 minutes):

==================================  ==============================================
Edit                                Count
==================================  ==============================================
Clock pins moved                    3 (burst_buf0.rd_data[16], 0.561 ns slew;
                                    u_smp_in.fill_carrier[2], 0.578 ns;
                                    u_mf_bank.taps[140], 0.357 ns)
Scan outputs gated                  16
SRAM output nets buffered           44
Antenna diodes from the report      24 on 15 nets
Cells new or moved, nets rerouted   84, 97
Detailed route                      0 violations; then 3 antenna nets, 3 diodes by
                                    repair_antennas, 0 violations and 0 antenna
                                    nets after the second route
==================================  ==============================================

The sign-off run on that database (section 3) found the 16 scan_out
ports meeting the new AND gates with no buffer between (an electrical
item, port_buffers), since the gates had taken the port buffers' places,
and three hold misses at the fast corner. The stage of cb61984 keeps
each port buffer and puts the gate ahead of it, and adds a hold step:
with both corners extracted and scan_en free, every endpoint under
0.08 ns of hold at the fast corner gets a sg13g2_dlygate4sd1_1 ahead of
it, unless its setup slack is under 0.5 ns. Run on the base database (6
threads, 51 minutes with both extractions, beside a sign-off run):

==================================  ==============================================
Edit                                Count
==================================  ==============================================
Clock pins moved                    3, as before
Scan outputs gated                  16, gates ahead of the port buffers
SRAM output nets buffered           44
Hold delays                         92 (26 at SRAM inputs, 66 at registers);
                                    none refused for its setup slack
Antenna diodes from the report      24 on 15 nets
Cells new or moved, nets rerouted   176, 173
Detailed route                      0 violations; then 4 antenna nets, 6 diodes by
                                    repair_antennas, 0 violations and 0 antenna
                                    nets after the second route
==================================  ==============================================

3. Sign-off after the edits
===========================

``signoff run --record`` with every check ran on the final database, GDS
and views of each version, beside other work.

On the database of 4a973a8 (10 threads, 6,512 s): drc, lvs and every
check that had passed after the ECO passed again. antenna and clocks
passed every item of their own and failed only on their pending rows,
which nothing failed under any more. Open:

- electrical: the 16 scan_out ports met the new AND gates directly
  (port_buffers); 4 SRAM input pins over their slew limit and 5 pins over
  their capacitance limit at the slow corner (worst 322.4 fF against
  300 fF at u_mf_bank.taps[102] Q), none at typical or fast.
- slack: setup -2.858 ns (110 endpoints, TNS -34.1 ns); hold -0.038 ns at
  mf_buf0 A_DIN[6] (func, fast) and -0.007 ns at burst_buf1.rd_data[7]
  SCD (shift, fast).
- ir: VSS 4.93% (59.2 mV) at the same place as before.

On the database of cb61984 (12 threads, 5,858 s): drc, lvs and rtl
passed; antenna and clocks as above; electrical with port_buffers
passed, 4 slew and 4 capacitance pins at the slow corner (worst
0.655 ns against 0.595 ns at burst_buf0.sram A_REN, 322.4 fF at
u_mf_bank.taps[102] Q); slack setup -2.854 ns (106 endpoints, TNS
-33.8 ns) and hold -0.0017 ns at burst_buf1.rd_data[7] SCD in func and
shift at the fast corner, the one endpoint left (the hold step saw it
above its 0.08 ns margin before the edits' nets were routed); ir VSS
4.87% (58.4 mV) at hold65628 again; power, routing, gatesim, mutants,
bench, coverage, equiv, crossings, grid, structure, placement,
parasitics, macros, corners, constrained, exceptions and sdc passed.
The run wrote ``runs/signoff.csv``. Its verdict, SIGNOFF FAIL, came only
from the antenna and clocks rows that the pending list still held when
it started; without them its results stand as SIGNOFF OPEN.

The project's own checks on the final database of cb61984, its GDS and
its hand-off netlist:

- check-scan passed (16 chains, 6,341 flops, 256 bits a chain).
- check-reset passed on the RTL and the netlist: 14 resets in 3
  sequences, 0 unknown in 89,903 output samples each.
- check-clock-tree failed: core_clk insertion 2.827 ns and skew 0.828 ns
  at the slow corner in func and shift, earliest at the SRAM read-data
  flops (1.999 ns); ring_clk 0.985 ns and 0.175 ns. The edits moved only
  three sinks.

4. Rebuffer chains, SRAM clocks and rail vias (5d03a2d)
=======================================================

The worst path after the edit stage of cb61984 ran from
u_mf_bank.taps[153] to acc3[95] through a chain of 17 buf_1 rebuffer
cells, each driving only the next, all within 20 um of each other
(2.55 ns of the path). The ECO's setup repair had left twelve such
chains of 4 to 20 cells, 173 cells in all. Taking them out in a probe
session on the final database of cb61984, with sign-off's parasitics for
the unchanged nets, moved setup from -2.854 ns to -0.47 ns, and the
worst paths then ended at the mf_buf0 read-data registers. The SRAM's
clock arrived at 2.70 ns and those registers' at 1.92 ns, so 0.78 ns of
skew stood against an access of 6.78 ns.

The IR map of the sign-off run showed every node over 1% of drop on a
single VSS rail, at y = 1031.94 um from x = 0 to 750 um. It is the first
rail above the halo of the burst SRAM strip, and pdngen had given it no
via stack to the TopMetal1 straps, because the SRAM grid's halo reaches
it. The same held for the rail above the south SRAM row and for the rev
buffers' strip.

The stage of 5d03a2d adds five steps ahead of the hold step:

==================================  ==============================================
Step                                Count
==================================  ==============================================
Chained rebuffer cells taken out    204 (every rebuffer cell whose only load is
                                    another one)
SRAM input drivers strengthened     23 (slew over 0.5 ns; buf_1 or buf_2 to
                                    buf_4, inv_1 to inv_4); one buf_4 left
SRAM clocks moved up the tree       burst_buf0 one level (2.350 to 2.134 ns),
                                    mf_buf0 two levels (2.706 to 2.238 ns)
Hold delays, margin 0.10 ns         165, 9 and 1 in three rounds
Rail via stacks                     38 (228 shapes) on VSS, copies of the stack
                                    at another crossing; 549 signal nets whose
                                    guides reach them were routed again
Cells new or moved, nets rerouted   282, 864
Detailed route                      0 violations; 1 antenna net, then 0
==================================  ==============================================

The stage ran through ``make edit`` (8 threads, 51 minutes with both
extractions). A copy without the via stacks ran beside it on a scratch
copy of the base database (5 threads) and gave, from the flow's own
extraction, setup -0.41 ns, TNS -6.25 ns and hold -0.008 ns at
burst_buf1.rd_data[7] SCD.

``make signoff`` (12 threads) then built the final database, GDS and
views and ran ``signoff run`` with every check (its drc took 5,460 s).
The results, against those after the stage of cb61984:

==================  ==============================  ==============================
Check               cb61984                         5d03a2d
==================  ==============================  ==============================
slack, setup        -2.854 ns, 106 endpoints,       -0.284 ns, 69 endpoints,
                    TNS -33.8 ns                    TNS -6.09 ns
slack, hold         -0.0017 ns (SCD, fast)          met, worst +0.022 ns
electrical          4 slew and 4 capacitance pins   0 slew and 2 capacitance pins
                                                    (taps[102] Q 317.7 fF,
                                                    _210042_ Y 303.2 fF)
ir, VSS and VDD     4.87% and 0.12%                 0.14% and 0.11%
drc, lvs, antenna   pass                            pass
==================  ==============================  ==============================

Every other check passed as before, except size, which is unchanged. The
verdict was SIGNOFF FAIL: ir failed only on its pending row, which
nothing failed under any more and which has been removed, and record
failed because ``runs/signoff.csv`` still held the setup slack of
cb61984 (this run was made without ``--record``). The worst setup path
now starts at a matched-filter tap register that drives 255 fF, its own
adders beside it and a burst-buffer multiplexer across the burst SRAM
strip.

Own checks on this database: check-clock-tree failed (core_clk
insertion 2.774 ns, skew 0.775 ns, earliest u_ring_node.status_shadow[119]
and the metric_b1 read-data registers at 1.999 ns, latest
u_burst_ctrl.bb_cfg at 2.774 ns); make then stopped, so check-scan,
check-reset and check-topmetal2 ran afterwards on their own, and all
three passed (16 chains, 6,341 flops; 0 unknown in 89,903 output samples
on the RTL and on the hand-off netlist; no shape on TopMetal2). make
signoff now runs every own check with make -k.

With the ir row removed, ``signoff run --record`` with every check ran
again on the same final database, GDS and views (8 threads, about 100
minutes, its drc 5,176 s). It gave SIGNOFF OPEN: 26 checks passed and
size, slack and electrical stayed open with the figures above (setup
-0.28357 ns, hold +0.021859 ns, coverage 99.8% of lines and 98.9% of
branches, mutants 29 of 30). It wrote ``runs/signoff.csv``.

5. Far loads and stronger cells (b0a1289, reverted)
===================================================

Sign-off of 5d03a2d put the worst setup path at u_mf_bank.taps[44] Q to
acc2[30]. The flow's extraction of the variant without vias showed the
tap register taps[43] driving 255 fF (1.41 ns, slew 1.6 ns), its adders
beside it and burst-buffer multiplexers across the burst SRAM strip. The
stage of b0a1289 added two steps ahead of the SRAM clock step:

- a net over 0.15 pF at the slow corner whose driver has less than
  0.3 ns of setup slack, or over 0.27 pF, keeps its loads within 100 um
  and hands the rest to a buf_8 beside the driver (174 nets);
- cells on the worst path to each endpoint under 0.1 ns whose stage is
  over 0.25 ns take the next drive strength (313 cells).

It ran on a scratch copy of the base database after the ECO (4 threads,
beside the sign-off run of 5d03a2d). Detailed routing ended with 0
violations, but 39 antenna nets took four antenna rounds to clear. The
flow's final report, from the extraction of the hand-off views, compares
as follows.

============================  ====================  ====================
Figure (flow's final report)  5d03a2d               b0a1289
============================  ====================  ====================
Setup WNS, TNS (func, slow)   -0.284, -6.09 ns      -0.273, -3.77 ns
Hold WNS, TNS (func, fast)    +0.022 ns             -0.051, -0.199 ns
core_clk insertion, skew      2.774, 0.775 ns       2.898, 0.901 ns
Cell area                     1,719,111 um2         1,725,153 um2
============================  ====================  ====================

The tap paths left the top of the list, but the worst path became
u_mf_bank.u_index[0] to v_re[48], 55 stages of two-input gates with
7.9 ns of data path, which sizing does not shorten, and the faster cells
broke hold at the fast corner. The variant was not signed off and the
commit after it reverts it, so the committed stage stays that of
5d03a2d. Setup on the v_re path needs a shorter logic path or useful
skew at its registers, not sizing.

eco_nets.tcl repeats the snapshot procedures that eco.tcl defines for
itself: eco.tcl was left unchanged so that the ECO's database and its
stamp stand, and is to source the shared file at its next change.

6. make signoff from a clean clone (d74dfb6)
============================================

A clean clone of d74dfb6, in a scratch folder under ``/var/cache`` with
an empty ``build/`` and HOME set to an empty folder, ran ``make signoff
THREADS=12`` as one command. Synthesis ended after 5 minutes, placement
after 21, the clock tree and its repair after 33, global route after 66,
detailed route after 95, antenna repair after 105, the ECO after 142 and
the edit stage after 189; the final database and GDS stood at 190
minutes, and ``signoff run`` started after the views and reports.

The stage databases came out bit for bit equal to those of the base
database, which had been built stage by stage at 8 threads: the same MD5
for 4_3_cts_repair, 5_4_eco and 5_5_edit and for the final DEF, and a
GDS whose geometry KLayout's LayoutDiff found identical (only the
header's date differs). The flow's final report gave the same figures as
that build (setup -0.284 ns, TNS -6.087 ns, hold +0.022 ns at the fast
corner, 1,719,111 um2 of cells). ``signoff run`` with every check (12
threads, its drc 5,635 s) gave SIGNOFF OPEN with the same figures as the
record run of the edit stage of 5d03a2d: 26 checks passed, size, slack
and electrical open (setup -0.28357 ns, hold +0.021859 ns), and its
record check passed against ``runs/signoff.csv``. Its lock check was not
applicable, since the scratch folder has no lock beside it. The own
checks then ran as ``make signoff`` runs them: check-clock-tree failed
as in section 4 (core_clk insertion 2.774 ns, skew 0.775 ns against
0.6 ns), and check-scan, check-reset and check-topmetal2 passed, so
``make signoff`` ended with "an own check failed" and status 2, 5 hours
10 minutes after it started. The rebuild from committed files alone is
thus shown for the flow of d74dfb6; the figures of the edit stage of
5d03a2d stand for it unchanged.

7. Useful skew, stronger drivers and a touch-up stage
=====================================================

A probe on the final database of 5d03a2d, with sign-off's parasitics,
read for each of the 69 failing endpoints the slack of the paths out of
its register and its hold slack. The matched-filter registers acc2, v_re
and v_im had 4.5 to 6.7 ns of setup slack on their outgoing paths and
0.21 to 0.80 ns of hold slack at their inputs, so a later clock mends
them; the trellis registers had 0.04 to 1.5 ns on their outgoing paths.
The edit stage gains three things ahead of its hold step:

- a driver whose output net has more than 90% of its capacitance
  limit at the slow corner takes the next stronger cell of its family
  (upsize_overloaded_drivers; 19 cells, tap registers among them);
- useful skew (delay_capture_clocks): a register under 0.05 ns of setup
  slack whose outgoing paths keep 0.3 ns and whose hold slack keeps
  0.08 ns gets a buf_2 in its clock, shared with such registers of its
  leaf, and up to three delay cells or buffers ahead of it, while no
  register's clock passes the latest register clock of the tree;
- SRAM inputs take a hold margin of 0.25 ns and a driver slew threshold
  of 0.45 ns, since the stage's routing moves both.

A touch-up stage (eco_touch.tcl, ``make touch``) follows the edit stage:
it extracts the edit stage's routed database and repairs the hold,
SRAM-input slew and capacitance misses that are left, with delay cells
and stronger cells, routing only the nets that changed.

Each variant ran on a scratch copy of the base database after the ECO,
which is bit for bit that of the clean-clone rebuild of section 6. Tried
and dropped on the way: moving a late clock leaf one level up the tree,
to shorten the skew's late tail, moved its registers 0.45 to 0.6 ns
earlier and broke hold at 22 of 30 leaves, and in a probe session
without routing setup went to -6.40 ns; it was not kept.

========================================  ====================  ====================  ====================
Figure                                    5d03a2d (signed off)  edit stage, first     edit stage with SRAM
                                                                variant               margins
========================================  ====================  ====================  ====================
Source                                    flow's final report   own extraction after  flow's final report
                                                                the stage
Registers given skew, buffer stages       none                  85, 72                85, 72
Hold delay cells (three rounds)           165, 9, 1             182, 11, 1            328, 145, 62
Setup WNS, TNS (func, slow)               -0.284, -6.09 ns      -0.14, -0.82 ns       -0.179, -1.050 ns
Hold WNS (func, fast)                     +0.022 ns             -0.049 ns             -0.017 ns
Capacitance and slew pins (slow)          1 and 0               0 and 3               0 and 1
core_clk insertion, skew                  2.774, 0.775 ns       not measured          2.853, 0.854 ns
Cell area                                 1,719,111 um2         not measured          1,725,331 um2
========================================  ====================  ====================  ====================

The first variant had neither SRAM margin. Its routing gave the clock
net of burst_buf0, whose pin the SRAM clock step moves up the tree,
47 fF more than on the edit stage of 5d03a2d: the slew at A_CLK went
from 0.161 to 0.291 ns at the fast corner, the SRAM's hold time from
0.328 to 0.424 ns, and hold at A_ADDR[4] from +0.107 to -0.049 ns. With
the margins, hold was left at -0.017 ns at burst_buf0 A_ADDR[0] and
-0.014 and -0.012 ns at the D pins of taps[93] and taps[102], two tap
registers that the capacitance step had made stronger, fed from bb_cfg
registers whose clocks come 0.3 ns earlier; slew was left at 0.60 ns at
metric_b1 A_DIN[14]. The worst setup path is now u_mf_bank.taps[123] to
acc1[44] (-0.179 ns), a tap register that drives 177 fF into a buf_2,
and the useful skew left 29 trellis registers unchanged for want of
slack after them (the worst, u_bwd_rec.u_trellis.digit[23], at
-0.14 ns). The skew's late end moved from 2.774 to 2.853 ns: the stage
caps useful skew at the latest clock it sees before its routing, and
routing added the rest.

The touch-up stage then ran on that database (``make final views``,
12 threads; 13 minutes from its extraction to its routed database). It
made metric_b1's A_DIN[14] driver a buf_4 (0.601 ns of slew), found no
load over 95% of a capacitance limit, and put 22 and then 2 delay cells
ahead of 13 tap D pins, 7 tap SCD pins and 4 address pins of burst_buf0
(margin 0.05 ns, scan_en free). 25 cells were new or moved and 24 nets
were routed again, with no router violation and no antenna net left.
The flow's final report, from the extraction of the hand-off views:

========================================  ====================  ====================
Figure (flow's final report)              5d03a2d (signed off)  edit and touch-up
========================================  ====================  ====================
Setup WNS, TNS (func, slow)               -0.284, -6.09 ns      -0.181, -1.057 ns
Hold WNS (func and shift, fast)           +0.022 ns             +0.052 ns
Capacitance and slew pins (slow)          1 and 0               0 and 0
core_clk insertion, skew                  2.774, 0.775 ns       2.853, 0.854 ns
Cells, cell area                          132,489, 1,719,111    132,963, 1,725,685
                                          um2                   um2
========================================  ====================  ====================

Setup is not met: the worst path is still taps[123] to acc1[44]
(-0.181 ns), then the trellis registers that the useful skew left. The
clock-tree skew grew by 0.079 ns and stays open. This database is the
one that ``make signoff`` now builds from the ECO onward.

``signoff run --record`` with every check then ran on this database
(12 threads, about 95 minutes, its drc 5,438 s). It gave SIGNOFF OPEN:
26 checks passed and size and slack stayed open. Setup was -0.18101 ns
at u_mf_bank.taps[123] Q to acc1[44], 24 of 13,096 endpoints missing by
1.057 ns in all; hold +0.052 ns at the fast corner (u_mf_bank.taps[187]
SCD, shift and func); electrical passed, with no pin over a slew,
capacitance or fanout limit; static IR drop VSS 0.14% and VDD 0.11%;
DRC, LVS, antennas and clock-pin slew passed. It wrote
``runs/signoff.csv``. Own checks: check-clock-tree failed (core_clk
insertion 2.853 ns, skew 0.854 ns against 0.6 ns), and check-scan,
check-reset (on the RTL and the hand-off netlist) and check-topmetal2
passed.

Pictures: ``routed_b_edit.png`` (the edit stage of 5d03a2d) and
``routed_b_touch.png`` (the touch-up stage of 4fbc84e), each the
flow's routed picture of its final database, scaled to 900 pixels wide
by ImageMagick's convert.

8. The clock window and sizing in the touch-up stage (c5e486d, 6398ece)
=======================================================================

The own clock-tree check failed on the database of section 7 (core_clk
skew 0.854 ns against 0.6 ns). Its arrivals at the slow corner, read from
the hand-off extraction: 5,611 register and SRAM clock pins, 84% of them
between 2.10 and 2.25 ns; early, about 130 pins from 1.999 ns, mostly the
read-data registers of the metric and reversing SRAMs and five of those
SRAMs, which hang on level-5 nets of their tree; late, the edit stage's
skew stages of the acc2 registers (2.74 to 2.85 ns) and one leaf of seven
bb_cfg registers (2.78 ns), whose buffer was driven from 280 um away while
a sibling of its driver stood 19 um from it. The worst setup path started
at a tap register of drive 1 with 177 fF on its output, into a buf_2
with 260 fF (1.09 and 0.95 ns).

The touch-up stage now does four more things before its hold rounds
(``flow/touch_fixes.tcl``, settings in ``flow/touch_settings.tcl``): a
clock buffer more than 150 um from its driver moves to a sibling of that
driver nearer than a quarter of the distance; the window's ceiling is
the latest clock outside the skew stages and its floor lies 0.55 ns
(the 0.6 ns limit less a 0.05 ns margin) below; skew stages lose their
first stage while their registers are past the ceiling; sinks before
the floor get a buf_4 of their own and, while still before it, a
further buf_4 or delay cell, three stages in all, while their outgoing
setup slack keeps 0.1 ns, hold at their inputs keeps 0.1 ns (0.15 ns
at an SRAM's inputs) and no clock passes the ceiling; and each endpoint
under a setup target gets the next stronger cell of its family at up
to six cells of its worst path, in order of their stage delay, kept
where the endpoint gains at least 5 ps and no path through the cell or
its input drivers loses slack to end under the target (setup) or under
0.05 ns (hold). The
probes that led there found two faults in the session's own timing:
OpenSTA's design-wide worst slack (``report_wns``) read -9.0 ns after
the clock moves where no path had less than -0.18 ns, and any
connection change, even one that a trial took back, dropped the net's
extracted parasitics, so that the bb_cfg leaf read 2.64 ns in place of
2.78 ns. The stage therefore reads its paths themselves and reads the
extraction again after the clock moves.

Each run below started from the edit-stage database of 4fbc84e (12
threads); the figures are the flow's final report, from the extraction of
the hand-off views, and the flow's clock report.

=====================================  ===============  ===============  ===============  ===============
Figure                                 4fbc84e          variant          c5e486d          6398ece
=====================================  ===============  ===============  ===============  ===============
Far clock buffers moved                none             2                3                3
Skew stages taken out                  none             3                3                3
Early sinks lifted (stages, left)      none             128 (46, 4)      191 (66, 12)     191 (66, 12)
Sizing target, cells made stronger     none             0.05 ns, 72      0.05 ns, 110     0.15 ns, 564
Cells new or moved, nets rerouted      25, 24           147, 270         205, 400         659, 1,694
Setup WNS, TNS (func, slow)            -0.181, -1.057   -0.055, -0.220   -0.056, -0.056   +0.011, 0
Hold WNS (func and shift, fast)        +0.052 ns        +0.063 ns        +0.064 ns        +0.065 ns
core_clk insertion, skew               2.853, 0.854     2.777, 0.700     2.635, 0.558     2.634, 0.557
Cells, cell area (um2)                 132,963,         133,013,         133,033,         133,040,
                                       1,725,685        1,726,717        1,727,171        1,729,089
=====================================  ===============  ===============  ===============  ===============

The variant, not committed, had a hold margin of 0.10 ns for the clock
moves, three sizing tries a path and no second reading of the
extraction. The bb_cfg leaf stayed on its far driver (hold 0.038 ns
after bb_cfg[143] with the move), the session read that leaf without its
wire after a trial on its driver's net, and the routed database kept it
as the tree's latest clock (2.777 ns). With the hold rounds left to
repair what a move leaves (hold margin 0 for the move), c5e486d moved
that leaf: the bb_cfg registers came to about 2.5 ns, and after routing
the latest clock was an acc2 register at 2.635 ns and the earliest the
metric_a1 read-data registers at 2.077 ns, whose group the lift had left
(hold 0.077 ns at rd_data[10]). ``make -f scripts/checks.mk
check-clock-tree`` passed on it: core_clk insertion 2.635 ns and skew
0.558 ns over 5,611 pins in func and shift, ring_clk 0.985 and 0.175 ns.
One endpoint missed setup, u_mf_bank.acc2[63] (-0.056 ns), launched by
the tap register u_mf_bank.taps[100] of drive 1 with 216 fF on its
output (1.256 ns); the stage had read that path above its 0.05 ns
target. In a probe on that routed database, the drive-2 register took
acc2[63] to +0.162 ns and left hold after the register at 0.393 ns.
6398ece raised the target to 0.15 ns: 564 cells were made stronger,
1,694 nets were routed again (no router violation, no antenna net left
after one repair round), and the stage took 36.5 minutes from its
extraction. Setup then met at the flow's final report (worst
u_mf_bank.u_index[0] to v_re[50], +0.011 ns), with hold +0.065 ns and
skew 0.557 ns.

``signoff run --record`` with every check then ran on the database of
6398ece (12 threads, 2 hours from 15:32, its drc 7,038 s, beside other
runs). It gave SIGNOFF FAIL: 26 checks passed, size stayed open, and two
failed. Slack failed only because nothing failed under its pending row
any more: setup was +0.0110 ns at u_mf_bank.u_index[0] to v_re[50]
(func, slow), hold +0.0649 ns at the fast corner, and the row has since
been removed. Clocks failed on the clock-pin slew at the typical corner,
178.91 ps against 150 ps at four of 6,341 pins, in func and shift: the
clock pins of metric_b1.rd_data[12], rev_buf0.rd_data[4] and
rev_buf1.rd_data[3] and [5], which one buf_4 lift stage (touch_lift_69)
drove from a level-5 net across three SRAM wrappers. Electrical, the
static IR drop (VSS 0.14%, VDD 0.10%), DRC, LVS and antennas passed.
It wrote ``runs/signoff.csv``. ``make -f scripts/checks.mk
check-clock-tree`` passed on it: core_clk insertion 2.635 ns and skew
0.557 ns in func and shift.

Picture: ``routed_b_window.png`` (the touch-up stage of
6398ece), the flow's routed picture of its final database, scaled to
900 pixels wide and 64 colours by ImageMagick's convert.

9. Lift stages for nearby sinks only (2a0cca2)
==============================================

2a0cca2 splits the sinks of one clock net that are to be lifted into
clusters, each within 40 um (Manhattan) of its first sink, and gives each
cluster its stages. The stage ran on the edit-stage database of 4fbc84e
in a copy of the build (4 threads beside other runs, 94 minutes from its
extraction): 195 early sinks were lifted by 107 stages (66 before) and 8
were left (hold under 0.1 ns at metric_a1 and two llr_out groups); the
sizing made 564 cells stronger; 700 cells were new or moved, 1,697 nets
were routed again, and no router violation or antenna net was left.
The flow's final report read setup +0.011 ns, hold +0.065 ns, core_clk
insertion 2.634 ns and skew 0.556 ns; ``make -f scripts/checks.mk
check-clock-tree`` passed (2.635 and 0.556 ns in func and shift).
``signoff run --only clocks,slack,electrical`` on that database (12
threads) passed clocks (16 of 16 items, no clock pin over 150 ps at the
typical corner) and electrical, and read setup +0.011036 ns and hold
+0.064654 ns; slack failed only on the pending row that nothing failed
under, which the copy still had. The full sign-off run, the views, the
picture and ``runs/signoff.csv`` remain those of 6398ece.
