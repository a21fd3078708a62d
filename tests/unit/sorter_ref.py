#!/usr/bin/env python3
"""Case generator for sorter_tb, with the expected lists from the sorter of the reference model.

Usage: sorter_ref.py OUTDIR [SEED]   (writes sort_cases.txt)
"""
import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import kinsale_model as model  # noqa: E402

CHIP_CASES = ("quarter", "workload", "worst")


class Sorter:
    """The model's sorter with the rule set of the chip (the defaults of Config)."""

    def __init__(self):
        config = model.Config()
        self.model = model.Sorter(config.echo_rule, config.power_bound, config.sidelobe_rule,
                                  config.pair_rule)

    def clear(self):
        self.model.clear()

    def add(self, offset, power):
        self.model.push(offset, power)

    def finish(self):
        self.model.finish()

    def pop(self):
        return self.model.pop()

    @property
    def entries(self):
        return self.model.entries()


# Cases for sorter_tb: a list of operations
#   K            clear
#   C o p        candidate
#   F            finish
#   P n          pop n entries (the bench checks count and each top); without
#                a finish before it, the unpaired entries are popped as well
#   G gap        idle cycles between candidates (0 = back to back)

def burst(offset, power, rng):
    """Both copies of a burst, the first at offset and its partner one sample
    after or before, with a power near the given one."""
    partner = offset + (1 if rng.random() < 0.7 else -1)
    second = max(0, power - int(rng.integers(0, max(2, power // 8))))
    copies = [(offset, power), (partner, second)]
    if rng.random() < 0.5:
        copies.reverse()
    return copies


def pass_order(candidates, rng):
    """Even offsets first, then odd, each in ascending order as the detector
    sends them, or a random order."""
    if rng.random() < 0.6:
        return sorted(candidates, key=lambda c: (c[0] % 2, c[0]))
    order = list(candidates)
    rng.shuffle(order)
    return order


def fillers(rng, count):
    return [copy for _ in range(count)
            for copy in burst(int(rng.integers(2, 4090)), int(rng.integers(1 << 10, 1 << 22)), rng)]


def emit(ops, candidates, rng):
    """Candidates in pass order or shuffled; an offset comes once a round, as from the detector."""
    seen = set()
    for offset, power in pass_order(candidates, rng):
        if -1 <= offset <= 4095 and offset not in seen:
            seen.add(offset)
            ops.append(("C", offset, min(max(power, 0), (1 << 24) - 1)))


def close_round(ops, rng, finish_share=0.8):
    if rng.random() < finish_share:
        ops.append(("F",))
    ops.append(("P", 17))


def bound_cases(rng):
    """A weak burst at distance 32 m + r from a strong one, at the power bound
    and one above it, on and off the grid, inside and just outside the window."""
    ops = []
    symbols = (-16, -15, -12, -9, -4, -2, -1, 0, 1, 2, 40, 64, 65, 68, 72, 76, 78, 79, 80)
    residues = (0, 1, 2, 3, 4, 8, 12, 16, 20, 24, 28, 30, 31)
    for m in symbols:
        for r in residues:
            for margin in (0, 1):
                distance = 32 * m + r
                strong_offset = int(rng.integers(600, 1400)) if distance >= 0 else int(rng.integers(2600, 3500))
                weak_offset = strong_offset + distance
                if abs(distance) < 3 or not 0 <= weak_offset <= 4094:
                    continue
                strong_power = int(rng.integers(1 << 18, 1 << 24))
                shift = model.echo_bound_shift(distance)
                bound = strong_power >> (shift if shift is not None else int(rng.integers(0, 11)))
                weak_power = bound + margin
                weak = [(weak_offset, weak_power), (weak_offset + 1, weak_power - int(rng.integers(0, 3)))]
                candidates = burst(strong_offset, strong_power, rng) + weak + fillers(rng, 2)
                ops.append(("K",))
                ops.append(("G", int(rng.integers(0, 3))))
                emit(ops, candidates, rng)
                close_round(ops, rng)
    return ops


def pair_cases(rng):
    """Lone copies, copies in either order, both neighbours of a candidate, and
    the offsets -1, 0, 1, 4094 and 4095."""
    ops = []
    for trial in range(80):
        ops.append(("K",))
        ops.append(("G", trial % 3))
        candidates = []
        used = []
        for _ in range(5):
            offset = int(rng.integers(10, 4080))
            if any(abs(offset - u) < 80 for u in used):
                continue
            used.append(offset)
            power = int(rng.integers(1 << 12, 1 << 22))
            kind = int(rng.integers(0, 6))
            if kind == 0:
                candidates.append((offset, power))
            elif kind == 1:
                candidates.append((offset | 1, power))
            elif kind == 2:
                candidates += [(offset - 1, power), (offset + 1, power if trial % 4 == 0 else power // 2),
                               (offset, power + int(rng.integers(-5, 5)))]
            elif kind == 3:
                candidates += [(offset | 1, power), (offset & ~1, power)]
            else:
                candidates += burst(offset, power, rng)
        edge = trial % 8
        power = int(rng.integers(5000, 1 << 22))
        if edge == 0:
            candidates += [(0, power), (1, power - 3), (-1, power)]
        elif edge == 1:
            candidates += [(0, power), (1, power + 7), (-1, power + 6)]
        elif edge == 2:
            candidates += [(0, power), (-1, power - 1), (1, power - 2)]
        elif edge == 3:
            candidates += [(0, power), (-1, power + 1)]
        elif edge == 4:
            candidates += [(4095, power)]
        elif edge == 5:
            candidates += [(4094, power), (4095, power - 9)]
        elif edge == 6:
            candidates += [(0, 0), (1, 0)]
        else:
            candidates += [(-1, power), (1, power), (2, power - 1), (4093, power), (4095, power >> 4)]
        emit(ops, candidates, rng)
        close_round(ops, rng, 0.7)
    return ops


def full_cases(rng):
    ops = []
    for trial in range(8):
        ops.append(("K",))
        ops.append(("G", trial % 2))
        starts = rng.choice(np.arange(4, 4090, 7), 30, replace=False)
        candidates = []
        for k, offset in enumerate(starts):
            if trial == 2:
                power = 1 << 20
            elif trial == 3:
                power = 5000000 - 1000 * k
            else:
                power = int(rng.integers(1000, 1 << 23))
            candidates += burst(int(offset), power, rng)
        emit(ops, candidates, rng)
        close_round(ops, rng)
    return ops


def random_cases(rng, rounds):
    """Bursts, echoes and sidelobes around a few centres, and lone copies."""
    ops = []
    for trial in range(rounds):
        ops.append(("K",))
        ops.append(("G", int(rng.integers(0, 4))))
        centres = rng.integers(0, 4096, 4)
        peaks = {int(c): int(rng.integers(1 << 16, 1 << 24)) for c in centres}
        candidates = []
        for _ in range(int(rng.integers(1, 50))):
            centre = int(rng.choice(centres))
            kind = rng.random()
            if kind < 0.5:
                offset = centre + 32 * int(rng.integers(-16, 81)) + int(rng.integers(-1, 3))
            elif kind < 0.8:
                offset = centre + int(rng.integers(-40, 41))
            else:
                offset = int(rng.integers(-1, 4096))
            if rng.random() < 0.1:
                power = int(rng.integers(0, 8))
            else:
                power = peaks[centre] >> int(rng.integers(0, 14))
            candidates += burst(offset, power, rng) if rng.random() < 0.6 else [(offset, power)]
        emit(ops, candidates, rng)
        close_round(ops, rng, 0.85)
    return ops


def read_samples(path):
    words = np.array([int(line, 16) for line in open(path) if not line.startswith("//")], dtype=np.int64)
    adc_i = (words >> 10) & 0x3FF
    adc_q = words & 0x3FF
    return adc_i - ((adc_i & 0x200) << 1), adc_q - ((adc_q & 0x200) << 1)


def chip_rounds(name):
    """The detector's candidates of every round of a chip case, in arrival order."""
    folder = os.path.join(ROOT, "tests", "cases")
    lanes = 4
    for line in open(os.path.join(folder, name + ".expected")):
        if line.startswith("// lanes:"):
            lanes = int(line.split(":")[1])
    rounds = []
    detect = model.detect

    def recorded(*args):
        candidates = detect(*args)
        rounds.append(candidates)
        return candidates

    model.detect = recorded
    try:
        results = model.Receiver(model.Config(lanes=lanes)).run(*read_samples(os.path.join(folder, name + ".samples")))
    finally:
        model.detect = detect
    lists = [entries for result in results for entries in result.lists]
    assert len(lists) == len(rounds)
    return rounds, lists


def chip_cases():
    ops = []
    for name in CHIP_CASES:
        rounds, lists = chip_rounds(name)
        for candidates, entries in zip(rounds, lists):
            sorter = Sorter()
            for offset, power in candidates:
                sorter.add(offset, power)
            sorter.finish()
            assert sorter.entries == entries
            ops.append(("K",))
            ops.append(("G", 0))
            ops += [("C", offset, power) for offset, power in candidates]
            ops.append(("F",))
            ops.append(("P", 17))
        print("%-9s rounds %2d, candidates %5d, entries %3d" % (
            name, len(rounds), sum(len(c) for c in rounds), sum(len(e) for e in lists)))
    return ops


def run_ops(ops):
    """Expected values: for each P, the count before it and the popped entries."""
    sorter = Sorter()
    expected = []
    for op in ops:
        if op[0] == "K":
            sorter.clear()
        elif op[0] == "C":
            sorter.add(op[1], op[2])
        elif op[0] == "F":
            sorter.finish()
        elif op[0] == "P":
            entries = sorter.entries
            expected.append((len(entries), entries[:op[1]]))
            for _ in entries[:op[1]]:
                sorter.pop()
    return expected


def write_ops(path, ops):
    expected = iter(run_ops(ops))
    with open(path, "w") as out:
        out.write("# generated by tests/unit/sorter_ref.py\n")
        for op in ops:
            if op[0] == "P":
                count, popped = next(expected)
                out.write("P %d %d\n" % (op[1], count))
                for offset, power in popped:
                    out.write("E %d %d\n" % (offset, power))
            else:
                out.write(" ".join(str(x) for x in op) + "\n")
        out.write("X\n")


def main():
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 7)
    ops = bound_cases(rng) + pair_cases(rng) + full_cases(rng) + random_cases(rng, 300) + chip_cases()
    write_ops(os.path.join(outdir, "sort_cases.txt"), ops)
    print("sorter operations %d, candidates %d, entries popped %d" % (
        len(ops), sum(1 for op in ops if op[0] == "C"), sum(len(p) for _, p in run_ops(ops))))


if __name__ == "__main__":
    main()
