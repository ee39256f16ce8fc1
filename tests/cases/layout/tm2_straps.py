#!/usr/bin/env python3
"""Writes a GDS with two parallel TopMetal2 straps, the bad input of check_tm2_spacing.py."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("out")
parser.add_argument("--width", type=float, default=6.0, help="strap width, um")
parser.add_argument("--space", type=float, default=4.0, help="space between the straps, um")
parser.add_argument("--length", type=float, default=60.0, help="parallel run, um")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_straps")
metal = layout.layer(134, 0)

# Two vertical straps, the second offset upwards by 10 um, so the run is shorter than the straps
length = args.length + 10.0
first = db.DBox(0.0, 0.0, args.width, length)
second = db.DBox(args.width + args.space, 10.0, 2 * args.width + args.space, 10.0 + length)
top.shapes(metal).insert(first)
top.shapes(metal).insert(second)
layout.write(args.out)
