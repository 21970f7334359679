=============================
Run record: revision B trial
=============================

The trial moved the 22 LLR pins of the routed base database of 2a0cca2 to
the north edge in memory and timed the LLR ports before any edit, with the
revision B constraints. The database and its slow and fast SPEF were those of
the reference build of 2a0cca2, and nothing was written back to them. The
run used 3 threads in a scratch folder and took 8 min 54 s for four sessions
and the summary::

   make -f eco/revb/revb.mk BUILD_ROOT=<reference build> REVB_DIR=<scratch> revb-trial

Each session holds one corner, as sign-off does. The base sessions read the
base constraints at the east pins. The north sessions read the revision B
constraints at the north pins, with every net on its routed SPEF but the 22
port nets, whose wires were estimated from placement at the corner's
extraction factor. The base sessions gave sign-off's slack of the base at
all 22 ports, setup at the slow corner and hold at the fast corner, to
under 1 ps.

1. Pins
=======

The pins were placed on Metal2 in the shape of the base's south pins
(0.20 x 0.72 um), 0.96 um apart, from ``llr_ready`` at x = 2,171.52 um to
``llr_carrier[5]`` at 2,191.68 um. The free north edge runs from 1,660.64 to
2,726.40 um, and the east island starts at 2,212.32 um. The port wires come
to 30,271 um in all in this order, and to 30,267 um with the pins ordered by
the places of their port cells.

2. Worst paths
==============

No port path fails. The closest is ``llr_ready``, where the longer port wire
costs 0.28 ns (0.112 to 0.297 ns on the wire, 0.249 to 0.340 ns in the
input buffer) on top of the 0.9 ns that the budget takes. Five stages of
``sg13g2_buf_1`` from the placement repair take 1.67 ns of the path. The
tool's lines at the north pins, slow corner::

                               4.200    6.400 ^ input external delay
        2    0.166    0.245    0.297    6.697 ^ llr_ready (in)
        5    0.048    0.109    0.340    7.037 ^ input2233/X (sg13g2_buf_4)
        8    0.033    0.218    0.284    7.321 ^ place61465/X (sg13g2_buf_1)
        3    0.015    0.112    0.241    7.562 ^ _408594_/X (sg13g2_a21o_1)
        8    0.058    0.369    0.388    7.951 ^ place50768/X (sg13g2_buf_1)
        7    0.031    0.205    0.361    8.312 ^ place50767/X (sg13g2_buf_1)
        7    0.033    0.216    0.314    8.625 ^ place50766/X (sg13g2_buf_1)
        7    0.034    0.224    0.323    8.949 ^ place50765/X (sg13g2_buf_1)
        1    0.006    0.079    0.129    9.078 v _409916_/Y (sg13g2_nor2_1)
        1    0.004    0.102    0.123    9.201 ^ _409924_/Y (sg13g2_nor2_1)
                      0.102    0.000    9.201 ^ u_llr_out.llr_carrier[5]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                               1.927   10.260   clock network delay (propagated)
                              -0.343    9.666   library setup time
                                        0.465   slack (MET)

The worst output is ``llr_valid``. Its buffer stands 1,343 um from the pin,
and the weak register output (``sg13g2_sdfrbpq_1``, 0.85 ns of slew at Q)
sets most of the path::

                               2.233    2.233   clock network delay (propagated)
        3    0.134    0.850    0.911    3.144 ^ u_llr_out.llr_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1    0.280    0.349    0.698    3.842 ^ output2307/X (sg13g2_buf_4)
                      0.792    0.369    4.212 ^ llr_valid (out)
                              -4.600    5.683   output external delay
                                        1.471   slack (MET)

Hold is worst at ``llr_ready`` into ``u_llr_out.drain_done`` at the fast
corner, +0.266 ns, against +0.136 ns in the base. The longer wires only add
delay to the hold paths.

3. Base against north
=====================

The worst port of each group is listed below, setup at the slow corner and
hold at the fast corner.

=========  ==========  ==========  ===========  ===========
Group      Base setup  Base hold   North setup  North hold
=========  ==========  ==========  ===========  ===========
ready      +1.645      +0.136      +0.465       +0.266
marks      +3.351      +0.199      +1.471       +0.342
data       +3.449      +0.150      +1.484       +0.364
carrier    +3.859      +0.157      +2.041       +0.394
=========  ==========  ==========  ===========  ===========

The base uses 3.3 ns budgets at the east pins, the north columns 4.6 ns out
and 4.2 ns in. The output wires grow from 29 to 783 um to 1,033 to 1,565 um,
which costs an output 0.24 to 0.67 ns beside the 1.3 ns of the budget.

4. Decision
===========

The trial required 0.30 ns of setup and 0.05 ns of hold at every port before
the ECO could go without timing edits, and every port met both. The ECO
therefore moves the 22 pins and routes the 22 port nets again, and moves,
resizes and adds no cell. If ``llr_ready`` comes out under 0.30 ns after
extraction, the five ``sg13g2_buf_1`` buffers above take the next size.
All 22 port registers hang on leaves of the drain's clock gate
``u_cg_llr_out`` and lie on scan chain 14, at the places that the flow's
chain report gives (positions 35 to 344). The specification's section on
revision B holds the plan and the change count.

5. Failures on the way, and what was not checked
================================================

``est::estimate_parasitic_net`` on a single net stopped with signal 11 (in
``computeAverageCutResistance``) until the estimator had estimated the whole
block once. The trial now estimates every net first and reads the SPEF over
the estimates. Reading a path's points after the next path search also
stopped with signal 11 (in ``PathExpanded``), so each path is read as soon as
it is found.

The summary's decision was run once on a copy of the results with the
setup margin raised to 1.50 ns. It then named ``llr_ready`` (size its five
``sg13g2_buf_1`` buffers), ``llr_valid`` and ``llr_data[6]`` (move
``output2307`` and ``output2301`` to the middle of their wires).

The first sessions held both corners at once. Every base port came out
38 ps off sign-off at the slow corner (``llr_data[0]`` +3.909 ns against
+3.948 ns), so the trial runs one corner a session.

Shift mode and the typical corner were not timed. The port nets were
estimated, not routed and extracted, and neither antennas nor routing were
checked on them. The slew at the three worst output pins is 0.79 to
1.0 ns, which the top level sees on its side of the pins.
