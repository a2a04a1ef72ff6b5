#!/usr/bin/env python3
"""First rotation indices of the DVB-S2 scrambler, computed from the m-sequences.

The model computes z(i+131072) from masks on its shift registers. This script
runs the two sequences out to i+131072 instead, so the two methods check each
other. With --check FILE it compares its figures with the literals of the
model's self-test and exits non-zero on a difference.
"""

import re
import sys

SHIFT = 131072
COUNT = 64
# start values of the x register, bit k holding x(k)
STARTS = [0x00001, 0x2A5F3]


def sequence(start, taps, length):
    seq = [(start >> k) & 1 for k in range(18)]
    for i in range(length - 18):
        bit = 0
        for tap in taps:
            bit ^= seq[i + tap]
        seq.append(bit)
    return seq


def rotations(start):
    length = SHIFT + COUNT + 18
    x = sequence(start, [0, 7], length)
    y = sequence(0x3FFFF, [0, 5, 7, 10], length)
    z = [a ^ b for a, b in zip(x, y)]
    return [2 * z[i + SHIFT] + z[i] for i in range(COUNT)]


def literal(start):
    return "".join(str(r) for r in rotations(start))


def main():
    lines = {start: literal(start) for start in STARTS}
    for start, text in lines.items():
        print(f"18'h{start:05x} {text}")
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        source = open(sys.argv[2]).read()
        found = dict(re.findall(r"gold_case\(18'h([0-9a-fA-F]+),\s*\"([0-3]+)\"\)", source))
        for start, text in lines.items():
            key = f"{start:05x}"
            if found.get(key) != text:
                print(f"mismatch for start 18'h{key}: self-test has {found.get(key)}")
                return 1
        print("gold literals match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
