=============================
Snowfinch-DET design review
=============================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work, on
ordinary operation (O), on limits, errors and mode changes (L) and on budgets
(B), and reviewed again after the fixes (R). The two later changes of the
detector arithmetic (the exact look-ahead and the clipped operands of
section 4) were reviewed on their own (A). Each finding is listed below with
its failing case, its severity, the change made or the reason for none, and
the test or run that covers it. Testbench runs are named by their plusarg
(``+test=NAME``), and model checks by their item of ``python3 -m model.checks``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The multipliers for step n+1 run while the loop picks d(n, s), so they could
       only read the reference of the state s itself. On the correct path its phase is
       off by (pi/4)(a(n) - a(n-1)), wrong three symbols in four, which gives chance
       error rate.
     - high
     - Products against all four registered references, 64 candidates, selected in
       the loop by the registered decision. The first form of this fix still tested a
       reference one step late and left 60 noise-free errors in 6,108 symbols. The
       loop now carries the leaked reference, and each candidate adds the look-ahead
       term Re{y_n(a) conj(yb_(n-1)(p))}, so the selected candidate is the metric
       against the survivor's current reference (specification, sections 4.4 to 4.6).
     - model (a): 0 errors in 5,940 counted symbols of 12 noise-free bursts, where the
       late reference gives 32, and every selected candidate within its rounding
       bound of the exact metric. ``+test=noisefree``, ``+test=noisy``
   * - O2
     - The phase advances by an odd multiple of pi/4 each symbol, so the reference
       settled at 0.58 of the output on a run of +3 symbols, and a full-scale input at
       k = 3 drove it past 12 bits.
     - high
     - Derotation by exp(-j n pi/4) in ``mf_bank``, update r' = R_a(r - r/2^k + y)
       with R_a a multiple of pi/2, and 15-bit reference parts (section 4.4).
     - model (b), ``+test=constant``
   * - O3
     - With two banks the forward pass of burst k+2 waits for the backward pass of
       burst k. Alternating 512 and 64 symbol bursts take over 1,000 cycles a pair
       against 608 at N + 16.
     - medium
     - None to the banks, which the requirements fix. The N + 16 figure is measured on
       equal lengths, and the specification states the exact bound as a recurrence
       (section 2.4).
     - model (f), ``+test=workload``, ``+test=mixed``
   * - O4
     - A 13-bit sign of the difference is not a modulo-2^12 compare. With alpha_p =
       2,040 and a wrapped alpha_q = -2,046 it picks p, though p is 10 smaller.
     - medium
     - 12-bit difference with bit 11 as the sign, and both terms of each branch
       metric saturated at 170, so that the three-term LLR spread stays below
       2^11 (2,040, section 4.8).
     - model (c), ``+test=constant``
   * - O5
     - A configuration copy at one burst boundary lands inside some running pass.
     - low
     - Merged with L2.
     - as L2
   * - L1
     - With a toggle handshake, two commits and then a core reset leave the core on
       the defaults while the ring reads back the second set, and a ring reset after
       one commit starts a copy of the defaults.
     - high
     - The configuration in use lives only in the core and is read back through the
       status crossing. The handshake is four-phase and zero when idle, and the
       shadow flops have no reset (specification, section 8).
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=commit``
   * - L2
     - With one live configuration, a copy can change k halfway through a backward
       pass, no burst boundary occurs under long LLR back-pressure, and a second ring
       write can tear the shadow.
     - high
     - The core takes the shadow into a pending set within a few cycles, each burst
       keeps its set in its descriptor from the fill on, and staging moves to the
       shadow only when the handshake is idle (sections 2.5 and 8).
     - ``+test=commit`` (commit with four bursts in flight and ``llr_ready`` held
       off), ``+test=stalls``
   * - L3
     - With no start mark, a core reset at symbol 200 turns the tail of the burst
       into a new burst, and a 513th symbol without ``smp_last`` hangs the fill or
       makes a false burst.
     - high
     - ``smp_first`` added. After a reset or an error the input discards words up to
       ``smp_first``, and an overlong or interrupted burst is dropped and counted
       (interface, section 2.2).
     - ``+test=framing``, ``+test=core_reset``
   * - L4
     - A scanned reset synchroniser stage shifts chain data, and a 0 there resets its
       whole domain during shift, so the flush fails.
     - medium
     - In test mode each reset wrapper passes the port reset straight through
       (specification, section 6.3).
     - scan shift simulation through every chain (later work)
   * - L5
     - With valid alone, ring words sent during a ring reset are lost while the
       sender counts them, and a release in mid-frame reads a data word as a header.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready`` added, ``ring_in_ready`` low in reset,
       and first marks on both sides (interface, section 4).
     - ``+test=ring_reset``, ``+test=both_resets``
   * - B1
     - IHP has no full-adder cell, so a sum of two 12 x 12 products costs at least 620
       cells and a recursion at least 14,000, against 10,000 planned.
     - high
     - Units recounted at 15,000 to 20,000 a recursion, operands planned at 10 x 10
       bits, outline recomputed from the first synthesis (section 12). The look-ahead
       of O1 adds about 10,000 cells a recursion.
     - cell count of the first synthesis in ``runs/``
   * - B2
     - The locked cell figure is twice the requirement's estimate.
     - high as raised
     - None. The 33,000 is an estimate, synthesis settings alone move the count by
       half, and the planned size is corrected from the first synthesis.
     - cell count of the first synthesis in ``runs/``
   * - B3
     - The branch-metric stage had 0.13 ns of slack and set the period, and it cannot
       be split without making the reference two steps late.
     - medium
     - Pairwise differences moved into the loop, Booth encoding of the early operand,
       and a timing budget for this stage, with restructuring below 0.5 ns of margin.
     - placed slow-corner timing in ``runs/``
   * - B4
     - Launching the SRAM clocks 0.4 ns early does not fit in the 0.6 ns skew, since
       register arrivals alone spread about 0.35 ns.
     - medium
     - No useful skew on SRAM clocks. SRAM input hold (up to 1.05 ns on DIN) is met
       with delay cells, and BM is tied high.
     - skew script over registers and SRAM clock pins, hold sign-off at both corners
       (later work)
   * - B5
     - The revision B budgets are not locked.
     - low
     - None. They are the ECO's own targets, and the locked catch-all port entry
       exists so that revision B's own ``llr_*`` entry binds.
     - revision B sign-off configuration carrying that entry (later work)
   * - R1
     - The LLR sum of a symbol never tests the phase step of that symbol, so a
       residual step of +pi/2 seen by the main pulse alone is not decided.
     - high
     - Backward states defined by the following symbol, so that alpha_m[a] and
       beta'_m[a] index the same hypothesis a_m = a (sections 4.5 and 4.7).
     - model (d) and (e), ``+test=noisefree``
   * - R2
     - The port budgets ignore the clock insertion delay, which revision B cannot
       change, so the top level would see different budgets from the block.
     - medium
     - Budgets are counted from the mean clock arrival at the port registers
       (``at_mean_arrival``), and the block's mean clock latency per corner is handed
       to the top level as a clock requirement (section 9).
     - sign-off timing of both revisions (later work)
   * - R3
     - A truncated burst followed by ``smp_first`` is dropped, and the discard that
       follows also throws away the complete burst that the ``smp_first`` starts.
     - medium
     - An interrupting ``smp_first`` starts the new burst on that same word
       (interface, section 2.2).
     - ``+test=framing``
   * - R4
     - A second commit while the first is crossing has no defined outcome, so the
       core may end on either set.
     - medium
     - A pending-commit flag. The latest staging set is sent when the handshake is
       idle, and COMMIT_PENDING shows it (specification, section 8.1).
     - ``+test=commit``, ``+test=core_reset``
   * - A1
     - The look-ahead stage of the stage table forms y_n, clips it, and takes 32
       products of 10 x 10 bits with their sums in one cycle. Synthesised and placed
       alone it misses the period by 4.2 ns, and the pass limit of N + 13 leaves no
       spare cycle for another stage.
     - medium
     - A hypothesis register ahead of the look-ahead stage holds the 8-bit factors
       and the exact update term, and the Booth digits of the previous output are
       kept, so the look-ahead stage holds only the products. The stage table lists it, and the forward pass is
       counted stage by stage against N + 13 (section 4.6).
     - model (f), ``FIGURE overhead_cycles`` of ``+test=workload``, placed timing of
       the look-ahead stage (run records)

Revision B plan
===============

The plan of the specification's section "Revision B" was reviewed against the
requirements before the ECO was written, and each finding is listed below in
the same form. The last two columns give what was done for it and the run
that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The ECO destroys the wires of the 22 port nets and runs detailed_route on the
       routed base. To fit about 30 mm of new wire through the placed area west of the
       east island, the router also rips up and reroutes neighbouring nets and clock
       trunks, and FIXED wires or dont_touch do not stop it (the sign-off tool's notes
       on ECOs). The clock wiring then differs from the base while [frozen]
       ``clock_tree``, which compares only cells, places and sinks, still passes. The
       mean arrival at the port registers moves, and every rerouted neighbour times on
       parasitics that the trial never saw, since it kept the base's routed parasitics
       for all other nets.
     - high
     - Routed with the base flow's own commands, and the spread measured: detailed
       routing took the 22 port nets and one neighbour again, ``net2289``, the Q net of
       the ``llr_carrier[2]`` port register beside its output buffer. No clock net's
       wires changed, so no session with held special wiring was needed.
     - [frozen] ``nets_rerouted`` of 23 and the change report's comparison of all 1,652
       clock nets' wires with the base (equal), on the ECO of the base database of
       2a0cca2; insertion and skew in revision B's own clock-tree check
   * - V2
     - The worst output wire grows to 1,565 um. At the platform's wire capacitance of
       about 0.17 fF/um and the slow corner's maximum RC (11% up) that is 0.30 pF
       before the port load, which is at the 0.300 pF limit of ``sg13g2_buf_1``, and
       a port buffer sized for the base's wires of at most 783 um may be that small.
       At 0.3 pF a ``sg13g2_buf_1`` already gives 1.22 ns of transition at the slow
       corner, and the wire adds about 0.9 RC (0.2 to 0.9 ns) at the north pin. The
       plan changes no cell size, its fallbacks act on setup slack only, and the trial
       gave no slew or capacitance figure. The top then receives a weak driver at the
       end of a 1.5 mm line and adds its own wire.
     - high
     - The 21 output buffers are ``sg13g2_buf_4`` (``output2287`` to ``output2307``),
       not ``sg13g2_buf_1``, so no port buffer changes. The slew and load at the pins
       are judged against the Liberty limits by sign-off.
     - sign-off electrical check of revision B at every corner
   * - V3
     - If the base's final database holds metal fill (the kit's flow runs
       density_fill on Metal1 to TopMetal2), the 22 new routes cross filled areas and
       either short or crowd the fill, or the fill must be redone. A full refill
       changes fill on Metal5 and TopMetal1 beside the frozen grid, and
       ``remove_fillers`` followed by a refill replaces all 211,379 filler cells,
       which [frozen] ``placement`` and ``base_layers`` count as removed.
     - medium
     - None needed. The base holds filler cells and no metal fill, and no cell changes,
       so nothing is removed or refilled.
     - [frozen] ``placement``, ``base_layers`` and ``layers`` on TopMetal1 and TopVia1,
       all with 0 changes; sign-off DRC of revision B
   * - V4
     - The plan names no [frozen] table. With ``pins`` and ``pin_order`` kept, the 22
       moved LLR pins fail them. An exception by a pattern such as ``llr_*`` would also
       hide a moved or resized port register or buffer whose name matches. Without
       ``clock_tree`` and ``placement`` kept, the report that every clock buffer and
       its placement match the base has no basis.
     - medium
     - As proposed. The table keeps ports, netlist, clock tree, logic, placement, base
       layers, pins, pin order and outline, holds TopMetal1 and TopVia1, and excepts
       exactly the 22 LLR port names.
     - sign-off frozen check of revision B (12 of 12 items pass on the ECO of the base
       database of 2a0cca2)
   * - V5
     - Shift mode keeps 3.3 ns on the LLR ports on the ground that the limits hold
       every port to 3.3 ns there, which the plan does not show. If revision B's LLR
       entry carries no ``modes``, the shift SDC's -max of 3.3 ns is below the 4.6 and
       4.2 ns that it must reach, and the sign-off sdc check fails in shift mode. The
       requirements give the revision B budgets for the interface, not for one mode.
     - medium
     - None. The 4.6 and 4.2 ns budgets are those of the decoder's interface at speed,
       so revision B's entry names func mode alone. The port carries no data while
       shifting, and the locked entry of 3.3 ns for every port applies in shift, which
       revision B's shift constraints meet unchanged.
     - sign-off sdc and timing checks of revision B in shift mode
   * - V6
     - The plan repeats the antenna check on the 22 nets only. Sign-off checks every
       net, and the neighbours rerouted under V1 can break the rule again (the
       sign-off tool's notes needed three rounds of repair for a 75-gate patch). The
       plan has no path for a failure, yet a repair adds ``sg13g2_antennanp`` cells
       (1.44 um wide) that need free sites and count as added.
     - medium
     - The ECO runs the antenna check on the whole database after routing, with the
       base flow's repair rounds behind it. It found no violation, so no diode was
       added.
     - the ECO's log (ANT-0002: 0 net violations) and the sign-off antenna check of
       revision B
   * - V7
     - The change count is taken from sign-off's added, removed, resized and moved
       figures, while its base of 133,081 leaves fill out. If those figures count
       filler cells, every refill enters the sum. A resize from ``sg13g2_buf_1``
       (1.92 um) to ``sg13g2_buf_2`` (2.40 um) needs 0.48 um of filler beside it, or
       legalisation moves neighbours, so the fallbacks' "at most 26" is not a bound.
     - medium
     - The bound is taken on cells added and moved, from sign-off's frozen figures,
       against the base's placed cells from its placement figures (133,081, equal to
       the count by query, which leaves fill out). The change report prints both, with
       resized and removed cells.
     - ``make revb-changes``, seen to fail on a report with 2,662 cells moved
   * - V8
     - The output fallback moves a port buffer half-way along its wire, 500 to 780 um.
       The port register's Q then drives that length (0.09 to 0.15 pF) besides its own
       fanout, so a register whose Q also feeds the drain's handshake (``llr_valid``)
       slows every inner path from it. The new place also needs a free site.
     - low
     - None. The output fallback was not needed.
     - sign-off timing of revision B
   * - V9
     - The 0.30 ns threshold is asserted, not derived. The trial's session matched
       sign-off only on the base's routed nets, while the 22 new nets were estimated.
       ``llr_ready`` keeps 0.465 ns, 0.165 ns over the threshold. At the trial's own
       rate (0.28 ns for 233 um more wire) a 20% detour of its 831 um wire takes
       about 0.2 ns, and the coupling of a 21-wire bus on adjacent tracks over 1 mm
       is not in the estimate.
     - low
     - The routed port wires came within 2% of the trial's estimates (``llr_ready``
       842.7 um routed against 831.3 um estimated), and the extracted slack is sign-
       off's.
     - the ECO's wire report and the sign-off slack check of revision B
   * - V10
     - Sign-off times setup and hold in func and shift mode at the slow and fast
       corners, and the trial timed func setup at the slow corner and hold at the fast
       corner only. Hold at the slow corner and every shift-mode port path have no
       figure. Longer wires only add to the minimum delays, so no miss is expected.
     - low
     - Sign-off times both modes at every corner.
     - sign-off slack check of revision B
   * - V11
     - The revision B constraints set the two LLR maximum delays again. Set with
       ``-clock core_clk`` alone after the tree, the external edge counts from the
       ideal clock, and an output at +1.47 ns loses the mean insertion delay (up to
       3.0 ns) and fails.
     - low
     - The revision B constraints set the two delays again with ``$outside``, the clock
       and reference pin that ``at_mean_arrival`` gave for the base's values.
     - the trial's path reports (4.6 and 4.2 ns against the reference) and the sign-off
       sdc check of revision B
   * - V12
     - The rule for a later copy hangs it on ``touch_lift_77_net``, 897 um away. At
       the platform's clock wire model that is about 130 fF and 2.2 kOhm, so the
       copy's clock pin gets about 0.26 ns of slew at the typical corner, over the
       150 ps limit, and the leaf's other sinks arrive later. [frozen] ``clock_tree``
       also counts an added sink, and the rule gives no exception for it.
     - low
     - None for this ECO, which adds no flop. The rule for a later copy stands with
       this finding as its condition.
     - not applicable while no flop is added ([frozen] ``clock_tree``, 0 changes)
   * - V13
     - The plan ties the scan flush to a chain report of revision B only for added
       flops. The flush through every chain must run on revision B's own final
       netlist even when it adds none.
     - low
     - ``make revb-checks`` runs the scan flush of every chain on revision B's own
       hand-off netlist, with the base's chain report, which the unchanged netlist
       keeps valid.
     - scan shift simulation of revision B
   * - V14
     - The plan says nothing of revision B's hand-off views. Views reused from the
       base place the LLR pins on the east edge and give the old pin loads, while
       ``llr_ready``'s pin now carries about 144 fF of wire instead of 103 fF, which
       the top's driver must take. OpenROAD's abstract also has no antenna values on
       the LLR pins.
     - low
     - ``make revb-views`` builds revision B's LEF, Liberty at each corner in a session
       of its own, netlist, SPEF per corner, SDC for both modes and pin order from its
       final database.
     - revision B's views and their pin order
   * - V15
     - The pin places were chosen by the block's wire length alone, and the top's new
       floorplan is not yet approved. The text puts the group at the west end of the
       free edge, while the table places it 511 um east of that end. Pins at 0.96 um
       on Metal2 meet the top's tracks only if the block stands on the top's 0.48 um
       Metal2 grid.
     - low
     - The text now gives the group's place as in the table, and asks for a block
       origin on a multiple of 0.48 um.
     - the specification's section "Revision B" and revision B's pin order
   * - V16
     - The plan asserts equivalence without its setting. Compared with a fresh
       synthesis rather than the base's synthesised netlist, or without the base's
       [[inserted]] scan entry, the check compares a different netlist or fails on
       the scan ports.
     - low
     - As proposed: revision B's configuration takes the base's synthesised netlist and
       the base's [[inserted]] entry from the shared block file.
     - sign-off equiv and rtl checks of revision B
