==================================
Run record: closure of the base
==================================

``make signoff THREADS=12`` ran as one command in a clean clone of commit
ab3b874, with ``build/`` empty. That commit holds the locked limits of RTL
freeze, the empty pending list, the clock-stage procedures shared by the
edit and touch-up stages and the clock-tree check that fails on a missing
SPEF. The run started at 18:46 and built the flow to its hand-off views in
4 hours 6 minutes. Revision B's trial, ECO and sign-off and a CI run were
running beside it on other cores.

1. Flow
=======

The stages ended at the times below (hh:mm from the start).

=======================  ======
Stage                    End
=======================  ======
Synthesis, floorplan     0:05
Placement                0:20
Scan, clock tree         0:33
Global route             1:07
Detailed route           1:45
Antenna repair           1:55
Timing ECO               2:31
Edit stage               3:16
Touch-up stage           3:53
Final database, views    4:06
=======================  ======

The timing ECO, edit and touch-up stages' databases are bit for bit those
built before (SHA-256 of ``5_4_eco.odb`` 7aa4104c..., ``5_5_edit.odb``
05de0bea..., ``5_6_touch.odb`` 1f6e60c3...): the ECO's of the earlier
stage-by-stage builds, the edit stage's of 4fbc84e, and the touch-up stage's
of 2a0cca2, which had been built on 4 threads. The edit and touch-up stages
now source their clock-stage procedures from one file, and the equal hashes
show that the move changed
neither database. The final database equals the touch-up stage's, and so
the base database of 2a0cca2 on which revision B's ECO was built (run
record "Revision B ECO").

2. Sign-off
===========

The run's ``signoff run signoff/snowfinch_det.toml`` (12 threads, 1 hour
45 minutes, its DRC 6,068 s) ended::

   PASS  slack        39 of 39 items passed, 523 s
   PASS  electrical   19 of 19 items passed, 516 s
   PASS  clocks       16 of 16 items passed, 878 s
   PASS  ir           2 of 2 items passed, 1707 s
   PASS  lvs          12 of 12 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 6068 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS snowfinch_det: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which has no copy of the
lock beside it. In the working checkout the same commit's ``signoff run
--only lock`` passed both items. The record check compared the run's
figures with ``runs/signoff.csv`` of the sign-off run of 6398ece and found
all 16 within their bounds. The base's rows of that file were then written
afresh from this run's final database by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
in the clone, which took 15 minutes and passed those 8 checks. The worst
paths of each corner, in the tool's words, are listed below.

=====  =======  ==========  ==================================================================
Mode   Corner   Slack (ns)  Path
=====  =======  ==========  ==================================================================
func   slow     +0.011036   setup, ``u_mf_bank.u_index[0]`` to ``u_mf_bank.v_re[50]/D``
func   slow     +0.27694    hold, ``scan_in[4]`` to ``u_fwd_rec.u_trellis.level[54]/SCD``
func   typical  +1.4444     setup, ``smp_carrier[4]`` to ``u_smp_in.fill_carrier[4]/D``
func   typical  +0.14369    hold, ``scan_in[4]`` to ``u_fwd_rec.u_trellis.level[54]/SCD``
func   fast     +1.8991     setup, ``smp_carrier[4]`` to ``u_smp_in.fill_carrier[4]/D``
func   fast     +0.064656   hold, ``u_burst_ctrl.bb_cfg[46]`` to ``u_mf_bank.taps[149]/SCD``
shift  slow     +18.899     setup, ``ring_in_valid`` to ``u_ring_node.u_in_skid.out_data[1]/D``
shift  slow     +0.27694    hold, ``scan_in[4]`` to ``u_fwd_rec.u_trellis.level[54]/SCD``
shift  typical  +20.068     setup, ``ring_in_valid`` to ``u_ring_node.u_in_skid.out_data[1]/D``
shift  typical  +0.14369    hold, ``scan_in[4]`` to ``u_fwd_rec.u_trellis.level[54]/SCD``
shift  fast     +20.717     setup, ``ring_in_valid`` to ``u_ring_node.u_in_skid.out_data[1]/D``
shift  fast     +0.064654   hold, ``u_burst_ctrl.bb_cfg[46]`` to ``u_mf_bank.taps[149]/SCD``
=====  =======  ==========  ==================================================================

3. Against the sign-off run of 6398ece
=======================================

The last full sign-off run before this one was on the touch-up stage of
6398ece. Commit 2a0cca2 then gave the lift stages of the touch-up stage only
sinks within 40 um of each other, which is what closed the clock-pin slew.
The figures of both runs are listed below.

=============================  ======================  ======================
Figure                         6398ece                 Closure run (ab3b874)
=============================  ======================  ======================
Verdict                        FAIL, 26 checks passed  PASS, 29 checks passed
Setup WNS, func slow           +0.011037 ns            +0.011036 ns
Hold WNS, func fast            +0.06491 ns             +0.064654 ns
Clock-pin slew, typical        178.91 ps at 4 pins     67.5 ps, no pin over
Cell count limit               99,000 (open)           210,000, 104,115 cells
Static IR drop, VSS and VDD    0.14%, 0.10%            0.138%, 0.099%
Power                          146.04 mW               146.21 mW
Standard-cell area             1,729,089 um2           1,729,684 um2
Wire length                    6,093,330 um            6,093,200 um
=============================  ======================  ======================

4. Own checks
=============

After the sign-off run, ``make signoff`` ran the own checks of that commit
on the final database and the hand-off netlist, and each printed its PASS
line:

* clock tree: ``core_clk`` insertion 2.635 ns and skew 0.556 ns over 5,611
  pins, ``ring_clk`` 0.985 ns and 0.175 ns over 740 pins, in func and shift,
  at the slow corner on the views' SPEF. No SDC limits the clock-path slew,
  so its limit of 150 ps at the typical corner is sign-off's clocks check
  (67.5 ps at most).
* scan flush: all 16 chains, lengths 373 to 740, 6,341 flops.
* four-state reset: 0 unknown control outputs in 89,903 samples, on the RTL
  and on the hand-off netlist.
* TopMetal2: no shape in the GDS or the database.

The whole command took 6 hours 5 minutes and ended with status 0.

Two own checks were added after ab3b874 and run afterwards on this run's
results. The scan flush that also checks the SRAMs' words through shift
(commit ac34db7) passed on the run's hand-off netlist. The floorplan check,
which ``make signoff`` at ab3b874 did not run, passed on the run's placed
database (utilisation 50.3%, core 2,714.9 x 1,810.6 um) and is part of
``make signoff`` since 83b989e. The hand-off views of this run are those
of ``make views`` within it. The layout picture of the README,
``runs/overview_2a0cca2.png``, was drawn from the base database of 2a0cca2,
which equals this run's final database bit for bit.

5. Not done
===========

``make signoff`` at the current commit also builds revision B and runs its
sign-off beside the base's. That command has not been run as a whole.
Later commits change no input of the base's flow stages, so they would
rebuild the same database, but they do change the base's sign-off
configuration (its memories, scan and crossings moved to a file of their
own), the thread count of its sign-off run (6) and its own checks.
