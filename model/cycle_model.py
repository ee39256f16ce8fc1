"""Cycles per tone of one engine core at 3 to 6 multiplier lanes.

Run from the repository root: python3 -m model.cycle_model
"""

import argparse
import statistics
from dataclasses import dataclass, field

from model.channels import rayleigh_set
from model.lll_model import CAP_RESET, DELTA_RESET, reduce_tone

# cycles from the issue of a product to the first use of its result (issue and two stages)
MUL_LATENCY = 3
RSQRT_LATENCY = 8
ROUND_CYCLES = 1
COMPARE_CYCLES = 1
SEQUENCING_CYCLES = 2
# the new diagonal (f * y rounded) from the reciprocal square root's own multiplier, after y
ROOT_CYCLES = 1

T_PRODUCTS = 16


@dataclass
class Group:
    products: int
    ready: int
    finish: int = -1


@dataclass
class ToneTiming:
    cycles: int
    swaps: int
    recurrences: list = field(default_factory=list)


class Schedule:
    def __init__(self, lanes, skip_zero_mu=True):
        self.lanes = lanes
        self.skip_zero_mu = skip_zero_mu
        self.used = {}
        self.rsqrt_slots = set()
        self.pending = []

    def issue(self, products, ready):
        """Place products in the first free lane slots from cycle ready; return the last issue cycle."""
        cycle = ready
        last = ready
        while products:
            free = self.lanes - self.used.get(cycle, 0)
            if free > 0:
                taken = min(free, products)
                self.used[cycle] = self.used.get(cycle, 0) + taken
                products -= taken
                last = cycle
            cycle += 1
        return last

    def product(self, products, ready):
        """Time at which the results of a group of products can be used."""
        return self.issue(products, ready) + MUL_LATENCY

    def background(self, products, ready):
        group = Group(products, ready)
        self.pending.append(group)
        return group

    def settle(self, group):
        if group.finish < 0:
            group.finish = self.product(group.products, group.ready)
        return group.finish

    def settle_all(self):
        return max((self.settle(group) for group in self.pending), default=0)

    def rsqrt(self, ready):
        cycle = ready
        while cycle in self.rsqrt_slots:
            cycle += 1
        self.rsqrt_slots.add(cycle)
        return cycle + RSQRT_LATENCY


def tone_timing(events, swaps, lanes, skip_zero_mu=True, root_cycles=ROOT_CYCLES):
    schedule = Schedule(lanes, skip_zero_mu)

    # Readiness of what a later step reads. An entry may wait on a background group.
    entry = {}
    t_column = {column: 0 for column in range(1, 5)}
    square = {}
    recip = {}
    diagonal = {index: 0 for index in range(1, 5)}

    def entry_time(row, column):
        value = entry.get((row, column), 0)
        return schedule.settle(value) if isinstance(value, Group) else value

    def t_time(column):
        value = t_column[column]
        return schedule.settle(value) if isinstance(value, Group) else value

    def new_diagonal(index, ready):
        diagonal[index] = ready
        if index <= 3:
            square[index] = schedule.product(1, ready)
            recip[index] = schedule.rsqrt(square[index])
        else:
            square[index] = schedule.product(1, ready)

    # reciprocals of r11, r22, r33 and the square of r44
    for index in range(1, 5):
        new_diagonal(index, 0)

    now = 0
    finish = 0
    recurrences = []
    swap_decision = None
    for event in events:
        if event[0] == "reduce":
            _, i, j, outcome, _ = event
            start = max(now, recip[i], entry_time(i, j))
            mu = schedule.product(2, start) + ROUND_CYCLES
            finish = max(finish, mu)
            if outcome == "zero" and schedule.skip_zero_mu or outcome == "overflow-mu":
                now = mu
                continue
            row_i = schedule.product(2, max(mu, diagonal[i]))
            entry[(i, j)] = row_i
            upper = [entry_time(row, i) for row in range(1, i)]
            rest = schedule.background(4 * (i - 1), max([mu] + upper))
            for row in range(1, i):
                entry[(row, j)] = rest
            t_update = schedule.background(T_PRODUCTS, max(mu, t_time(i), t_time(j)))
            t_column[j] = t_update
            finish = max(finish, row_i)
            # the next step starts on row i; the overflow check waits for the whole update
            now = row_i if event[4] == "loop" else mu
            if outcome.startswith("overflow"):
                finish = max(finish, schedule.settle(rest), schedule.settle(t_update))

        elif event[0] == "test":
            _, k, passed = event
            squares = schedule.product(3, max(now, entry_time(k - 1, k), diagonal[k]))
            decision = max(squares, square[k - 1] + 1) + COMPARE_CYCLES
            if swap_decision is not None:
                recurrences.append((swap_decision[1], decision - swap_decision[0]))
                swap_decision = None
            now = decision
            finish = max(finish, decision)
            if not passed:
                swap_decision = (decision, k)

        elif event[0] == "swap":
            _, k, made = event
            top, bottom = k - 1, k
            norm_root = schedule.rsqrt(now + SEQUENCING_CYCLES)
            coefficients = schedule.product(3, norm_root)
            corner = schedule.product(3, coefficients) + ROUND_CYCLES
            upper_done = []
            for column in range(k + 1, 5):
                ready = max(coefficients, entry_time(top, column), entry_time(bottom, column))
                group = schedule.background(12, ready)
                entry[(top, column)] = group
                entry[(bottom, column)] = group
                upper_done.append(group)
            # rows above k-1 and the columns of T only change places
            for row in range(1, top):
                entry[(row, top)], entry[(row, bottom)] = entry.get((row, bottom), 0), entry.get((row, top), 0)
            t_column[top], t_column[bottom] = t_column[bottom], t_column[top]
            entry[(top, bottom)] = corner
            new_diagonal(top, norm_root + root_cycles)
            # the new r(k-1,k-1) keeps rsqrt(N) of the swap as its reciprocal
            recip[top] = norm_root
            new_diagonal(bottom, corner)
            finish = max(finish, corner)
            if not made:
                finish = max([finish] + [schedule.settle(group) for group in upper_done])
                swap_decision = None
            now = now + SEQUENCING_CYCLES

    finish = max(finish, now, schedule.settle_all())
    return ToneTiming(finish + 1, swaps, recurrences)


def measure(tones, lanes, delta=DELTA_RESET, cap=CAP_RESET, skip_zero_mu=True, root_cycles=ROOT_CYCLES):
    timings = []
    for tone in tones:
        result = reduce_tone(tone, delta, cap)
        timings.append(tone_timing(result.events, result.swaps, lanes, skip_zero_mu, root_cycles))
    return timings


def budget_estimate(result):
    """The engine budget's own sum: reciprocals 10, a step 11, a swap 15 more, final pass 14."""
    tests = sum(1 for event in result.events if event[0] == "test")
    return 10 + 11 * tests + 15 * result.swaps + 14


def report(timings):
    cycles = [timing.cycles for timing in timings]
    recurrences = [value for timing in timings for _, value in timing.recurrences]
    at_two = [value for timing in timings for k, value in timing.recurrences if k == 2]
    above_two = [value for timing in timings for k, value in timing.recurrences if k > 2]
    return {
        "mean_cycles": statistics.fmean(cycles),
        "max_cycles": max(cycles),
        "mean_swaps": statistics.fmean(timing.swaps for timing in timings),
        "max_recurrence": max(recurrences, default=0),
        "max_recurrence_k2": max(at_two, default=0),
        "max_recurrence_above": max(above_two, default=0),
    }


TARGETS = {3: 210, 4: 168}
RECURRENCE_LIMIT = 30


def main():
    parser = argparse.ArgumentParser(description="Cycles per tone of one engine on Rayleigh tones")
    parser.add_argument("--tones", type=int, default=1600)
    parser.add_argument("--no-skip", action="store_true", help="issue the update even when mu is 0")
    parser.add_argument("--root-cycles", type=int, default=ROOT_CYCLES,
                        help="cycles from the norm reciprocal to the new diagonal")
    arguments = parser.parse_args()
    tones = rayleigh_set(arguments.tones)
    print(f"{arguments.tones} Rayleigh tones, D = {DELTA_RESET}, cap = {CAP_RESET}, "
          f"update on mu = 0 {'issued' if arguments.no_skip else 'skipped'}, "
          f"root latency {arguments.root_cycles}")
    print("lanes  mean cycles  max cycles  mean swaps  recurrence k=2  recurrence k>2  budget")
    for lanes in range(3, 7):
        figures = report(measure(tones, lanes, skip_zero_mu=not arguments.no_skip,
                                 root_cycles=arguments.root_cycles))
        budget = TARGETS.get(lanes)
        verdict = "" if budget is None else f"{budget} {'met' if figures['mean_cycles'] <= budget else 'MISSED'}"
        print(f"{lanes:5d}  {figures['mean_cycles']:11.1f}  {figures['max_cycles']:10d}  "
              f"{figures['mean_swaps']:10.3f}  {figures['max_recurrence_k2']:14d}  "
              f"{figures['max_recurrence_above']:14d}  {verdict}")
    print(f"recurrence limit {RECURRENCE_LIMIT} cycles")
    results = [reduce_tone(tone) for tone in tones]
    tests = statistics.fmean(sum(1 for event in result.events if event[0] == "test") for result in results)
    print(f"budget sum without overlap: {statistics.fmean(budget_estimate(result) for result in results):.1f} "
          f"cycles ({tests:.2f} tests and {statistics.fmean(result.swaps for result in results):.2f} swaps a tone)")

if __name__ == "__main__":
    main()
