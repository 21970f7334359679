===========================
Run record: revision B ECO
===========================

Revision B was built by ``eco/revb/eco.tcl`` on the base's final routed
database of 2a0cca2 (the reference build of that commit), which the closure
run of ab3b874 later rebuilt bit for bit (run record "Closure of the base"),
as the trial had
decided: the 22 LLR pins move to the north edge and their nets are routed
again, and no cell moves, changes size or is added. The ECO, its views and
revision B's sign-off ran with the scripts and configuration of commit
fb35dea. The closure run of the base was building its own database on 12
threads at the same time.

1. ECO
======

The ECO ran on 3 threads in 36 minutes, 15 of them in detailed routing.
Run again with the scripts of 040ac94 on 6 threads, the count that
``make revb`` pins, on the same base database, beside a flow on 12 threads
and a sign-off run on 3, it took 24.6 minutes and wrote the same database
and DEF bit for bit (SHA-256 of the database b6d9d941..., of the DEF
13f096b9...), so every figure below holds for ``make revb`` at 6 threads. The
pins stand on Metal2 at the top edge, 0.96 um apart, from ``llr_ready`` at
x = 2,171.52 um to ``llr_carrier[5]`` at 2,191.68 um. The router's and the
antenna check's own lines::

   [INFO DRT-0199]   Number of violations = 246.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The routed port wires came within 2% of the trial's estimates, for example
``llr_ready`` 842.7 um (831.3 estimated) and ``llr_data[6]`` 1,578.4 um
(1,564.7). Detailed routing took one net besides the 22 port nets again,
``net2289``, the Q net of the ``llr_carrier[2]`` port register beside its
output buffer. No antenna repair was needed, so no diode and no fill cell
changed.

2. Frozen structures and change count
=====================================

Sign-off's frozen check compared revision B with the base's final database
and passed 12 of 12 items: ports, netlist, clock tree, logic, placement,
base layers, pins and pin order (the 22 LLR pins excepted), outline,
TopMetal1 and TopVia1, and the exception list itself. Its figures were
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 23. ``make revb-changes`` printed::

   changes: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23
   added or moved: 0 of 133081 placed cells of the base, 0.000% (bound 2.0%)
   cells other than fill and taps: base 133081, revision B 133081; fill base 211379, revision B 211379; taps base 0, revision B 0
   supply shapes: 92060 in the base, 92060 in revision B, 0 differ
   clock nets: 1652 in the base, 1652 in revision B, 0 with other wires
   SRAM places: 10 in each, 0 lines differ
   check-revb-changes PASS: 12 frozen items pass; added or moved: 0 of 133081 placed cells of the base, 0.000% (bound 2.0%)

The count is taken against the base's placed cells from its sign-off
placement figures (133,081, from ``signoff run --only placement`` on the
base database of 2a0cca2), which equals the script's own count of cells
other than fill. The base has no tap cells. Every clock buffer, inverter and
gate of the tree keeps its place and sinks (frozen ``clock_tree``), and
every clock net keeps its wires, compared opcode by opcode.
``make revb-changes-broken`` was seen to fail the script on a report with
2,662 of 133,081 cells moved and on a database with one SRAM a site east and
one supply shape removed.

3. Sign-off
===========

``signoff run signoff/snowfinch_det_revb.toml`` with every check (4 threads,
1 hour 44 minutes, beside the closure run) ended::

   PASS  frozen       12 of 12 items passed, 1137 s
   PASS  slack        39 of 39 items passed, 902 s
   PASS  electrical   19 of 19 items passed, 896 s
   PASS  clocks       16 of 16 items passed, 1406 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  lvs          12 of 12 items passed, 3391 s
   PASS  drc          3 of 3 items passed, 6174 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for snowfinch_det_revb: run once with --record, and commit it
   SIGNOFF FAIL snowfinch_det_revb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed, among them the bench on revision B's
netlist, gate-level simulation, equivalence and the RTL match, crossings,
antennas, grid, static IR drop (VSS 0.138%, VDD 0.099%), DRC and LVS. The
record failed only because ``runs/signoff.csv`` had no row of revision B
yet. The rows were then written by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
on the same database, and ``make signoff`` now runs both sign-offs with
``--record``. A full run that ends in SIGNOFF PASS for revision B had not
been made then; the first is the one in ``make signoff`` at ec47759, on the
same ECO database rebuilt bit for bit (29 checks passed; run record
"Sign-off of both revisions", section 4).

The worst slacks, from the timing reports of that run, are listed below.

=====  ==========  ==========  ==========
Mode   Corner      Setup (ns)  Hold (ns)
=====  ==========  ==========  ==========
func   slow        +0.011      +0.277
func   typical     +1.444      +0.144
func   fast        +1.899      +0.065
shift  slow        +18.899     +0.277
shift  typical     +20.068     +0.144
shift  fast        +20.717     +0.065
=====  ==========  ==========  ==========

These equal the base's figures on 2a0cca2 (setup +0.011036 ns, hold
+0.064654 ns), since no path inside the block changed. The worst output
setup of the block is ``smp_ready`` at +1.218 ns, so every LLR output has
more. A session of its own on revision B's slow SPEF view with revision B's
constraints gave the LLR ports::

   LLR worst output llr_data[5] 1.806 ns; llr_ready 0.603 ns

against +1.471 ns and +0.465 ns in the trial's estimate. The ``llr_ready``
path, slow corner::

      2.200    2.200   clock network delay (propagated)
      4.200    6.400 ^ input external delay
      0.208    6.607 ^ llr_ready (in)
      0.300    6.908 ^ input2233/X (sg13g2_buf_4)
      ...
      0.122    9.065 ^ _409924_/Y (sg13g2_nor2_1)
      1.929   10.262   clock network delay (propagated)
     -0.250   10.012   clock uncertainty
     -0.343    9.668   library setup time
               0.603   slack (MET)

4. Own checks
=============

``make revb-checks`` ran the project's scripts on revision B's database and
hand-off netlist. Each printed its PASS line:

* clock tree: ``core_clk`` insertion 2.635 ns and skew 0.556 ns over 5,611
  pins, ``ring_clk`` 0.985 ns and 0.175 ns over 740 pins, in both modes.
  No SDC limits the clock-path slew, so the script left it to sign-off's
  clocks check (67.5 ps at most at the typical corner).
* scan flush: all 16 chains, 6,341 flops, and every word of the ten SRAMs
  kept through shift.
* four-state reset: no control output unknown after reset, on the RTL and
  on revision B's netlist.
* TopMetal2: no shape in the GDS or the database.

5. Views and picture
====================

``make revb-views`` wrote revision B's GDS, LEF, netlist, pin order, SPEF
and Liberty at the slow, typical and fast corners (one corner a session)
and SDC for func and shift from revision B's constraints. The picture below
is ``make revb-picture``.

.. image:: overview_2a0cca2.png
   :width: 600

6. Not done
===========

``make signoff`` has not yet built both revisions as one command, and the
ECO has not run on the 6 threads that ``make revb`` pins. The trial's fallback edits were not needed and are not scripted.
