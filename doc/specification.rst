===========================
Snowfinch-DET specification
===========================

.. sectnum::

Design
======

Snowfinch-DET is the noncoherent detector of a satellite return-link burst
demodulator. It takes bursts of quaternary CPM (2RC pulse, modulation index
1/4, symbols -3, -1, +1, +3) of up to 512 symbols, frequency-corrected and
symbol-timed, at two samples per symbol, and writes two 6-bit LLRs per symbol.
One detector serves all carriers, so every burst carries a carrier tag from
input to output.

The block is one flat hard macro, ``snowfinch_det``, in IHP SG13G2 with ten
single-port SRAMs. ``core_clk`` runs at 120 MHz and carries the whole datapath.
``ring_clk`` runs at 25 MHz, asynchronous to it, and carries the register ring
node. Timing is closed at the slow corner (1.08 V, 125 C, 5% OCV), with hold
also checked at the fast corner.

The detector is a forward-backward max-log recursion on a four-state reduced
trellis. Three matched filters, one for each principal Laurent pulse, feed a
forward recursion and, in reverse order, a backward recursion. Each state keeps
a recursive phase reference, and the branch metrics are noncoherent
correlations against it. An LLR unit combines forward and backward metrics.

Every ping-pong memory has two banks, and a burst moves through four stages,
so four consecutive bursts can be in flight at once. The block sustains one
symbol a cycle, less at most 16 cycles a burst for bursts of equal length.

Burst flow
==========

Stages and bank ownership
-------------------------

Each stage owns one bank of every memory that it touches. A bank is written by
one stage and read by the next, never both in one cycle. The stages are listed
below.

========  ==============================  ==============================  ==========
Stage     Reads                           Writes                          Frees
========  ==============================  ==============================  ==========
Fill      sample port                     burst buffer bank               (none)
Forward   burst buffer bank               MF buffer bank, metric set      burst bank
Backward  MF buffer bank, metric set      reversing buffer bank           MF/metric
Drain     reversing buffer bank           LLR port                        reversing
========  ==============================  ==============================  ==========

The MF buffer bank j and the metric set j (``metric_a`` j and ``metric_b`` j)
are owned together as pair j. ``burst_ctrl`` keeps the state of the two burst
buffer banks, the two pairs and the two reversing buffer banks, and a
descriptor for each (length, carrier tag and configuration).

Pass rules
----------

A pass never stalls once started, so no enable sits in a recursion loop. The
rules below are complete.

1. A pass starts only when its whole input is present and its output bank is
   free.
2. Passes of one kind start in burst order (oldest first).
3. The forward pass of burst k+1 runs beside the backward pass of burst k.
4. Because each memory has two banks, the forward pass of burst k+2 waits for
   the backward pass of burst k (pair k mod 2), and the backward pass of
   burst k+2 waits for the drain of burst k.

A burst that is dropped at the input frees its burst buffer bank and never
starts a pass.

Pass durations
--------------

The design limits the time each unit is occupied by a pass of N symbols. These
limits are the ones the testbench checks through the bound of section 2.4.

==================  ================================================================
Pass                Limit
==================  ================================================================
Forward             the next forward pass can start at most N + 13 cycles after
                    this one started
Backward            the next backward pass can start at most N + 13 cycles after
                    this one started
Drain               a drain can start once the previous burst's last word has
                    been read from its bank, and no later than the cycle after
                    that burst's ``llr_last`` word is accepted. ``llr_first``
                    is presented at most 4 cycles after the later of the
                    drain's start and that cycle
Fill to forward     a forward pass is delayed at most 2 cycles after the
                    ``smp_last`` word of its burst is accepted
==================  ================================================================

Throughput bound
----------------

The bound is a recurrence over the bursts that are not dropped, numbered
k = 0, 1, 2, ... in order of arrival. N_k is the length of burst k, t_k is
the cycle in which its ``smp_last`` word is accepted, and S_k is the number
of cycles in which ``llr_valid`` is high and ``llr_ready`` low while burst k
drains. A term with a negative index is minus infinity. F, B and D are the
latest start cycles of the forward pass, backward pass and drain, and E is the
latest cycle in which the drain unit is free again::

  F_k     = max( t_k + 2,  F_(k-1) + N_(k-1) + 13,  B_(k-2) + N_(k-2) + 13 )
  B_k     = max( F_k + N_k + 13,  B_(k-1) + N_(k-1) + 13,  E_(k-2) )
  D_k     = max( B_k + N_k + 13,  E_(k-1) )
  first_k = D_k + 4
  E_k     = first_k + N_k + S_k

The recurrence only takes maxima and adds the limits of section 2.3, so the
real start cycles never exceed it. The testbench computes it per burst from
the observed t_k and S_k, and checks that the ``llr_first`` word of every
burst appears no later than first_k.

For bursts of equal length N with the input keeping up and ``llr_ready`` high,
the forward term sets the period, so successive ``llr_first`` words are
N + 13 cycles apart, within the required N + 16. The sustained workload
prints the largest spacing less N over at least eight steady-state bursts of
512 symbols as ``FIGURE overhead_cycles``.

For unequal lengths the two-bank term sets the period. Alternating bursts of
512 and 64 symbols take 2 x 512 + 26 = 1,050 cycles a pair, against 608 for N + 16 of the mean length. This is a property of the
two banks that the requirements fix, and the mixed-length run checks it with
the recurrence above.

Configuration per burst
-----------------------

A burst's configuration (the 24 taps, the reference shift k and the LLR
shift) is the core's pending set at the moment its ``smp_first`` word is
accepted. ``burst_ctrl`` copies it into the burst buffer bank's descriptor,
and the pair and reversing buffer descriptors carry the shifts on. A pass
never sees a change of configuration, however commits and bursts interleave.

Units
=====

Each unit is one module, or a small group of modules with one file each. The
units and their functions are listed below. Their planned sizes are in
section 12.

===============  =====================================================================
Unit             Function
===============  =====================================================================
``smp_in``       valid/ready sample input, burst marks and carrier tag, burst buffer
                 writes, length check, drop count
``mf_bank``      three real 8-tap FIR filters at two samples per symbol, derotation,
                 10-bit complex outputs, one symbol a cycle
``fwd_rec``      look-ahead terms, 16 complex product terms, add-compare-select on
                 three-term sums, phase references, metric writes
``bwd_rec``      the same in reverse order, reading the MF buffer backwards
``llr_unit``     alpha + beta' per state, two maxima per bit, 6-bit saturation,
                 reversing buffer writes
``llr_out``      reversing buffer reads, two-entry skid buffer, frame marks,
                 carrier tag
``burst_ctrl``   bank ownership, pass sequencing, burst descriptors, burst count
``ring_node``    register ring node, staging set, status registers, both crossings
===============  =====================================================================

The shared wrappers are ``sram_512x32``, ``sram_512x64``, ``sram_512x16``,
``clock_gate`` (around ``sg13g2_slgcp_1``), ``synchronizer`` (two flops) and
``reset_sync``. The SRAM wrappers register every DOUT bit in a flop at the
macro pin, so read data is valid two cycles after the read enable.

Detector arithmetic
===================

The Python model in ``model/`` is the bit-exact reference for everything in
this section, and the RTL must match it at every unit boundary.

Notation
--------

``>>>`` is an arithmetic shift right (rounding toward minus infinity).
clamp(x, L) clips x to the range -L to L, and sat(x, B) = clamp(x, 2^(B-1) - 1)
is the symmetric saturation to B bits. rnd4(x) divides by 4 and rounds half
away from zero, that is (x + 2) >>> 2 for x >= 0 and (x + 1) >>> 2 for x < 0.
Applied to a complex value, a shift, an added constant, rnd4, clamp and sat act
on each part alone. Q(t) multiplies by (-j)^t, t taken modulo 4, which is an
exchange and negation of the parts. The functions rnd4, clamp and sat are odd
(rnd4(-x) = -rnd4(x)), so each of them commutes with Q(t).

======  ================
t       Q(t) (re, im)
======  ================
0       (re, im)
1       (im, -re)
2       (-re, -im)
3       (-im, re)
======  ================

The real part of Q(t) v is therefore v.re, v.im, -v.re or -v.im for t = 0, 1,
2 or 3.

A symbol a has index m = (a + 3) / 2. The trellis states are symbol indices.
The LLR bits follow a Gray map.

======  ======  ====  ====
Index   Symbol  bit1  bit0
======  ======  ====  ====
0       -3      0     0
1       -1      0     1
2       +1      1     1
3       +3      1     0
======  ======  ====  ====

Matched filters and derotation
------------------------------

The samples of a burst of N symbols are x[j], j = 0 to 2N - 1, where x[2n]
is sample 0 of word n (at t = nT) and x[2n + 1] is sample 1 (at t = nT + T/2).
Samples past the end of the burst are zero. Filter i has taps c_i[0..7]::

  u_i(n) = sum over t = 0..7 of c_i[t] x[2n + t]          (each part within 17 bits)

The outputs are derotated by exp(-j e pi/4) to remove the mean phase advance
of the index 1/4, with e = n mod 8 for filters 0 and 1 and e = (n - 1) mod 8
for filter 2 (e = 7 at n = 0)::

  odd e:   v = ( ((u_re + u_im) * 181 + 128) >>> 8 ,  ((u_im - u_re) * 181 + 128) >>> 8 )
  even e:  v = u
  v      = Q(e >>> 1) v
  z_i(n) = ( sat((v_re + 16) >>> 5, 10) , sat((v_im + 16) >>> 5, 10) )

With the default taps, the magnitude of u stays below 8,000 per part at
full-scale input and that of z below 350, so the 10-bit saturation is never reached. The MF buffer word is
{4'b0, z2_im, z2_re, z1_im, z1_re, z0_im, z0_re}, with z0_re in bits 9:0.

Hypothesis rotations
--------------------

Relative to the phase before symbol n, the three derotated outputs sit at the
angles theta_i(a) below, which are multiples of pi/2. The quarter counts
e_i(m) satisfy exp(-j theta_i(a)) = Q(e_i(m)).

======  ======  ==========  =====  ==========  =====  ==========  =====
Index   Symbol  theta_0     e_0    theta_1     e_1    theta_2     e_2
======  ======  ==========  =====  ==========  =====  ==========  =====
0       -3      -pi         2      -pi/2       3      -pi/2       3
1       -1      -pi/2       3      0           0      -pi/2       3
2       +1      0           0      -pi/2       3      +pi/2       1
3       +3      +pi/2       1      0           0      +pi/2       1
======  ======  ==========  =====  ==========  =====  ==========  =====

theta_0 is the residual phase step of the symbol. The reference rotation is
R_a = exp(+j theta_0(a)) = Q(-e_0(m)). For each symbol index a::

  y_n(a)  = sum over i of Q(e_i(a)) z_i(n)              (each part within 1,533)
  yb_n(a) = R_a y_n(a) = sum over i of Q(e_i(a) - e_0(a)) z_i(n)

The angles follow from the three principal terms of the Laurent expansion,
written for a = g0 + 2 g1 as the product of a binary signal of index 1/4 and
one of index 1/2. With A_n the sum of the symbols up to n, the pulses and
pseudo-symbols are p0 = c0_h(t) c0_2h(t) with exp(j pi h A_n),
p1 = c0_h(t) c0_2h(t + T) with exp(j pi h (A_(n-1) + g0_n)), and
p2 = c0_h(t + T) c0_2h(t) with exp(j pi h (A_(n-1) + 2 g1_n)). The
three-pulse expansion reproduces the exact 2RC signal with 1.6% rms error. The
model derives the table numerically from the pseudo-symbols.

Forward recursion
-----------------

The forward state s is the previous symbol. Each state holds a metric
alpha[s] (12 bits, modulo 2^12), a leaked phase reference rl[s] (two 15-bit
parts) and a decision d[s] (2 bits). The recursion also keeps yb_(n-1)(p) of
the previous output for the four p. All are zero at the start of a pass, and
each pass starts from zero state.

The branch metric of output n is the sum of a product term and a look-ahead
term. Each is rounded to the branch-metric scale and saturated at 170 on its
own. Both are formed from the hypotheses divided by 4, rounded and clipped to
8 bits, the factors::

  f(a)  = sat(rnd4(y_n(a)), 8)                               (-127 to 127)
  f'(p) = sat(rnd4(yb_(n-1)(p)), 8)                          (f'(p) = 0 at n = 0)

A factor part is clipped only where the hypothesis part exceeds 509 in
magnitude. Because rnd4 and sat commute with Q(t), f'(p) = R_p times the
factor of y_(n-1)(p). The reference update below uses the unrounded 12-bit
y_n(a).

The product term is formed in the branch-metric stage, which runs in the
cycle of loop step n - 1 (section 4.6) and uses the leaked references as
registered after step n - 2, all four of them. For each reference q and
symbol a it forms the slice, the product and its rounded value::

  s_q      = sat(rl_q >>> (k + 2), 8)                        (-127 to 127)
  X(q, a)  = f(a) conj(s_q)                                  (16 products, 8 x 8 bits)
  bx(q, a) = clamp((X(q, a) + 16) >>> 5, 170)

The look-ahead term depends on the filter outputs alone. For each
predecessor p and symbol a it is::

  u(p, a)  = Re{ f(a) conj(f'(p)) }                          (16 values, 8 x 8 bits)
  bu(p, a) = clamp((u(p, a) + 2^(k+4)) >>> (k + 5), 170)

The candidate for reference q, predecessor p and symbol a is::

  c(q, p, a) = Re{ Q(e_0(p)) bx(q, a) } + bu(p, a)          (-340 to 340)

Because e_0 is fixed for each state, the first term is one part of bx(q, a)
with a fixed sign. The backward candidate of section 4.5 uses Q(-e_0(sigma))
instead. The part and sign for each predecessor p (forward) or following
symbol sigma (backward) are listed below.

======  ======  ======  ============  ==========  =============
Index   Symbol  e_0     Forward term  -e_0 mod 4  Backward term
======  ======  ======  ============  ==========  =============
0       -3      2       -bx.re        2           -bx.re
1       -1      3       -bx.im        1           +bx.im
2       +1      0       +bx.re        0           +bx.re
3       +3      1       +bx.im        3           -bx.im
======  ======  ======  ============  ==========  =============

The loop step n then runs::

  g(p, a)   = c(d[p], p, a)                      (d[] registered by step n - 1)
  sum(p, a) = (alpha[p] + g(p, a)) mod 2^12
  p*(a)     = lowest p with sum(p, a) >=mod sum(p', a) for every p'
  alpha'[a] = sum(p*(a), a),   d'[a] = p*(a)
  r'[a]     = R_a ( rl[p*] + y_n(a) )                      (per part)
  rl'[a]    = r'[a] - (r'[a] >>> k)                         (per part)

Here x >=mod y holds when bit 11 of the 12-bit difference (x - y) mod 2^12 is
0. The reference r' is a leaky sum with gain 2^k, and the derotation and the
rotation R_a keep it aligned to the phase before the next symbol. It is the
current reference of the survivor that ends in a, and only its leaked value
rl' is registered. The leak is taken after the rotation. Because the shift
rounds toward minus infinity and R_a negates parts, the other order gives
different values. Word n of the metric set is {16'b0, alpha'[3], alpha'[2],
alpha'[1], alpha'[0]}, with alpha'[0] in bits 11:0, and ``metric_a`` holds
bits 31:0.

Backward recursion
------------------

The backward state sigma at time m is the following symbol a_(m+1). The
recursion runs m = N - 1 down to 0 with the same registers (beta, rho_l, db)
and keeps y_(m+1)(sigma) of the previous output processed, all zero at the
start. The branch metric of output m is formed as in the forward recursion,
with yb_m in place of y_n and y_(m+1) in place of yb_(n-1). Its branch-metric
stage runs beside loop step m + 1 and uses rho_l as registered after step
m + 2::

  f(a)             = sat(rnd4(yb_m(a)), 8)
  f'(sigma)        = sat(rnd4(y_(m+1)(sigma)), 8)              (f'(sigma) = 0 at m = N - 1)
  s_q              = sat(rho_l_q >>> (k + 2), 8)
  bx(q, a)         = clamp((f(a) conj(s_q) + 16) >>> 5, 170)
  ub(sigma, a)     = Re{ f(a) conj(f'(sigma)) }
  bub(sigma, a)    = clamp((ub(sigma, a) + 2^(k+4)) >>> (k + 5), 170)
  cb(q, sigma, a)  = Re{ Q(-e_0(sigma)) bx(q, a) } + bub(sigma, a)

  g(sigma, a)      = cb(db[sigma], sigma, a)
  sum(sigma, a)    = (beta[sigma] + g(sigma, a)) mod 2^12
  beta'[a]         = the lowest winner as in the forward loop, db'[a] = its sigma
  rho'[a]          = R_a^* ( rho_l[sigma*] + yb_m(a) )
  rho_l'[a]        = rho'[a] - (rho'[a] >>> k)

The selected candidate compares yb_m(a), which sits at the phase after
symbol m, with the survivor's current reference rho(m + 1)[sigma]. That
reference was turned back over the following symbol sigma when it was
formed, so it sits at the phase after symbol m as well. Each backward step
therefore tests the phase step of its state's symbol, and the new state a
carries the phase before symbol m into the next step, where R_a^* has
already turned it back over the step of a.

The states are defined by the following symbol so that the new state a of
backward step m is the hypothesis a_m = a, the same index as alpha_m[a]. The
LLR sum of section 4.7 is then the metric of the paths with a_m = a. Its
forward part holds the test of the phase step of a against the past reference
(forward step m compares y_m(a), in which z_0 is turned back by theta_0(a)),
and its backward part holds the test of the following symbol's step against
the future reference. The sum therefore always tests the phase step of the
symbol that it decides, even where only the main pulse carries it. Model
check (d) covers a single residual step of +pi/2 seen by the main pulse alone.

Look-ahead and step timing
--------------------------

A loop step must add, compare and select in one cycle, so the candidates of
output n cannot wait for the decision d(n - 1) that picks each survivor. The
look-ahead splits the survivor's current reference into a part that is
already registered and a part that needs no decision. The survivor of state p
after step n - 1 comes from q = d(n - 1)[p], and its reference is::

  r(n-1)[p] = R_p ( rl(n-2)[q] + y_(n-1)(p) ) = R_p rl(n-2)[q] + yb_(n-1)(p)

Because conj(R_p) = Q(e_0(p)), the metric of symbol a against it is::

  Re{ y_n(a) conj(r(n-1)[p]) } = Re{ Q(e_0(p)) y_n(a) conj(rl(n-2)[q]) }
                               + Re{ y_n(a) conj(yb_(n-1)(p)) }

With rl(n-2)[q] taken as 2^(k+2) s_q and the hypotheses as 4 f and 4 f', the
first term is 2^(k+4) Re{ Q(e_0(p)) X(q, a) } and the second is 16 u(p, a).
Divided by 2^(k+9) and rounded, they are the two terms of c(q, p, a). The
candidate that the loop selects, c(d[p], p, a), therefore equals
Re{ y_n(a) conj(r(n-1)[p]) } / 2^(k+9) up to the rounding of the factors,
of the slice and of the two terms, as long as no factor or slice is clipped
and neither term saturates. Backward, the same holds with
rho(m+1)[sigma] = R_sigma^* rho_l(m+2)[q] + y_(m+1)(sigma) and
conj(R_sigma^*) = Q(-e_0(sigma)). The part that depends on a decision,
rl(n-2)[q], was registered one cycle before the branch-metric stage needs it,
and the stage forms the product terms of all four q. The newest part,
yb_(n-1)(p), depends only on the filter outputs and on the candidate index
p. The loop-carried reference can therefore stay one step old, while each
branch metric is exact, and the loop keeps its depth.

The rounding bound follows from four sources. Let Z be the sum of the
magnitudes of the six parts of z(n), Z' that of z(n - 1) (z(m + 1) backward),
and S that of the two parts of the slice s_q. The magnitudes of the two parts
of y_n(a) add up to at most Z, and those of yb_(n-1)(p) to at most Z'.

- The slice rounds each part of rl down by less than 2^(k+2), which moves the
  product term by less than Z / 128.
- A factor part differs from a quarter of its hypothesis part by at most 1/2.
  In the product term this moves the result by at most S / 64.
- In the look-ahead term, 16 u differs from Re{ y_n(a) conj(yb_(n-1)(p)) } by
  at most 2 (Z + Z') + 8, which is ((Z + Z') / 8 + 1/2) / 2^(k+5) in
  branch-metric units.
- Each of the two terms is rounded to within 1/2.

Where no factor or slice is clipped and neither term saturates, the selected
candidate therefore differs from the exact metric by at most::

  Z / 128 + S / 64 + ((Z + Z') / 8 + 1/2) / 2^(k+5) + 1      (branch-metric units)

Model check (a) (item ``a.ahead``) measures every selected candidate of a
noise-free burst at the nominal amplitude against its exact metric in both
recursions, leaving out the candidates in which a term has reached 170, and
checks each against this bound.

The exact value of the look-ahead term can also be formed from the nine
complex products of the filter outputs of two neighbouring symbols::

  v_ij                               = z_i(n) conj(z_j(n-1)) forward, z_i(m) conj(z_j(m+1)) backward
  Re{ y_n(a) conj(yb_(n-1)(p)) }     = sum over i, j of Re{ Q(e_i(a) - e_j(p) + e_0(p)) v_ij }
  Re{ yb_m(a) conj(y_(m+1)(sigma)) } = sum over i, j of Re{ Q(e_i(a) - e_0(a) - e_j(sigma)) v_ij }

Where no factor is clipped, 16 u(p, a) and 16 ub(sigma, a) lie within
2 (Z + Z') + 8 of these sums, and model check (a) (item ``a.products``)
checks this for every look-ahead value of both recursions. The RTL forms u
from the factors, 16 values of two 8 x 8-bit products each, in place of nine
complex products of 10 x 10 bits. Neither form depends on a reference or a
decision, so the term is formed in a stage of its own, one cycle ahead of the
branch-metric stage, and that stage in turn takes its factors from a
hypothesis register. The cycle of each operation for output n is listed
below.

==================  ===============  ==========================================  ==========================================
Cycle               Stage            Operations for output n                     Registered
==================  ===============  ==========================================  ==========================================
loop step n - 3     hypothesis       y_n(a) from z(n) (yb_m(a) backward), the    factors f(a) (8 parts of 8 bits), update
                                     factors f(a), and the update term           term (8 parts of 12 bits)
                                     R_a y_n(a) (y_m(a) backward)
loop step n - 2     look-ahead       16 sums u(p, a) + 2^(k+4), each two 8 x 8   bits [15:5] of each sum (16 values of
                                     Booth products of f(a) with the digits of   11 bits), Booth digits of f for output
                                     f' kept from output n - 1 (zero at the      n + 1, and the factors and update term
                                     first output)                               again
loop step n - 1     branch metrics   16 products X(q, a) against the Booth       bx (16 complex values of 9 bits), bu
                                     digits of the slices after step n - 2,      (16 values of 9 bits), update term
                                     each part plus 16, bits [15:5], clamped     times 2^(3-k) (8 parts of 15 bits)
                                     to 170. Look-ahead registers shifted
                                     right by k and clamped to 170
loop step n         loop             select of bx(d[p], a) by d(n - 1), fixed    alpha', d', rl' (times 2^(3-k)), Booth
                                     part and sign, three-term sum               digits of the slices of rl'
                                     alpha[p] + Re{Q(e_0(p)) bx} + bu(p, a)
                                     mod 2^12, six modulo compares, select of
                                     alpha', d', rl' and the slice digits
==================  ===============  ==========================================  ==========================================

Backward, yb_m(a) gives the factors and y_m(a) is the update term, because
rho' = R_a^* rho_l + y_m(a). The hypothesis register holds each factor as a
fixed quarter turn of f(a), which the products undo. Because rnd4 and sat
commute with Q(t), this gives the same integers. The look-ahead register
holds (u + 2^(k+4)) >>> 5, and the shift by k that follows gives exactly
(u + 2^(k+4)) >>> (k + 5). The references are held scaled by 2^(3-k), so the
slice rl >>> (k + 2) is a fixed field of the register, and the leak
r' >>> k becomes (x >>> 3) shifted left by 3 - k, which is exact.

The branch-metric stage holds the 32 product parts, each the sum of two
8 x 8-bit Booth products, with their rounding and clamp, and the shift and
clamp of the look-ahead terms. Its placed slow-corner timing must show at
least 0.5 ns of margin. The loop's sum has three terms, which puts one
carry-save level ahead of its 12-bit adder. The select of bx and its part and
sign depend only on registered values. The reference update of every pair
(p, a), the rotation, the leak, and the Booth digits of the new slice are
formed beside the compare, so that only the select of 12 + 2 x 15 + 24 bits
(metric, reference and slice digits) follows the decode.

The forward pass is counted below from the cycle in which ``fwd_start`` is
high (cycle 0). Output n needs the burst buffer words n to n + 3, and words
past N - 1 enter as zero.

==========  ==============  ===============================================================
Cycle       Unit            Operation for output n
==========  ==============  ===============================================================
n + 3       ``mf_bank``     burst buffer read of word n + 3 (words 0 to 3 in cycles 0 to 3)
n + 4       SRAM            macro read
n + 5       ``mf_bank``     read data flop, Booth digits of the four samples
n + 6       ``mf_bank``     last two taps added to the partial sums, u
n + 7       ``mf_bank``     pi/4 derotation for odd e, v
n + 8       ``mf_bank``     quarter turn, rounding and saturation, z
n + 9       ``fwd_rec``     hypothesis stage (MF buffer write of z(n))
n + 10      ``fwd_rec``     look-ahead stage
n + 11      ``fwd_rec``     branch-metric stage
n + 12      ``fwd_rec``     loop step n
n + 13      ``fwd_rec``     metric set write of word n, ``fwd_done`` with word N - 1
==========  ==============  ===============================================================

``fwd_done`` is high in cycle N + 12, and ``burst_ctrl`` can raise the next
``fwd_start`` in cycle N + 13. The forward pass therefore takes exactly
N + 13 cycles, the limit of section 2.3, with no cycle to spare. The last
output, N - 1, needs word N + 2, whose read falls in cycle N + 2, and eleven
registers follow it: two of the SRAM read, four in ``mf_bank`` (sample
digits, u, v and z), four in the recursion (hypothesis, look-ahead, branch
metrics and loop) and the start register in ``burst_ctrl``. The sustained
workload of the testbench measures this period as ``FIGURE overhead_cycles``
13.

The backward pass is counted in the same way from ``bwd_start`` (cycle 0).

==========  ==============  ===============================================================
Cycle       Unit            Operation for output m
==========  ==============  ===============================================================
N - m       ``bwd_rec``     MF buffer read of word m (word N - 1 in cycle 1)
N - m + 1   SRAM            macro read
N - m + 2   ``bwd_rec``     read data flop, hypothesis stage
N - m + 3   ``bwd_rec``     look-ahead stage
N - m + 4   ``bwd_rec``     branch-metric stage, metric set read of word m
N - m + 5   ``bwd_rec``     loop step m
N - m + 6   ``llr_unit``    beta'_m and alpha_m, sums L(a) and the maxima of two
N - m + 7   ``llr_unit``    difference, rounding shift and saturation
N - m + 8   ``llr_unit``    reversing buffer write of word m, ``bwd_done`` with word 0
==========  ==============  ===============================================================

``bwd_done`` is high in cycle N + 8, so the next ``bwd_start`` can follow in
cycle N + 9. Word 0 is read in cycle N, and nine registers follow it: two
of the SRAM read, four in the recursion, two in ``llr_unit`` and the start
register in ``burst_ctrl``. The backward pass therefore takes N + 9 cycles,
four fewer than the limit of section 2.3, because its input comes from the
MF buffer and not through the filters.

LLR
---

For symbol m the LLR unit takes alpha_m (word m of the metric set) and the
four beta'_m of backward step m::

  L(a)  = (alpha_m[a] + beta'_m[a]) mod 2^12
  D_b   = ( max of L over symbols with bit b = 0  -  max of L over bit b = 1 ) mod 2^12
          (read as a 12-bit signed number, positive when bit b = 0 is more likely)
  llr_b = sat( (D_b + (llr_shift ? 2^(llr_shift - 1) : 0)) >>> llr_shift , 6 )

Each maximum of two uses the modulo compare. L(a) is also the maximum over
sigma of the 16 branch sums alpha_m[a] + g(sigma, a) + beta[sigma], which gives
the same value. The reversing buffer word m is {4'b0, llr_b1, llr_b0}, and
``llr_data`` carries its bits 11:0.

Widths and ranges
-----------------

The widths are listed below with the bound that sizes each. The model
asserts the bounds on y, r', rl, the products X and u in every run, and
counts every factor and every slice that it clips.

===========================  ==========  ====================================================
Quantity                     Width       Bound
===========================  ==========  ====================================================
sample part                  6           -32 to 31
tap                          8           -128 to 127 (default peak 127)
filter sum u_i part          17          8 x 128 x 32
z part                       10          saturated to 511 (default taps: below 350)
y, yb part                   12          3 x 511 = 1,533
factor f, f' part            8           rnd4(1,533) = 383, saturated to 127
r', rho' part                15          1,534 x 2^k - 1, 12,271 at k = 3
rl, rho_l part               15          1,534 x (2^k - 1), 10,738 at k = 3
slice part                   8           saturated to 127
product X part               16          2 x 127 x 127 = 32,258
product term bx part         9           saturated to 170
look-ahead u, ub             16          2 x 127^2 = 32,258
look-ahead register          11          (u + 2^(k+4)) >>> 5, -1,008 to 1,012
look-ahead term bu, bub      9           saturated to 170
candidate c, cb              10          2 x 170 = 340
alpha, beta, L               12          modulo 2^12
D                            12          signed, below 2^11 in magnitude
LLR                          6           saturated to 31
===========================  ==========  ====================================================

If every part of rl is within L, every part of the next r' is within
L + 1,533 and every part of the next rl within (L + 1,534)(1 - 2^-k). The
fixed point of that bound is 1,534 (2^k - 1), and r' is at most 1,533 above
it. The slice of that bound, 10,738 >>> 5 = 335 at k = 3, would need 10 bits,
and so would the factor of the hypothesis bound, rnd4(1,533) = 383. Both are
clipped to 8 bits instead, because the default taps keep them far lower. With
the rounding constants added, X + 16 and u + 2^(k+4) stay below 32,387, so
both sums fit 16 bits. At full-scale input (amplitude 31.5 LSB) and k = 3,
model check (b) measures parts of y and yb up to 349, slices up to 65, u up
to 6,741 and candidates up to 196 in magnitude, and clips no factor and no
slice. At the nominal amplitude of 20 LSB and k = 2 it measures 199, 35, 2,638
and 84.

A 512-symbol burst forms 49,152 rounded terms (32 product-term parts and 16
look-ahead terms per output in each recursion). At the nominal amplitude none
of them saturates. At full scale and k = 3, check (b) counts 1,942 terms
beyond 170 for constant +1 symbols (4.0%), 1,683 for constant -1 symbols
(3.4%), 492 for random symbols (1.0%) and none for -3 and +3. All of them are
product terms, because with u at most 6,741 the look-ahead term is at most
(6,741 + 2^7) >>> 8 = 26 in the same bursts. Every counted symbol of these
bursts is still decided right.

The metric compare is exact while every set of compared values spreads less
than 2^11. Each term is saturated at 170, so every candidate is within
B = 340. A new metric alpha'[a] lies between the old maximum minus B and the
old maximum plus B, so the metrics of the four states spread at most
2B = 680. The sums compared in one add-compare-select spread at most
4B = 1,360. The LLR unit's widest form is the three-term branch sum
alpha + g + beta, which spreads at most 3 x 2B = 2,040. A term limit of 170
is therefore the largest that keeps this below 2,048 (171 would allow
2,052). Model check (c) measures a forward metric spread of 313 and an LLR
sum spread of 394 on a full-scale burst at k = 3.

The factor scale of 1/4, the slice scale of 2^-(k+2) and the shifts of 5 in
the product term and k + 5 in the look-ahead term give one LSB of either term
a weight of 2^(k+9) in the metric Re{ y conj(r) }, in which r carries a gain
of 2^k. On that scale check (b) measures candidates up to 84 at the nominal
amplitude and up to 196 at full scale, where the product term saturates as
above.

Default configuration
---------------------

The default taps are the principal Laurent pulses p0, p1 and p2 at t T/2,
t = 0 to 7, quantised with one scale that puts the peak of p0 at 127. The
defaults are listed below.

==============  ==========================================
Field           Default
==============  ==========================================
c_0[0..7]       0, 2, 58, 127, 58, 2, 0, 0
c_1[0..7]       0, 14, 58, 18, 0, 0, 0, 0
c_2[0..7]       0, 18, 58, 14, 0, 0, 0, 0
ref_shift k     2
llr_shift       2
==============  ==========================================

At Es/N0 from 6 to 14 dB the median LLR difference is 43 to 53, so an LLR shift
of 2 gives LLRs near 11 to 13 and saturates 6 to 8% of them.

Detection performance
---------------------

Error counts cover symbols 2^(k+2) to N - 2 of a burst, that is symbols 16 to
N - 2 at the default k = 2 (``detector.counted`` in the model). Three regions
are left out, for the reasons below.

- Symbol 0 has no phase before it, so its phase step cannot be tested. Its
  LLR rests on the weak pulses p1 and p2, and about half of its decisions
  are wrong.
- The first symbols fall in the start-up of the forward reference. A
  symbol's own phase step is tested only by the forward part of the LLR sum,
  against a reference that after n outputs has reached 1 - (1 - 2^-k)^n of
  its steady-state gain, while the backward part has full weight. The
  start-up therefore lasts a few times 2^k symbols. At 2^(k+2) symbols the
  gain is above 98%.
- Symbol N - 1 is seen in only two samples of its pulse, and most of its
  LLRs are 0.

The start-up was measured on 800 noise-free bursts of 64 symbols for each
setting (``python3 -m model.checks startup 800``). Each count below is of
wrong decisions and ties, an LLR of 0 counting as a tie.

=====  =========  ====================  ===================================  ================
k      Amplitude  Symbols 0, 1, 2, 3    Last erring symbol below 2^(k+2)     Counted symbols
=====  =========  ====================  ===================================  ================
1      20         402, 166, 5, 7        4                                    1 of 44,000
1      31.5       384, 129, 4, 7        5                                    0 of 44,000
2      20         395, 275, 100, 43     7                                    5 of 37,600
2      31.5       391, 261, 73, 32      8                                    0 of 37,600
3      20         405, 384, 303, 214    31                                   13 of 24,800
3      31.5       407, 387, 247, 155    14                                   2 of 24,800
=====  =========  ====================  ===================================  ================

Beyond the start-up, a noise-free burst can still leave an LLR of 0 (rarely a
wrong decision) within about 40 symbols of its end, where the backward
recursion is young. In every case examined the tie is between the true symbol
and the next one, for the pairs (-1, -3) and (+1, +3). Random symbols after
the burst do not change these cases, so they do not come from the truncated
signal. In 512-symbol bursts at k = 2 they occur in about one burst in 150,
7 to 12 symbols before the end. With k = 0 the reference holds only the
previous output, and the detector is a one-symbol differential detector with
a noise-free symbol error rate of about 6%. The register accepts k = 0, but it
is not a working setting.

The model checks give the figures below (``python3 -m model.checks``, 512-symbol
bursts, nominal amplitude 20 LSB, default configuration except where k is
given).

===================================================  ==================================
Case                                                 Result
===================================================  ==================================
(a) noise free, 12 random bursts, random phase       0 errors in 5,940 counted symbols.
                                                     Symbols 0 to 3: 6, 4, 0 and 0
                                                     errors, 1 in symbols 4 to 15,
                                                     11 at symbol 511
(a) the same at k = 1 and k = 3, 4 bursts each       0 errors in 2,012 and 1,916
                                                     counted symbols
(a) selected candidates against the exact metric     at most 3.43 LSB off, inside the
                                                     rounding bound of section 4.6
                                                     everywhere (the closest 1.32 LSB
                                                     from it)
(a) look-ahead terms against nine products           within the factor rounding,
                                                     2 (Z + Z') + 8, in both recursions
(b) constant symbols, nominal (k = 2) and full       0 errors in counted symbols. Apart
scale (k = 3)                                        from symbols 0 and 511, the -1 and
                                                     +1 bursts err only in symbol 1
                                                     (k = 2) or symbols 1 and 2 (k = 3)
(b) full scale, random, k = 3                        0 errors, no range violation, no
                                                     factor or slice clipped
(c) full scale, 20 metric wraps                      LLRs identical to unwrapped metrics
(d) main pulse only, one +pi/2 step, 8 phases        8 of 8 decided right
(e) against an exhaustive 6-symbol window detector   see below
===================================================  ==================================

The exhaustive detector searches all 4,096 sequences of a 6-symbol window
inside a long burst with the metric | sum over n and i of u_i(n) conj(b_i(n)) |
in floating point, and decides the middle two symbols of each of 18 windows a
burst. The model's symbol error rate on the same symbols is listed beside it.
Each row counts 1,000 bursts, 36,000 symbols (``python3 -m model.checks
exhaustive 1000``). The model check (e) repeats the comparison on 12 bursts.

==========  ==============  =========
Es/N0 (dB)  Exhaustive SER  Model SER
==========  ==============  =========
noise free  0               0
6           0.248           0.245
10          0.079           0.069
14          0.011           0.015
==========  ==============  =========

At 6 and 10 dB the model's rate is at or below that of the window detector,
which sees only six symbols. At 14 dB it is 1.4 times the window detector's
rate.

Noise is complex white Gaussian noise at the sample rate 2/T, so each part
has variance A^2 / (Es/N0) for an amplitude of A LSB.

Configuration
=============

The configuration of a burst has the fields below. The packed core bus ``cfg``
is 197 bits wide.

=====================  ======  ==================  ===============
Field                  Bits    ``cfg`` bits        Default
=====================  ======  ==================  ===============
tap c_i[t], i = 0..2,  8 each  8(8i + t) + 7 to    section 4.9
t = 0..7                       8(8i + t)
ref_shift k            2       193:192             2
llr_shift              3       196:194             2
=====================  ======  ==================  ===============

The default ``cfg`` is 197'h0a000000000e3a120000000000123a0e000000023a7f3a0200.

Clocks, resets and modes
========================

Clocks
------

The clocks are listed below. The two are asynchronous in both modes.

=============  ========================  ==========  ==========
Clock          Domain                    func        shift
=============  ========================  ==========  ==========
``core_clk``   datapath, control, SRAMs  8.333 ns    40 ns
``ring_clk``   register ring node        40 ns       40 ns
=============  ========================  ==========  ==========

In func mode each clock runs at its rated frequency within 1%, at any phase to
the other. Uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes. Each unit
has its own clock gate, enabled from flops only: ``mf_bank`` and ``fwd_rec``
by the forward pass, ``bwd_rec`` and ``llr_unit`` by the backward pass and
``llr_out`` by the drain. Every gate's test enable is ``scan_en``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchroniser of its own
clock. Every flop of a domain is reset, except the data flops of the crossings
(section 8), which hold no state that a reset must clear. Each reset clears
only its own domain, and no port accepts a transfer while the logic behind it
is in reset. The effect of each reset is given below.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``core_rst_n``  every burst in flight is lost, the pending configuration
                returns to the defaults, DROPPED and BURSTS return to 0.
                ``smp_ready`` and ``llr_valid`` are low. After the release
                ``smp_in`` discards words up to the next ``smp_first``. The
                ring side clears CORE_VALID while it sees the core reset
``ring_rst_n``  the staging set returns to the defaults, COMMIT_BUSY,
                COMMIT_PENDING and CORE_VALID clear, a frame held in the
                node is lost. ``ring_in_ready`` and ``ring_out_valid`` are
                low. After the release the node discards words up to the
                next ``ring_in_first``. The core domain runs on unchanged
==============  ==============================================================

The length of each reset is at least 200 ns, and at least 5 ``ring_clk``
periods and 24 ``core_clk`` periods. It covers the ring side seeing a core reset
through its two-flop synchroniser, so that CORE_VALID is cleared, and both
four-phase handshakes returning to idle.

Modes
-----

The two modes are listed below.

========  ===========  ==============  ===================================================
Mode      ``scan_en``  ``test_mode``   Behaviour
========  ===========  ==============  ===================================================
func      0            0               normal operation
shift     1            1               scan shift at 25 MHz on both clocks; each reset
                                       synchroniser passes its port reset straight
                                       through, SRAM MEN is forced low so that the
                                       contents survive, clock gates are enabled
========  ===========  ==============  ===================================================

In test mode the reset synchronisers are bypassed because a scanned
synchroniser stage would otherwise reset its domain during shift. There are 16
scan chains, 15 on ``core_clk`` and one on ``ring_clk``, so no chain mixes
clocks. No chain ends on the first stage of a synchroniser. The scan ports are
present in the RTL, with ``scan_out`` tied low until insertion.

Register ring
=============

The block is node 3 (``NODE_ID`` = 4'h3) of the register ring. Frames are two
16-bit words, and ``ring_in_first`` marks word 0, the header. The header
holds the node in bits 15:12, the operation in bits 11:10, zero in bits 9:8
and the address in bits 7:0. Word 1 holds the data. The frame rules, including
forwarding and responses, are specified in the interface document, section 4.

The registers are listed below with their reset values. Every value is
16 bits.

=================  =============  ======  =================================================  ==========
Address            Name           Access  Contents                                           Reset
=================  =============  ======  =================================================  ==========
0x00               IDENT          RO      16'h5D01                                           5D01
0x01               CONTROL        WO      bit 0 COMMIT (write 1 to commit), reads 0          0000
0x02               STATUS         RO      bit 0 COMMIT_BUSY, bit 1 COMMIT_PENDING,           0000
                                          bit 2 CORE_VALID
0x03               DETECTOR       RW      bits 1:0 ref_shift, bits 6:4 llr_shift             0022
0x04               DROPPED        RO      dropped-burst count (saturating)                   0000
0x05               BURSTS         RO      bursts whose llr_last word has been accepted,      0000
                                          wrapping
0x20 + 8i + t      TAP_i_t        RW      bits 7:0 tap c_i[t], sign-extended on read         section 4.9
other                                     reads 0, writes ignored
=================  =============  ======  =================================================  ==========

Writes to DETECTOR and TAP registers go to the ring-side staging set. Reads of
DETECTOR, TAP, DROPPED and BURSTS return the ring-side copy of the core's
status snapshot, that is the core's pending set and counters, and answer
"not available" while CORE_VALID is 0. A write is therefore seen by a read
only after it has been committed and the status snapshot has crossed back.

Clock-domain crossings
======================

Both crossings are inside ``ring_node``. Each uses a four-phase request and
acknowledge, both zero when idle, through two-flop ``synchronizer``
instances with no logic between their stages. The data flops of each crossing
have no reset and are held stable while their request is high.

Commit, ring to core
--------------------

A write of COMMIT while the handshake is idle (request 0 and synchronised
acknowledge 0) copies the staging set into the shadow and raises the request.
A write of COMMIT while it is busy sets COMMIT_PENDING instead. When the
handshake is idle again, the staging set of that moment is copied and sent,
and COMMIT_PENDING clears. COMMIT_BUSY is 1 from the request rising until the
synchronised acknowledge has fallen. On the core side, a synchronised
request of 1 with acknowledge 0 copies the shadow into the pending set
``cfg`` and raises the acknowledge, and a request of 0 lowers it. Because the
shadow has no reset and is loaded only when the handshake is idle, a ring reset
can neither start a copy nor change the data during one.

Status, core to ring
--------------------

The status crossing runs continuously. When idle, the core loads its status
shadow with the pending set, DROPPED and BURSTS and raises its request. The
ring side copies the shadow into its copy in one cycle, acknowledges and sets
CORE_VALID. A read therefore returns one whole snapshot, old or new. The ring
copy is refreshed at least once every 16 ``ring_clk`` cycles while neither
domain is in reset. CORE_VALID is cleared by a ring reset and while a two-flop
``ring_clk`` synchroniser of the core domain's reset shows it asserted.

Timing constraints
------------------

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, never by clock groups, so that the data flops settle
before the synchronised request that qualifies them.

Port timing
===========

The port budgets are those of the requirements: sample input 5.4 ns in and
out, LLR output 3.3 ns in and out (base), register ring 18 ns each way. Every
data and handshake input is captured in a flop, with at most one gate before
it, and every output is driven straight from a flop.

The budgets are counted from the mean clock arrival at the port registers
(the sign-off's ``at_mean_arrival`` reference), not from the clock port.
Revision B cannot change the clock tree, so the block's mean ``core_clk`` and
``ring_clk`` latency at each corner is handed to the top level as a clock
requirement, and the top level must launch and capture at the block's ports
with that latency.

Floorplan
=========

The core is a 1.5:1 rectangle at 52% utilisation, cells and macros over core
area. The RTL is frozen at commit 953aed9, and the outline is fixed from the
area measured there. The synthesised cells cover 1,428,688 um2 and the SRAMs
869,143 um2. The cell area grew by 18% through scan, repair and the clock
tree, which gives the outline below.

==================  ======================
Item                Value
==================  ======================
core area           4,915,616 um2
core                2,714.88 x 1,810.62 um
die                 2,737.92 x 1,833.30 um
==================  ======================

The ten SRAMs form two edge strips and two islands, unrotated, with their pins
facing the logic that reads them. The placement is given below.

=============================  ========  ==============  ==========  ==========  =============================
Instance                       Macro     Size (um)       Writer      Reader      Place, orientation
=============================  ========  ==============  ==========  ==========  =============================
``burst_buf0/1``               512x32    416.6 x 191.3   smp_in      mf_bank     west island, FS (pins north)
``mf_buf0/1``                  512x64    784.5 x 191.3   mf_bank     bwd_rec     north strip, N (pins south)
``metric_a0/a1/b0/b1``         512x32    416.6 x 191.3   fwd_rec     llr_unit    south strip, FS (pins north)
``rev_buf0/1``                 512x16    236.8 x 191.3   llr_unit    llr_out     east island, FS (pins north)
=============================  ========  ==============  ==========  ==========  =============================

The north strip runs from the west corner and stops at least 500 um short of
the east edge, which keeps the north-east corner for the output stage and for
the revision B pins. The south strip runs from the east corner and leaves at
least 380 um at the south-west for the ring, scan, clock and reset pins. Each
recursion has its own region in the centre, forward below and backward above,
with its four state slices side by side so that the buses between states stay
local. Over a macro only Metal5 is free and the power grid shares it, so no
bus crosses a macro::

   north  [ mf_buf0           ][ mf_buf1           ]       (revision B LLR pins)
          smp_in, mf_bank        bwd_rec                   llr_unit, llr_out
   smp -> [burst_buf0][burst_buf1]                         [rev_buf0][rev_buf1] -> llr
          ring_node              fwd_rec                   metric read pipeline
   south  (ring, scan, clock pins)   [metric_a0][metric_a1][metric_b0][metric_b1]

The grid is Metal1 followpins, Metal5 straps (horizontal) and TopMetal1 straps
(vertical), with supply pins on TopMetal1. Nothing is drawn on TopMetal2. The
static IR drop limit is 2% per supply net.

``core_clk`` enters at the south-west and reaches the centre on a trunk.
Insertion delay is at most 3.0 ns and skew at most 0.6 ns at the slow corner,
measured over every register and SRAM clock pin. Useful skew stays inside that
window: the flow's edit stage takes the clocks of SRAMs with late read paths
from higher in the tree and delays the clocks of failing capture registers
that have slack after them, and its touch-up stage takes useful skew back to
the latest clock of the tree and gives the earliest register and SRAM clock
pins delay stages of their own (run record "Edits after the timing ECO").
SRAM input hold (up to 1.05 ns on DIN at the slow corner) is met with delay
cells.

Revision B
==========

Revision B moves the LLR port to the north edge, east of the north strip, with
budgets of 4.6 ns out and 4.2 ns in. It is an ECO on the routed base database:
the clock tree, SRAM placement and power grid are frozen, at most 2% of the
standard-cell instances are added or moved, and new flops join existing clock
leaves and scan chains. The function is unchanged and is proved equivalent
to the frozen RTL. Its constraints source the base's shared file and set only
the two LLR maximum delays again in function mode. The new budgets are those
of the decoder's interface at speed. Shift mode keeps the base budgets,
because the LLR port carries no data while shifting and the locked sign-off
entry for every port, 3.3 ns, applies there.

The plan below rests on a trial on the base database of 2a0cca2, which moved
the pins in memory and timed the LLR ports before any edit (run record
"Revision B trial").

North pins
----------

The free part of the north edge runs from 1,660.64 um, one 40 um channel east
of ``mf_buf1``, to the core's east edge at 2,726.40 um. The 22 LLR pins stand
in one group 511 um east of its west end, next to the east island. The top
level must place the block on a multiple of 0.48 um, so that the pins meet
its Metal2 tracks. They are drawn on
Metal2, the base's layer for north and south pins, as 0.20 x 0.72 um
rectangles at the top edge of the die (y = 1,832.58 to 1,833.30 um), two
Metal2 tracks (0.96 um) apart.

The port registers and output buffers stand south of the east island
(y = 775 to 805 um, x = 2,136 to 2,714 um), and the input buffer of
``llr_ready`` at its north-west corner. Over the island only Metal5 is free,
so every port wire runs west below it and north in the channel west of it.
The group therefore ends one macro halo (20 um) west of the island's west
edge (2,212.32 um), and each wire is as short as its Manhattan distance. The
pins are ordered by function from west to east. The group spans only
20.16 um, so ordering the pins by the places of their port cells instead
would shorten the port wires by 4 um in 30,271 um. The pin places are listed
below.

========  ========================================  ====================
Order     Port                                      Centre x (um)
========  ========================================  ====================
1         ``llr_ready``                             2,171.52
2         ``llr_valid``                             2,172.48
3         ``llr_first``                             2,173.44
4         ``llr_last``                              2,174.40
5 to 16   ``llr_data[0]`` to ``llr_data[11]``       2,175.36 to 2,185.92
17 to 22  ``llr_carrier[0]`` to ``llr_carrier[5]``  2,186.88 to 2,191.68
========  ========================================  ====================

Budgets
-------

Port budgets count from the mean ``core_clk`` arrival at the port registers,
which revision B cannot move. With the period of 8.333 ns and 0.25 ns of
setup uncertainty, the block keeps the remainder of the cycle for its own part
of each path, as given below. For an output that part is the launching
register's clock offset from the mean, clock to Q, the output buffer and the
port wire. For ``llr_ready`` it is the port wire, the logic to the capturing
register, its setup time and its clock offset from the mean. Every delay
inside is late-derated by 5% (OCV), so 3.483 ns holds about 3.32 ns of
nominal delay and 3.883 ns about 3.70 ns.

=============================================  ==========  ===============
Quantity                                       Output      ``llr_ready``
=============================================  ==========  ===============
Period                                         8.333 ns    8.333 ns
Outside the block, revision B                  4.600 ns    4.200 ns
Setup uncertainty                              0.250 ns    0.250 ns
Left inside the block, revision B              3.483 ns    3.883 ns
Left inside the block, base (3.3 ns outside)   4.783 ns    4.783 ns
Used at the north pins, worst port (trial)     2.012 ns    3.418 ns
=============================================  ==========  ===============

The minimum delays stay 0 ns, so each port path must be longer than the hold
uncertainty of 0.05 ns plus its register's clock offset at the fast corner.
The longer port wires only add to that.

Trial results
-------------

The trial timed setup at the slow corner and hold at the fast corner, with
the routed parasitics for every net but the 22 port nets, whose wires were
estimated from placement at each corner's extraction factor. In the same
sessions the base ports gave exactly the slack that sign-off read on the base.
The worst port of each group is listed below.

=========  ==================  ==================  ===================  ===================
Group      Base setup (ns)     Base hold (ns)      North setup (ns)     North hold (ns)
=========  ==================  ==================  ===================  ===================
ready      +1.645              +0.136              +0.465               +0.266
marks      +3.351              +0.199              +1.471               +0.342
data       +3.449              +0.150              +1.484               +0.364
carrier    +3.859              +0.157              +2.041               +0.394
=========  ==================  ==================  ===================  ===================

The output wires grow from 29 to 783 um to 1,033 to 1,565 um, and
``llr_ready``'s from 598 to 831 um. An output loses 1.3 ns to its tighter
budget and 0.24 to 0.67 ns to its longer wire. ``llr_ready`` loses 0.9 ns to
its budget and 0.28 ns to its wire, and keeps 0.465 ns. The limit for
proceeding without an edit was 0.30 ns of setup, which covers the estimate's
error on a wire of 1 mm and a detour of the router, and 0.05 ns of hold.
Every port meets both.

ECO edits
---------

The ECO moves the 22 pins, takes the wires off the 22 port nets and routes
them again (incremental global route, detailed route), and repeats the
antenna check on them. No cell moves, changes size or is added, and no flop
is added. ``llr_ready`` keeps its antenna diode beside its input buffer at
the inner end of the new wire. If the extracted setup slack of
``llr_ready`` after routing falls below 0.30 ns, the five ``sg13g2_buf_1``
buffers on its worst path (``place61465`` and ``place50765`` to
``place50768``) take the next size. If an output falls below it, its output
buffer moves half-way along its wire. Neither is expected from the trial.

New registers, clock leaves and scan
------------------------------------

The ECO adds no flop. The rule below binds any later change that does, for
example a copy of a port register near the pins.

Every port register is clocked by the drain's clock gate ``u_cg_llr_out``.
A copy must hang on a leaf of that gate, because the gate's enable is not part
of the register's D logic, so a copy on any other leaf would take new data
while the original holds. The leaf is the nearest one of that gate with fewer
than 8 sinks, the fanout limit of the kit. In the base the nearest such leaf
to the pins is ``touch_lift_77_net`` (2 sinks, driver at 2,167.7 / 950.7 um),
897 um away, and every other leaf of the gate is farther. A flop at the pins
would therefore need about 900 um of clock wire from a frozen tree, which is
a further reason to keep the registers where they are.

All 22 port registers lie on scan chain 14 (``core_clk``), at positions 35
to 344. A new flop is stitched directly behind the register that it copies:
its scan input takes that register's Q, and its Q takes over the scan input
of the register's successor. Chain 14 then grows by one flop for each, the
chain report of revision B lists the new order, and the scan flush of
revision B reads that report.

Change count
------------

The count is taken over the standard-cell instances of the base other than
fill cells, which carry no net and are replaced wherever a cell moves. The
base has no tap or decap cells. The bound applies to the cells added and
moved, which sign-off's frozen-layout figures give, against the base's placed
cells, which its placement figures give (133,081 on the base database of
2a0cca2, equal to the query below). Resized and removed cells are reported
beside them. The base database holds the instances below, counted by a
query of the trial.

=====================================  =========
Kind                                   Instances
=====================================  =========
Logic gates, inverters included        97,785
Registers                              6,341
Clock gates                            5
Repair buffers                         23,031
Hold delay cells                       1,268
Port buffers                           95
Clock tree buffers and inverters       2,079
Tie cells                              2,216
Antenna diodes                         261
Standard cells other than fill         133,081
Fill cells                             211,379
SRAMs                                  10
=====================================  =========

Logic gates, registers and clock gates make 104,131 instances, the 104,115
logic cells of the flow's synthesis and the 16 scan-output gates of the edit
stage. The bound is 2% of 133,081, that is 2,661 cells added or moved. The
ECO plans none. A fallback resize needs filler room beside the cell, or
legalisation moves its neighbours, which then count as moved.

Frozen structures
-----------------

Revision B's sign-off configuration compares its final database with the
base's final database. It keeps the ports, the netlist, the clock tree's
cells, places and sinks, the logic, the placement of every cell, fill
included, the cell layers, the pins, the pin order, the outline, and the
wires and vias on TopMetal1 and TopVia1, the grid's top layers. Exactly the
22 LLR pins are excepted from the pins and the pin order. The change report
of revision B adds what no frozen key covers alone: the supply shapes on
every layer, the wires of every clock net and the SRAM places, each compared
with the base.

Planned size
============

The estimates below are the planned figures at 4 states. The measured column
comes from a synthesis of each unit alone on this RTL with Yosys and ABC, not
from the flow's synthesis. Each unit is read with ``read_slang``, synthesised
flat (``synth -flatten``), and mapped with ``dfflibmap`` and ``abc -liberty``
to the slow-corner library (1.08 V, 125 C), and the count is that of
``stat`` after ``opt_clean``. ABC's default mapping adds no buffers, and the
assertion cells that ``stat`` also lists (two in ``fwd_rec``, one in
``bwd_rec``) are left out.

===============  ==================  ===============
Unit             Estimate (cells)    Measured
===============  ==================  ===============
``smp_in``       1,000               172
``mf_bank``      7,000               14,162
``fwd_rec``      25,000 to 30,000    39,739
``bwd_rec``      25,000 to 30,000    39,923
``llr_unit``     3,000               824
``llr_out``      500                 540
``burst_ctrl``   1,000               1,549
``ring_node``    1,500               2,939
Sum of units     64,000 to 74,000    99,848
===============  ==================  ===============

Each recursion has the widths of section 4.8. It forms 16 complex products
of 8 x 8 bits against the references, 16 look-ahead values of two 8 x 8-bit
products and 16 three-term 12-bit sums in the loop, and holds 1,557
(``fwd_rec``) or 1,610 (``bwd_rec``) flip-flops. The two recursions are 80%
of the sum of the units, and the kit has no full-adder cell.

The block count, synthesised flat by the flow, is recorded in the run record
of the synthesis of this RTL, and the size check is judged on it. The flow's
synthesis of the frozen RTL gives 104,115 logic cells, buffers and ties
aside. Four trellis states is the smallest state count that the requirements
accept, so the first estimate of 33,000 cells was corrected at RTL freeze and
the planned size of the block is 105,000 cells. The size limit is 1.5 times
the planned size, 157,500 logic cells.

``STATES`` (default 4) is the only sizing parameter, and only 4 is built. At 8
states both recursions would more than double and a metric word would need a
third macro per set.
