#!/usr/bin/env python3
"""Writes a netlist whose clock reaches one flop directly and another through a buffer chain."""

import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("out")
parser.add_argument("--stages", type=int, default=80, help="buffers ahead of the late flop")
args = parser.parse_args()

lines = [
    "module clock_chain (clk, d, q_early, q_late);",
    "  input clk;",
    "  input d;",
    "  output q_early;",
    "  output q_late;",
    "  wire rst_n;",
]
lines += [f"  wire chain_{index};" for index in range(args.stages + 1)]
lines += [
    "  sg13g2_tiehi tie (.L_HI(rst_n));",
    "  assign chain_0 = clk;",
]
for index in range(args.stages):
    lines.append(f"  sg13g2_buf_1 stage_{index} (.A(chain_{index}), .X(chain_{index + 1}));")
lines += [
    "  sg13g2_dfrbpq_1 early (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q_early));",
    f"  sg13g2_dfrbpq_1 late (.CLK(chain_{args.stages}), .D(d), .RESET_B(rst_n), .Q(q_late));",
    "endmodule",
]
with open(args.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
