=====================================================
Run record: first routed pass and first sign-off runs
=====================================================

Two databases were taken past detailed routing. Figures are at the slow
corner in func mode unless a line says otherwise.

- The routed database of 532c79c at the larger outline. Its RTL equals
  the frozen RTL, and the flow of 07a92bb and f96849d built it with the
  outline of growth allowance 1.35 (core 5,380,456 um2, 48.2%
  utilisation). Its clock-tree stage had named 37 buffers like their
  nets; for the runs below those nets were renamed with a ``_net`` suffix
  in a scratch session (no cell, wire or connection changed). The flow
  now names them apart (996b62f).
- The base database, the rebuild of 996b62f and 91f5fa5 from synthesis
  with the outline of the RTL freeze (growth allowance 1.18, 52%
  utilisation).

1. Routed database of 532c79c through every check
=================================================

Stages of the flow (its own reports):

====================  ========  =========  ========  ========  ==========
Stage                 WNS (ns)  TNS (ns)   Hold      Overflow  Time
====================  ========  =========  ========  ========  ==========
clock tree            n/a       n/a        n/a       n/a       2.202 ns insertion, 0.285 ns skew
clock-tree repair     -0.029    -0.102     +0.067    n/a
global route          -0.510    -25.11     +0.070    0
detailed route        n/a       n/a        n/a       0 DRC     62 min, 6 threads
antenna repair        n/a       n/a        n/a       0 DRC     16 nets, 25 diodes, then 1; 0 left
====================  ========  =========  ========  ========  ==========

The GDS was streamed from its final database and ``signoff run
signoff/snowfinch_det.toml`` ran with every check on 6 threads in
1 h 56 min, drc taking most of it. Result by check:

- Passed: design, bench, coverage, mutants, constrained, exceptions, sdc,
  goals; structure, equiv, rtl, crossings, placement, grid, antenna,
  parasitics, corners, routing, macros, power, gatesim, lvs and drc
  passed every item of their own and failed only on the pending list,
  whose rows for them still said that no routed database existed.
- size: 104,120 logic cells against 99,000.
- slack: setup -1.702 ns, 230 of 13,096 endpoints, 52.5 ns in all; hold
  -0.084 ns (func, slow and fast), -0.066 ns (shift, fast), all at SRAM
  address and data inputs or one scan path.
- electrical: 10 pins over the slew limit (worst 3.615 ns against
  2.507 ns at u_mf_bank.taps[135] D) and 32 over the capacitance limit
  (worst 361.5 fF against 300 fF at u_mf_bank.taps[189] Q), SRAM data
  outputs over their 64 fF at the typical and fast corners.
- clocks: one clock pin over 150 ps of slew at the typical corner,
  222.8 ps at burst_buf1.rd_data[19] CLK.
- ir: VSS drop 2.82% (33.8 mV) against 2%; VDD 0.87%.
- record: no row in runs/signoff.csv.

The worst path (``paths_full_run.txt``) starts at a filter-bank tap
register whose Q net is 1,423 um long for a 450 um box: the router took
it from the south side of the burst SRAM strip round the strip's east end
(x = 886 um) and back. No vertical layer crosses an SRAM: Metal2 to
Metal4 are its obstructions, and Metal5 runs horizontally. Global
routing's guides for the net take the same way round, so the detour was
planned; the flow's estimates timed it with the platform's nominal wire
capacitance, while sign-off extracts the slow corner at 1.12 times
nominal.

The IR hot spot is one VSS rail, the Metal1 rail at y = 223.02 um just
above the halo of the four metric SRAMs along the south edge. Its
voltage rises evenly from x = 900 um to the east edge: along the SRAM
row it has no via to TopMetal1, and it is fed from its west end alone.
The SRAM grid's halo (20 um) ends 0.1 um under that rail, so the core
grid puts no via on it. Not yet changed in the flow.

The flow's own views of this database had been extracted with the kit's
max, nom and min rules made with magic. On this database they gave
1,474 nets over 0.3 pF (12 with the pattern rules) and a slow-corner WNS
of -14.7 ns, most of it coupling. The views now use the pattern rules
with the corners' capacitance factors, which sign-off's note names.

2. Timing ECO at the larger outline
===================================

The ECO stage of 996b62f (``flow/eco.tcl``) read the database's own
extraction (within 1 ps of sign-off's WNS on this database), repaired
slew, capacitance, setup and hold, and routed the touched nets again
with antenna rounds: 838 cells new, moved or resized, 1,452 nets
rerouted, 0 DRC and 0 antenna violations at the end, 74 min on 6 threads
with both extractions.

``signoff run --only`` with the layout, logic and timing checks (all but
drc, bench, coverage and mutants, which the ECO does not touch) then gave
on the ECO's final database:

- slack: setup -0.880 ns, 345 endpoints, 104.2 ns in all; every hold
  item passed.
- electrical: 7 slew and 15 capacitance pins over at the slow corner.

The repair timed the nets that it added or changed by wire load models,
since OpenROAD had only the SPEF: it reported +0.030 ns, and a buf_1
that it put on a 0.21 pF net (fanout66287) became the new worst path
(``paths_eco.txt``). The ECO of 91f5fa5 routes globally first and reads
the SPEF over the global-route estimates, so that such nets are timed on
their routes; and it removes chains of three or more rebuffer cells
within 100 um (200 cells on the base database), which had cost 0.7 ns on
its worst path at global route.

The project's own checks ran on the ECO's final database, its GDS and
its hand-off netlist (``make -f scripts/checks.mk``, with the chain report
of the scan stage of 532c79c):

- check-scan passed: every chain of 6,341 flops (15 on core_clk of 373 to
  375 flops, one on ring_clk of 740) shifted 256 bits back in order, with
  runs of 64 zeros and ones through the reset synchroniser stages.
- check-topmetal2 passed: no shape on TopMetal2 or TopVia2 in the GDS,
  nothing on TopMetal2 in the database.
- check-clock-tree failed by 7 ps: core_clk insertion 2.639 ns (at most
  3.0) and skew 0.607 ns (at most 0.6) at the slow corner, in both modes;
  ring_clk 1.059 ns and 0.151 ns. No clock-tree pin was over the SDC's
  slew limit.
- check-reset failed on the netlist: scan_out[7] to scan_out[13] were
  unknown after every reset, since the scan stage of 532c79c ended those
  chains on SRAM read-data flops, which have no reset. The RTL passed
  (14 resets, 0 unknown samples). The scan stage of 996b62f moves a flop
  with a reset to the end of each such chain.

The table compares the ECO's database at the larger outline with the
specification's targets, from ``signoff run`` with every check before
the ECO, with the layout, logic and timing checks after it, and from the
own checks. The cell limit was 99,000 at the time.

==============================  ===================  ======================
Target                          Limit                After the ECO
==============================  ===================  ======================
Bench runs against the model    12 of 12             12 of 12 pass
Overhead per 512-symbol burst   at most 16 cycles    13 cycles
Line and branch coverage        at least 90%         99.8%, 98.6%
Cells at synthesis              at most 99,000       104,115 (open)
Setup WNS                       0 ns                 -0.880 ns (open)
Setup TNS                       0 ns                 -104.2 ns
Hold WNS                        0 ns                 met
Slew and capacitance            Liberty and SDC      7 and 15 pins (open)
Antennas                        none                 none
Clock-pin slew at typical       at most 150 ps       214.3 ps (open)
Insertion delay and skew        3.0 ns, 0.6 ns       2.639, 0.607 ns
Static IR drop                  2% per rail          VSS 2.88% (open)
DRC and LVS                     no marker, match     pass
Equivalence                     proof                pass
Gate-level simulation           bench                pass
Scan flush, 16 chains           every chain          pass
Control outputs after reset     none unknown         7 unknown (open)
TopMetal2                       empty                empty
Utilisation                     52%                  48.3%
Core outline                    1.5:1                2,841.1 x 1,893.8 um
==============================  ===================  ======================

3. Base database
================

========================  ========  ==========  ========  ========  ==========
Stage                     WNS (ns)  TNS (ns)    Hold      Overflow  Note
========================  ========  ==========  ========  ========  ==========
detailed placement        -0.258    -4.016      +0.001    n/a       50.3% utilisation
clock-tree repair         -0.254    -0.691      +0.056    n/a       2.286 ns insertion, 0.405 ns skew
global route, unrepaired  -2.358    -1141.7     -0.157    0
global route              -1.199    -891.2      +0.174    0         52.4% utilisation
detailed route            n/a       n/a         n/a       0 DRC     40 min, 8 threads
========================  ========  ==========  ========  ========  ==========

Antenna repair of the base database found 11 nets, and the rerouting
ended with 0 violations. Its own extraction then read setup WNS
-2.107 ns (TNS -153.2 ns) and hold -0.053 ns (slow) and -0.131 ns
(fast).

The ECO of 91f5fa5 on the base database removed 200 rebuffer cells in
chains, after which the repair's start read -3.464 ns on its estimates,
and setup repair reached -1.663 ns (estimated on global routes for the
2,801 cells that it added, moved or resized). The incremental global
route of the 2,444 touched nets then stopped on overflow (GRT-0116), and
the stage failed. The ECO of 6d8495f lets that global route leave
overflow to detailed routing. Run again, its repair came to the same
-1.663 ns, and detailed routing of the touched nets ended with 0
violations after 9,124, 1,874, 1,720 and 15 in its first passes. Its
antenna round then found 15 nets and put 26 diodes, and the second
detailed route stopped on the congested guides (DRT-0352). The ECO of
fec28e9 repaired antennas on the global routes ahead of a single
detailed route (10 nets, 22 diodes), and detailed routing then refused
those guides at once (DRT-0352). The ECO of 87542a0 keeps the one
detailed route that ended clean on 6d8495f and reports the antennas that
it leaves, without repair. On the base database it ended with 0 DRC and
15 antenna nets, all scan-input nets on Metal3, in 44 min on 12 threads.

The final database, GDS and views after the ECO of 87542a0 were then
built (``make gds``, ``make final views``) and ``signoff run --record``
started on them with every check. The flow's own final report and
sign-off agree to the picosecond:

====================  ============  ============
Figure                Before ECO    After ECO
====================  ============  ============
Setup WNS (ns)        -2.107        -2.873
Setup TNS (ns)        -153.2        -33.8
Failing endpoints     n/a           121
Hold WNS, fast (ns)   -0.131        -0.040
Antenna nets          0             15
====================  ============  ============

The ECO cut TNS to a fifth and made WNS worse. On the worst path
(``paths_b_87542a0.txt``) its setup repair strung 17 rebuffer buf_1 cells
in series along one net, 2.7 ns of the path, where it had estimated
-1.663 ns in all. The chain lies along a net that runs round the burst
SRAM strip, so the ECO's chain removal (which keeps chains over 100 um)
would not have taken it. Repair along such nets needs stronger buffers
than buf_1 or a placement that keeps each filter-bank tap beside its
loads.


Global routing of the base database timed the slow corner at 1.12 times
the nominal capacitance, and so read 0.7 ns worse than the routed
database of 532c79c at the same stage. Its repair stopped at -1.199 ns.
The congestion map (``congestion_996b62f.png``) is densest in the
channel east of the burst SRAM strip, where the detours of section 1
pass. Seven scan chains had their last flop moved, so that every chain
ends on a flop with a reset.

The whole run on the base database gave these results by the time of
writing. Passed: lock, design, structure, bench, equiv, crossings,
placement, coverage, grid, parasitics, corners, constrained, exceptions,
sdc, power, routing, macros, gatesim, mutants, lvs and rtl (264 of
20,834 compare points by 20,000 random cycles rather than proof). Open:
size, slack and electrical as above, antenna (15 scan-input nets on
Metal3, worst ratio 1028.6 against 200), clocks (3 clock pins over
150 ps at the typical corner, worst 496.7 ps at
u_smp_in.fill_carrier[2]) and ir (VSS 4.99%, 59.9 mV, at the west edge
beside the burst SRAM strip). The first whole run was stopped with the
session before drc ended. A second whole run with ``--record`` on the
same final database and GDS (6 threads) ended after 5,521 s: drc passed
every item, and every other result was as above. It wrote
``runs/signoff.csv``; its only failure outside the pending list was the
pending row for the record itself, which nothing failed under any more
and which was then removed. Its verdict was therefore SIGNOFF FAIL, and
with that row gone the same results stand as SIGNOFF OPEN.

The project's own checks on the final database, GDS and hand-off
netlist:

- check-scan passed (16 chains, 6,341 flops, 256 bits a chain).
- check-topmetal2 passed.
- check-clock-tree failed: core_clk insertion 2.833 ns and skew 0.834 ns
  at the slow corner, from the SRAM read-data flops (1.999 ns) to
  u_burst_ctrl (2.833 ns); ring_clk 0.986 ns and 0.175 ns.
- check-reset failed on the netlist: no output was unknown after any
  reset, but scan_out[0] to scan_out[13] became unknown later in
  operation (first at 1,563 ns, after ring_rst_n alone), since the chains
  now end on datapath flops, which take unknown data from the SRAM models.
  The RTL passed.

Pictures: ``placement_996b62f.png`` (the base database placed),
``congestion_996b62f.png`` (the base database at global route),
``routed_532c79c_eco.png`` (the routed database of 532c79c after the
ECO of 996b62f) and ``routed_b_87542a0.png`` (the base database after
the ECO of 87542a0).
