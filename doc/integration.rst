=============================
Snowfinch-DET integration
=============================

.. sectnum::

This document gives chip integration what it needs to place, connect, time
and test ``snowfinch_det`` in both revisions: the base, with the LLR port on
the east edge, and revision B, with the LLR port on the north edge. The two
differ only in the 22 LLR pins, their wires and their budgets. Everything
else, the outline, the other pins, the clock tree, the cells and their
places, the SRAMs and the power grid, is the same in both (revision B's
frozen items in its sign-off run, run record "Revision B ECO"). The views
and figures are of the layout of the mended RTL in ``make signoff`` at
2c41083 (run record "Antenna diodes at the SRAM pins").

Every figure below names the run that measured it. The function, ports and
registers are specified in the interface document and the specification.

Views
=====

Each revision's views are built by make from its final routed database:
``make views`` for the base (``build/flow/views``) and ``make revb-views``
for revision B (``build/revb/views``). ``make handoff`` then measures the
clock latency of both from those views (Clocks and their latency) and copies the views
that are text into ``views/base`` and ``views/revb``, with the netlist
compressed and ``SHA256SUMS`` holding the hash of every view as built,
including the GDS and the SPEF, which are not committed for their size.

=====================================  ===============================================
View                                   File
=====================================  ===============================================
GDS                                    ``snowfinch_det.gds`` (built, hash committed)
LEF abstract                           ``snowfinch_det.lef``
Liberty, slow, typical and fast        ``snowfinch_det_{slow,typ,fast}.lib``
Netlist (no fill cells)                ``snowfinch_det.v`` (committed as ``.v.gz``)
SPEF, slow, typical and fast           ``snowfinch_det_{slow,typ,fast}.spef`` (built)
SDC, func and shift                    ``snowfinch_det.{func,shift}.sdc``
Pin order                              ``snowfinch_det.pins``
Clock latency by corner and mode       ``clock_latency.rpt``
Scan chains                            ``scan_chains.txt``
=====================================  ===============================================

The corners are those of sign-off:

=========  ==========================================  ==========================
Corner     Standard cells and SRAMs                    Parasitics
=========  ==========================================  ==========================
slow       1.08 V, 125 C (SRAMs 1.08 V, 125 C)         capacitance x 1.12
typ        1.20 V, 25 C (SRAMs 1.20 V, 25 C)           nominal
fast       1.32 V, -40 C (SRAMs 1.32 V, -55 C)         capacitance x 0.88
=========  ==========================================  ==========================

The SPEF of each corner is extracted with the kit's OpenRCX rules and the
factor above, as sign-off extracts. Each Liberty view is written by
``write_timing_model`` in a session that has only its own corner's Liberty
and SPEF loaded, because with several corners loaded the fast view takes the
slow corner's clock-to-output delays and hides hold misses at the top. In
the committed views the rising clock-to-output of ``llr_valid`` at the
smallest load index reads 3.498, 2.193 and 1.453 ns at slow, typical and
fast in the base, and 3.366, 2.127 and 1.427 ns in revision B (read from
the Liberty files), so each view carries its own corner's delays. The
Liberty views are of func mode (``scan_en`` and ``test_mode`` held at 0),
with the port driving cells left out, since the model would otherwise count
the clock port's driving cell into every arc. Shift-mode timing at the top
needs the netlist, the SPEF and the shift SDC. The SDC views are the block's
own constraints written out after the tree, with each port budget referred
to the register nearest the mean clock arrival (Clocks and their
latency).

Outline, layers and placement
=============================

The die is 2,737.44 x 1,833.30 um (5,018,549 um2) and the core 2,714.40 x
1,810.62 um, the same in both revisions. The block routes on Metal1 to
Metal5, and its supply pins are TopMetal1 straps. TopMetal2 is empty, and is
left to the top (Supply). The LEF abstract obstructs Metal1 to TopMetal1
over the bounding box of the block's shapes on those layers: in the base
0 to 2,737.44 um in x and 0 to 1,822.59 um in y, since the 10.71 um strip
along the north edge holds no shape of the base, and in revision B 0 to
2,725.92 um and 0 to 1,833.30 um, since its north pins fill that strip and
the 11.52 um strip along the east edge, where the base's LLR pins stood,
holds none. TopMetal2 is not obstructed.

The block must be placed on a multiple of 0.48 um in x and 0.42 um in y, so
that its Metal2 and Metal3 pins meet the top's routing tracks.

Pins
====

Every signal pin is a rectangle on the die edge: Metal2 on the north and
south edges, 0.96 um apart, and Metal3 on the east and west edges, 0.84 um
apart. ``snowfinch_det.pins`` of each revision lists every pin with its
edge, layer and centre. The groups are as below; coordinates are pin
centres in um from the die's lower-left corner, along the edge.

==========  =============================================  ===============  ==========================
Edge        Pins, in order (south and north west to east,  Base             Revision B
            east and west south to north)
==========  =============================================  ===============  ==========================
west        ``smp_carrier``, ``smp_data``, ``smp_first``,  y 1,012.62 to    same
            ``smp_last``, ``smp_ready``, ``smp_valid``     1,040.34
south       ``scan_out``, ``scan_in``, ``core_clk``,       x 12.00 to       same
            resets, test controls, ring ports,             918.24
            ``ring_clk``
east        the 22 LLR pins, interleaved (see the file)    y 1,012.62 to    none
                                                           1,030.26
north       none                                           none             x 2,171.52 to 2,191.68:
                                                                            ``llr_ready``,
                                                                            ``llr_valid``,
                                                                            ``llr_first``,
                                                                            ``llr_last``,
                                                                            ``llr_data[0..11]``,
                                                                            ``llr_carrier[0..5]``
==========  =============================================  ===============  ==========================

On the south edge ``core_clk`` stands alone at x = 214.56 um, and the
resets, test controls and ring ports are one group from x = 877.92 um
(``core_rst_n``, ``test_mode``, ``scan_en``, ``ring_rst_n``, then the ring
ports) to ``ring_clk`` at x = 918.24 um. Revision B's north pins are 0.20 x
0.72 um, at the top edge of the die, in the free part of the north edge east
of the north SRAM strip (the specification, Revision B, North pins).

Clocks and their latency
========================

``core_clk`` runs at 120 MHz (8.333 ns) in func mode and at 25 MHz (40 ns)
in shift mode, and ``ring_clk`` at 25 MHz (40 ns) in both. The two are
asynchronous. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns.

Every port budget counts from the mean clock arrival at the block's
registers of the port's clock (sign-off's ``at_mean_arrival``), not from
the clock pin. The top must therefore launch and capture at the block's
ports with the block's latency below: for a path into the block, the top's
budget ends at (its clock edge + the block's mean latency + the block's
input budget), and for a path out of it, data leave at (the edge + the mean
latency + the output budget). The latencies are the same in both revisions,
since revision B does not touch the tree.

The table gives the mean arrival from the clock pin, in ns, as sign-off
measured it (figures ``clock_arrival_CLOCK_MODE_CORNER_ns``) in the two
sign-off runs of ``make signoff`` at 2c41083. Each
register's latency is midway between its early and late arrival, with the
5% derates of the constraints. Func and shift give the same figures.

=========  ============  ===============  ===============  =============================
Corner     Clock         Base (ns)        Revision B (ns)  Earliest to latest register
=========  ============  ===============  ===============  =============================
slow       ``core_clk``  2.190            2.190            2.048 to 2.589
slow       ``ring_clk``  0.902            0.902            0.784 to 0.932
typ        ``core_clk``  1.423            1.423            1.328 to 1.695
typ        ``ring_clk``  0.579            0.579            0.500 to 0.598
fast       ``core_clk``  0.993            0.993            0.919 to 1.212
fast       ``ring_clk``  0.398            0.398            0.340 to 0.415
=========  ============  ===============  ===============  =============================

The last column and the register counts (5,602 on ``core_clk`` and 740 on
``ring_clk``, SRAMs and clock gates aside) come from ``make handoff``'s
``clock_latency.rpt``, which measures the same means from the hand-off SPEF
views, one corner a session, and agrees with sign-off's to 0.001 ns. The
earliest and latest registers of the last column are those of the base;
revision B's differ by 0.001 ns at most. The SRAM clock pins are not
registers and are not in the mean. The latest ``core_clk`` clock pin at
the slow corner has 2.719 ns of insertion delay, and the skew over every
register and SRAM clock pin is 0.583 ns (own clock-tree check of both
revisions), within the specification's 3.0 ns and 0.6 ns.

Port budgets
============

Each budget is the share of the period outside the block, from the mean
clock arrival, with minimum delays of 0 ns. The block's ports are driven in
sign-off by an ``sg13g2_buf_4`` and loaded with 20 fF.

==============================  ========  ===================  ===================
Ports                           Mode      Base                 Revision B
==============================  ========  ===================  ===================
``smp_*``                       both      5.4 ns in and out    same
``llr_*`` outputs               func      3.3 ns               4.6 ns
``llr_ready``                   func      3.3 ns               4.2 ns
``llr_*``                       shift     3.3 ns               3.3 ns
``ring_in_*``, ``ring_out_*``   both      18.0 ns in and out   same
``scan_in``, ``scan_out``       both      3.3 ns               same
``core_rst_n``, ``ring_rst_n``  both      see Resets           same
==============================  ========  ===================  ===================

The constraints set these budgets in both modes; sign-off's limits require
them in func mode and at least 3.3 ns for every port in shift mode, where
the LLR port carries no data.

Revision B's LLR ports had +1.793 ns of setup slack on the outputs
(``llr_data[1]`` worst) and +0.863 ns on ``llr_ready`` at their budgets, in
an OpenSTA session on revision B's slow SPEF view and func SDC view of
2c41083.

Supply
======

The grid is Metal1 rails, Metal5 straps running east to west at a pitch of
75.6 um, and TopMetal1 straps running north to south, 4.0 um wide at a pitch
of 75.6 um, with VDD and VSS alternating. The block's supply pins are the
TopMetal1 straps, 36 for each net, the same in both revisions. The top
connects them from its own TopMetal2 straps by TopVia2 wherever they cross.
The block draws nothing on TopMetal2, so the top's TopMetal2 straps may run
over it. There the kit's TM2.bR spacing applies to the top: two TopMetal2
lines at least one of which is wider than 5.0 um, over a parallel run of
more than 50 um, must stand at least 5.0 um apart.

Sign-off measured the static IR drop with ideal supplies at the TopMetal1
pins, at the block's power for the bench's workload: 148.39 mW for the
base, of which 24.23 mW in the SRAMs and 32.02 mW in the clock tree, and
148.44 mW for revision B. The worst drop was 0.134% (1.610 mV) on VDD and
0.081% (0.974 mV) on VSS in the base, and 0.134% (1.610 mV) and 0.081% (0.976 mV) in revision B
(sign-off runs of ``make signoff`` at 2c41083). The limit is 2% per net. The top's own grid drop comes on
top of this, since the block's figure starts at its pins.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low, asynchronous and
independent: each clears its own domain only, and there is no required order
between them. Each must stay low for at least 200 ns, and at least 5
``ring_clk`` periods and 24 ``core_clk`` periods. Each is released through
a two-flop synchroniser of its own clock, so no flop of the domain leaves
reset before the third rising edge of its clock after the release. Asserting both gives the state after
power-up. The effects at the ports are in the interface document,
Resets.

The reset ports have no clock. The constraints bound the path from each
port to every register by one ``core_clk`` period (8.333 ns) with
``set_max_delay -ignore_clock_latency`` and check no hold on it, so the top
needs only to bring each reset to the pin with a clean edge. In test mode
the synchronisers pass the port reset straight through (Test mode and
scan).

Test mode and scan
==================

``scan_en`` and ``test_mode`` are static within a mode: both 0 in func mode
and both 1 in shift mode, in which both clocks run at 25 MHz. ``scan_en``
is the test enable of every clock gate. ``test_mode`` bypasses the reset
synchronisers, so that a reset takes effect and ends with its port, and
holds every SRAM's MEN low, so that the memories keep their contents while
chains shift. With ``test_mode`` at 1 and ``scan_en`` at 0, as in the
capture cycles of a scan test, the logic runs as in func mode apart from
those two effects (the interface document, Test mode). ``test_mode``
reaches its loads from its port buffer through a tree of buffers in which
no net drives more than 8 pins, antenna diodes counted.

There are 16 chains, stitched by location in the flow and the same in both
revisions, since revision B adds no flop. Chains 0 to 14 run on
``core_clk`` and chain 15 on ``ring_clk``, so no chain mixes clocks; no
chain ends on the first stage of a synchroniser. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. ``scan_chains.txt`` lists every flop of
every chain in shift order.

=========  ============  ==========================
Chains     Clock         Flops per chain
=========  ============  ==========================
0 to 14    ``core_clk``  373 to 374 (5,602 in all)
15         ``ring_clk``  740
=========  ============  ==========================

The own scan flush (``make check-scan``) shifts a pattern through every
chain of a hand-off netlist, and checks that the SRAMs keep their contents:
it preloads all ten, writes 16 words each through the ports, shifts every
chain and reads the words back, and it follows ``test_mode`` from its port
to its loads. It passed on both revisions' hand-off netlists in ``make
signoff`` at 2c41083 (12 nets and 11 buffers to 26 loads, fanout at most 7).

Sign-off status
===============

The views in ``views/`` and the figures of this document are of the layout
of the mended RTL with antenna diodes at the SRAM pins (``make signoff`` at
2c41083, run record "Antenna diodes at the SRAM pins"). The base's
sign-off run there ended SIGNOFF PASS with 29 checks, the kit's extra DRC
rules included. Revision B's sign-off run on its ECO database ended SIGNOFF PASS, 30 checks with the 12 frozen items of the base, setup slack +0.068 ns and hold slack +0.085 ns, and ``check-revb-changes`` found none of the base's 135,248 placed cells added or moved. Every own check of both revisions passed,
``check-antenna-gds`` in a run of its own after a fix of the check
(1e89c5a). That check stands in for sign-off's antenna check, which sees
of an SRAM only the figures in its LEF, and ``signoff/pending`` lists this
as a limit of the tool. It finds no gate over the antenna rule in either
revision's GDS, and lists three gates between the limit of 200 and 220,
which stand, the worst at 204.2 on Metal3 in ``metric_a1.sram``. The
layout of 4e460a5 broke the rule at ``burst_buf1.sram`` (253.4 on Metal3)
and must not be used. The layout of the RTL
before c87d8b3, whose LLR port can hang after short bursts behind a stalled
port and whose ring node forwards a stray word after a frame for another
node, and its release 1.0 must not be used. The mended design has no
release run yet.

What sign-off and the own checks do not cover, and the top must:

- Timing across the block's edge at the top level, which depends on the top's
  clock tree meeting the latencies of Clocks and their latency.
- The drop in the top's grid, beyond the block's 0.134% from its pins.
- Shift-mode timing of the block's ports at the top, for which no Liberty
  view is given: the netlist, SPEF and shift SDC serve there (Views).
- Density of the block's layers, which the drc check of sign-off leaves out
  (its note); the block has no metal fill of its own.
