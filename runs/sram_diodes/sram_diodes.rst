===========================================
Run record: antenna diodes at the SRAM pins
===========================================

The layout of the mended RTL at 4e460a5 (run record "Closing the layout of
the mended RTL") passed sign-off's antenna check, yet its GDS breaks the
antenna rule on the address net ``A_ADDR[5]`` of ``burst_buf1.sram``.
Sign-off's check runs ``check_antennas``, which sees of an SRAM only the
figures in its LEF. The kit's antenna deck reads the SRAMs' own metal and
gates in the GDS, but it takes a gate as protected when a diode or a
driver joins its net on any layer, even one above the layer being etched.

1. Cause
========

An SRAM input pin lies on Metal2 at the SRAM's edge, across the 20 um
halo from the nearest row. The SRAM's LEF gives ``A_ADDR[5]`` of the
512x32 macro 13.93 um2 of Metal2 on a gate of 0.201 um2, a ratio of 69,
before any wire outside. The route from the driver may climb to Metal3 or
Metal4 before it reaches the pin, and the driver's diffusion then joins
the gate only on the layer where the route comes down. Until that layer
is etched, the gate carries the SRAM's wire and the whole lower route.
A cell input that an SRAM output drives is in the same
position, since the SRAM's driver joins the net inside the macro.

2. Changes
==========

The changes are listed below.

================================  ==================================================
File                              Change
================================  ==================================================
``flow/eco_sram_diodes.tcl``      New stage after the clock-pin stage. An
                                  ``sg13g2_antennanp`` goes beside each SRAM input,
                                  just outside the halo, and beside each cell input
                                  that an SRAM output drives. Every other cell is
                                  locked while the placer makes the diodes legal,
                                  and only the diodes' nets are routed again, with
                                  the antenna rounds of the other routing stages.
``scripts/check_antenna_gds.py``  New own check ``check-antenna-gds``. It runs the
                                  kit's antenna deck on the GDS with a diffusion
                                  counted only from the metal that joins it, and
                                  names the cell of each failing gate from the DEF.
                                  A metal ratio up to 220, against the limit of
                                  200, is listed and stands (``signoff help
                                  closing``, section ihp-sg13g2).
``tests/antenna_gds_sample.py``   Bad input: a gate under a Metal4 plate of 300
                                  times its area, whose diode joins only on Metal5.
                                  The kit's deck passes it.
================================  ==================================================

An input driven by a tie cell gets no diode. The tie cells stand 20 to
60 um from their pins on the clock tree's database, as close as a diode would,
and their own diffusion joins the net there. A pin whose net already has
8 pins gets no diode either, so that the net stays within the fanout limit
that the flow's repairs keep.

The check runs in ``make signoff`` on both revisions' GDS, as part of the
own checks. CI builds no routed layout (it stops at global placement), so
no CI output can show this kind of fault; CI runs the check's bad input
(``check-antenna-gds-broken``, in the flow's CI check), which passes in
2.7 seconds.

3. Runs
=======

The first runs used ``build/`` from an empty folder at 2c41083 (``make
clock_pins THREADS=12`` from 14:41, then ``make signoff THREADS=12`` from
17:36). The stages up to the clock-pin stage have the inputs of 4e460a5.
The new stage took 16 minutes::

   sram diodes: 702 diodes on 694 nets of 10 SRAMs, 1270 tied inputs without
   sram diodes: none at burst_buf0.sram/A_CLK (clknet_leaf_66_clk_spur_region0_net_2, 8 pins), at the fanout limit
   sram diodes: none at metric_a1.sram/A_WEN (net57775, 8 pins), at the fanout limit
   sram diodes: none at metric_b0.sram/A_WEN (net57780, 8 pins), at the fanout limit
   sram diodes: none at mf_buf1.sram/A_CLK (clknet_leaf_20_clk_spur_region1_net_1, 8 pins), at the fanout limit
   sram diodes: moved at most 41.0 um by the placer
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The clock-pin stage's database, the layout of 4e460a5 before the new
stage, was streamed to GDS through the final stage in a scratch folder, and
the new check on it failed in ``burst_buf1.sram``, the SRAM of the fault
(35 minutes on 2 threads)::

   check-antenna-gds: gate at (681.84, 967.49) in burst_buf1.sram (RM_IHPSG13_1P_512x32_c2_bm_bist): Ant.b_Metal3 ratio 253.4, up to 263.3 on higher layers
   check-antenna-gds FAIL: 2 gates break the antenna rules (gate at (681.84, 967.49) in burst_buf1.sram ...)

It also listed the gate of ``u_cg_fwd_rec.cell`` at 200.7 on Metal3 and
that of ``output_scan_out_13_gate`` at 200.1 on Metal4, each as two
shapes, which stand. The check places the worst ratio at Metal3 and the
sum over the layers at 263.3; where the ratio is taken differs from the
figure of 265 on Metal4 that the fault was first reported with. The
same stage, tried on the timing ECO's database before the edit stage (3
threads, 46 minutes), placed 701 diodes, routed with 0 violations, left
17 antenna nets to ``check_antennas`` that one repair round mended, and
its GDS passed the check (38 minutes on 3 threads).

4. Sign-off
===========

``make signoff`` wrote the base's final database and GDS at 17:53 and
started the base's sign-off run, which ended at 19:15::

   PASS  antenna      1 of 1 items passed, 385 s
   PASS  electrical   19 of 19 items passed, 834 s
   PASS  slack        39 of 39 items passed, 842 s
   PASS  drc          3 of 3 items passed, 3914 s
   SIGNOFF PASS snowfinch_det: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.068 ns (0.067987 against 0.067907 before) and hold slack
+0.085 ns at the fast corner (0.084749 against 0.08638). The other own
checks of both revisions passed in that run: clock tree (``core_clk``
insertion 2.719 ns, skew 0.583 ns over 5,612 pins), scan, reset, TopMetal2
and floorplan. The new check failed on both revisions there with
``klayout wrote no report``, because the work folder was given as a
relative path and klayout wrote its report elsewhere. The CI run of
2c41083 failed its flow check for the same reason on the bad input. With
the folder made absolute (1e89c5a) the check was run again on both GDS
(2 threads each, 38 minutes) and passed::

   check-antenna-gds: stands (up to 220): gate at (1598.52, 192.17) in metric_a1.sram (RM_IHPSG13_1P_512x32_c2_bm_bist): Ant.b_Metal3 ratio 204.2
   check-antenna-gds: stands (up to 220): gate at (1305.67, 550.44) in u_cg_fwd_rec.cell (sg13g2_slgcp_1): Ant.b_Metal3 ratio 200.7
   check-antenna-gds: stands (up to 220): gate at (30.80, 36.36) in output_scan_out_13_gate (sg13g2_and2_2): Ant.b_Metal4 ratio 200.1
   check-antenna-gds PASS: 31 rules over build/flow/final/snowfinch_det.gds, no gate over the limits, 6 metal ratios between the limit and 220

Each of the three gates is drawn as two shapes, and revision B's GDS
gives the same six lines. The ratios of 200.7 and 200.1 stood in the GDS
before the new stage too. The SRAM gate at 204.2 is new. The stage left
``metric_a1.sram`` ``A_WEN`` without a diode at the fanout limit, and
whether that gate is behind this pin was not traced. The CI run of 1e89c5a
on a clean clone with an empty HOME passed all six checks in 23 minutes,
beside the sign-off run.

Revision B's ECO ran on the new base database beside the base's sign-off
run, and its own sign-off run followed from 19:15 to 20:48::

   PASS  frozen       12 of 12 items passed, 601 s
   PASS  drc          3 of 3 items passed, 4583 s
   SIGNOFF PASS snowfinch_det_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   check-revb-changes PASS: 12 frozen items pass; added or moved: 0 of 135248 placed cells of the base, 0.000% (bound 2.0%)

Its setup slack is +0.068 ns (0.067721) and its hold slack +0.085 ns.
``make signoff`` returned 2, with "an own check of the base failed" and
"an own check of revision B failed", both from the first runs of
``check-antenna-gds`` above.

5. Before and after
===================

The table compares the layout of 4e460a5 with the new one, both base.

===========================  =========================  =========================
Figure                       4e460a5                    2c41083
===========================  =========================  =========================
Worst GDS antenna ratio      253.4 on Metal3 (SRAM)     204.2 on Metal3 (SRAM)
``check-antenna-gds``        FAIL, 2 gate shapes        PASS, 6 standing
Setup WNS (func, slow)       +0.068 ns                  +0.068 ns
Hold WNS (fast)              +0.086 ns                  +0.085 ns
Placed cells                 134,546                    135,248
Cell area                    1,751,502 um2              1,755,323 um2
Power                        148.33 mW                  148.39 mW
IR drop, VDD and VSS         0.134%, 0.081%             0.134%, 0.081%
Sign-off verdict             SIGNOFF PASS               SIGNOFF PASS
===========================  =========================  =========================

The GDS figures of 4e460a5 are those of this run's clock-pin database,
built from the inputs of 4e460a5 and streamed through the final stage in
a scratch folder. Its sign-off figures are those of its own sign-off run
(run record "Closing the layout of the mended RTL").

6. Not done
===========

The check names the cell of a failing gate, not its pin or net. Four SRAM
pins at the fanout limit got no diode. Whether the clock-pin database of
this run equals that of 4e460a5 bit for bit was not compared. No release
run was made on the new layout.
