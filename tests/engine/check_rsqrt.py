#!/usr/bin/env python3
"""Compare the results written by eng_rsqrt_tb with the reference model's rsqrt and swap root."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.lll_model import rsqrt  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_rsqrt.py RESULTS MINIMUM_COUNT")
    checked = 0
    wrong = 0
    mantissas = set()
    for number, line in enumerate(Path(sys.argv[1]).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"line {number} cannot be read: {line!r}")
        x, y, h, f, root = (int(field) for field in fields)
        want_y, want_h, want_f = rsqrt(x)
        want_root = (want_f * want_y + (1 << (13 + want_h))) >> (14 + want_h) if x else 0
        checked += 1
        if x:
            mantissas.add(want_f)
        if (y, h, f, root) != (want_y, want_h, want_f, want_root):
            wrong += 1
            if wrong <= 5:
                print(f"x {x}: y h f root {y} {h} {f} {root}, model {want_y} {want_h} {want_f} {want_root}")
    print(f"rsqrt checked {checked} wrong {wrong} mantissas {len(mantissas)}")
    if wrong or checked < int(sys.argv[2]) or len(mantissas) < 49152:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
