#!/usr/bin/env python3
"""Writes a copy of a netlist in which one chain is cut: the chain's last flop gets its scan input tied to 0.

The shift simulation must fail on this copy. Usage: break_chain.py NETLIST CHAIN_REPORT CHAIN OUT
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, report, chain, out = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

    last = None
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#") and fields[0] == chain:
                last = fields[10].replace("\\", "")
    if last is None:
        sys.exit(f"break_chain: no chain {chain} in {report}")

    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"\\" + re.escape(last) + r"\s+\(", text)
    if match is None:
        sys.exit(f"break_chain: no instance {last} in {netlist}")
    start = match.start()
    end = text.index(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        sys.exit(f"break_chain: {last} has {count} SCD connections")

    with open(out, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"break_chain: chain {chain} cut at the scan input of {last}")


if __name__ == "__main__":
    main()
