#!/usr/bin/env python3
"""Writes a small top and partition netlist whose boundary path runs through a buffer chain."""

import argparse
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder")
parser.add_argument("--stages", type=int, default=120, help="buffers inside the partition")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)

partition = [
    "module lll_engine (clk, data_in, data_out);",
    "  input clk;",
    "  input data_in;",
    "  output data_out;",
    "  wire rst_n;",
]
partition += [f"  wire chain_{index};" for index in range(args.stages + 1)]
partition += [
    "  sg13g2_tiehi tie (.L_HI(rst_n));",
    "  assign chain_0 = data_in;",
]
for index in range(args.stages):
    partition.append(f"  sg13g2_buf_1 stage_{index} (.A(chain_{index}), .X(chain_{index + 1}));")
partition += [
    f"  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(chain_{args.stages}), .RESET_B(rst_n), .Q(data_out));",
    "endmodule",
]

top = [
    "module flagtail (clk, d, q);",
    "  input clk;",
    "  input d;",
    "  output q;",
    "  wire rst_n;",
    "  wire launch;",
    "  wire [3:0] result;",
    "  sg13g2_tiehi tie (.L_HI(rst_n));",
    "  sg13g2_dfrbpq_1 source (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(launch));",
]
for index in range(4):
    top.append(f"  lll_engine u_eng{index} (.clk(clk), .data_in(launch), .data_out(result[{index}]));")
top += [
    "  sg13g2_xor2_1 merge (.A(result[0]), .B(result[3]), .X(q));",
    "endmodule",
]

for name, lines in (("partition.v", partition), ("top.v", top)):
    with open(os.path.join(args.folder, name), "w") as stream:
        stream.write("\n".join(lines) + "\n")
