"""Exit rates and swap counts on i.i.d. Rayleigh tones.

Run from the repository root: python3 -m model.stats
"""

import argparse
import collections
import statistics

from model.channels import SCALE, SEED_RAYLEIGH, rayleigh_set
from model.checks import check_tone, gram_ratio
from model.lll_model import CAP_RESET, DELTA_RESET, STATUS_FORMAT, reduce_tone


def exit_statistics(tones, delta=DELTA_RESET, cap=CAP_RESET, check=False):
    exits = collections.Counter()
    swaps = collections.Counter()
    format_status = 0
    failures = []
    error_bounds = []
    gram_worst = 0.0
    largest_input = 0
    for index, tone in enumerate(tones):
        result = reduce_tone(tone, delta, cap, track_error=check)
        exits[result.exit] += 1
        swaps[result.swaps] += 1
        format_status += bool(result.status & STATUS_FORMAT)
        largest_input = max(largest_input, max(abs(value) for row in tone for entry in row for value in entry))
        if check:
            problems = check_tone(tone, delta, cap, result=result)
            if problems:
                failures.append((index, problems))
            if result.swaps:
                error_bounds.append(result.error_bound)
                gram_worst = max(gram_worst, gram_ratio(tone, result.r, result.t, result.error_bound)[0])
    count = len(tones)
    return {
        "tones": count,
        "exits": {kind: exits[kind] for kind in ("normal", "cap", "format")},
        "format_status": format_status,
        "mean_swaps": sum(value * number for value, number in swaps.items()) / count,
        "max_swaps": max(swaps),
        "median_swaps": statistics.median(value for value, number in swaps.items() for _ in range(number)),
        "swap_histogram": dict(sorted(swaps.items())),
        "failures": failures,
        "largest_input": largest_input,
        "mean_error_bound": statistics.fmean(error_bounds) if error_bounds else 0.0,
        "gram_worst": gram_worst,
    }


def main():
    parser = argparse.ArgumentParser(description="Exit rates and swaps on Rayleigh tones")
    parser.add_argument("--tones", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=SEED_RAYLEIGH)
    parser.add_argument("--scale", type=int, default=SCALE, help="LSBs per unit of channel amplitude")
    parser.add_argument("--check", action="store_true", help="also run the output checks on every tone")
    arguments = parser.parse_args()
    tones = rayleigh_set(arguments.tones, arguments.seed, arguments.scale)
    figures = exit_statistics(tones, check=arguments.check)
    count = figures["tones"]
    print(f"{count} Rayleigh tones, scale {arguments.scale}, seed {arguments.seed}, "
          f"D = {DELTA_RESET}, cap = {CAP_RESET}")
    for kind, number in figures["exits"].items():
        print(f"exit {kind:7s} {number:8d}  {100.0 * number / count:8.4f} %")
    print(f"format status (any) {figures['format_status']} ({100.0 * figures['format_status'] / count:.4f} %)")
    print(f"swaps: mean {figures['mean_swaps']:.3f}, median {figures['median_swaps']}, max {figures['max_swaps']}")
    print("swaps  tones")
    for value, number in figures["swap_histogram"].items():
        print(f"{value:5d}  {number:6d}")
    print(f"largest input component {figures['largest_input']} LSB")
    if arguments.check:
        print(f"Gram check: mean e_G {figures['mean_error_bound']:.1f} LSB over tones with swaps, "
              f"largest difference {100.0 * figures['gram_worst']:.1f} % of its bound")
        print(f"tones failing a check: {len(figures['failures'])}")
        for index, problems in figures["failures"][:10]:
            print(f"  tone {index}: {problems}")
        if figures["failures"]:
            raise SystemExit(1)


if __name__ == "__main__":
    main()
