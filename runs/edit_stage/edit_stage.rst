=================================================
Run record: edits after the timing ECO on B
=================================================

Database B is the rebuild at the freeze outline of run record "First
routed pass". Its whole sign-off run after the ECO of 87542a0 left, among
its open items, 3 clock pins over the clock-slew limit, 19 SRAM output
pins over their capacitance limit, 15 antenna nets, and, in the project's
four-state check, scan_out[0] to scan_out[13] unknown later in operation.
None of these is a timing repair, and the ECO's repair had left each of
them. Figures are at the slow corner in func mode unless a line says
otherwise.

1. Changes tried inside the ECO
===============================

Each of these was a working-tree variant of eca7bba on a copy of B's
routed database (``/var/cache`` scratch build, 8 threads); none was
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
of B (4 threads): 0 routing violations after 11 min 26 s and 4 antenna
nets left. The committed stage on B (12 threads, 22 minutes):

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

3. Sign-off of B after the edits
================================

Written after the run below.
