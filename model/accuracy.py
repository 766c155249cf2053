#!/usr/bin/env python3
"""Measured error of single pairs over the input range, and the drift of the Gram diagonal over repeated pairs."""

import argparse
from multiprocessing import Pool

import numpy as np

import cfu_arith as arith
import matrices
import range_check

SIZE = arith.SIZE
LSB = 1 << 14
FAMILIES = ("revision", "edge", "small head")
SMALL_DIAGONAL = 0.25
HIGH_RATIO = 0.9
DRIFT_MARKS = (1, 10, 40, 100, 250, 500, 1000)
EARLY = 40


# Input range

def diagonal_within(gram, xs):
    """Every diagonal of A + x x^H below the range's limit."""
    return np.max(np.diag(gram).real + np.abs(xs) ** 2) < range_check.DIAGONAL_LIMIT


def in_range(factor, x, y):
    lower = matrices.to_array(factor)
    xs = matrices.vector_to_array(x)
    ys = matrices.vector_to_array(y)
    if not all(range_check.parts_within(values) for values in (lower, xs, ys)):
        return False
    if not diagonal_within(lower @ lower.conj().T, xs):
        return False
    return max(matrices.downdate_ratios(factor, x, y)) < range_check.RATIO_LIMIT


# Draw families

def random_phase(rng, count=None):
    return np.exp(2j * np.pi * rng.random(count))


def revision_case(rng):
    matrix = matrices.gram_matrix(rng, diagonal=rng.uniform(0.1, 1.0), spread=rng.uniform(0.1, 0.9))
    scale = rng.uniform(0.05, 0.6)
    old = scale * matrices.complex_normal(rng, SIZE)
    new = old + rng.uniform(0.1, 1.0) * scale * matrices.complex_normal(rng, SIZE)
    return matrices.factor_of(matrix), arith.vector_from_array(new), arith.vector_from_array(old)


def edge_case(rng):
    return range_check.draw_case(rng)


def small_head_vector(rng, large):
    """One to three entries of 4 LSB to 0.2, each with one or two entries of size `large` below it."""
    vector = np.zeros(SIZE, dtype=complex)
    for head in rng.choice(SIZE - 1, size=int(rng.integers(1, 4)), replace=False):
        vector[head] = np.exp(rng.uniform(np.log(4 / LSB), np.log(0.2))) * random_phase(rng)
        below = np.arange(head + 1, SIZE)
        rows = rng.choice(below, size=min(len(below), int(rng.integers(1, 3))), replace=False)
        vector[rows] = rng.uniform(*large, len(rows)) * random_phase(rng, len(rows))
    return vector


def small_head_case(rng):
    """Near-diagonal factor, and small heads in x, in y or in both."""
    smallest = 0.05 if rng.random() < 0.5 else 0.25
    lower = np.diag(np.exp(rng.uniform(np.log(smallest), 0.0, SIZE))).astype(complex)
    share = rng.uniform(0.0, 0.5) * (rng.random() < 0.5)
    off = rng.uniform(0.0, 0.15, (SIZE, SIZE)) * random_phase(rng, (SIZE, SIZE))
    lower += np.tril(off * (rng.random((SIZE, SIZE)) < share), -1)
    x = small_head_vector(rng, (0.5, 1.3))
    style = int(rng.integers(3))
    if style == 0:
        y = np.zeros(SIZE, dtype=complex)
    elif style == 1:
        y = x * rng.uniform(0.3, 1.0) * random_phase(rng)
    else:
        x = np.zeros(SIZE, dtype=complex)
        y = small_head_vector(rng, (0.1, 1.0))
    return arith.factor_from_matrix(lower), arith.vector_from_array(x), arith.vector_from_array(y)


CASES = (revision_case, edge_case, small_head_case)


def draw_case(seed, draw):
    rng = np.random.default_rng([seed, 0, draw])
    family = draw % len(FAMILIES)
    while True:
        case = CASES[family](rng)
        if case is not None and in_range(*case):
            return family, case


# One draw

def measure(seed, draw):
    family, (factor, x, y) = draw_case(seed, draw)
    updated, _ = arith.modify(arith.UPDATE, factor, x)
    exact_update = matrices.reference_modify(arith.UPDATE, factor, x)
    result = {
        "family": family,
        "update_error": matrices.error_lsb(updated, exact_update),
        "smallest_diagonal": float(np.min(np.diag(exact_update).real)),
    }
    downdated, code = arith.pair(factor, x, y)
    result["code"] = code
    if code != arith.FACTOR:
        return result

    lower = matrices.to_array(factor)
    xs = matrices.vector_to_array(x)
    ys = matrices.vector_to_array(y)
    target = lower @ lower.conj().T + np.outer(xs, xs.conj()) - np.outer(ys, ys.conj())
    new = matrices.to_array(downdated)
    result["gram_error"] = float(np.max(np.abs(new @ new.conj().T - target))) * LSB

    # The downdate alone, against the exact downdate of the model's own update
    middle = matrices.to_array(updated)
    exact_downdate = np.linalg.cholesky(middle @ middle.conj().T - np.outer(ys, ys.conj()))
    result["diagonal_errors"] = (np.diag(new).real - np.diag(exact_downdate).real) * LSB
    zero = [(0, 0)] * SIZE
    result["largest_ratio"] = max(matrices.downdate_ratios(updated, zero, y))
    return result


# Drift over repeated pairs

DRIFT_KINDS = ("dense", "small", "one entry", "zero")


def drift_factor(rng):
    """Diagonals 0.5 to 0.9, off-diagonal entries up to 0.15."""
    lower = np.diag(rng.uniform(0.5, 0.9, SIZE)).astype(complex)
    off = rng.uniform(0.0, 0.15, (SIZE, SIZE)) * random_phase(rng, (SIZE, SIZE))
    return arith.factor_from_matrix(lower + np.tril(off, -1))


def drift_values(rng, kind):
    """x of one pair: complex normal with an RMS of 0.05 to 0.5 (dense) or 0.005 to 0.05 (small)
    an entry, one entry of magnitude up to 0.5 (one entry), or zero."""
    if kind == "dense":
        return rng.uniform(0.05, 0.5) * matrices.complex_normal(rng, SIZE)
    if kind == "small":
        return rng.uniform(0.005, 0.05) * matrices.complex_normal(rng, SIZE)
    values = np.zeros(SIZE, dtype=complex)
    if kind == "one entry":
        values[rng.integers(SIZE)] = rng.uniform(0.0, 0.5) * random_phase(rng)
    return values


def drift_vector(rng, gram, kind):
    while True:
        x = arith.vector_from_array(drift_values(rng, kind))
        xs = matrices.vector_to_array(x)
        if range_check.parts_within(xs) and diagonal_within(gram, xs):
            return x


EDGE_KINDS = ("small", "one entry", "zero")
EDGE_DIAGONALS = (0.5, 0.6, 0.7, 0.8, 0.85, 0.9, 0.95, 0.99)
EDGE_PHASES = 24
EDGE_FILL = 1.89
EDGE_ENTRY = 0.99


def edge_grid_size():
    return len(EDGE_DIAGONALS) * EDGE_PHASES


def filled_factor(diagonals, fills, phases):
    """Row i: diagonal diagonals[i], and i off-diagonal entries of one magnitude that bring the
    row's Gram diagonal to fills[i] (at most EDGE_ENTRY), at phases[i, j]."""
    lower = np.diag(diagonals).astype(complex)
    for row in range(1, SIZE):
        magnitude = min(EDGE_ENTRY, np.sqrt(max(fills[row] - diagonals[row] ** 2, 0.0) / row))
        lower[row, :row] = magnitude * phases[row, :row]
    return arith.factor_from_matrix(lower)


def edge_factor(seed, index):
    """Factor `index` of the draw at the edge of the range.

    The first edge_grid_size() factors are a grid: every diagonal d of
    EDGE_DIAGONALS, each row's off-diagonal entries filling its Gram diagonal
    to EDGE_FILL, all at one phase, 0 to 345 degrees in steps of 15. The rest
    come from default_rng([seed, 2, index]): diagonals uniform in 0.5 to 0.99,
    each row filled to a level uniform in 1.7 to EDGE_FILL, at independent
    uniform phases.
    """
    if index < edge_grid_size():
        diagonal = EDGE_DIAGONALS[index // EDGE_PHASES]
        phase = np.exp(2j * np.pi * (index % EDGE_PHASES) / EDGE_PHASES)
        return filled_factor(np.full(SIZE, diagonal), np.full(SIZE, EDGE_FILL),
                             np.full((SIZE, SIZE), phase))
    rng = np.random.default_rng([seed, 2, index])
    return filled_factor(rng.uniform(0.5, 0.99, SIZE), rng.uniform(1.7, EDGE_FILL, SIZE),
                         random_phase(rng, (SIZE, SIZE)))


def drift(seed, index, pairs, kind, draw="class"):
    """Pairs with y = x on one factor, so that L L^H should stay at A.

    Draw "class": factor n comes from default_rng([seed, 1, n]) for every kind;
    the dense vectors follow from the same generator, and those of the other
    kinds from default_rng([seed, 1, n, kind]), kind 1 to 3 in the order of
    DRIFT_KINDS. Draw "edge": factor n from edge_factor, and its vectors from
    default_rng([seed, 2, n, kind]), kind as in DRIFT_KINDS.
    Returns (marks, stop, smallest eigenvalue of A).
    """
    if draw == "class":
        rng = np.random.default_rng([seed, 1, index])
        factor = drift_factor(rng)
        if kind != "dense":
            rng = np.random.default_rng([seed, 1, index, DRIFT_KINDS.index(kind)])
    else:
        factor = edge_factor(seed, index)
        rng = np.random.default_rng([seed, 2, index, DRIFT_KINDS.index(kind)])
    lower = matrices.to_array(factor)
    gram = lower @ lower.conj().T
    smallest = float(np.linalg.eigvalsh(gram)[0])
    if not range_check.parts_within(lower) or np.max(np.diag(gram).real) >= range_check.DIAGONAL_LIMIT:
        raise ValueError("drift factor %d of draw %s is outside the range" % (index, draw))
    marks = {}
    for count in range(1, pairs + 1):
        x = drift_vector(rng, gram, kind)
        factor, code = arith.pair(factor, x, x)
        if code != arith.FACTOR:
            return marks, (count, code), smallest
        if count in DRIFT_MARKS or count == pairs:
            lower = matrices.to_array(factor)
            change = (lower @ lower.conj().T - gram) * LSB
            diagonal = np.diag(change).real
            marks[count] = (float(np.mean(diagonal)), float(np.min(diagonal)), float(np.max(np.abs(change))))
    return marks, None, smallest


# Report

def percentiles(values, points):
    return " ".join("p%g %.1f" % (point, value) for point, value in zip(points, np.percentile(values, points)))


def report_draws(results, seed):
    print("draws %d, seed %d, generator default_rng([%d, 0, draw]) for draw 0 to %d, families in turn: %s"
          % (len(results), seed, seed, len(results) - 1, ", ".join(FAMILIES)))
    groups = [(name, [r for r in results if r["family"] == family]) for family, name in enumerate(FAMILIES)]
    groups.append(("all", results))
    for name, group in groups:
        factors = [r for r in group if r["code"] == arith.FACTOR]
        codes = {code: sum(r["code"] == code for r in group) for code in (arith.INDEFINITE, arith.OVERFLOW)}
        update = np.array([r["update_error"] for r in group])
        large = np.array([r["update_error"] for r in group if r["smallest_diagonal"] >= SMALL_DIAGONAL])
        gram = np.array([r["gram_error"] for r in factors])
        diagonal = np.concatenate([r["diagonal_errors"] for r in factors])
        moderate = [r["diagonal_errors"] for r in factors if r["largest_ratio"] < HIGH_RATIO]
        moderate = np.concatenate(moderate) if moderate else np.zeros(0)
        print("%s: %d draws, %d FACTOR, %d INDEFINITE, %d OVERFLOW"
              % (name, len(group), len(factors), codes[arith.INDEFINITE], codes[arith.OVERFLOW]))
        print("  update entry error (LSB, largest part): worst %.1f, %s" % (update.max(), percentiles(update, (50, 99))))
        if len(large):
            print("    with every new diagonal >= %.2f (%d draws): worst %.1f"
                  % (SMALL_DIAGONAL, len(large), large.max()))
        print("  pair |L'L'^H - (A + x x^H - y y^H)| (LSB, largest entry): worst %.1f, %s"
              % (gram.max(), percentiles(gram, (50, 99, 99.9))))
        print("  downdated diagonal minus exact (LSB): lowest %.1f, highest %.1f, %s"
              % (diagonal.min(), diagonal.max(), percentiles(diagonal, (0.1, 1, 50, 99, 99.9))))
        if len(moderate):
            print("    with every downdate ratio < %.1f: lowest %.1f, highest %.1f, %s"
                  % (HIGH_RATIO, moderate.min(), moderate.max(), percentiles(moderate, (0.1, 50, 99.9))))


def fall(marks, mark, column):
    """Fall per pair over the first `mark` pairs, of the mean (column 0) or the lowest (1) diagonal change."""
    return -marks[mark][column] / mark


def report_drift(runs, kinds, pairs, title, groups=()):
    """runs: {kind: [(marks, stop, smallest eigenvalue of A) by factor]}; groups: (name, first, end)
    ranges of factor indices whose largest figures are also given apart."""
    print(title)
    summary = []
    for kind in kinds:
        print("kind %s:" % kind)
        for index, (marks, stop, smallest) in enumerate(runs[kind]):
            if stop:
                print("  factor %d stopped at pair %d with code %d, smallest eigenvalue of A %.2e"
                      % (index, stop[0], stop[1], smallest))
        done = [marks for marks, stop, _ in runs[kind] if not stop]
        print("  %d of %d factors ended every pair with FACTOR" % (len(done), len(runs[kind])))
        if not done:
            continue
        rates = [fall(marks, max(marks), 0) for marks in done]
        lowest = [fall(marks, max(marks), 1) for marks in done]
        early = [fall(marks, EARLY, 0) for marks in done if EARLY in marks]
        early_lowest = [fall(marks, EARLY, 1) for marks in done if EARLY in marks]
        print("  fall of the mean Gram diagonal per pair (LSB): %.2f over all factors, %.2f to %.2f by factor"
              % (np.mean(rates), min(rates), max(rates)))
        print("  fall of the lowest Gram diagonal entry per pair (LSB): %.2f to %.2f by factor"
              % (min(lowest), max(lowest)))
        if early:
            print("  over the first %d pairs: mean diagonal %.2f to %.2f, lowest entry %.2f to %.2f by factor"
                  % (EARLY, min(early), max(early), min(early_lowest), max(early_lowest)))
        for mark in sorted({m for marks in done for m in marks}):
            values = [marks[mark] for marks in done if mark in marks]
            print("  after %4d pairs: mean diagonal change %.1f, lowest diagonal change %.1f, "
                  "largest |L L^H - A| %.1f (LSB, worst factor)"
                  % (mark, np.mean([v[0] for v in values]), min(v[1] for v in values), max(v[2] for v in values)))
        for name, first, end in groups:
            part = [marks for marks, stop, _ in runs[kind][first:end] if not stop]
            if not part:
                print("  %s: no factor ended every pair with FACTOR" % name)
                continue
            final = max(part[0])
            worst = {mark: max(marks[mark][2] for marks in part if mark in marks) for mark in (EARLY, final)}
            print("  %s (factors %d to %d): largest fall of the mean diagonal per pair %.2f, of the lowest entry %.2f, "
                  "largest |L L^H - A| %s (LSB)"
                  % (name, first, end - 1, max(fall(marks, final, 0) for marks in part),
                     max(fall(marks, final, 1) for marks in part),
                     ", ".join("%.1f after %d pairs" % (worst[m], m) for m in sorted(worst))))
        summary.append((kind, np.mean(rates), max(rates), max(lowest), early, early_lowest))
    if summary:
        print("drift over all kinds: mean diagonal fall %.2f to %.2f LSB a pair by kind (largest %s), "
              "largest by factor %.2f; lowest entry fall up to %.2f LSB a pair"
              % (min(s[1] for s in summary), max(s[1] for s in summary), max(summary, key=lambda s: s[1])[0],
                 max(s[2] for s in summary), max(s[3] for s in summary)))
        early = [value for s in summary for value in s[4]]
        if early:
            print("  over the first %d pairs: largest by factor %.2f; lowest entry fall up to %.2f LSB a pair"
                  % (EARLY, max(early), max(value for s in summary for value in s[5])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draws", type=int, default=6000)
    parser.add_argument("--factors", type=int, default=32)
    parser.add_argument("--edge-random", type=int, default=64,
                        help="factors with independent phases in the draw at the edge, after its grid")
    parser.add_argument("--pairs", type=int, default=250, help="pairs on each factor of the drift runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="processes; the figures do not depend on it")
    args = parser.parse_args()

    edge_factors = edge_grid_size() + args.edge_random
    with Pool(args.jobs) as pool:
        results = pool.starmap(measure, [(args.seed, draw) for draw in range(args.draws)], chunksize=8)
        jobs = [(args.seed, index, args.pairs, kind, "class")
                for kind in DRIFT_KINDS for index in range(args.factors)]
        jobs += [(args.seed, index, args.pairs, kind, "edge")
                 for kind in EDGE_KINDS for index in range(edge_factors)]
        flat = pool.starmap(drift, jobs)
    runs = {draw: {kind: [run for job, run in zip(jobs, flat) if job[3] == kind and job[4] == draw]
                   for kind in DRIFT_KINDS} for draw in ("class", "edge")}
    report_draws(results, args.seed)
    report_drift(runs["class"], DRIFT_KINDS, args.pairs,
                 "drift: %d factors of %d pairs with y = x for each kind of x, seed %d, factor n from "
                 "default_rng([%d, 1, n])" % (args.factors, args.pairs, args.seed, args.seed))
    report_drift(runs["edge"], EDGE_KINDS, args.pairs,
                 "drift at the edge of the range: %d factors of %d pairs with y = x for each kind of x, "
                 "seed %d: a grid of %d (diagonals %s, rows filled to %.2f, one phase in steps of %g degrees), "
                 "then %d from default_rng([%d, 2, n])"
                 % (edge_factors, args.pairs, args.seed, edge_grid_size(),
                    " ".join("%g" % d for d in EDGE_DIAGONALS), EDGE_FILL, 360 / EDGE_PHASES,
                    args.edge_random, args.seed),
                 (("grid, one phase", 0, edge_grid_size()),
                  ("independent phases", edge_grid_size(), edge_factors)))


if __name__ == "__main__":
    main()
