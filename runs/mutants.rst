=====================
Run record: mutants
=====================

Mutation testing (``make ci-mutants``, 3 threads, 12 minutes) was run on the
frozen RTL at commit 953aed9, and again in the clean-clone CI run of 07a92bb. It caught 26 of 30 mutants over the whole
design (86.7%, bar 85%) and 19 of 20 in control logic (95%, bar 70%), with 3
and 2 mutants proved equivalent. The first run, on an earlier bench, caught
22 of 30. The bench then gained a sweep of every register address, the exact
reset-release edges on both clock sides, a commit held through a core reset,
core resets in mid pass, and the LLR shifts 0 and 7.

The survivors are listed below with the reason each one survives.

======  ==============================  ==============================================================
Number  Location                        Reason
======  ==============================  ==============================================================
12      rec_branch.sv, clamp compare    Changes one product term only where it equals -169; the vectors
                                        reach that value 82 times in other terms, never in this one.
17      sram_512x32.sv, read_pending    The read register reloads every cycle, but the macro output only
                                        changes on an access, so no port sees it.
20      sram_512x64.sv, test_mode       Test mode has no function-level outcome at the ports; it is
                                        seen only through a scan load and unload.
21      synchronizer.sv, stage2 reset   Stage 1 is held at 0 in reset, so stage 2 clears at the first
                                        clock edge of any reset of the minimum length.
103     rec_trellis.sv, factor_valid    A stale valid moves one all-zero step, which leaves the loop in
                                        its zero start state (from reading the RTL, not proved).
======  ==============================  ==============================================================

Survivor 12 now has a test. Bit 2 matters in that compare only where the
term is exactly -169 (at -170 the clamp gives the same value), and the term
feeds a candidate only when the survivor of state 0 or 2 came from state 3.
A search over noise-free full-scale bursts on the ``strong_k1`` set found
one of 128 symbols in which the term reaches -169 at symbol 6 and the LLRs
change, and ``+test=scaling`` decodes it as its sixth burst. The generator
asserts that the term still reaches -169 in it.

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

The other 11 runs pass on the mutant, so the new burst alone catches it.
The mutation run (``signoff run --only mutants``, 3 threads, 738 s) on
eb74d79 with the new vectors then reported mutant 12 as caught by
``+test=scaling``. The figures are given below.

========================  =====================  ==========  ==========================
Draw                      Caught                 Equivalent  Survivors
========================  =====================  ==========  ==========================
whole design              27 of 30 (90%)         3           17, 20, 21
control logic             19 of 20 (95%)         2           103 (100 set aside)
========================  =====================  ==========  ==========================

Survivor 20 needs a check in the scan flush simulation that the memories
keep their contents through shift. It is not written yet.
