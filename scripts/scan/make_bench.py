#!/usr/bin/env python3
"""Writes the scan-shift testbench of one level from its netlist's port list and its chain report."""

import argparse
import re
import sys


def read_ports(netlist, module):
    """Port directions and widths of the module, in declaration order."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(module)}\s*\(", line):
                    inside = True
                continue
            if re.match(r"\s*endmodule", line):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((direction, name, width))
    if not ports:
        sys.exit(f"make_bench: no module {module} with ports in {netlist}")
    return ports


def read_chains(report):
    """Rows of the chain report: index, scan_in ports, length and scan_out ports."""
    chains = []
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# FAIL"):
                sys.exit(f"make_bench: {report} lists a failure: {line.strip()}")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 12:
                sys.exit(f"make_bench: {report}:{number}: expected 12 fields, found {len(fields)}")
            chains.append({
                "index": int(fields[0]),
                "scan_in": fields[1].split(","),
                "length": int(fields[3]),
                "scan_out": fields[11].split(","),
            })
    if not chains:
        sys.exit(f"make_bench: no chains in {report}")
    return chains


def split_bit(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        sys.exit(f"make_bench: scan port {port} has no bit index")
    return match.group(1), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.level)
    chains = read_chains(args.report)
    names = {name for _, name, _ in ports}

    # Port copies: "north_" and "south_" in a partition, "" at the top
    copies = sorted({split_bit(port)[0][: -len("scan_in")] for chain in chains for port in chain["scan_in"]})
    for prefix in copies:
        for name in (f"{prefix}scan_en", f"{prefix}test_mode"):
            if name not in names:
                sys.exit(f"make_bench: {args.level} has no port {name}")
    clocks = [name for name in ("clk", "reg_clk") if name in names]
    resets = [name for name in ("rst_n", "reg_rst_n") if name in names]
    if "clk" not in clocks:
        sys.exit(f"make_bench: {args.level} has no clk port")

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    lines = []
    add = lines.append
    add(f"// Scan-shift testbench of {args.level}, written by scripts/scan/make_bench.py from {args.report}")
    add("`timescale 1ns / 1ps")
    add("module scan_bench;")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int CYCLES = {cycles};")
    add("  localparam real HALF_PERIOD = 20.0;")
    add("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};")
    add("")

    # Ports
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            add(f"  logic {vector}{name} = '0;")
        else:
            add(f"  wire {vector}{name};")
    add("")
    add(f"  {args.level} dut (")
    add(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    add("  );")
    add("")

    # Pattern
    # Each chain gets its own xorshift sequence, so no two chains carry the same bits.
    add("  bit pattern [CHAINS][CYCLES];")
    add("  int errors = 0;")
    add("  int checked = 0;")
    add("  int unsigned state;")
    add("")
    add("  initial begin")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add(f"      state = 32'h9e3779b9 ^ ({args.seed} * 32'h01000193) ^ (chain * 32'h6c8e9cf5) ^ 32'h1;")
    add("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("        state ^= state << 13;")
    add("        state ^= state >> 17;")
    add("        state ^= state << 5;")
    add("        pattern[chain][cycle] = state[0];")
    add("      end")
    add("    end")
    add("")
    for name in resets:
        add(f"    {name} = 1'b1;")
    for number, prefix in enumerate(copies):
        add("")
        add(f"    // Shift through the {prefix or 'top'} copy of the scan ports")
        for other in copies:
            value = "1'b1" if other == prefix else "1'b0"
            add(f"    {other}test_mode = {value};")
            add(f"    {other}scan_en = {value};")
            for chain in chains:
                for port in chain["scan_in"]:
                    base, bit = split_bit(port)
                    if base.startswith(other) and base[len(other):] == "scan_in":
                        add(f"    {base}[{bit}] = 1'b0;")
        add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
        for chain in chains:
            for port in chain["scan_in"]:
                base, bit = split_bit(port)
                if base == f"{prefix}scan_in":
                    add(f"      {base}[{bit}] = pattern[{chain['index']}][cycle];")
        add("      #(HALF_PERIOD - 1.0);")
        for chain in chains:
            for port in chain["scan_out"]:
                base, bit = split_bit(port)
                if base not in names:
                    sys.exit(f"make_bench: {args.level} has no port {base}")
                add(f"      check({chain['index']}, {number}, cycle, \"{port}\", {base}[{bit}]);")
        add("      #1.0;")
        for name in clocks:
            add(f"      {name} = 1'b1;")
        add("      #(HALF_PERIOD);")
        for name in clocks:
            add(f"      {name} = 1'b0;")
        add("    end")
    add("")
    add("    $display(\"scan shift: %0d chains, %0d bits checked, %0d mismatches\", CHAINS, checked, errors);")
    add("    if (errors != 0 || checked == 0) begin")
    add("      $display(\"SCAN SHIFT FAIL\");")
    add("      $fatal(1);")
    add("    end")
    add("    $display(\"SCAN SHIFT PASS\");")
    add("    $finish;")
    add("  end")
    add("")

    # Output check
    # Just before each rising edge, a chain of length L shows the bit that went in L edges earlier.
    add("  int reported [CHAINS][" + str(len(copies)) + "];")
    add("  task automatic check(input int chain, input int copy, input int cycle, input string port, input logic value);")
    add("    logic expected;")
    add("    if (cycle < LENGTH[chain]) return;")
    add("    expected = pattern[chain][cycle - LENGTH[chain]];")
    add("    checked++;")
    add("    if (value !== expected) begin")
    add("      errors++;")
    add("      if (reported[chain][copy] < 5)")
    add("        $display(\"chain %0d: %s is %b before edge %0d, expected %b\", chain, port, value, cycle, expected);")
    add("      reported[chain][copy]++;")
    add("    end")
    add("  endtask")
    add("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
