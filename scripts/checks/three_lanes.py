#!/usr/bin/env python3
"""Rayleigh throughput with fewer multiplier lanes: python3 scripts/checks/three_lanes.py [--lanes 3] [--bar 55]"""

import argparse
import os
import re

import activity_harness
import checklib
from checklib import CheckError

NAME = "three_lanes"

# The requirements' bar for three lanes, in cycles a tone at the top
CYCLES_PER_TONE_BAR = 55.0
RATE_FAILURE = r"BENCH FAIL cycle \d+ \[figures\] [\d.]+ cycles a tone after tone 256, limit [\d.]+$"


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--bar", type=float, default=CYCLES_PER_TONE_BAR)
    parser.add_argument("--work", default=os.path.join(checklib.ROOT, "build", "checks", NAME))
    arguments = parser.parse_args()
    work = checklib.fresh_dir(arguments.work)

    # The bench may not override parameters, so the lane count is set in a copy of the partition
    files = checklib.rtl_copy(work)
    checklib.set_parameter(os.path.join(work, "rtl", "engine", "lll_engine.sv"), "NUM_LANES", arguments.lanes)
    harness = os.path.join(work, "lanes_tb.sv")
    activity_harness.write(harness, arguments.lanes)

    bench = checklib.verilator_bench(work, files, harness, "activity_tb")
    period = checklib.design()["clocks"][0]["period_ns"]
    log = checklib.run([bench, "+test=rayleigh", f"+period_ns={period}"], os.path.join(work, "run.log"), 600)
    if f"ACTIVITY lanes{f' {arguments.lanes}' * activity_harness.ENGINES}" not in log:
        raise CheckError(f"the engines were not built with {arguments.lanes} lanes")
    # The bench holds the run to the four-lane budget as well. That one failure is set aside here, and
    # every other failure, a data mismatch above all, still ends the check.
    budget = [line for line in log.splitlines() if re.match(RATE_FAILURE, line)]
    others = [line for line in log.splitlines()
              if (line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line)
              and line not in budget and line != f"BENCH FAIL {len(budget)} errors"]
    if others or "BENCH PASS" not in log and not budget:
        raise CheckError(f"the Rayleigh run failed with {arguments.lanes} lanes, see {work}/run.log")
    for line in budget:
        print(f"set aside: {line}")
    figures = checklib.figures(log)
    if "cycles_per_tone" not in figures:
        raise CheckError("the Rayleigh run printed no cycles_per_tone")

    rate = figures["cycles_per_tone"]
    detail = (f"{arguments.lanes} lanes in every engine, cycles_per_tone {rate:.2f} (bar {arguments.bar:g}), "
              f"engine mean {4 * rate:.1f} cycles a tone, slot_cycles {figures.get('slot_cycles', 0):.0f}")
    return checklib.verdict(NAME, rate <= arguments.bar, detail)


if __name__ == "__main__":
    checklib.main_guard(NAME, body)
