=====================
Run record: mutants
=====================

Mutation testing (``make ci-mutants``, 3 threads, 12 minutes) was run on the
frozen RTL at commit 953aed9, and again in the clean-clone CI run of
07a92bb. It caught 26 of 30 mutants over the whole design (86.7%, bar 85%)
and 19 of 20 in control logic (95%, bar 70%), with 3 and 2 mutants proved
equivalent. The first run, on an earlier bench, caught 22 of 30. The bench
then gained a sweep of every register address, the exact reset-release edges
on both clock sides, a commit held through a core reset, core resets in mid
pass, and the LLR shifts 0 and 7.

Survivor 12
===========

Mutant 12 changes the clamp compare of one forward product term
(``rec_branch.sv``). Bit 2 matters there only where the term is exactly -169
(at -170 the clamp gives the same value), and the term feeds a candidate
only when the survivor of state 0 or 2 came from state 3. A search over
noise-free full-scale bursts on the ``strong_k1`` set found one of 128
symbols in which the term reaches -169 at symbol 6 and the LLRs change, and
``+test=scaling`` decodes it as its sixth burst. The generator asserts that
the term still reaches -169 in it.

The mutant was applied by hand to a copy of the RTL, to that one generate
instance of the forward recursion, and the bench was built with Verilator as
the sign-off bench is. The table gives the outcomes.

===================  ================  ============================================
RTL                  Vectors           ``+test=scaling``
===================  ================  ============================================
mutant 12            before the burst  BENCH PASS
mutant 12            with the burst    BENCH FAIL at LLR word 10 of burst 5
                                       (got data 02f, expected 030)
unchanged            with the burst    BENCH PASS, and all 12 runs pass in
                                       ``signoff run --only bench``
===================  ================  ============================================

The other 11 runs pass on the mutant, so the new burst alone catches it. The
mutation run (``signoff run --only mutants``, 3 threads, 738 s) on eb74d79
with the new vectors reported mutant 12 as caught by ``+test=scaling`` and
left 17, 20, 21 and 103.

Survivors 20, 21 and 103
========================

Each of these three shows only where test mode or a held clock meets the
logic. The interface document now has a section on test mode (section 8)
that states what the RTL already does with ``test_mode`` at 1 and
``scan_en`` at 0. The reset synchronisers pass the port resets through, no
SRAM is read or written, the memories keep their contents through a core
reset, and either clock may be held low. Its section 5 now also states that
the node lowers the commit request once it sees the acknowledge. The
``+test=core_reset`` run gained the three steps below, with seven new cases
from the generator.

================================  ===============================================================  ========
Step                              Stimulus and check                                               Mutant
================================  ===============================================================  ========
core reset with core_clk held     The core takes a commit while ``ring_clk`` is held, and the       21
                                  request falls while ``core_clk`` is held. A core reset in test
                                  mode then ends before any core edge. Readback and the next
                                  burst must show the defaults.
first pass after a core reset     A reset cuts the forward pass of a 192-symbol burst. The next     103
                                  burst takes pair 0, and test mode spans its forward-pass
                                  writes (edges t + 8 to t + N + 14). It must decode as the
                                  64-symbol burst that last used pair 0.
forward passes in test mode       Two 48-symbol bursts are held by ``llr_ready``. Two more are      20
                                  filled and pass forward in test mode, and must decode as the
                                  first two.
================================  ===============================================================  ========

In function mode mutant 21 is hidden because stage 2 takes the cleared
stage 1 at the first core edge in reset, and the reset synchroniser holds
the domain for two more edges. In test mode the reset ends with the port, so
a stale request survives a reset given with ``core_clk`` held, and the core
takes the shadow a second time. Mutant 103 is hidden because the forward
clock gate closes in a core reset. The stale valid then survives the reset,
and the first forward pass after it makes one extra step, which writes zeros
to word 1 of its metric set before the pass writes that word itself. Only a
pass whose own writes are suppressed leaves that word, so the step shows in
LLR word 1 when test mode covers the writes. The generator asserts that
zeros in that word change LLR word 1. Mutant 20 lets ``mf_buf1`` be written
in test mode.

Each mutant was applied by hand to a copy of the RTL, to the one instance
that the draw names (``mf_buf1``, ``u_ring_node.u_commit_req_sync``,
``u_fwd_rec.u_trellis``), and the bench was built with Verilator as the
sign-off bench is. The outcomes are given below.

===========  ======================  ===============================================================
RTL          ``+test=core_reset``    Failing check
===========  ======================  ===============================================================
mutant 20    BENCH FAIL              LLR word 0 of burst 3: got data f42, expected 082 (case 19)
mutant 21    BENCH FAIL              readback of 03 gave op 2 data 0030, expected op 2 data 0022
                                     (set 0), and every TAP that differs
mutant 103   BENCH FAIL              LLR word 1 of burst 0: got data fc1, expected fbd (case 16)
unchanged    BENCH PASS              all 12 runs pass in ``signoff run --only bench``
===========  ======================  ===============================================================

The other 11 runs pass on each mutant. The test-mode window of the second
step was swept on the unchanged RTL. It passes from edge t + 6 to t + 9 and
up to edge t + N + 13 or t + N + 14, which puts the start of that forward
pass at t + 1. Edges t + 8 and t + N + 14 also suit a start at t + 2, the
latest that the specification allows. Every point of the sweep fails on
mutant 103.

Survivor 17
===========

Mutant 17 holds ``read_pending`` of ``metric_b1`` at 1 (the draw records it
as ``rtl/sram_512x32.sv:41: metric_b1.read_pending stuck at 1``), so the
wrapper takes DOUT at every edge. The macro changes DOUT only at an edge
with MEN and REN, that is at a read, and every read sets ``read_pending``
for the next edge. The unchanged register therefore takes each new DOUT
value at the same edge as the mutant, and between reads both hold it. They
differ only where a core reset falls on a read or in the cycle after it,
because the reset clears ``read_pending`` but not the macro's read. The
difference lasts until the next read is captured with the reset released,
and that reset also clears the valid bits in ``bwd_rec`` that would use the
word.

The proof is kept in ``formal/`` and runs with ``make -f formal/formal.mk
formal-mutant17``. It is a miter of the unchanged wrapper and a copy that
the target writes with sed into ``build/formal/mutant17``, where ``if
(read_pending)`` becomes ``if (1'b1)``. That condition is the register's only
reader, so the edit is the stuck-at-1 of the draw. Both copies take the same
inputs and each instantiates a formal model of the macro
(``formal/sram_macro_512x32.sv``). The model restates the kit's behavioural
core, which the bench simulates because the sign-off configuration names no
model of its own: a write merges DIN under BM, a read loads DOUT from the
array, a read with WEN loads the merged word, and DOUT holds otherwise. The
miter asserts equal ``rd_data`` in every cycle outside the window above,
which a monitor opens on a read cut by a reset and closes at the next read
captured with ``rst_n`` high in both cycles. Two more assertions are the
induction invariants: the copies hold the same array and the same DOUT.
Every register and the array start at zero, as in the sign-off command's own
equivalence proofs. SymbiYosys proves it by k-induction (``prove`` mode,
depth 4, ``smtbmc`` with z3, one process).

The same miter compared in every cycle must fail, and so must a visible
change (the capture stuck at 0, the change of mutant 112). Both runs pass
only on that failure, through the same expected-failure script as the
project's other checks. The runs on the working tree of 8fde75a printed the
lines below, through the Makefile with ``formal/formal.mk`` included. An
earlier run of the proof on a less loaded machine took 497 s.

=================================  ============================  ===================================  ======
Target                             Mutated wrapper               sby                                  Time
=================================  ============================  ===================================  ======
``formal-mutant17``                ``read_pending`` stuck at 1   DONE (PASS, rc=0), successful        601 s
                                                                 proof by k-induction
``formal-mutant17-every-cycle``    ``read_pending`` stuck at 1,  DONE (FAIL, rc=2), failed            298 s
                                   compared in every cycle       assertion ``a_equal`` at step 2
``formal-mutant17-broken``         capture stuck at 0            DONE (FAIL, rc=2), failed            167 s
                                                                 assertion ``a_equal`` at step 2
=================================  ============================  ===================================  ======

In the every-cycle counterexample ``rst_n`` is low from the start, and the
first edge writes 40002924 to address 10d with a read (write-through). The
mutant shows the word after the second edge, while the unchanged wrapper
keeps 0. Most of the proof's time goes to the induction step over the two
16-kbit arrays.

The proof covers the wrapper alone. That ``bwd_rec`` never uses the word of
``metric_b1`` inside the window rests on the reset argument above and on the
core-reset steps of the bench, not on a proof of the whole design.

Lost reset of best_last
=======================

This mutant drops the reset of ``best_last`` in ``llr_unit.sv``. The flag is
high for one cycle after the last symbol of a backward pass and gives
``bwd_done`` one cycle later. The mutant lies outside the sign-off draw, and
every run of the earlier bench passed on it. It shows only when a core reset
is asserted in the one cycle in which the flag is high. The LLR unit runs on
the clock of ``u_cg_llr_unit``, which closes with ``bwd_active``, so the
stale flag waits through the reset and gives ``bwd_done`` at the first edge
of the next backward pass. ``burst_ctrl`` then marks that pair empty and the
reversing bank full, and the drain starts at once. The first burst after the
reset leaves 39 cycles early with its own length, marks and carrier, but
with the contents of the reversing bank (words 2 to N - 1 of the burst lost
to the reset). Its own LLRs never leave. ``bwd_rec`` is left two cycles into
that pass, so the next backward pass starts on a unit that is not idle and
the ``a_start_idle`` assertion fails. With assertions off, that next
32-symbol burst first went wrong at word 19. The earlier reset in a backward
pass falls halfway through the pass, and no other step met the cycle of the
flag.

The ``+test=core_reset`` run gained a step with two new cases from the
generator. A 32-symbol burst follows a core reset of an idle block, so it
takes pair 0 and reversing bank 0. The specification puts the flag after
edge t + 2N + 21 when the forward pass starts 1 cycle after the ``smp_last``
word is accepted (edge t), and after t + 2N + 22 when it starts 2 cycles
after. The reset is therefore swept over edges t + 2N + 20 to t + 2N + 23,
one burst each. After each release no LLR word may appear for N + 13 cycles,
and a second 32-symbol burst must then decode exactly on the same pair and
bank. DROPPED must read 0 and BURSTS 1 after the last of them. The generator
asserts that words 2 to 31 of the second burst differ from those of the lost
burst. On the unchanged RTL the flag was high at the reset after edge
t + 2N + 21, seen through a probe in a scratch build that is not part of the
bench. The step adds 8 core resets and takes the run from 99 to 111 us of
simulated time.

The statement was deleted by hand in a copy of the RTL, and the bench was
built with the command line that ``signoff run --only bench`` wrote. The
outcomes are given below.

===========  ==================  ===============================================================
RTL          Bench and vectors   ``+test=core_reset``
===========  ==================  ===============================================================
mutant       before the step     BENCH PASS, and the other 11 runs pass
mutant       with the step       BENCH FAIL at LLR word 2 of burst 0: got data 306, expected
                                 fb6 (case 22). The other 11 runs pass
unchanged    with the step       BENCH PASS, and all 12 runs pass in ``signoff run --only
                                 bench`` (149 s with the build, 1.56 s of simulation)
===========  ==================  ===============================================================

The mutation run (``signoff run --only mutants``, 3 threads, 400 s) on the
new bench caught 29 of 30 over the whole design and 20 of 20 in control
logic, with 3 and 2 proved equivalent and mutant 100 set aside. Survivor 17
is unchanged. The draw does not contain this mutant, so that run does not
test the new step. The step was not run on the netlists.

Figures
=======

The run was ``signoff run signoff/snowfinch_det.toml -j 3 --only
bench,mutants,coverage`` on the working tree of 9f74894 with these changes.
The bench passed in 330 s with its build, the 12 runs simulating in 1.4 s
together. Coverage reached 99.8% of lines and 98.9% of branches. The
mutants took 871 s. The figures are given below with those of the run on
eb74d79.

============  ==============  =====================  ==========  ==========================
Run           Draw            Caught                 Equivalent  Survivors
============  ==============  =====================  ==========  ==========================
eb74d79       whole design    27 of 30 (90%)         3           17, 20, 21
eb74d79       control logic   19 of 20 (95%)         2           103 (100 set aside)
new bench     whole design    29 of 30 (96.7%)       3           17
new bench     control logic   20 of 20 (100%)        2           none (100 set aside)
============  ==============  =====================  ==========  ==========================

The survivor is listed below with its reason.

======  ==============================  ==============================================================
Number  Location                        Reason
======  ==============================  ==============================================================
17      sram_512x32.sv, read_pending    The wrapper's output is equal in every cycle except after a
                                        core reset cuts a read, until the next capture
                                        (``formal-mutant17``), and that reset clears the bwd_rec
                                        valid bits that would use the word
======  ==============================  ==============================================================

The new steps were not run on the netlists, and the scan flush simulation
still does not check that the memories keep their contents through shift.
The steps cover only capture, with ``scan_en`` at 0.
