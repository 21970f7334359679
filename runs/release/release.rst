==============================
Run record: release runs
==============================

``signoff run --release`` applies the release bars: every check runs,
nothing may be open, and on a block of over 10,000 cells in this kit the
drc check leaves the kit's extra rules out (the plain sign-off runs of the
closure and of ``make signoff`` run them). Each configuration was run so in
the working checkout, on 3 threads, beside a ``make signoff`` run of 040ac94
in a clean clone on 12 threads, with the checkout's lock copy present so
that the lock check compared it.

The runs read these databases. The base's final database and GDS are those
of the closure run of ab3b874 (SHA-256 of the database 1f6e60c3..., of the
GDS 06cfb0ce...), which no flow input has changed since; the ``make
signoff`` run of 040ac94 rebuilt its stage databases bit for bit up to the
timing ECO when this record was written. Revision B's are those of its ECO
(database b6d9d941..., GDS 5cb2dead...), which ``make revb`` on 6 threads
rebuilt bit for bit (run record "Revision B ECO"). The synthesised netlist
is ae028d0b... in both.

1. Base
=======

``signoff run signoff/snowfinch_det.toml --release -j 3`` at dde7534 ran
from 01:58 to 03:32 (1 hour 34 minutes) and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 4275 s
   PASS  drc          3 of 3 items passed, 3679 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 2489 s
   PASS  ir           2 of 2 items passed, 5213 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS snowfinch_det: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.011036 ns, hold slack +0.064654 ns, power 146.21 mW, IR
drop 0.138%, clock-pin slew 67.5 ps at typical, no DRC marker: the same
figures as the closure run.

2. Revision B
=============

``signoff run signoff/snowfinch_det_revb.toml --release -j 3`` at 1eeac53
ran from 03:32 to 05:12 (1 hour 40 minutes) and ended::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       12 of 12 items passed, 1621 s
           note: pins: frozen.except allows 22 changes
           note: pin_order: frozen.except allows 22 changes
   PASS  slack        39 of 39 items passed, 3786 s
   PASS  drc          3 of 3 items passed, 4397 s
   PASS  lvs          12 of 12 items passed, 3093 s
   PASS  ir           2 of 2 items passed, 5837 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS snowfinch_det_revb: 31 passed; not applicable: rebuilt, levels, faults

Setup slack +0.011036 ns, hold slack +0.064654 ns, power 146.28 mW, IR
drop 0.138%, ``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` 23.
The record check compared every figure with revision B's rows of
``runs/signoff.csv`` and passed, which the sign-off run of fb35dea had
failed for want of a row.

3. What they settle
===================

Both configurations pass at the release bars with nothing open, and
``signoff/pending`` is empty. No sign-off input (RTL, bench, constraints,
sign-off configurations and lock copy, flow and ECO scripts) changed from
040ac94 to 1eeac53; the commits between add the hand-off package and its
make targets (one include line in the Makefile), the integration document
and records. What the release runs leave out is the
kit's extra DRC rules, which the plain sign-off runs cover.
