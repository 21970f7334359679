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
the same form.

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
     - Route the 22 nets in a scratch session from the DEF in which every other net,
       the clock nets among them, is held as special wiring, and splice their wires
       into the database. Restrict the 22 nets to Metal2 to Metal4.
     - [frozen] ``nets_rerouted`` equal to 22, a comparison of every clock net's
       wires with the base's DEF, and clock latency and skew at each corner equal to
       the base's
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
     - Read slew and capacitance on the 21 outputs in the trial session now. Every
       output whose wire exceeds about 800 um gets a ``sg13g2_buf_4`` or stronger port
       buffer, or a repeater near its pin, counted as changes.
     - ``report_check_types -max_slew -max_capacitance`` in the trial session, and
       the sign-off electrical check of revision B at the slow and fast corners
   * - V3
     - If the base's final database holds metal fill (the kit's flow runs
       density_fill on Metal1 to TopMetal2), the 22 new routes cross filled areas and
       either short or crowd the fill, or the fill must be redone. A full refill
       changes fill on Metal5 and TopMetal1 beside the frozen grid, and
       ``remove_fillers`` followed by a refill replaces all 211,379 filler cells,
       which [frozen] ``placement`` and ``base_layers`` count as removed.
     - medium
     - Remove metal fill only in windows along the new routes on Metal2 to Metal4 and
       refill those windows alone. Leave filler cells in place when no cell changes.
     - sign-off routing (shorts) and DRC of revision B, [frozen] ``layers`` on
       TopVia1 and TopMetal1, and [frozen] ``placement`` with no exception for fill
   * - V4
     - The plan names no [frozen] table. With ``pins`` and ``pin_order`` kept, the 22
       moved LLR pins fail them. An exception by a pattern such as ``llr_*`` would also
       hide a moved or resized port register or buffer whose name matches. Without
       ``clock_tree`` and ``placement`` kept, the report that every clock buffer and
       its placement match the base has no basis.
     - medium
     - Keep ``ports``, ``netlist``, ``clock_tree``, ``placement``, ``base_layers``,
       ``pins``, ``pin_order`` and ``outline``, and hold TopVia1 and TopMetal1 (Metal5
       too if the base's 22 port wires do not use it) under ``layers``. Except exactly
       the 22 LLR port names, with the specification's section "Revision B" as the
       reason. If a fallback is used, ``netlist`` gives way to ``logic``.
     - sign-off frozen check of revision B, with its figures in the run record
   * - V5
     - Shift mode keeps 3.3 ns on the LLR ports on the ground that the limits hold
       every port to 3.3 ns there, which the plan does not show. If revision B's LLR
       entry carries no ``modes``, the shift SDC's -max of 3.3 ns is below the 4.6 and
       4.2 ns that it must reach, and the sign-off sdc check fails in shift mode. The
       requirements give the revision B budgets for the interface, not for one mode.
     - medium
     - Set 4.6 and 4.2 ns in both modes. At the 40 ns shift period this leaves
       35.15 ns inside the block against 2.0 ns used, and it meets either reading of
       the limits.
     - sign-off timing (sdc and setup) of revision B in shift mode
   * - V6
     - The plan repeats the antenna check on the 22 nets only. Sign-off checks every
       net, and the neighbours rerouted under V1 can break the rule again (the
       sign-off tool's notes needed three rounds of repair for a 75-gate patch). The
       plan has no path for a failure, yet a repair adds ``sg13g2_antennanp`` cells
       (1.44 um wide) that need free sites and count as added.
     - medium
     - Run ``check_antennas`` on the whole database after routing. Any repair places
       diodes in filler gaps only, routes again and counts the diodes.
     - sign-off antenna check of revision B, and [frozen] ``cells_added``
   * - V7
     - The change count is taken from sign-off's added, removed, resized and moved
       figures, while its base of 133,081 leaves fill out. If those figures count
       filler cells, every refill enters the sum. A resize from ``sg13g2_buf_1``
       (1.92 um) to ``sg13g2_buf_2`` (2.40 um) needs 0.48 um of filler beside it, or
       legalisation moves neighbours, so the fallbacks' "at most 26" is not a bound.
     - medium
     - Count by a query of the final database against the base, by instance name,
       master and place, over cells other than fill, and give it beside sign-off's
       figures. Resize a cell only where an adjoining filler gives the room.
     - the count script on revision B, seen to fail on a database with 2,662 moved
       cells, and [frozen] figures in the run record
   * - V8
     - The output fallback moves a port buffer half-way along its wire, 500 to 780 um.
       The port register's Q then drives that length (0.09 to 0.15 pF) besides its own
       fanout, so a register whose Q also feeds the drain's handshake (``llr_valid``)
       slows every inner path from it. The new place also needs a free site.
     - low
     - Upsize the port buffer or add a repeater at the wire's midpoint, so that the
       register's load stays as in the base.
     - sign-off timing and electrical checks after any fallback
   * - V9
     - The 0.30 ns threshold is asserted, not derived. The trial's session matched
       sign-off only on the base's routed nets, while the 22 new nets were estimated.
       ``llr_ready`` keeps 0.465 ns, 0.165 ns over the threshold. At the trial's own
       rate (0.28 ns for 233 um more wire) a 20% detour of its 831 um wire takes
       about 0.2 ns, and the coupling of a 21-wire bus on adjacent tracks over 1 mm
       is not in the estimate.
     - low
     - Estimate the base's own 22 east-edge nets the same way and compare with their
       extracted slack, and give the threshold from that error. Route ``llr_ready``
       with double spacing from the output bus.
     - the calibration figures in the run record, and the extracted slack of
       ``llr_ready`` after the ECO route
   * - V10
     - Sign-off times setup and hold in func and shift mode at the slow and fast
       corners, and the trial timed func setup at the slow corner and hold at the fast
       corner only. Hold at the slow corner and every shift-mode port path have no
       figure. Longer wires only add to the minimum delays, so no miss is expected.
     - low
     - Time all four pairs of mode and corner on the routed ECO database.
     - sign-off timing of revision B
   * - V11
     - The revision B constraints set the two LLR maximum delays again. Set with
       ``-clock core_clk`` alone after the tree, the external edge counts from the
       ideal clock, and an output at +1.47 ns loses the mean insertion delay (up to
       3.0 ns) and fails.
     - low
     - Set them again with the clock and ``-reference_pin`` that ``at_mean_arrival``
       gives, right after the base's file is sourced.
     - the constraints as read by sign-off, which show the reference pin on all 22
       ports, and sign-off timing of revision B
   * - V12
     - The rule for a later copy hangs it on ``touch_lift_77_net``, 897 um away. At
       the platform's clock wire model that is about 130 fF and 2.2 kOhm, so the
       copy's clock pin gets about 0.26 ns of slew at the typical corner, over the
       150 ps limit, and the leaf's other sinks arrive later. [frozen] ``clock_tree``
       also counts an added sink, and the rule gives no exception for it.
     - low
     - Allow a copy only within reach of a leaf of ``u_cg_llr_out`` that still meets
       the clock slew and port skew limits, and list each new flop under the [frozen]
       exceptions with its reason. Otherwise no copy is made.
     - sign-off clocks check (slew, port skew) and [frozen] ``clock_tree`` of any
       change that adds a flop
   * - V13
     - The plan ties the scan flush to a chain report of revision B only for added
       flops. The flush through every chain must run on revision B's own final
       netlist even when it adds none.
     - low
     - Run the scan flush on revision B's netlist in make signoff, with chain 14
       read from revision B's chain report.
     - scan shift simulation of revision B
   * - V14
     - The plan says nothing of revision B's hand-off views. Views reused from the
       base place the LLR pins on the east edge and give the old pin loads, while
       ``llr_ready``'s pin now carries about 144 fF of wire instead of 103 fF, which
       the top's driver must take. OpenROAD's abstract also has no antenna values on
       the LLR pins.
     - low
     - Build revision B's LEF, Liberty (one corner a session), netlist, SPEF, SDC and
       pin order from the ECO database by make, and give the pin loads in the
       integration notes.
     - make views of revision B, and the LEF's pins compared with the pin table
   * - V15
     - The pin places were chosen by the block's wire length alone, and the top's new
       floorplan is not yet approved. The text puts the group at the west end of the
       free edge, while the table places it 511 um east of that end. Pins at 0.96 um
       on Metal2 meet the top's tracks only if the block stands on the top's 0.48 um
       Metal2 grid.
     - low
     - The pin table is the binding place. The integration notes give the pin order
       and require a block origin on a multiple of 0.48 um.
     - the pin-order hand-off compared with the pin table, and the CI script for pin
       sides
   * - V16
     - The plan asserts equivalence without its setting. Compared with a fresh
       synthesis rather than the base's synthesised netlist, or without the base's
       [[inserted]] scan entry, the check compares a different netlist or fails on
       the scan ports.
     - low
     - Revision B's configuration takes the base's synthesised netlist as
       ``files.synth`` and the base's [[inserted]] entry, and the netlist written
       from the ECO database.
     - sign-off equiv and rtl of revision B
