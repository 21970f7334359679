=====================================================
Run record: recursions at arithmetic revision 3
=====================================================

The first synthesis gave 170,193 logic cells, 69,700 in each recursion, and
global placement missed the period by 3 ns. The model showed that the
recursions' operands were far wider than their signals: at full-scale input
and k = 3 the hypothesis parts reached 349 (12 bits were provided), the
slices 65 (10 bits) and the look-ahead term 107,000 (24 bits).

Change
======

Arithmetic revision 3 (specification, section 4) clips the slices to 8 bits,
takes the products from 8-bit factors (the hypotheses divided by 4, rounded
half away from zero and clipped), and forms the branch metric as a product
term and a look-ahead term, each rounded and saturated at 170. The model's
checks pass with it: no noise-free errors in the counted symbols at k = 1, 2
and 3, and a symbol error rate of 0.234, 0.046 and 0.014 at 6, 10 and 14 dB
against 0.229, 0.056 and 0.009 with 10-bit factors. An intermediate form
with 10-bit factors reached 48,400 cells a recursion and was not kept.

Size
====

The table lists the cell counts. Unit counts come from Yosys and ABC on each
unit alone; the block count is signoff's size check on the flow's synthesis
of commit 532c79c (buffers and ties aside).

======================  ============  ============
Item                    Revision 2    Revision 3
======================  ============  ============
fwd_rec (unit)          69,654        39,739
bwd_rec (unit)          69,711        39,923
block (signoff size)    161,460       104,120
ceiling (1.5 x 66,000)  99,000        99,000
======================  ============  ============

The block stays 5% over the ceiling. The products (16 complex products and
16 look-ahead real parts a recursion, 8 x 8 bits) are about half of each
recursion, and the 16 reference candidates formed beside the compare most of
the rest. The flow's synthesis with ABC's default script instead of its area
script gave 129,783 cells, so the area script stays.

Placement
=========

The floorplan was recomputed from this synthesis, and the run went through
detailed placement and timing repair (``make place``, 8 threads). The figures
are at the slow corner in func mode.

=========================  ==========  ===========  ==========  ============
Stage                      WNS (ns)    TNS (ns)     Hold (ns)   Utilisation
=========================  ==========  ===========  ==========  ============
global placement           -0.786      -37.0        -0.522      46.0%
timing repair (3_4_place)  -0.256      -4.24        +0.001      46.1%
=========================  ==========  ===========  ==========  ============

The worst paths after repair all end in the filter bank's derotation, where
the phase flag selects the rotator input ahead of the product by 181::

  -0.256  u_mf_bank.u_index[0]  ->  u_mf_bank.v_re[49]
  -0.244  u_mf_bank.u_index[0]  ->  u_mf_bank.v_re[48]
  -0.239  u_mf_bank.u_index[0]  ->  u_mf_bank.v_re[15]
   0.001  u_llr_unit.rv_wr_data[3]  ->  rev_buf0.sram
   0.003  u_smp_in.in_data[20]  ->  burst_buf1.sram

The recursions' branch-metric stage and loop met timing, and hold met at
both corners. Utilisation was 46.1% against the 52% target, because the
outline allowed 35% of growth where this netlist grew 13%.

Follow-up
=========

The growth allowance became 1.18. The product by 181 was then rewritten
twice, as prefix adders with a carry-save heap (commit fdab101, -0.674 ns at
timing repair) and with the phase flag held in one register for each group
of 17 selects (commit 64a58aa, -1.927 ns at detailed placement). Both placed
worse than the plain product, because the mapper rebuilt the written-out
adders as ripple chains, so the filter bank went back to its form of 532c79c
(commit 953aed9, the frozen RTL). That run placed at 50.3% utilisation with
-0.258 ns after timing repair (``placement_953aed9.png``), and after the
clock tree and its repair it reached -0.254 ns with TNS -0.668 ns, hold
+0.056 ns (slow) and +0.051 ns (fast), 52.1% utilisation, and 2.286 ns
insertion and 0.405 ns skew on core_clk. The placement picture of 532c79c
is ``placement.png``.
