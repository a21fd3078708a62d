#!/usr/bin/env python3
"""Bit-true model of the candidate sorter, and the case generator for sorter_tb.

Usage: sorter_ref.py OUTDIR [SEED]   (writes sort_cases.txt)
"""
import os
import sys

import numpy as np

LIST_SIZE = 16


def overlap(m):
    if m < 0:
        return 16 + m
    if m <= 64:
        return 16
    return 80 - m


def echo_shift(m):
    ov = overlap(m)
    if ov >= 12:
        return 0
    if ov >= 8:
        return 1
    if ov >= 6:
        return 2
    if ov >= 4:
        return 3
    return {3: 4, 2: 5, 1: 7}[ov]


def rank(entry):
    offset, power = entry
    return (-power, offset)


def is_echo(strong, weak):
    d = weak[0] - strong[0]
    if d % 32 not in (0, 1):
        return False
    m = d // 32
    if m == 0 or m < -15 or m > 79:
        return False
    return weak[1] <= (strong[1] >> echo_shift(m))


class Sorter:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = []
        self.power_before = None

    def add(self, offset, power):
        if offset == -1:
            self.power_before = power
            return
        new = (offset, power)

        # merge with the stronger neighbour, then treat the pair as the candidate
        neighbours = [e for e in self.entries if e[0] in (offset - 1, offset + 1)]
        if neighbours:
            best = min(neighbours, key=rank)
            self.entries.remove(best)
            new = (min(offset, best[0]), max(power, best[1]))

        # echo rule both ways; a dropped candidate removes nothing
        weaker = []
        for entry in self.entries:
            if rank(entry) < rank(new):
                if is_echo(entry, new):
                    return
            elif is_echo(new, entry):
                weaker.append(entry)
        for entry in weaker:
            self.entries.remove(entry)

        self.entries.append(new)
        self.entries.sort(key=rank)
        del self.entries[LIST_SIZE:]

    def finish(self):
        if self.power_before is not None:
            self.entries = [e for e in self.entries
                            if not (e[0] == 0 and self.power_before >= e[1])]

    def pop(self):
        return self.entries.pop(0)


# Cases for sorter_tb: a list of operations
#   K            clear
#   C o p        candidate
#   F            finish
#   P n          pop n entries (the bench checks count and each top)
#   G gap        idle cycles between candidates (0 = back to back)

def echo_cases(rng):
    ops = []
    for m in (1, 64, 70, 79, -3, -15, 65, 72, 77):
        e = echo_shift(m)
        for odd in (0, 1):
            for strong_first in (True, False):
                for margin in (0, 1):
                    s0 = 1200 if m > 0 else 2500
                    strong = (s0, int(rng.integers(1 << 20, 1 << 23)))
                    weak = (s0 + 32 * m + odd, (strong[1] >> e) + margin)
                    spots = [o for o in np.arange(10, 4000, 7)
                             if abs(o - strong[0]) > 2 and abs(o - weak[0]) > 2]
                    filler = [(int(o), int(rng.integers(1000, 1 << 18)))
                              for o in rng.choice(spots, 5, replace=False)]
                    ops.append(("K",))
                    ops.append(("G", int(rng.integers(0, 3))))
                    order = [strong, weak] if strong_first else [weak, strong]
                    for o, p in filler[:3] + order + filler[3:]:
                        ops.append(("C", o, p))
                    ops.append(("F",))
                    ops.append(("P", 17))
    return ops


def merge_boundary_cases(rng):
    ops = []
    # neighbour pairs in both orders and both neighbours present
    for trial in range(12):
        ops.append(("K",))
        ops.append(("G", trial % 3))
        used = set()
        for _ in range(6):
            o = int(rng.integers(100, 3900))
            if any(abs(o - u) < 70 for u in used):
                continue
            used.add(o)
            kind = int(rng.integers(0, 3))
            pa, pb, pc = (int(x) for x in rng.integers(1 << 10, 1 << 22, 3))
            if trial % 4 == 0:
                pb = pa
            if kind == 0:
                ops += [("C", o, pa), ("C", o + 1, pb)]
            elif kind == 1:
                ops += [("C", o + 1, pa), ("C", o, pb)]
            else:
                ops += [("C", o - 1, pa), ("C", o + 1, pb), ("C", o, pc)]
        ops.append(("F",))
        ops.append(("P", 17))
    # boundary: power at -1 against the entry at 0, merged 0/1, no -1 at all
    for trial in range(10):
        ops.append(("K",))
        p0 = int(rng.integers(5000, 1 << 22))
        pm1 = p0 + (0, -1, 1, 0, 5, -5, 0, 0, 1, 0)[trial]
        ops.append(("C", 0, p0))
        ops.append(("C", 300, int(rng.integers(1000, 1 << 22))))
        if trial in (6, 7):
            ops.append(("C", 1, p0 + (3 if trial == 6 else -3)))
        if trial != 9:
            ops.append(("C", -1, pm1))
        if trial == 8:
            ops.append(("C", 2, p0 - 7))
        ops.append(("C", 4095, int(rng.integers(1000, 1 << 22))))
        ops.append(("F",))
        ops.append(("P", 17))
    return ops


def full_cases(rng):
    ops = []
    for trial in range(6):
        ops.append(("K",))
        ops.append(("G", trial % 2))
        offsets = rng.choice(np.arange(0, 4096, 5), 40, replace=False)
        for k, o in enumerate(offsets):
            if trial == 2:
                p = 1 << 20
            elif trial == 3:
                p = 5000000 - 1000 * k
            else:
                p = int(rng.integers(1000, 1 << 23))
            ops.append(("C", int(o), p))
        ops.append(("F",))
        ops.append(("P", int(rng.integers(3, 17))))
    return ops


def random_cases(rng, rounds):
    ops = []
    for trial in range(rounds):
        ops.append(("K",))
        ops.append(("G", int(rng.integers(0, 4))))
        count = int(rng.integers(1, 60))
        centre = rng.integers(0, 4096, 4)
        offsets = set()
        while len(offsets) < count:
            if rng.random() < 0.6:
                c = int(rng.choice(centre))
                o = c + 32 * int(rng.integers(-16, 81)) + int(rng.integers(-1, 3))
            else:
                o = int(rng.integers(-1, 4096))
            if -1 <= o <= 4095:
                offsets.add(o)
        offsets = sorted(offsets, key=lambda o: (o % 2, o)) if trial % 2 else list(offsets)
        if trial % 2 == 0:
            rng.shuffle(offsets)
        for o in offsets:
            if rng.random() < 0.1:
                p = int(rng.integers(0, 8))
            else:
                p = int(rng.integers(0, 1 << int(rng.integers(4, 24))))
            ops.append(("C", int(o), p))
        ops.append(("F",))
        ops.append(("P", int(rng.integers(0, 18))))
    return ops


def run_ops(ops):
    """Expected values: for each P, the count after finish and the popped entries."""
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
            expected.append((len(sorter.entries), list(sorter.entries[:op[1]])))
            del sorter.entries[:op[1]]
    return expected


def write_ops(path, ops):
    expected = iter(run_ops(ops))
    with open(path, "w") as out:
        out.write("# generated by tests/unit/sorter_ref.py\n")
        for op in ops:
            if op[0] == "P":
                count, popped = next(expected)
                out.write("P %d %d\n" % (op[1], count))
                for o, p in popped:
                    out.write("E %d %d\n" % (o, p))
            else:
                out.write(" ".join(str(x) for x in op) + "\n")
        out.write("X\n")


def main():
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 7)
    ops = echo_cases(rng) + merge_boundary_cases(rng) + full_cases(rng) + random_cases(rng, 300)
    write_ops(os.path.join(outdir, "sort_cases.txt"), ops)
    print("sorter operations %d, candidates %d" % (len(ops), sum(1 for op in ops if op[0] == "C")))


if __name__ == "__main__":
    main()
