#!/usr/bin/env python3
"""Writes a copy of a synthesized netlist in which one register's RESET_B comes from a reset net of its module.

Run as: python3 tests/cases/checks/rewire_reset.py IN OUT [--module top_regbank] [--register delta[0]] [--reset rst_n]
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="top_regbank")
    parser.add_argument("--register", default="delta[0]")
    parser.add_argument("--reset", default="rst_n")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    # Module of the register
    modules = list(re.finditer(r"^module \\?" + re.escape(arguments.module) + r"\b[^\n]*$", text, re.M))
    if len(modules) != 1:
        sys.exit(f"{len(modules)} modules named {arguments.module} in {arguments.netlist}, expected one")
    start = modules[0].start()
    end = text.index("\nendmodule", start)
    module = text[start:end]
    if not re.search(r"\binput\b[^;]*\b" + re.escape(arguments.reset) + r"\s*;", module):
        sys.exit(f"{arguments.module} has no input {arguments.reset}")

    # Its flip-flop
    instance = re.compile(r"(\\" + re.escape(arguments.register) + r"\$\S*\s*\([^;]*?\.RESET_B\()([^)]*)(\))", re.S)
    found = instance.findall(module)
    if len(found) != 1:
        sys.exit(f"{len(found)} flip-flops for {arguments.register} in {arguments.module}, expected one")
    edited = instance.sub(lambda match: match.group(1) + arguments.reset + match.group(3), module)

    with open(arguments.output, "w") as stream:
        stream.write(text[:start] + edited + text[end:])
    print(f"{arguments.module}: RESET_B of {arguments.register} now {arguments.reset} (was {found[0][1]})")


if __name__ == "__main__":
    main()
