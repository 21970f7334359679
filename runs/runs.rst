=========
Run table
=========

Each row is one run that decided something. Figures are at the slow corner in
func mode unless a column says otherwise; "n/a" means that the stage was not
reached.

=========  =============================  ========  ===========  ========  ========  =====  ==========  ==========================
Commit     Stage reached                  WNS (ns)  TNS (ns)     Hold      Overflow  DRC    Area (um2)  Record
=========  =============================  ========  ===========  ========  ========  =====  ==========  ==========================
2c41083    make signoff, revB sign-off    +0.068    0            +0.085    n/a       0      1,755,323   Antenna diodes at the SRAM pins
2c41083    make signoff, base sign-off    +0.068    0            +0.085    n/a       0      1,755,323   Antenna diodes at the SRAM pins
4e460a5    make signoff, base sign-off    +0.068    0            +0.086    n/a       0      1,751,502   Closing the layout of the mended RTL
4e460a5    make signoff, revB sign-off    +0.068    0            +0.086    n/a       0      1,751,502   Closing the layout of the mended RTL
3c1fdf2    base sign-off, clocks fail     +0.068    0            +0.086    n/a       0      1,751,502   Closing the layout of the mended RTL
168b453    make signoff, base sign-off    -0.164    -0.975       +0.082    n/a       0      1,749,784   Layout of the mended RTL
168b453    make signoff, revB sign-off    -0.164    -0.975       +0.082    n/a       0      1,749,784   Layout of the mended RTL
168b453    global route (base)            -1.152    -484.6       +0.033    0         n/a    1,736,404   Layout of the mended RTL
c87d8b3    timing ECO (base), failed      -0.776    -64.8        n/a       GRT-0229  n/a    n/a         Layout of the mended RTL
41ee58a    make signoff, clone, to GDS    n/a       n/a          n/a       n/a       0      1,729,684   Sign-off of both revisions
ec47759    make signoff, clone, both      +0.011    0            +0.065    n/a       0      1,729,684   Sign-off of both revisions
ae6ab30    make signoff, clone, base      +0.011    0            +0.065    n/a       0      1,729,684   Sign-off of both revisions
040ac94    make signoff, clone, stopped   n/a       n/a          n/a       n/a       n/a    1,729,684   Sign-off of both revisions
1eeac53    release run, revision B        +0.011    0            +0.065    n/a       0      1,729,684   Release runs
dde7534    release run, base              +0.011    0            +0.065    n/a       0      1,729,684   Release runs
ab3b874    make signoff, clone            +0.011    0            +0.065    n/a       0      1,729,684   Closure of the base
040ac94    revision B ECO, 6 threads      n/a       n/a          n/a       n/a       0      1,729,684   Revision B ECO
fb35dea    revision B sign-off            +0.011    0            +0.065    n/a       0      1,729,684   Revision B ECO
fb35dea    revision B ECO, routed         n/a       n/a          n/a       n/a       0      1,729,684   Revision B ECO
6c6f94e    revision B trial, LLR ports    +0.465    0            +0.266    n/a       n/a    1,729,684   Revision B trial
2a0cca2    touch-up stage (base)          +0.011    0            +0.065    n/a       0      1,729,684   Edits after the timing ECO
6398ece    touch-up stage (base)          +0.011    0            +0.065    n/a       0      1,729,089   Edits after the timing ECO
c5e486d    touch-up stage (base)          -0.056    -0.056       +0.064    n/a       0      1,727,171   Edits after the timing ECO
0224f71+   touch-up variant               -0.055    -0.220       +0.063    n/a       0      1,726,717   Edits after the timing ECO
4fbc84e    touch-up stage (base)          -0.181    -1.06        +0.052    n/a       0      1,725,685   Edits after the timing ECO
d74dfb6    make signoff, clone            -0.284    -6.09        +0.022    n/a       0      1,719,111   Edits after the timing ECO
b0a1289    edit stage (base)              -0.273    -3.77        -0.051    n/a       0      1,725,153   Edits after the timing ECO
5d03a2d    edit stage (base)              -0.284    -6.09        +0.022    n/a       0      1,719,111   Edits after the timing ECO
cb61984    edit stage (base)              -2.854    -33.8        -0.002    n/a       0      1,719,213   Edits after the timing ECO
4a973a8    edit stage (base)              -2.858    -34.1        -0.038    n/a       0      1,717,629   Edits after the timing ECO
eca7bba+   ECO (base), failed             -1.499    -66.1        n/a       GRT-0228  n/a    n/a         Edits after the timing ECO
87542a0    ECO (base), sign-off           -2.873    -33.8        -0.040    n/a       0      1,716,901   First routed pass
fec28e9    ECO (base), failed             -1.663    -47.6        n/a       DRT-0352  n/a    n/a         First routed pass
6d8495f    ECO (base), failed             -1.663    -47.6        n/a       DRT-0352  0      n/a         First routed pass
91f5fa5    ECO (base), failed             -1.663    -47.6        n/a       GRT-0116  n/a    n/a         First routed pass
996b62f    antenna repair (base)          -2.107    -153.2       -0.131    0         0      1,707,799   First routed pass
996b62f    global route (base)            -1.199    -891.2       +0.174    0         n/a    1,707,701   First routed pass
996b62f    ECO, larger outline, sign-off  -0.880    -104.2       met       n/a       0      1,729,744   First routed pass
532c79c    sign-off, larger outline       -1.702    -52.5        -0.084    0         0      1,725,990   First routed pass
953aed9    clock tree repair              -0.254    -0.668       +0.056    n/a       n/a    1,694,165   Revision 3
953aed9    timing repair                  -0.258    -4.016       +0.001    n/a       n/a    1,605,160   Revision 3
64a58aa    detailed placement             -1.927    -97.3        -0.565    n/a       n/a    1,596,570   Revision 3
fdab101    timing repair                  -0.674    -4.22        +0.005    n/a       n/a    1,601,604   Revision 3
532c79c    global route                   -0.510    -25.11       +0.070    0         n/a    1,725,788   Clock tree and routing
532c79c    timing repair                  -0.256    -4.24        +0.001    n/a       n/a    1,613,038   Revision 3
532c79c    synthesis                      n/a       n/a          n/a       n/a       n/a    1,428,688   Revision 3
af0caed    global placement               -3.548    -812.1       n/a       n/a       n/a    2,894,810   (CI run, clean clone)
6e197a1    global placement               -2.981    -1146.8      n/a       n/a       n/a    2,844,714   Global placement
6e197a1    synthesis                      n/a       n/a          n/a       n/a       n/a    3,669,208   First synthesis
snapshot   timing repair                  -3.795    -2992.6      -0.002    n/a       n/a    2,810,000   Trial placement
snapshot   detailed placement             -6.431    -3621.1      -0.539    n/a       n/a    2,803,000   Trial placement
snapshot   global placement               -6.347    -3514.7      -0.540    n/a       n/a    2,801,000   Trial placement
=========  =============================  ========  ===========  ========  ========  =====  ==========  ==========================

Area is the standard-cell area; the SRAMs add 869,143 um2. Rows marked
"larger outline" are the routed database of 532c79c at the outline of growth
allowance 1.35, and rows marked "base" are the base database, which the
committed flow rebuilds at the freeze outline (run record "First routed
pass"). The sign-off rows give ``signoff run``'s figures (hold is the worst
over the corners), the antenna-repair row of the base the flow's own
extraction before its ECO, the failed ECO row the repair's own estimate
where it stopped, and the DRC column the router's count. The run at global
route of 532c79c used the outline of that commit (growth allowance 1.35,
48.2% utilisation); the later runs use the allowance of 1.18. The edit-stage
rows give ``signoff run``'s figures on the final database of each stage, and
their area the flow's final report; the row of b0a1289, a variant that was
not signed off and was reverted, gives the flow's final report alone.
"eca7bba+" is a working-tree variant of the ECO that was not committed
(buf_1 barred from setup repair); its figures are the repair's own estimates
where the global router stopped it. "snapshot" is the RTL as it stood at
19:46 on the first day, before the recursions were committed, placed through
timing repair; its area is rounded to the record's figures in mm2. The
synthesis area is the flow's total less the SRAMs, with ABC's buffers, which
the floorplan removes. The model's revision of the phase reference is
recorded in "Run record: look-ahead of the phase reference".

The row of d74dfb6 is ``make signoff`` run as one command in a clean clone
(12 threads, 5 hours 10 minutes); its stage databases equal those of the
base database built stage by stage, bit for bit, and its figures are
``signoff run``'s. The clean-clone CI runs of commits 29a2d8c and 4fbc84e
(``.ci/run``, THREADS=3, beside the sign-off run of the touch-up stage) each
passed all six checks. The clean-clone CI run of commit 4c34319, with the
test-mode steps of the bench, passed all six checks (THREADS=3, beside a
sign-off run). The clean-clone CI run of commit f193d84, with the new
scaling burst, passed all six checks in 39 minutes (THREADS=3, beside the
sign-off run of the base database). The clean-clone CI run of commit 91f5fa5
(``.ci/run`` with an empty HOME and THREADS=4, beside two flow runs) passed
all six checks in 46 minutes. The clean-clone CI run of commit 07a92bb
(``.ci/run`` with an empty HOME) passed all six checks of ``make ci`` in 39
minutes, and its global placement passed the flow and floorplan checks.

The clean-clone CI run of ac34db7, whose ``make ci`` ran its six checks one
after another on 14 threads, passed all six in 37.5 minutes beside the
detailed routing of a sign-off build on 12 threads. The flow took 20
minutes of that, 12.5 of them in global placement, then mutants 7.2,
coverage 4.4 and the bench 3.5. Since 3d39232 the checks of the RTL and the
flow run side by side on 8 and 6 threads, because synthesis is mostly one
thread and the RTL checks need none of its results. The clean-clone CI run
of 3d39232 (``.ci/run`` with an empty HOME) passed all six in 14.4 minutes
(863 s) beside the timing ECO of a sign-off build on 12 threads and a
sign-off run on 4. The flow line took 862 s (flow 761 s, early check
101 s) and the RTL line 734 s (model 28 s, bench 173 s, mutants 352 s,
coverage 181 s), so the flow line sets the time. The clean-clone CI run
of 83b989e passed all six in 22.1 minutes (1,326 s) beside the DRC of a
sign-off run. Its flow line took 1,325 s, of which global placement on 6
threads took 11.5 minutes against 7 in the run of 3d39232, and its RTL line
1,103 s (mutants 517 s). Global placement, on the core's 130,000 cells and
ten SRAMs, and synthesis (6 minutes, mostly one thread) set the time. The clean-clone CI run of
7598866 (``.ci/run`` with an empty HOME) passed all six in 21.2 minutes
(1,269 s) beside the global route of a ``make signoff`` run on 12 threads
and a release run on 3. The clean-clone CI run of ba55886 (``.ci/run``, which
sets an empty HOME) passed all six in 12.1 minutes (726
s) alone on the machine, the first CI run measured idle.

The row of 2c41083 is ``make clock_pins`` and then ``make signoff`` from
an empty ``build/`` (12 threads), 3 hours 12 minutes to the base's GDS
(run record "Antenna diodes at the SRAM pins"). The clean-clone CI run of
1e89c5a (``.ci/run`` with an empty HOME) passed all six checks in 23
minutes beside that run's base sign-off run. The CI run of 2c41083 failed
its flow check, whose new antenna bad input found no report from klayout,
the fault that 1e89c5a mends.

The row of ab3b874 is ``make signoff`` run as one command in a clean clone
(12 threads, 6 hours 5 minutes), which ended in SIGNOFF PASS with every own
check passing; its final database equals the base database of 2a0cca2 bit
for bit (run record "Closure of the base").

The row of 040ac94 is ``make signoff`` of both revisions in a clean clone,
which rebuilt the base's final database bit for bit in 5 hours 16 minutes
beside other runs and was stopped by hand before its sign-off runs
ended (run record "Sign-off of both revisions").

The row of ae6ab30 is ``make signoff`` of both revisions in a clean clone,
alone on the machine, which rebuilt the base's final database and revision
B's ECO database bit for bit (5 hours 35 minutes to the base's GDS) and
passed every own check of both revisions; its base sign-off run ended in
SIGNOFF PASS, and revision B's, beside it, was stopped by hand when memory
ran short and it could not end within the session (run record "Sign-off of
both revisions", section 3).

The row of ec47759 is ``make signoff`` run again in that clone, brought to
ec47759, which changes no flow input: it rebuilt nothing and ended with
status 0 after 2 hours 33 minutes, in SIGNOFF PASS for the base (28
checks) and for revision B (29 checks, frozen 12 of 12), with every own
check of both revisions and revision B's change count (0 of 133,081 cells
added or moved) passing. Its figures are both revisions'; they equal the
committed rows of ``runs/signoff.csv`` (run record "Sign-off of both
revisions", section 4).

The row of 41ee58a is ``make signoff`` in a new clean clone, with
``build/`` empty, stopped by hand after the base's GDS, which it reached in
2 hours 45 minutes against 5 hours 35 in the clone of ae6ab30; its final
database equals the base's (1f6e60c3...), and its routing check reads 0
DRC violations; it reached no sign-off timing of its own (run record "Sign-off of both revisions", section 5).

The release rows are ``signoff run --release`` of each configuration in the
working checkout on the databases that make builds (run record "Release
runs"); both ended in SIGNOFF PASS.

The revision B rows are on the base database of 2a0cca2. The trial row gives
the worst LLR port alone, setup at the slow corner and hold at the fast
corner with the port nets estimated. The ECO row gives the router's count,
and the sign-off row ``signoff run``'s figures (SIGNOFF FAIL, 30 checks
passed, the record failed for want of a committed row).

History
=======

Two routed and streamed databases of the RTL frozen at 953aed9 have been
through ``signoff run`` (run record "First routed pass"). The first is the
routed database of 532c79c at the larger outline, after one timing ECO. The
second is the base database, which the committed flow rebuilds at the freeze
outline and which ``make signoff`` builds, with its timing ECO and the edit
and touch-up stages after it (run record "Edits after the timing ECO"). On
both, equivalence, the RTL match, gate-level simulation, crossings,
structure, placement, routing, grid, power, the timing constraints, LVS, DRC
and the scan flush passed. On the base database hold, slew, antennas, the
static IR drop and the four-state reset check pass too, and ``make signoff``
in a clean clone of d74dfb6 rebuilt it bit for bit (row d74dfb6).

Since 4fbc84e the edit stage gives useful skew to failing registers with
slack after them and strengthens drivers near their capacitance limit, and a
touch-up stage repairs what its routing leaves (run record "Edits after the
timing ECO", section 7). Since 6398ece the touch-up stage also takes every
register and SRAM clock pin into the 0.6 ns skew window and makes cells on
failing paths stronger. On the base database that met setup at sign-off
(+0.011 ns) and passed the own clock-tree check (skew 0.557 ns). The
sign-off run of 6398ece failed the clock-pin slew at the typical corner at
four registers that one of the new stages drove (178.9 ps against 150 ps),
and the slack check only on its pending row, which nothing failed under and
which has been removed (section 8). Commit 2a0cca2 gives such stages only
nearby sinks. On its rebuilt touch-up stage ``signoff run --only
clocks,slack,electrical`` passed clocks and electrical and read setup
+0.011 ns (section 9), and the full sign-off run has not been repeated on
it. Until the cell limit was corrected to 210,000, every sign-off run left
the size check open against the earlier limit of 99,000 cells.
