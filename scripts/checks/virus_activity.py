#!/usr/bin/env python3
"""Multiplier and bank activity of the power workload: python3 scripts/checks/virus_activity.py [--patch FILE]"""

import argparse
import os

import activity_harness
import checklib
from checklib import CheckError

NAME = "virus_activity"

# Every multiplier's operands must change in 90% of the window's cycles, and every bank must be
# accessed in every cycle, as the stress mode of the interface requires.
TOGGLE_BAR = 0.90
ACCESS_BAR = 1.0


def bar_of(column):
    """The bar of a column, or None for the core's busy level and the lanes' issue share, which are shown only."""
    if ".bank_" in column:
        return ACCESS_BAR
    if column.endswith("_issue") or column.endswith("core_busy"):
        return None
    return TOGGLE_BAR


def read_activity(path, columns, start_ns, end_ns):
    counts = [0] * len(columns)
    cycles = 0
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != len(columns) or set(fields[1]) - {"0", "1"}:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            time = float(fields[0])
            if start_ns - 1e-3 <= time <= end_ns + 1e-3:
                cycles += 1
                for index, flag in enumerate(fields[1]):
                    counts[index] += flag == "1"
    return cycles, counts


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ first")
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build", "checks", NAME))
    arguments = parser.parse_args()
    work = checklib.fresh_dir(arguments.work)

    files = checklib.rtl_copy(work, arguments.patch)
    lanes = checklib.parameter(os.path.join(work, "rtl", "engine", "lll_engine.sv"), "NUM_LANES")
    activity_log = os.path.join(work, "activity.txt")
    harness = os.path.join(work, "activity_tb.sv")
    columns = activity_harness.write(harness, lanes, activity_log)

    # Build and run the power workload
    bench = checklib.verilator_bench(work, files, harness, "activity_tb")
    design = checklib.design()
    period = design["clocks"][0]["period_ns"]
    log = checklib.run([bench, "+test=virus", f"+period_ns={period}"], os.path.join(work, "run.log"), 600)
    if not checklib.bench_verdict(log):
        raise CheckError(f"the virus run did not pass, see {work}/run.log")
    if f"ACTIVITY lanes{f' {lanes}' * activity_harness.ENGINES}" not in log:
        raise CheckError(f"the engines were not built with {lanes} lanes")
    figures = checklib.figures(log)
    for name in ("virus_from_ns", "virus_to_ns"):
        if name not in figures:
            raise CheckError(f"the virus run printed no {name}")

    # Fractions over the power window
    start, end = figures["virus_from_ns"], figures["virus_to_ns"]
    expected = round((end - start) / period) + 1
    cycles, counts = read_activity(activity_log, columns, start, end)
    if cycles != expected:
        raise CheckError(f"{cycles} logged cycles in the window, expected {expected}")
    print(f"power window {start:.3f} to {end:.3f} ns, {cycles} cycles; "
          f"streams rin {figures.get('virus_rin_fraction')}, det {figures.get('virus_det_fraction')}")

    failures = []
    report = os.path.join(work, "activity_report.txt")
    with open(report, "w") as stream:
        stream.write(f"{'column':18} {'fraction':>8} {'bar':>5}\n")
        for name, count in zip(columns, counts):
            fraction = count / cycles
            bar = bar_of(name)
            if bar is None:
                stream.write(f"{name:18} {fraction:8.4f}\n")
                continue
            stream.write(f"{name:18} {fraction:8.4f} {bar:5.2f}" + ("  below the bar" if fraction < bar else "") + "\n")
            if fraction < bar:
                failures.append(f"{name} {fraction:.4f}")
    with open(report) as stream:
        print(stream.read().rstrip())
    lowest = min(count / cycles for name, count in zip(columns, counts) if bar_of(name) == TOGGLE_BAR)
    banks = min(count / cycles for name, count in zip(columns, counts) if bar_of(name) == ACCESS_BAR)
    detail = f"lowest multiplier {lowest:.4f} (bar {TOGGLE_BAR}), lowest bank {banks:.4f} (bar {ACCESS_BAR})"
    if failures:
        detail += "; below: " + ", ".join(failures)
    return checklib.verdict(NAME, not failures, detail)


if __name__ == "__main__":
    checklib.main_guard(NAME, body)
