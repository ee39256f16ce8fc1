#!/usr/bin/env python3
"""Stacked static IR drop: the top's drop at each partition plus the partition's own worst drop."""

import argparse
import csv
import math
import os
import sys

# The specification's shares, in percent of the supply at virus power
STACK_PCT = 1.6
TOP_PCT = 0.9
PARTITION_PCT = 0.7

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_voltages(path):
    """Rows of an analyze_power_grid voltage file as (instance, terminal, layer, x, y, volts)."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or tuple(column.strip() for column in header) != COLUMNS:
            fail(f"{path}: the header is {header}, not {list(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path}:{number}: a value is not finite")
            # The file escapes the brackets of bus instance names
            instance = row[0].replace("\\", "")
            rows.append((instance, row[1], row[2], x, y, volts))
    if not rows:
        fail(f"{path} holds no voltage")
    return rows


def worst(rows, level, path):
    """The largest drop from the rail's own level (the supply, or 0 for a ground) and its row."""
    drops = [(abs(level - row[5]), row) for row in rows]
    # A rail on the far side of its own level means the wrong net or supply was given.
    if level:
        beyond = [row for row in rows if row[5] > level + 0.001]
    else:
        beyond = [row for row in rows if row[5] < -0.001]
    if beyond:
        fail(f"{path}: {len(beyond)} nodes more than 1 mV beyond {level} V, such as {where(beyond[0])}")
    return max(drops, key=lambda entry: entry[0])


def percent(volts, supply):
    return 100 * volts / supply


def where(row):
    return f"{row[0]} {row[1]} {row[2]} ({row[3]:g}, {row[4]:g})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="folder of the top's NET.voltage.csv files (signoff's OUT/ir)")
    parser.add_argument("partition", help="folder of the partition's NET.voltage.csv files")
    parser.add_argument("--power", nargs="+", default=["VDD"], help="power nets")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground nets")
    parser.add_argument("--instances", nargs="+", default=["u_eng0", "u_eng1", "u_eng2", "u_eng3"],
                        help="partition instances in the top")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the analysis, V")
    parser.add_argument("--power-scale", type=float, default=1.0,
                        help="multiple of the workload's power; drops and the shares scale with it")
    args = parser.parse_args()
    if args.power_scale <= 0:
        fail(f"--power-scale {args.power_scale} is not positive")

    # The static solution is linear in the cells' currents, so every drop and share scales alike.
    stack_pct = STACK_PCT * args.power_scale
    top_pct = TOP_PCT * args.power_scale
    partition_pct = PARTITION_PCT * args.power_scale
    if args.power_scale != 1.0:
        print(f"At {args.power_scale:g} times the workload's power: stack {stack_pct:g}%, top {top_pct:g}%, "
              f"partition {partition_pct:g}% of {args.supply} V")

    failures = []
    print(f"{'rail':<5} {'instance':<8} {'top_mV':>7} {'top_%':>6} {'part_mV':>7} {'part_%':>6} "
          f"{'sum_mV':>7} {'sum_%':>6}  result")
    notes = []
    for net in args.power + args.ground:
        level = args.supply if net in args.power else 0.0
        top_path = os.path.join(args.top, f"{net}.voltage.csv")
        partition_path = os.path.join(args.partition, f"{net}.voltage.csv")
        top_rows = read_voltages(top_path)
        partition_rows = read_voltages(partition_path)

        # Each level against its own share
        top_worst, top_row = worst(top_rows, level, top_path)
        inside, inside_row = worst(partition_rows, level, partition_path)
        top_worst *= args.power_scale
        inside *= args.power_scale
        for name, value, row, share in (("top", top_worst, top_row, top_pct),
                                         ("partition", inside, inside_row, partition_pct)):
            state = "within" if percent(value, args.supply) <= share else "over"
            notes.append(f"{net} {name}: worst {value * 1e3:.2f} mV ({percent(value, args.supply):.3f}%), "
                         f"{state} its {share}% share, at {where(row)}")

        # Stack at each partition
        for instance in args.instances:
            pins = [row for row in top_rows if row[0] == instance]
            if not pins:
                fail(f"{top_path} has no row for {instance}")
            at_pins, _ = worst(pins, level, top_path)
            at_pins *= args.power_scale
            total = at_pins + inside
            result = "pass" if percent(total, args.supply) <= stack_pct else "FAIL"
            if result == "FAIL":
                failures.append(f"{net} at {instance}: {total * 1e3:.2f} mV "
                                f"({percent(total, args.supply):.3f}%) over {stack_pct:g}%")
            print(f"{net:<5} {instance:<8} {at_pins * 1e3:7.2f} {percent(at_pins, args.supply):6.3f} "
                  f"{inside * 1e3:7.2f} {percent(inside, args.supply):6.3f} "
                  f"{total * 1e3:7.2f} {percent(total, args.supply):6.3f}  {result}")

    print()
    for note in notes:
        print(note)
    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: every rail within {stack_pct:g}% of {args.supply} V at every partition")


if __name__ == "__main__":
    main()
