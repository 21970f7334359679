=========================================
Run record: sign-off of both revisions
=========================================

This record holds the runs below: ``make signoff THREADS=12`` of both
revisions in a clean clone of 040ac94, stopped before its sign-off runs,
and revision B's plain ``signoff run`` with every check, the kit's extra
DRC rules included, in the working checkout (sections 1 and 2, one
session); ``make signoff THREADS=12`` in a clean clone of ae6ab30,
with nothing else running, in the next session (section 3); the same
command run again in that clone, brought to ec47759, in the session after
(section 4); and, in that session, the command in a new clean clone of
41ee58a, stopped after the base's GDS (section 5).

1. make signoff of both revisions, clean clone of 040ac94
==========================================================

``make signoff THREADS=12`` started at 01:38:54 in a clean clone of 040ac94
with ``build/`` empty. Beside it ran, in turn, revision B's ECO on 6
threads, a CI run, and the two release runs on 3 threads (run record
"Release runs"); from 05:43 the run was lowered to nice 10 so that
revision B's plain sign-off run (section 2) had the cores first. The stages
ended at the times below (h:mm from the start), against those of the
closure run of ab3b874 (run record "Closure of the base"), and their
databases equal that run's bit for bit (SHA-256, first 12 digits):

=======================  ===========  ===========  ==============
Stage                    This run     Closure run  Database
=======================  ===========  ===========  ==============
Synthesis                0:06         0:05         ae028d0b3813
Floorplan                0:07                      bd1983ab4d85
Placement                0:27         0:20         da2166908c51
Scan                     0:31                      4847ae238866
Clock tree and repair    0:41         0:33         be0f65071954
Global route             1:17         1:07         (see below)
Detailed route           1:58         1:45         211d3bf17255
Antenna repair           2:13         1:55         f57a83e7d2a5
Timing ECO               3:03         2:31         7aa4104c4d8d
Edit stage               4:09         3:16         05de0bea2207
Touch-up stage           5:15         3:53         1f6e60c3f96c
Final database, GDS      5:16         3:53         1f6e60c3f96c
=======================  ===========  ===========  ==============

The global route database differs from the closure run's
(94d54a01c1d5 against 574231e33a0b) while the detailed route built on it
is equal, as are all later ones; where the two global route databases
differ was not looked into.

The final database is the touch-up stage's, as in the closure run, and so
the database on which revision B's ECO and both release runs were made. The
DEF streamed from it is equal too (cca9e5aeef8f). The GDS (4948d1ea66b6,
the closure run's 06cfb0ceed2d) differs from the closure run's in 2,160
bytes; the first of them lie in the library header's date fields, and the
rest were not looked into. The stages ran slower than in the closure run,
by up to 1 hour 22 minutes at the touch-up stage, because of the runs
beside them and the lowered priority after 05:43.

At 5:16 the run's ``make -j 4`` of the sign-off goals started the base's
sign-off run on 7 threads, revision B's ECO on 6 and the base's views
beside them, all at nice 10. Each sign-off run takes about 1 hour 45
minutes, most of it in the kit's extra DRC rules, one of which takes 1 hour
23 minutes on one thread, so the run could not end within this session's
six hours; it was stopped by hand at 07:40, after the OOM kill of section 2. The time of the whole
command is therefore still not measured. From the closure run and this
one, it is the flow (3 hours 53 minutes to the final database in the
closure run, with other runs beside it), then revision B's ECO (25 minutes
on 6 threads) and its sign-off run (about 1 hour 45 minutes), with the
base's sign-off run beside them: about 6 hours in all, measured only once
the command runs alone from the start of a session.

2. Revision B, plain sign-off run
=================================

``signoff run signoff/snowfinch_det_revb.toml --record -j 7`` started at
05:43 in the working checkout at 1c3e706, on revision B's ECO database
(b6d9d941...) and GDS (5cb2dead...). By 07:28 it had passed 28 checks
(lock, design, size, structure, placement, bench, equiv, antenna,
crossings, coverage, parasitics, electrical, slack, corners, frozen 12 of
12, exceptions, constrained, clocks, sdc, routing, grid, power, gatesim,
macros, ir, mutants, lvs, rtl), and its drc check was running the kit's
extra rules, four of them at once. At 07:28 the kernel's OOM killer ended
the run's main process (11.4 GB resident), with 44 GB of the machine's
47 GB in use. From 06:56 the ``make signoff`` run of section 1 had run
beside it the base's sign-off run (about 9 GB in its main process and 3 to
4.4 GB in each of its DRC processes), revision B's ECO (up to 6 GB) and the
base's views. The run
therefore has no verdict and wrote no rows; its klayout processes and the
clone's runs were stopped by hand afterwards.

Two sign-off runs in their DRC, an ECO and views beside them did not fit
in this machine's memory. Whether
``make signoff``'s own two runs, which overlap in their DRC, fit alone has
not been measured; if not, they must run one after the other, which adds
about 1 hour 45 minutes to the command.


3. make signoff of both revisions, clean clone of ae6ab30
==========================================================

``make signoff THREADS=12`` started at 08:06:48 in a clean clone of ae6ab30
with ``build/`` empty, at the first minute of a session, with nothing else
running on the machine but a memory log (``free`` and the five largest
processes once a minute). ae6ab30 changed only the sign-off runs' job
slots (``SIGNOFF_THREADS`` 7 to 4) after the out-of-memory kill of
section 2. The stages ended at the times below (h:mm from the start), and
their databases equal the closure run's bit for bit (SHA-256, first 12
digits):

=======================  ===========  ===========  ===========  ==============
Stage                    This run     Section 1    Closure run  Database
=======================  ===========  ===========  ===========  ==============
Synthesis                0:07         0:06         0:05         ae028d0b3813
Floorplan                0:07         0:07                      bd1983ab4d85
Placement                0:28         0:27         0:20         da2166908c51
Scan                     0:33         0:31                      4847ae238866
Clock tree and repair    0:46         0:41         0:33         be0f65071954
Global route             1:32         1:17         1:07         35e475238fe8
Detailed route           2:18         1:58         1:45         211d3bf17255
Antenna repair           2:35         2:13         1:55         f57a83e7d2a5
Timing ECO               3:29         3:03         2:31         7aa4104c4d8d
Edit stage               4:42         4:09         3:16         05de0bea2207
Touch-up stage           5:33         5:15         3:53         1f6e60c3f96c
Final database, GDS      5:35         5:16         3:53         1f6e60c3f96c
=======================  ===========  ===========  ===========  ==============

The global route database differs again, from both earlier runs'
(94d54a01c1d5 and 574231e33a0b), while every later database is equal; the
final DEF is equal too (cca9e5aeef8f), and the GDS (9a6884c2c5eb) differs
from both earlier GDS files, whose first differing bytes lay in the
header's date fields. Alone on the machine, this run was slower at every
stage than the closure run and than section 1, which both had other runs
beside them: 5 hours 35 minutes to the final GDS against 3 hours 53
minutes. The processor reported 1,996 MHz; the cause of the slowdown was
not found. The memory log read at most 17.6 GB in use up to the final
GDS.

At 5:35 the ``make -j 4`` of the sign-off goals started the base's sign-off
run on 4 job slots, revision B's ECO on 6 threads, the final timing
reports and the base's views. What followed (clock times):

- 13:51: final timing reports of both modes written.
- 14:05: revision B's ECO database and DEF written, equal to those of its
  earlier ECO runs on 3 and 6 threads (b6d9d94136aa, 13f096b94fb7), 24
  minutes after the base's GDS; its GDS (2e45f618f4c0) at 14:06, when its
  sign-off run started on 4 job slots beside the base's.
- 14:22: the base's own checks passed (clock tree, scan flush of 16 chains,
  four-state reset on RTL and hand-off netlist, TopMetal2, floorplan;
  status 0).
- 14:47: revision B's own checks passed (clock tree, scan flush, reset,
  TopMetal2; status 0), with the same figures as the base's: core_clk
  insertion 2.635 ns and skew 0.556 ns over 5,611 pins.

Both revisions' views from this run equal the committed package in
``views/`` byte for byte (LEF, pin order, Liberty at three corners, SDC of
both modes, netlist); the six SPEF files equal the earlier builds' but for
their ``*DATE`` line.

By 14:48 the base's sign-off run had passed design, size, structure, equiv,
placement, crossings, antenna, grid, electrical, parasitics, slack,
corners, lvs, power and bench, and revision B's design, size, structure,
placement, antenna, equiv, crossings, frozen (12 of 12), grid and bench;
each was in its DRC. With both runs in the kit's extra DRC rules (three and
two klayout processes of 2.3 to 4.5 GB, and main processes of 9.0 and 10.4
GB), the memory log read 45.6 GB in use of 48.3 GB at 14:45. At 14:15 the
base's run was given an OOM score adjustment of 500 so that an OOM kill
would take it rather than revision B's; at 14:47, when the remaining
times showed that revision B's run could not end within the session, the
adjustment was moved to revision B's run. Use rose to 46.7 GB at 14:52 and
48.0 GB at 15:07, with both runs' extra DRC rules running (seven klayout
processes of 1.6 to 4.5 GB), and at 15:07:45 revision B's sign-off run,
which could not end within the session, was stopped by hand (its status
143) so that the base's could go on; use fell to 23.7 GB. By then
revision B's run had also passed lvs (12 of 12).

The base's sign-off run ended at 15:45 (7,407 s, its drc 7,194 s)::

   PASS  drc          3 of 3 items passed, 7194 s
   PASS  mutants      2 of 2 items passed, 7407 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snowfinch_det: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` equal the committed rows
(the clone's file showed no change). ``make signoff`` then ran revision B's
change count, which failed for want of revision B's sign-off report, and
ended at 15:45:35, after 7 hours 39 minutes, with status 2 and the lines
"signoff run of revision B failed" and "revision B's change count or
frozen structures failed". So this run signed off the base again, rebuilt
revision B bit for bit and passed every own check of both, and did not
sign off revision B.

On 4 job slots the DRC of each run takes longer than on 12: its six extra
rules, two of which took 1 hour 18 and 1 hour 23 minutes in the closure
run, and its three other decks share the slots with the other checks.
Neither sign-off run could therefore end within this session, which ends
8 hours after its first step. Commit 747b9bd changes ``make signoff`` so
that revision B's sign-off run follows the base's, each on 8 job slots,
with the base's still beside revision B's ECO, views and own checks: two
runs at once do not fit in this machine's memory with any margin. At the
closure run's speed (3 hours 53 minutes to the final GDS, 1 hour 45
minutes for a sign-off run) that order takes about 7 hours 25 minutes; at
this session's speed about 9 hours. The command has therefore still not
been seen to end for both revisions in one session.


4. make signoff again in the clone of section 3, at ec47759
============================================================

The clone of section 3 kept its ``build/`` folder into the next session.
It was brought from ae6ab30 to ec47759 (``git pull``), which changes the
Makefile's sign-off orchestration (revision B's sign-off run after the
base's, each on 8 job slots, commit 747b9bd), revision B's sign-off job
slots and documents, and no input of any flow stage. Before the run, the
``sha256sum`` line of every stage's stamp, taken from ``make -n signoff``,
was run and compared with the stamp in ``build/``: all fifteen base stages
(synthesis to GDS), revision B's ECO and GDS, and both revisions' views
were equal, so the command would rebuild nothing.

``make signoff THREADS=12`` then ran with an empty HOME at 16:03:44, at the
first minute of the session, with nothing else on the machine but the
memory log of section 3. It ran no flow stage (its log has no OpenROAD,
Yosys or KLayout stage command; the final reports were "up to date"), and:

- 16:03:49 to 17:23:04 (4,755 s): the base's sign-off run on 8 job slots,
  beside both revisions' own checks on 2 threads each. Its drc took
  4,752 s, against 7,194 s on 4 slots beside revision B's run in section
  3::

     PASS  drc          3 of 3 items passed, 4752 s
     SIGNOFF PASS snowfinch_det: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- 16:20: both revisions' own checks passed (status 0 each): clock tree
  (core_clk func insertion 2.635 ns, skew 0.556 ns over 5,611 pins, on
  each final database), scan flush of 16 chains with every SRAM word,
  four-state reset on the RTL and on each hand-off netlist (0 unknown in
  89,903 output samples), TopMetal2 (0 shapes in each GDS and database)
  and the base's floorplan (utilisation 50.3%).
- 17:23:22 to 18:36:52 (4,410 s): revision B's sign-off run on 8 job
  slots, alone::

     PASS  frozen       12 of 12 items passed, 806 s
     PASS  drc          3 of 3 items passed, 4408 s
     SIGNOFF PASS snowfinch_det_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

- 18:37: revision B's change count on both sign-off reports::

     check-revb-changes PASS: 12 frozen items pass; added or moved: 0 of 133081 placed cells of the base, 0.000% (bound 2.0%)

  with supply shapes 92,060 in each (0 differ), 1,652 clock nets (0 with
  other wires) and 10 SRAM places (0 lines differ).

The command ended at 18:37:28 with status 0 after 2 hours 33 minutes
(9,224 s). The record check is not applicable in a clone, which has no
locked limits beside it to compare; the figures that both runs wrote to
``runs/signoff.csv`` equal the committed rows (the clone's file showed no
change), so the README's columns stand: setup +0.011 ns and hold
+0.065 ns for both, power 146.21 mW (base) and 146.28 mW (revision B). The
databases were those of section 3: final base odb 1f6e60c3..., GDS
9a6884c2..., revision B odb b6d9d941..., GDS 2e45f618.... The memory log
peaked at 29.3 GB in use (17:45, revision B's run alone), against 48.0 GB
with both runs side by side in section 3.

So ``make signoff`` in a clean clone has built both revisions (section 3)
and, run again there without rebuilding, ended in SIGNOFF PASS for
``snowfinch_det`` and ``snowfinch_det_revb`` with every own script and the
change count passing. It has not been seen to do all of this in one
uninterrupted invocation from an empty ``build/``: that takes longer than a
session allows. From the measured parts, such an invocation is the flow to
the base's GDS (3 hours 53 minutes in the closure run, 5 hours 35 minutes
in section 3), then the base's sign-off run (1 hour 19 minutes) beside
revision B's ECO and views (about 30 minutes) and the own checks (about 16
minutes), then revision B's sign-off run (1 hour 14 minutes): about 6 hours
26 minutes at the closure run's speed and 8 hours 8 minutes at section 3's,
against the six hours aimed at.

5. make signoff from an empty build folder, clean clone of 41ee58a, stopped
============================================================================

To measure the flow's speed on the machine of section 4, ``make signoff
THREADS=12`` was started at 18:52:10 in a new clean clone of 41ee58a with
``build/`` empty and an empty HOME, with nothing else running after a CI
run had ended. It was stopped by hand at 21:38:58, 2 hours 47 minutes in,
with the base's sign-off run, revision B's ECO and the base's views
running beside each other, so that the session's work could land within
its six hours. The stages ended at these times (h:mm from the
start), against section 3's:

=======================  ===========  ===========
Stage                    Section 5    Section 3
=======================  ===========  ===========
synthesis                0:03         0:07
floorplan                0:03         0:07
placement                0:13         0:28
scan insertion           0:15         0:33
clock tree and repair    0:22         0:46
global route             0:45         1:32
detailed route           1:08         2:18
antenna repair           1:17         2:35
timing ECO               1:43         3:29
edit stage               2:17         4:42
touch-up stage           2:44         5:33
final database and GDS   2:45         5:35
=======================  ===========  ===========

Every stage took about half its time in section 3, on the same thread
count and the same reported clock (1,996 MHz); the cause of section 3's
slower run was not found. The databases equal section 3's: floorplan
bd1983ab..., placement da216690..., scan 4847ae23..., clock tree repair
be0f6507..., detailed route 211d3bf1..., antenna f57a83e7..., and the
touch-up and final database 1f6e60c3...; the global-route database differs
again (96bedd80... against 35e47523...), as in every rebuild, and its
successors are equal. The GDS differs from section 3's only in the dates of
its library record and its 269 structure records (the only records whose
bytes differ).

From the measured parts, an uninterrupted ``make signoff`` on this
machine at this speed takes 2 hours 45 minutes to the base's GDS, then
the base's sign-off run (1 hour 19 minutes in section 4) beside revision
B's ECO, views and own checks, then revision B's sign-off run (1 hour 14
minutes): about 5 hours 18 minutes, within the six hours aimed at. That
sum has not been seen as one run.
