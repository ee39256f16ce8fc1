#!/usr/bin/env python3
"""Current drawn from each supply tap in sign-off's static IR run of the top"""

import argparse
import csv
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def tap_currents(folder, net):
    # The solver's script names the feed boxes, and its segment table gives the current in every resistor.
    # A tap's current is the sum over the resistors that join one of its TopMetal2 nodes to the grid.
    script_path = os.path.join(folder, f"{net}.tcl")
    with open(script_path) as script:
        text = script.read()
    boxes = [tuple(int(value) / 1000 for value in box) for box in
             re.findall(r'\[list "TopMetal2" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)]
    volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
    if not boxes or volts is None:
        fail(f"{script_path}: no TopMetal2 sources or no supply voltage")

    def tap_of(layer, x, y):
        if layer != "TopMetal2":
            return None
        for index, (x_min, y_min, x_max, y_max) in enumerate(boxes):
            if x_min <= x <= x_max and y_min <= y <= y_max:
                return index
        return None

    currents = [0.0] * len(boxes)
    segments = [0] * len(boxes)
    table_path = os.path.join(folder, f"{net}.current.csv")
    with open(table_path) as table:
        rows = csv.reader(table)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            fail(f"{table_path}: unexpected header {header}")
        for row in rows:
            ends = (tap_of(row[0], float(row[1]), float(row[2])), tap_of(row[3], float(row[4]), float(row[5])))
            if (ends[0] is None) != (ends[1] is None):
                index = ends[0] if ends[0] is not None else ends[1]
                currents[index] += abs(float(row[6]))
                segments[index] += 1
    if not all(segments):
        fail(f"{net}: tap {segments.index(0) + 1} joins no resistor")
    return boxes, currents, float(volts.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of the top (build/signoff/flagtail)")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.signoff, "report.json")) as report:
        power_mw = json.load(report)["figures"].get("power_mw")
    if power_mw is None:
        fail("report.json holds no power_mw")

    print(f"Supply taps at {power_mw:.1f} mW ({arguments.signoff})")
    print(f"{'net':4s} {'tap':>3s} {'x_um':>9s} {'y_um':>9s} {'current_mA':>11s} {'share':>6s}")
    for net in ("VDD", "VSS"):
        boxes, currents, volts = tap_currents(os.path.join(arguments.signoff, "ir"), net)
        total = sum(currents)
        for index, (box, current) in enumerate(zip(boxes, currents), 1):
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            print(f"{net:4s} {index:3d} {x:9.2f} {y:9.2f} {current * 1000:11.1f} {current / total:6.1%}")
        expected = power_mw / 1000 / volts
        print(f"{net:4s} all {'':9s} {'':9s} {total * 1000:11.1f}   (power over supply {expected * 1000:.1f} mA)")
        # The taps together must carry the whole power, or the table missed a path out of a tap.
        if abs(total - expected) > 0.01 * expected:
            fail(f"{net}: the taps carry {total * 1000:.1f} mA, and the power needs {expected * 1000:.1f} mA")


if __name__ == "__main__":
    main()
