# ------------------------------------------------------------------
# checks.py   detector model checks (a) to (f)
# ------------------------------------------------------------------

import itertools
import sys

import numpy as np

from . import cpm, detector
from .config import Config

BURST = 512
NOMINAL_AMPLITUDE = 20.0
FULL_SCALE_AMPLITUDE = 31.5


def symbol_errors(symbols, llrs, ref_shift, positions=None):
    decisions = detector.hard_decisions(llrs)
    positions = detector.counted(len(symbols), ref_shift) if positions is None else positions
    return [n for n in positions if decisions[n] != (symbols[n] + 3) // 2]


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, text):
        print(f"  {name}: {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failed.append(name)

    def negative(self, name, failed, text):
        """A deliberately wrong input must make the check fail."""
        print(f"  {name} with wrong input: {'fails as it must' if failed else 'DID NOT FAIL'}  {text}")
        if not failed:
            self.failed.append(name + " (wrong input not caught)")


# ------------------------------------------------------------------
# Rotation tables from the pseudo-symbols
# ------------------------------------------------------------------

def derive_rotations(rng, count=400):
    """Quarter counts e_i(m) from the three pseudo-symbols after derotation."""
    symbols = np.array(cpm.random_symbols(count, rng))
    g0 = np.where(np.isin(symbols, (-1, 3)), 1, -1)
    g1 = (symbols - g0) // 2
    total = np.cumsum(symbols)
    previous = np.concatenate(([0], total[:-1]))
    n = np.arange(count)
    h = np.pi * cpm.H
    pseudo = (np.exp(1j * h * total) * np.exp(-1j * n * np.pi / 4),
              np.exp(1j * h * (previous + g0)) * np.exp(-1j * n * np.pi / 4),
              np.exp(1j * h * (previous + 2 * g1)) * np.exp(-1j * (n - 1) * np.pi / 4))
    reference = np.exp(1j * (np.pi / 4) * (previous - (n - 1)))
    tables = []
    for b in pseudo:
        quarters = np.rint(np.angle(b / reference) / (np.pi / 2)).astype(int) % 4
        row = []
        for m in range(4):
            seen = set(quarters[(symbols + 3) // 2 == m])
            if len(seen) != 1:
                return None
            row.append(int(seen.pop()))
        tables.append(tuple(row))
    return tuple(tables)


FLIPPED = ((2, 1, 0, 3),) + detector.ROTATIONS[1:]


# ------------------------------------------------------------------
# (a) noise-free random bursts
# ------------------------------------------------------------------

def noise_free_errors(rng, bursts, rotations=detector.ROTATIONS, ref_shift=2):
    cfg = Config(ref_shift=ref_shift)
    per_position = np.zeros(BURST, dtype=int)
    errors = 0
    for _ in range(bursts):
        symbols = cpm.random_symbols(BURST, rng)
        words = cpm.burst(symbols, NOMINAL_AMPLITUDE, rng.uniform(0, 2 * np.pi))
        llrs = detector.detect(words, cfg, rotations=rotations)
        decisions = detector.hard_decisions(llrs)
        for n in range(BURST):
            if decisions[n] != (symbols[n] + 3) // 2:
                per_position[n] += 1
        errors += len(symbol_errors(symbols, llrs, ref_shift))
    return errors, per_position


def ahead_products(z, n, neighbour, offsets):
    """u from the nine products z_i(n) conj(z_j(neighbour)), 16 values [state][a]."""
    if not 0 <= neighbour < len(z):
        return [[0] * detector.STATES for _ in range(detector.STATES)]
    v = [[(zr * wr + zi * wi, zi * wr - zr * wi) for (wr, wi) in z[neighbour]] for (zr, zi) in z[n]]
    return [[sum(detector.real_quarter(offsets(state, a, i, j), v[i][j])
                 for i in range(3) for j in range(3))
             for a in range(detector.STATES)] for state in range(detector.STATES)]


def lookahead(trace, k, step_old=False):
    """Selected candidates against the metric of the survivor's current reference.

    Returns the largest |bm - exact| and the largest excess over the rounding
    bound, in branch-metric LSB, over both recursions.  With step_old the
    reference lacks the newest output, as a one-step-late reference does.
    """
    e0 = detector.ROTATIONS[0]
    z, forward, backward = trace["z"], trace["forward"], trace["backward"]
    count = len(z)
    zero = [(0, 0)] * detector.STATES
    scale = 1 << (k + 2 + detector.METRIC_SHIFT)
    limit = detector.TERM_LIMIT
    worst, excess = 0.0, -1e9

    def compare(bm, saturated, test, reference, zn, zp, slice_sum):
        nonlocal worst, excess
        # Slice floor below Z / 128; factor rounding, 1/2 of 2^FACTOR_SHIFT a
        # part, below S / 64 in the product term and ((Z + Z') / 8 + 1/2) / 2^(k+5)
        # in the look-ahead term; then each of the two terms rounded.
        z_sum = sum(abs(zr) + abs(zi) for zr, zi in zn)
        z_previous = sum(abs(zr) + abs(zi) for zr, zi in zp)
        bound = (z_sum / (1 << detector.METRIC_SHIFT)
                 + slice_sum / (1 << (detector.PRODUCT_SHIFT + 1))
                 + ((z_sum + z_previous) / 8 + 0.5) / (1 << (k + detector.AHEAD_SHIFT))
                 + 1.0)
        exact = detector.real_conj_product(test, reference) / scale
        if not saturated:
            worst = max(worst, abs(bm - exact))
            excess = max(excess, abs(bm - exact) - bound)

    def saturated(step, q, state, a):
        return max(abs(step["bx"][q][a][0]), abs(step["bx"][q][a][1]), abs(step["bu"][state][a])) >= limit

    for n in range(1, count):
        leaked = forward[n - 2]["rl"] if n >= 2 else zero
        for p in range(detector.STATES):
            q = forward[n - 1]["d"][p]
            newest = (0, 0) if step_old else forward[n - 1]["y"][p]
            reference = detector.quarter(-e0[p], detector.add(leaked[q], newest))
            for a in range(detector.STATES):
                compare(forward[n]["bm"][q][p][a], saturated(forward[n], q, p, a),
                        forward[n]["y"][a], reference, z[n], z[n - 1], sum(map(abs, forward[n]["slices"][q])))

    for m in range(count - 2, -1, -1):
        leaked = backward[m + 2]["rho_l"] if m + 2 < count else zero
        for sigma in range(detector.STATES):
            q = backward[m + 1]["d"][sigma]
            newest = (0, 0) if step_old else backward[m + 1]["yb"][sigma]
            reference = detector.quarter(e0[sigma], detector.add(leaked[q], newest))
            for a in range(detector.STATES):
                compare(backward[m]["bm"][q][sigma][a], saturated(backward[m], q, sigma, a),
                        backward[m]["yb"][a], reference, z[m], z[m + 1], sum(map(abs, backward[m]["slices"][q])))
    return worst, excess


def products_match(trace, wrong=False):
    """Look-ahead terms of the trace against the nine-product form.

    The trace's u comes from factors rounded to 2^-FACTOR_SHIFT, so 2^(2 FACTOR_SHIFT) u
    must lie within the factors' rounding of the exact form:
    ((Z + Z') 2^(FACTOR_SHIFT - 1) + 2^(2 FACTOR_SHIFT - 1)), Z summing the parts of z.
    """
    e = detector.ROTATIONS
    e0 = e[0]
    z = trace["z"]
    late = 2 if wrong else 1
    shift = detector.FACTOR_SHIFT
    scale = 1 << (2 * shift)

    def close(u, exact, n, neighbour):
        if not 0 <= neighbour < len(z):
            return u == exact
        z_sum = sum(abs(zr) + abs(zi) for zr, zi in z[n])
        z_other = sum(abs(zr) + abs(zi) for zr, zi in z[neighbour])
        bound = (z_sum + z_other) * (1 << (shift - 1)) + (1 << (2 * shift - 1))
        return all(abs(scale * u[s][a] - exact[s][a]) <= bound
                   for s in range(detector.STATES) for a in range(detector.STATES))

    for n, step in enumerate(trace["forward"]):
        exact = ahead_products(z, n, n - late, lambda p, a, i, j: e[i][a] - e[j][p] + e0[p])
        if not close(step["u"], exact, n, n - late):
            return False
    for m, step in enumerate(trace["backward"]):
        exact = ahead_products(z, m, m + late, lambda s, a, i, j: e[i][a] - e0[a] - e[j][s])
        if not close(step["u"], exact, m, m + late):
            return False
    return True


def check_a(report):
    print("(a) noise-free random bursts, 512 symbols, random start phase")
    rng = np.random.default_rng(101)
    derived = derive_rotations(rng)
    report.result("a.tables", derived == detector.ROTATIONS,
                  f"derived {derived}, model {detector.ROTATIONS}")
    report.negative("a.tables", derive_rotations(rng) != FLIPPED, f"compared against {FLIPPED}")

    for ref_shift, bursts in ((2, 12), (1, 4), (3, 4)):
        errors, per_position = noise_free_errors(rng, bursts, ref_shift=ref_shift)
        counted = detector.counted(BURST, ref_shift)
        first = counted.start
        span = len(counted)
        edge = lambda low, high: int(per_position[low:high].sum())
        print(f"    k {ref_shift}, errors by symbol over {bursts} bursts: 0: {per_position[0]},"
              f" 1: {per_position[1]}, 2: {per_position[2]}, 3: {per_position[3]},"
              f" 4..{first - 1}: {edge(4, first)}, {first}..471: {edge(first, 472)},"
              f" 472..510: {edge(472, 511)}, 511: {per_position[511]}")
        worst = [int(n) for n in np.nonzero(per_position[first:BURST - 1])[0][:16] + first]
        name = "a" if ref_shift == Config().ref_shift else f"a.k{ref_shift}"
        report.result(name, errors == 0,
                      f"{errors} symbol errors in {bursts * span} counted symbols ({first}..510); at {worst}")

    wrong, _ = noise_free_errors(np.random.default_rng(102), 2, FLIPPED)
    report.negative("a", wrong > 0, f"flipped e_0 table: {wrong} errors in {2 * len(detector.counted(BURST, 2))}")

    cfg = Config()
    symbols = cpm.random_symbols(BURST, rng)
    words = cpm.burst(symbols, NOMINAL_AMPLITUDE, rng.uniform(0, 2 * np.pi))
    _, trace = detector.detect(words, cfg, trace=True)
    worst, excess = lookahead(trace, cfg.ref_shift)
    report.result("a.ahead", excess <= 0,
                  f"selected candidates at most {worst:.2f} LSB from the metric against the survivor's"
                  f" current reference, every one inside its rounding bound (closest {-excess:.2f} LSB)")
    worst, excess = lookahead(trace, cfg.ref_shift, step_old=True)
    report.negative("a.ahead", excess > 0, f"reference one output old: {worst:.2f} LSB off,"
                    f" {excess:.2f} LSB over the bound")
    report.result("a.products", products_match(trace),
                  "look-ahead terms within the factor rounding of the nine-product form in both recursions")
    report.negative("a.products", not products_match(trace, wrong=True), "products with z two outputs away")


# ------------------------------------------------------------------
# (b) constant symbols, full-scale input
# ------------------------------------------------------------------

def check_b(report, rotations=detector.ROTATIONS, quiet=False):
    if not quiet:
        print("(b) constant-symbol bursts and full-scale input")
    total_errors, total_violations, lines = 0, 0, []
    rng = np.random.default_rng(201)
    cases = [(a, NOMINAL_AMPLITUDE, 2) for a in cpm.SYMBOLS]
    cases += [(a, FULL_SCALE_AMPLITUDE, 3) for a in cpm.SYMBOLS]
    cases += [(None, FULL_SCALE_AMPLITUDE, 3)]
    for symbol, amplitude, ref_shift in cases:
        symbols = cpm.random_symbols(BURST, rng) if symbol is None else [symbol] * BURST
        words = cpm.burst(symbols, amplitude, rng.uniform(0, 2 * np.pi))
        llrs, trace = detector.detect(words, Config(ref_shift=ref_shift), trace=True,
                                      rotations=rotations, strict=False)
        ranges = trace["ranges"]
        errors = symbol_errors(symbols, llrs, ref_shift)
        total_errors += len(errors)
        total_violations += len(ranges.violations) + ranges.factor_clipped + ranges.slice_clipped
        name = "random" if symbol is None else f"{symbol:+d}"
        lines.append(f"    {name:>6}  amplitude {amplitude:4.1f}  k {ref_shift}  errors {len(errors):2d}"
                     f"  |y| {ranges.y_max:3d}  |r| {ranges.ref_max:4d} ({ranges.ref_limit})"
                     f"  |rl| {ranges.leaked_max:4d} ({ranges.leaked_limit})"
                     f"  |slice| {ranges.slice_max:2d} ({ranges.slice_limit})  |u| {ranges.ahead_max:6d}"
                     f"  |c| {ranges.candidate_max:6d}  bm saturated {ranges.bm_saturated}"
                     f"  clipped {ranges.factor_clipped}/{ranges.slice_clipped}"
                     f"  violations {len(ranges.violations)}  first errors {errors[:6]}")
    if not quiet:
        print("\n".join(lines))
    return total_errors, total_violations


def run_b(report):
    errors, violations = check_b(report)
    report.result("b", errors == 0 and violations == 0,
                  f"{errors} errors in counted symbols, {violations} range violations")
    wrong, _ = check_b(report, FLIPPED, quiet=True)
    report.negative("b", wrong > 0, f"flipped e_0 table: {wrong} errors")

    # reference held to the k = 0 limit while it runs with k = 3
    words = cpm.burst([3] * 64, FULL_SCALE_AMPLITUDE, 0.0)
    ranges = detector.Ranges(0)
    detector.forward(detector.mf_bank(words, Config().taps), 3, ranges=ranges)
    report.negative("b.ranges", bool(ranges.violations),
                    f"{len(ranges.violations)} reference range violations reported")


# ------------------------------------------------------------------
# (c) metric wrap
# ------------------------------------------------------------------

def check_c(report):
    print("(c) full-scale 512-symbol burst, metrics modulo 2^12 against unwrapped metrics")
    rng = np.random.default_rng(301)
    symbols = cpm.random_symbols(BURST, rng)
    words = cpm.burst(symbols, FULL_SCALE_AMPLITUDE, rng.uniform(0, 2 * np.pi))
    cfg = Config(ref_shift=3)

    wrapped, trace = detector.detect(words, cfg, trace=True)
    exact, exact_trace = detector.detect(words, cfg, trace=True, modulus=None)
    alpha = [step["alpha"] for step in exact_trace["forward"]]
    beta = [step["beta"] for step in exact_trace["backward"]]
    wraps_alpha = max(a[0] for a in alpha) // detector.MODULUS
    wraps_beta = max(b[0] for b in beta) // detector.MODULUS
    same_metrics = all([v % detector.MODULUS for v in e] == w for e, w in
                       zip(alpha, [step["alpha"] for step in trace["forward"]]))
    alpha_spread = max(max(a) - min(a) for a in alpha)
    llr_spread = max(max(step["L"]) - min(step["L"]) for step in exact_trace["llr"])
    errors = symbol_errors(symbols, wrapped, cfg.ref_shift)
    print(f"    alpha wraps {wraps_alpha}, beta wraps {wraps_beta}, alpha spread {alpha_spread}"
          f" (claim {4 * detector.TERM_LIMIT}), LLR sum spread {llr_spread} (claim {12 * detector.TERM_LIMIT}), symbol errors {len(errors)} at {errors[:8]}")
    report.result("c", wrapped == exact and same_metrics and errors == [] and wraps_alpha >= 10,
                  f"LLRs equal to the unwrapped run: {wrapped == exact}, metrics equal modulo 2^12: {same_metrics}")

    narrow = detector.detect(words, cfg, modulus=1 << 9)
    report.negative("c", narrow != exact, "metrics compared modulo 2^9")


# ------------------------------------------------------------------
# (d) a phase step of +pi/2 seen by the main pulse alone
# ------------------------------------------------------------------

def check_d(report, rotations=detector.ROTATIONS, quiet=False):
    taps = Config().taps
    main_only = Config(taps=[taps[0], [0] * 8, [0] * 8])
    position = 40
    symbols = [1] * 80
    symbols[position] = 3
    results = []
    for phase in np.linspace(0, 2 * np.pi, 8, endpoint=False):
        words = cpm.burst(symbols, NOMINAL_AMPLITUDE, phase)
        llrs = detector.detect(words, main_only, rotations=rotations)
        decision = detector.hard_decisions(llrs)[position]
        results.append((decision, llrs[position]))
    right = sum(decision == 3 for decision, _ in results)
    if not quiet:
        print("(d) main pulse only, noise free, +1 symbols with one +3 (residual step +pi/2) at symbol 40")
        print(f"    decisions at symbol 40 over 8 start phases: {[d for d, _ in results]},"
              f" LLRs {[l for _, l in results][:4]}")
    return right, len(results)


def run_d(report):
    right, count = check_d(report)
    report.result("d", right == count, f"{right} of {count} decided +3")
    wrong, _ = check_d(report, FLIPPED, quiet=True)
    report.negative("d", wrong != count, f"flipped e_0 table: {wrong} of {count} decided +3")


# ------------------------------------------------------------------
# (e) exhaustive noncoherent detector
# ------------------------------------------------------------------

SHORT = 6
WINDOW_START = 40
WINDOW_STEP = 24
DECIDED = (2, 3)


def pseudo_symbols():
    """b_i(n) for every sequence of SHORT symbols, phase taken from the window start."""
    indices = np.array(list(itertools.product(range(4), repeat=SHORT)))
    symbols = 2 * indices - 3
    g0 = np.where(np.isin(symbols, (-1, 3)), 1, -1)
    g1 = (symbols - g0) // 2
    total = np.cumsum(symbols, axis=1)
    previous = total - symbols
    h = np.pi * cpm.H
    pseudo = np.stack((np.exp(1j * h * total),
                       np.exp(1j * h * (previous + g0)),
                       np.exp(1j * h * (previous + 2 * g1))), axis=1)
    return indices, pseudo


def filter_outputs(words, taps):
    """Floating-point matched filters u_i(n), no derotation: array [i, n]."""
    re, im = cpm.unpack_words(words)
    x = np.array(re, dtype=float) + 1j * np.array(im, dtype=float)
    x = np.concatenate((x, np.zeros(8)))
    count = len(words)
    u = np.zeros((3, count), dtype=complex)
    for i in range(3):
        for t in range(8):
            u[i] += taps[i][t] * x[t:t + 2 * count:2]
    return u


def exhaustive_ser(es_n0_db, bursts, rng, rotations):
    """SER of the exhaustive window detector and of the model on the same symbols."""
    indices, pseudo = pseudo_symbols()
    cfg = Config()
    exhaustive_errors, model_errors, count = 0, 0, 0
    for _ in range(bursts):
        symbols = cpm.random_symbols(BURST, rng)
        truth = [(a + 3) // 2 for a in symbols]
        words = cpm.burst(symbols, NOMINAL_AMPLITUDE, rng.uniform(0, 2 * np.pi), es_n0_db, rng)
        u = filter_outputs(words, cfg.taps)
        decisions = detector.hard_decisions(detector.detect(words, cfg, rotations=rotations))
        for start in range(WINDOW_START, BURST - WINDOW_START - SHORT, WINDOW_STEP):
            window = u[:, start:start + SHORT]
            metric = np.abs(np.einsum("in,sin->s", window, np.conj(pseudo)))
            best = indices[int(np.argmax(metric))]
            for offset in DECIDED:
                n = start + offset
                exhaustive_errors += best[offset] != truth[n]
                model_errors += decisions[n] != truth[n]
                count += 1
    return exhaustive_errors / count, model_errors / count


def exhaustive_table(bursts):
    print(f"(e) exhaustive noncoherent detector over windows of {SHORT} symbols ({4 ** SHORT} sequences)"
          f" inside 512-symbol bursts, symbols {DECIDED} of each window, {bursts} bursts a row")
    rng = np.random.default_rng(501)
    rows = []
    for es_n0_db in (None, 6.0, 10.0, 14.0):
        exhaustive, model = exhaustive_ser(es_n0_db, bursts, rng, detector.ROTATIONS)
        rows.append((es_n0_db, exhaustive, model))
    print("    Es/N0 (dB)   exhaustive SER   model SER")
    for es_n0_db, exhaustive, model in rows:
        label = "noise free" if es_n0_db is None else f"{es_n0_db:.1f}"
        print(f"    {label:>10}   {exhaustive:14.4f}   {model:9.4f}")
    return rows


def check_e(report):
    rows = exhaustive_table(12)
    noise_free_ok = rows[0][1] == 0.0
    bounded = all(model <= 3 * exhaustive + 0.02 for _, exhaustive, model in rows[1:])
    falling = rows[1][2] > rows[2][2] > rows[3][2]
    report.result("e", noise_free_ok and bounded and falling,
                  "exhaustive error free without noise, model SER at most 3x + 0.02 of it and falling")
    _, wrong = exhaustive_ser(10.0, 2, np.random.default_rng(502), FLIPPED)
    report.negative("e", wrong > 3 * rows[2][1] + 0.02, f"flipped e_0 table: model SER {wrong:.3f} at 10 dB")


# ------------------------------------------------------------------
# (f) two-bank pass schedule
# ------------------------------------------------------------------

PASS_EXTRA = 13
DRAIN_LATENCY = 4
FILL_LATENCY = 2


def schedule(lengths, pass_extra=PASS_EXTRA, bank_rule=True):
    """Start and end cycles by the recurrence, input back to back, llr_ready high."""
    fill_end, fs, fe, bs, be, ds, de, first = ({} for _ in range(8))
    ninf = -10 ** 9
    get = lambda table, k: table.get(k, ninf)
    for k, n in enumerate(lengths):
        fill_start = max(get(fill_end, k - 1) + 1, get(fe, k - 2), 0)
        fill_end[k] = fill_start + n - 1
        fs[k] = max(fill_end[k] + FILL_LATENCY, get(fe, k - 1), get(be, k - 2) if bank_rule else ninf)
        fe[k] = fs[k] + n + pass_extra
        bs[k] = max(fe[k], get(be, k - 1), get(de, k - 2))
        be[k] = bs[k] + n + pass_extra
        ds[k] = max(be[k], get(de, k - 1))
        first[k] = ds[k] + DRAIN_LATENCY
        de[k] = first[k] + n
    return first


def simulate(lengths, pass_extra=PASS_EXTRA):
    """Cycle-by-cycle bank ownership under the pass rules."""
    count = len(lengths)
    burst_bank_free = [True, True]
    pair_free = [True, True]
    rev_free = [True, True]
    ready_at = {}
    fill = {"burst": 0, "word": 0, "bank": None}
    fwd = bwd = drain = None
    fwd_next = bwd_next = drain_next = 0
    forward_done, backward_done = set(), set()
    first = {}
    cycle = 0
    while len(first) < count or drain is not None:
        # pass ends free their input bank
        if fwd and cycle == fwd["end"]:
            burst_bank_free[fwd["bank"]] = True
            forward_done.add(fwd["burst"])
            fwd = None
        if bwd and cycle == bwd["end"]:
            pair_free[bwd["pair"]] = True
            backward_done.add(bwd["burst"])
            bwd = None
        if drain and cycle == drain["end"]:
            rev_free[drain["rev"]] = True
            drain = None

        # starts, oldest first
        k = fwd_next
        if fwd is None and k < count and ready_at.get(k, cycle + 1) <= cycle and pair_free[k % 2]:
            pair_free[k % 2] = False
            fwd = {"burst": k, "bank": k % 2, "end": cycle + lengths[k] + pass_extra}
            fwd_next += 1
        k = bwd_next
        if bwd is None and k in forward_done and rev_free[k % 2]:
            rev_free[k % 2] = False
            bwd = {"burst": k, "pair": k % 2, "end": cycle + lengths[k] + pass_extra}
            bwd_next += 1
        k = drain_next
        if drain is None and k in backward_done:
            first[k] = cycle + DRAIN_LATENCY
            drain = {"rev": k % 2, "end": cycle + DRAIN_LATENCY + lengths[k]}
            drain_next += 1

        # fill, one word a cycle
        k = fill["burst"]
        if k < count:
            if fill["bank"] is None and burst_bank_free[k % 2]:
                burst_bank_free[k % 2] = False
                fill["bank"] = k % 2
            if fill["bank"] is not None:
                fill["word"] += 1
                if fill["word"] == lengths[k]:
                    ready_at[k] = cycle + FILL_LATENCY
                    fill = {"burst": k + 1, "word": 0, "bank": None}
        cycle += 1
    return first


def check_f(report):
    print("(f) two-bank pass schedule (forward and backward at most N + 13, drain N + 4)")
    equal = [512] * 12
    alternating = [512, 64] * 6
    results = {}
    for name, lengths in (("equal", equal), ("alternating", alternating)):
        first = schedule(lengths)
        simulated = simulate(lengths)
        gaps = [first[k + 1] - first[k] for k in range(4, len(lengths) - 1)]
        results[name] = (first, simulated, gaps)
        print(f"    {name:>11}: llr_first spacing in steady state {sorted(set(gaps))},"
              f" recurrence equals cycle simulation: {first == simulated}")
    equal_gaps = results["equal"][2]
    alt_gaps = results["alternating"][2]
    pair_period = alt_gaps[0] + alt_gaps[1]
    print(f"    equal: overhead per burst {max(equal_gaps) - 512} cycles (limit 16);"
          f" alternating 512/64: {pair_period} cycles a pair against {2 * (288 + 16)} at N + 16 of the mean")
    agree = all(results[name][0] == results[name][1] for name in results)
    report.result("f", agree and max(equal_gaps) <= 512 + 16 and pair_period == 2 * 512 + 2 * PASS_EXTRA,
                  f"pair period {pair_period} = 2 x 512 + 2 x {PASS_EXTRA}")

    slow = schedule(equal, pass_extra=20)
    slow_gap = max(slow[k + 1] - slow[k] for k in range(4, len(equal) - 1))
    report.negative("f.limit", slow_gap > 512 + 16, f"passes of N + 20: spacing {slow_gap}")
    no_rule = schedule(alternating, bank_rule=False)
    report.negative("f.rule", no_rule != results["alternating"][1],
                    "recurrence without the two-bank term against the simulation")


# ------------------------------------------------------------------
# Start-up survey (figures only, not a check)
# ------------------------------------------------------------------

SURVEY_BURST = 64


def startup(bursts):
    print(f"start-up survey: {bursts} noise-free bursts of {SURVEY_BURST} symbols per setting,"
          f" wrong decisions and ties (an LLR of 0) by symbol")
    for ref_shift in (1, 2, 3):
        for full in (False, True):
            amplitude = FULL_SCALE_AMPLITUDE if full else NOMINAL_AMPLITUDE
            rng = np.random.default_rng(49 + 2 * ref_shift + int(full))
            cfg = Config(ref_shift=ref_shift)
            wrong = np.zeros(SURVEY_BURST, dtype=int)
            ties = np.zeros(SURVEY_BURST, dtype=int)
            for _ in range(bursts):
                symbols = cpm.random_symbols(SURVEY_BURST, rng)
                words = cpm.burst(symbols, amplitude, rng.uniform(0, 2 * np.pi))
                for n, decision in enumerate(detector.hard_decisions(detector.detect(words, cfg))):
                    if decision is None:
                        ties[n] += 1
                    elif decision != (symbols[n] + 3) // 2:
                        wrong[n] += 1
            counted = detector.counted(SURVEY_BURST, ref_shift)
            first, last = counted.start, counted.stop
            print(f"    k {ref_shift}  amplitude {amplitude:4.1f}  symbols 0..{first - 1}:"
                  f" {(wrong + ties)[:first].tolist()}")
            print(f"        counted {first}..{last - 1}: {int(wrong[first:last].sum())} wrong,"
                  f" {int(ties[first:last].sum())} ties;  symbol N-1: {wrong[last]} wrong, {ties[last]} ties")


def main():
    if sys.argv[1:2] == ["startup"]:
        startup(int(sys.argv[2]) if len(sys.argv) > 2 else 200)
        return 0
    if sys.argv[1:2] == ["exhaustive"]:
        exhaustive_table(int(sys.argv[2]) if len(sys.argv) > 2 else 12)
        return 0
    report = Report()
    check_a(report)
    run_b(report)
    check_c(report)
    run_d(report)
    check_e(report)
    check_f(report)
    if report.failed:
        print(f"CHECKS FAIL: {', '.join(report.failed)}")
        return 1
    print("CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
