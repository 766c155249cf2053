#!/usr/bin/env python3
"""Writes the test cases of tests/cases from the packet-level model."""

import argparse
import os

import numpy as np

import cfu_arith as arith
import cfu_model as model
import matrices

SIZE = arith.SIZE
SUBBANDS = model.SUBBANDS
USERS = 16
CASES_PATH = os.path.normpath(os.path.join(
    os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

SNAPSHOT_POWER = 0.05
LOADING = 0.3
CORRELATION = 0.9
RATIO_LIMIT = 0.95
DIAGONAL_LIMIT = 1.8
START_DIAGONAL_LIMIT = 1.5
ATTEMPTS = 100
FADE_RATIO = 0.9
LIMIT_CASES = [(column, excess) for column in (2, 9, 15) for excess in (-1, 0, 1)]
CIRCULAR_GAIN = 1.6467602579
RUNOUT_OFFSETS = range(168)


# Channel snapshots

class Channel:
    """Gram matrix of a subband as LOADING * I plus 16 channel snapshots.

    A revision replaces the snapshot of one user, so the pair's downdate
    vector is the old snapshot and the update vector the new one.
    """

    def __init__(self, rng):
        self.rng = rng
        self.snapshots = [self.draw() for _ in range(USERS)]
        while np.max(np.diag(self.gram()).real) > START_DIAGONAL_LIMIT:
            self.snapshots = [self.draw() for _ in range(USERS)]

    def draw(self):
        values = np.sqrt(SNAPSHOT_POWER) * matrices.complex_normal(self.rng, SIZE)
        return arith.vector_from_array(values)

    def gram(self):
        vectors = [matrices.vector_to_array(s) for s in self.snapshots]
        return LOADING * np.eye(SIZE) + sum(np.outer(v, v.conj()) for v in vectors)

    def factor(self):
        return matrices.factor_of(self.gram())

    def revise(self, user):
        old = matrices.vector_to_array(self.snapshots[user])
        fresh = matrices.vector_to_array(self.draw())
        new = CORRELATION * old + np.sqrt(1 - CORRELATION ** 2) * fresh
        return arith.vector_from_array(new), self.snapshots[user]


def revision_fits(factor, x, y):
    lower = matrices.to_array(factor)
    xs = matrices.vector_to_array(x)
    diagonal = np.diag(lower @ lower.conj().T).real + np.abs(xs) ** 2
    if np.max(diagonal) >= DIAGONAL_LIMIT:
        return False
    return max(matrices.downdate_ratios(factor, x, y)) < RATIO_LIMIT


# Case builder

class Case:
    """Ingress items of one case, fed to the model as they are added."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.items = []
        self.model = model.Model()
        self.channels = {}
        self.tags = 0

    def add(self, beats):
        for item in beats:
            self.items.append(item)
            self.model.take(item)

    def next_tag(self):
        self.tags = (self.tags + 1) % 16
        return self.tags

    def barrier(self, idle=0):
        self.add([model.Barrier(idle)])

    def reset(self, cycles, condition=0):
        self.add([model.Reset(cycles, condition)])
        self.channels = {}

    def load(self, subband, factor=None):
        if factor is None:
            self.channels[subband] = Channel(self.rng)
            factor = self.channels[subband].factor()
        self.add(model.load_packet(subband, factor, tag=self.next_tag()))

    def pair(self, subband, x, y, user=0):
        self.add(model.pair_packet(subband, user, self.next_tag(), x, y))

    def revision(self, subband, user):
        """A channel revision of a loaded subband, redrawn until it stays in range."""
        channel = self.channels[subband]
        factor = self.model.subbands[subband].factor
        for _ in range(ATTEMPTS):
            x, y = channel.revise(user)
            if revision_fits(factor, x, y):
                channel.snapshots[user] = x
                self.pair(subband, x, y, user)
                return
        raise AssertionError("no revision of subband %d stays in range" % subband)

    def read(self, subband):
        self.add(model.read_packet(subband, tag=self.next_tag()))

    def register_write(self, register, data):
        self.add(model.register_write_packet(register, data, tag=self.next_tag()))

    def register_read(self, register):
        self.add(model.register_read_packet(register, tag=self.next_tag()))

    def codes(self, kind):
        responses = (self.model.pair_responses if kind == "pair"
                     else self.model.other_responses)
        return [r.code for r in responses if isinstance(r, model.Response)]

    def write(self, folder):
        require(not self.model.packet, "%s ends inside a packet" % self.name)
        files = {"in": model.input_lines(self.items),
                 "pair": model.expected_lines(self.model.pair_responses),
                 "other": model.expected_lines(self.model.other_responses)}
        for suffix, lines in files.items():
            path = os.path.join(folder, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")


def require(condition, message):
    if not condition:
        raise AssertionError(message)


# Special factors and vectors

def embedded(block, column=0, rest=None):
    """Factor with a real 2x2 block on the diagonal at `column`."""
    matrix = np.eye(SIZE, dtype=complex) if rest is None else rest.copy()
    matrix[column:column + 2, :] = 0
    matrix[:, column:column + 2] = 0
    matrix[column:column + 2, column:column + 2] = block
    return arith.factor_from_matrix(matrix)


def sparse(values, column=0):
    vector = np.zeros(SIZE, dtype=complex)
    vector[column:column + len(values)] = values
    return arith.vector_from_array(vector)


def shaped_downdate(factor, ratios, rng):
    """Downdate vector L z whose column ratios |y_k| / L_kk follow `ratios`."""
    z = np.zeros(SIZE, dtype=complex)
    remaining = 1.0
    for k in range(SIZE):
        z[k] = ratios[k] * np.sqrt(remaining) * np.exp(2j * np.pi * rng.random())
        remaining -= abs(z[k]) ** 2
    return arith.vector_from_array(matrices.to_array(factor) @ z)


def fade_pairs(seed=11):
    """(factor, x, y) of pairs whose downdate ratio is near 0.9 in several columns."""
    rng = np.random.default_rng(seed)
    columns = [[1, 5, 9, 13], [2, 7, 12], [0, 3, 6, 10, 14], [4, 8, 11, 15]]
    pairs = []
    for chosen in columns:
        channel = Channel(rng)
        factor = channel.factor()
        x, _ = channel.revise(0)
        updated, _ = arith.modify(arith.UPDATE, factor, x)
        ratios = np.full(SIZE, 0.1)
        ratios[chosen] = FADE_RATIO
        pairs.append((factor, x, shaped_downdate(updated, ratios, rng)))
    return pairs


def range_pairs(seed=13):
    """(factor, x, y) of three pairs whose downdates take m = 1, 2 and 3 in
    columns 1 to 3, each in another order, and m = 0 elsewhere."""
    rng = np.random.default_rng(seed)
    orders = [(0.74, 0.925, 0.983), (0.925, 0.983, 0.74), (0.983, 0.74, 0.925)]
    pairs = []
    for order in orders:
        channel = Channel(rng)
        factor = channel.factor()
        x, _ = channel.revise(0)
        updated, _ = arith.modify(arith.UPDATE, factor, x)
        ratios = np.full(SIZE, 0.2)
        ratios[1:4] = order
        pairs.append((factor, x, shaped_downdate(updated, ratios, rng)))
    return pairs


def downdate_ranges(factor, x, y):
    """m of every column of the pair's downdate."""
    factor, _ = arith.modify(arith.UPDATE, factor, x)
    vector = list(y)
    ranges = []
    for k in range(SIZE):
        ranges.append(arith.head_pass(arith.DOWNDATE, factor[k][k][0], vector[k]).m)
        arith.modify_column(arith.DOWNDATE, factor, vector, k)
    return ranges


def downdate_head_inputs(factor, y, column):
    """X and Y of the downdate's head pass in `column` of an updated factor."""
    factor = arith.copy_factor(factor)
    vector = list(y)
    for k in range(column):
        arith.modify_column(arith.DOWNDATE, factor, vector, k)
    dp = arith.Datapath()
    _, _, magnitude = arith.head_phase(dp, arith.to_datapath(vector[column][0]),
                                       arith.to_datapath(vector[column][1]))
    return arith.scale(factor[column][column][0]), magnitude


def limit_excess(factor, x, y, column):
    """u - 512 w of the downdate's head pass in `column`."""
    updated, _ = arith.modify(arith.UPDATE, factor, x)
    scaled, magnitude = downdate_head_inputs(updated, y, column)
    return (scaled + magnitude) - 512 * (scaled - magnitude)


def limit_pair(column, excess, diagonal=0.5):
    """A pair whose downdate has u - 512 w = `excess` in `column`.

    The factor is diagonal and the update vector zero, so only y_k moves the
    head. u - 512 w = 513 Y - 511 X, so we first step L_kk until 2 X = excess
    (mod 513) and then look for a y_k, near the circle that the gain of the
    columns before predicts, whose Y is exactly (511 X + excess) / 513.
    """
    zero = sparse([])
    level = arith.quantize(diagonal)
    while (2 * arith.scale(arith.head_pass(arith.UPDATE, level, (0, 0)).l_new) - excess) % 513:
        level += 1
    factor = arith.factor_from_matrix(np.eye(SIZE) * diagonal)
    factor[column][column] = (level, 0)
    updated, _ = arith.modify(arith.UPDATE, factor, zero)
    scaled = arith.scale(updated[column][column][0])
    target = (511 * scaled + excess) // 513

    # Every other entry of y is zero, so the heads before `column` see a zero
    # vector and only row `column` of their runs matters.
    heads = [arith.head_pass(arith.DOWNDATE, updated[k][k][0], (0, 0)) for k in range(column)]

    def magnitude(entry):
        for k, head in enumerate(heads):
            entry = arith.lane_entry(arith.DOWNDATE, head, updated[column][k], entry).v_new
        dp = arith.Datapath()
        return arith.head_phase(dp, arith.to_datapath(entry[0]), arith.to_datapath(entry[1]))[2]

    # gain of the columns before, from one trial entry
    radius = target / (4 * CIRCULAR_GAIN)
    radius *= target / magnitude((round(radius), 0))

    candidates = []
    for re in range(-int(radius), int(radius) + 1, 7):
        for sign in (1, -1):
            im = sign * np.sqrt(max(radius ** 2 - re * re, 0))
            for rounded in (int(np.floor(im)), int(np.ceil(im))):
                candidates.append((abs(np.hypot(re, rounded) - radius), re, rounded))
    for _, re, im in sorted(candidates):
        if 513 * magnitude((re, im)) - 511 * scaled == excess:
            y = [(0, 0)] * SIZE
            y[column] = (re, im)
            return factor, zero, y
    raise AssertionError("no y_%d puts u - 512 w at %d" % (column, excess))


def overflow_then_indefinite_pair():
    """An update that overflows the head and leaves a negative L_00, so that
    the downdate meets X <= 0."""
    factor = arith.factor_from_matrix(np.eye(SIZE) * 0.5)
    factor[0][0] = (arith.quantize(1.99), 0)
    return factor, sparse([complex(-1.9, -1.9)]), sparse([0.1])


def beyond_limit_pair(seed=12):
    """A pair whose downdate ratio in column 4 is beyond the range extension."""
    rng = np.random.default_rng(seed)
    factor = Channel(rng).factor()
    ratios = np.full(SIZE, 0.05)
    ratios[4] = 0.998
    return factor, sparse([]), shaped_downdate(factor, ratios, rng)


# Cases

def case_workload():
    case = Case("workload", 1)
    for subband in range(SUBBANDS):
        case.load(subband)
    case.barrier()
    for user in range(USERS):
        for subband in range(SUBBANDS):
            case.revision(subband, user)
    require(case.codes("pair") == [model.FACTOR] * USERS * SUBBANDS,
            "workload pairs must all complete")
    return case


def case_latency():
    case = Case("latency", 2)
    case.load(9)
    case.barrier(16)
    case.revision(9, 3)
    require(case.codes("pair") == [model.FACTOR], "latency pair")
    return case


def case_same_subband():
    case = Case("same_subband", 3)
    for subband in (5, 6, 20):
        case.load(subband)
    case.barrier()
    order = [5, 5, 5, 6, 5, 5, 20, 5, 6, 5]
    for user, subband in enumerate(order):
        case.revision(subband, user)
    require(case.codes("pair") == [model.FACTOR] * len(order), "same subband pairs")
    return case


def case_refresh64():
    case = Case("refresh64", 4)
    for subband in range(SUBBANDS):
        case.load(subband)
    case.barrier()
    for user in range(2):
        for subband in range(SUBBANDS):
            case.revision(subband, user)
    require(case.codes("pair") == [model.FACTOR] * 64, "refresh64 pairs")
    return case


def case_fade():
    case = Case("fade", 5)
    for subband, (factor, x, y) in enumerate(fade_pairs()):
        case.load(subband, factor)
        case.pair(subband, x, y)
    factor, x, y = beyond_limit_pair()
    case.load(4, factor)
    case.pair(4, x, y)
    case.pair(4, x, y)
    expected = [model.FACTOR] * 4 + [model.INDEFINITE, model.INVALID_SUBBAND]

    # Back to back after a barrier the three downdates run on lanes 1, 0 and 2.
    pairs = range_pairs()
    for subband, (factor, _, _) in enumerate(pairs, 8):
        case.load(subband, factor)
    case.barrier()
    for subband, (_, x, y) in enumerate(pairs, 8):
        case.pair(subband, x, y)
    expected += [model.FACTOR] * 3

    # one LSB either side of the range-extension limit
    for subband, (column, excess) in enumerate(LIMIT_CASES, 12):
        factor, x, y = limit_pair(column, excess)
        case.load(subband, factor)
        case.pair(subband, x, y)
        expected.append(model.INDEFINITE if excess > 0 else model.FACTOR)

    factor, x, y = overflow_then_indefinite_pair()
    case.load(21, factor)
    case.pair(21, x, y)
    expected.append(model.INDEFINITE)
    require(case.codes("pair") == expected, "fade codes")
    return case


def case_saturation():
    case = Case("saturation", 6)
    block = [[1.6, 0], [0.8, 1.2]]
    rest = matrices.to_array(Channel(case.rng).factor())
    case.load(0, embedded(block, 0, rest))
    case.pair(0, sparse([1.3, 0.5]), sparse([1.2, 0.4]))
    case.pair(0, sparse([0.1]), sparse([0.1]))
    case.load(1, embedded(block, 13, rest))
    case.pair(1, sparse([1.3, 0.5], 13), sparse([1.2, 0.4], 13))
    case.pair(1, sparse([0.1]), sparse([0.1]))
    case.load(2)
    case.revision(2, 0)
    case.barrier()
    case.register_read(model.VALID)
    case.register_read(model.STICKY)
    expected = [model.OVERFLOW, model.INVALID_SUBBAND] * 2 + [model.FACTOR]
    require(case.codes("pair") == expected, "saturation codes")
    return case


def case_wrap():
    case = Case("wrap", 7)
    expected = []
    for subband, column in enumerate((0, 7, 14)):
        case.load(subband, embedded([[1, 0], [1.2, 1]], column))
        case.pair(subband, sparse([]), sparse([0.995, -1.2], column))
        case.pair(subband, sparse([]), sparse([0.1], column))
        expected += [model.OVERFLOW, model.INVALID_SUBBAND]
    require(case.codes("pair") == expected, "wrap codes")
    return case


def refused_factors(rng):
    base = matrices.to_array(Channel(rng).factor())
    zero = base.copy()
    zero[3, 3] = 0
    negative = base.copy()
    negative[15, 15] = -0.5
    imaginary = base.copy()
    imaginary[5, 5] = complex(imaginary[5, 5].real, 0.01)
    return [arith.factor_from_matrix(m) for m in (zero, negative, imaginary)]


def malformed_packets(case):
    load = model.load_packet(3, Channel(case.rng).factor(), tag=9)
    pair = model.pair_packet(3, 1, 10, sparse([0.1]), sparse([0.05]))
    data = [beat.data for beat in pair]
    case.add(model.framed([model.header(0, 4, 2, 3)]))
    case.add(model.framed([model.header(7, 5, 3, 4), 1, 2]))
    case.add(model.framed(data[:5]))
    case.add(model.framed(data + [0], last_at=9))
    case.add(model.framed([beat.data for beat in load[:20]]))
    case.add(model.framed([model.header(model.READ, 8, 1, 1), 5]))
    case.add(model.framed([model.header(15, 31, 15, 15)]))


def case_config():
    case = Case("config", 8)
    case.barrier()
    for register in (model.ID, model.VALID, model.PAIRS, model.ERRORS,
                     model.STICKY, model.SCRATCH, 6, 255):
        case.register_read(register)
    for subband, factor in enumerate(refused_factors(case.rng)):
        case.load(subband, factor)
    case.pair(2, sparse([0.1]), sparse([0.05]))
    case.pair(10, sparse([0.1]), sparse([0.05]))
    case.load(3)
    case.revision(3, 0)
    malformed_packets(case)
    case.pair(3, sparse([0.1]), sparse([0.05]))
    case.load(4)
    case.revision(4, 1)
    case.read(4)
    case.barrier(8)
    registers_after_traffic(case)
    require(case.codes("pair") == [model.INVALID_SUBBAND] * 2 + [model.FACTOR]
            + [model.INVALID_SUBBAND] + [model.FACTOR], "config pair codes")
    return case


def registers_after_traffic(case):
    for register in (model.VALID, model.PAIRS, model.ERRORS, model.STICKY):
        case.register_read(register)
    case.register_write(model.SCRATCH, 0xDEADBEEF)
    case.register_write(model.ID, 0x12345678)
    case.register_write(9, 0xFFFFFFFF)
    case.register_read(model.SCRATCH)
    case.register_read(model.ID)
    case.register_read(9)
    case.register_write(model.STICKY, 0x2)
    case.register_read(model.STICKY)
    case.register_write(model.STICKY, 0x5)
    case.register_read(model.STICKY)


def case_inflight():
    case = Case("inflight", 9)
    for subband in (7, 8):
        case.load(subband)
    case.barrier()
    case.revision(7, 0)
    case.revision(8, 0)
    case.revision(7, 1)
    case.read(7)
    case.revision(7, 2)
    case.load(7)
    case.revision(7, 3)
    case.read(7)
    case.revision(8, 1)
    case.read(8)

    # The read of subband 10 waits for its factor and holds the rest, so the
    # load of subband 25 starts while the egress reads back to back.
    for subband in list(range(10, 16)) + [20, 21, 22]:
        case.load(subband)
    case.barrier()
    for subband in range(10, 16):
        case.revision(subband, 0)
    case.read(10)
    for subband in (20, 21, 22):
        case.read(subband)
    case.load(25)
    case.revision(25, 0)
    case.read(25)
    require(case.codes("pair") == [model.FACTOR] * 13, "inflight pair codes")
    return case


def case_reset_ingress():
    case = Case("reset_ingress", 10)
    for subband in range(4):
        case.load(subband)
    for subband in range(4):
        case.revision(subband, 0)
    partial = model.pair_packet(1, 1, 1, sparse([0.1]), sparse([0.05]))
    case.add(partial[:4])
    case.reset(5)
    case.load(2)
    case.revision(2, 1)
    case.pair(0, sparse([0.1]), sparse([0.05]))
    case.read(2)
    case.barrier()
    case.register_read(model.VALID)
    case.register_read(model.PAIRS)
    return case


def case_reset_egress():
    case = Case("reset_egress", 11)
    for subband in range(4):
        case.load(subband)
    for subband in range(3):
        case.read(subband)
    case.revision(3, 0)
    case.read(3)
    case.reset(3, condition=1)
    case.load(1)
    case.revision(1, 2)
    case.read(1)
    case.barrier()
    case.register_read(model.VALID)
    case.register_read(model.ERRORS)
    return case


class RandomTraffic:
    """Seeded mix of every packet kind on a handful of subbands."""

    def __init__(self, case):
        self.case = case
        self.rng = case.rng

    def choose(self, weights):
        names = sorted(weights)
        total = sum(weights[n] for n in names)
        pick = self.rng.random() * total
        for name in names:
            pick -= weights[name]
            if pick < 0:
                return name
        return names[-1]

    def subband(self):
        return int(self.rng.integers(0, 6))

    def step(self):
        action = self.choose({"pair": 10, "load": 2, "read": 2, "registers": 1,
                              "malformed": 1, "failing": 1, "refused": 1})
        getattr(self, action)()

    def pair(self):
        subband = self.subband()
        if self.case.model.subbands[subband].valid and subband in self.case.channels:
            self.case.revision(subband, int(self.rng.integers(0, USERS)))
        else:
            self.case.pair(subband, sparse([0.2]), sparse([0.1]))

    def load(self):
        self.case.load(self.subband())

    def read(self):
        subband = self.subband()
        if self.case.model.subbands[subband].factor is not None:
            self.case.read(subband)

    def registers(self):
        self.case.barrier(int(self.rng.integers(0, 20)))
        self.case.register_write(model.SCRATCH, int(self.rng.integers(0, 1 << 32)))
        for register in (model.VALID, model.PAIRS, model.ERRORS, model.STICKY,
                         model.SCRATCH):
            self.case.register_read(register)
        if self.rng.random() < 0.5:
            self.case.register_write(model.STICKY, int(self.rng.integers(0, 8)))

    def malformed(self):
        pair = model.pair_packet(self.subband(), 0, 0, sparse([0.1]), sparse([0.1]))
        cut = int(self.rng.integers(0, 8))
        self.case.add(model.framed([beat.data for beat in pair][:cut + 1]))

    def failing(self):
        subband = self.subband()
        self.case.load(subband, embedded([[1.6, 0], [0.8, 1.2]], 12))
        self.case.channels.pop(subband, None)
        self.case.pair(subband, sparse([1.3, 0.5], 12), sparse([1.2, 0.4], 12))

    def refused(self):
        factors = refused_factors(self.rng)
        subband = self.subband()
        self.case.load(subband, factors[int(self.rng.integers(0, len(factors)))])
        self.case.channels.pop(subband, None)


def case_random():
    case = Case("random", 12)
    for subband in range(6):
        case.load(subband)
    traffic = RandomTraffic(case)
    for _ in range(80):
        traffic.step()
    case.reset(4)
    for subband in range(6):
        case.load(subband)
    for _ in range(80):
        traffic.step()
    case.barrier()
    case.register_read(model.VALID)
    case.register_read(model.ERRORS)
    return case


def case_latency_runout():
    case = Case("latency_runout", 14)
    for trial, offset in enumerate(RUNOUT_OFFSETS):
        if trial > 0:
            case.barrier()
            case.reset(4)
        case.load(9)
        case.load(10)
        case.barrier(16)
        case.revision(9, 3)
        case.barrier(offset)
        case.revision(10, 3)
    require(case.codes("pair") == [model.FACTOR] * 2 * len(RUNOUT_OFFSETS), "run-out pairs")
    return case


CASES = [case_workload, case_latency, case_same_subband, case_refresh64,
         case_fade, case_saturation, case_wrap, case_config, case_inflight,
         case_reset_ingress, case_reset_egress, case_random, case_latency_runout]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=CASES_PATH)
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    for build in CASES:
        name = build.__name__[len("case_"):]
        if args.names and name not in args.names:
            continue
        case = build()
        case.write(args.output)
        print("%-14s %5d input lines, %4d pair and %4d other responses" % (
            name, len(case.items), len(case.codes("pair")), len(case.codes("other"))))


if __name__ == "__main__":
    main()
