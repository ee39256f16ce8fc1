"""Exit rates and swaps on the Rayleigh file, and the cycle model against the engine budget."""

import os

from model import cycle_model
from model import lll_model as m
from model.gen_vectors import CASES_DIR
from model.stats import exit_statistics

TONES = [vector.r_in for vector in m.read_vectors(os.path.join(CASES_DIR, "rayleigh.hex"))]


def test_exit_rates_on_rayleigh_tones():
    figures = exit_statistics(TONES)
    assert figures["tones"] == 1600
    assert figures["exits"]["normal"] >= 0.999 * 1600
    assert figures["exits"]["format"] <= 2
    assert 3.0 <= figures["mean_swaps"] <= 4.5
    assert figures["max_swaps"] <= m.CAP_RESET


def test_statistics_count_each_exit():
    tones = [
        m.r_from_entries([100, 20000, 20000, 20000], {(1, 2): (20000, 0)}),
        m.r_from_entries([1000, 300, 2000, 2000], {(1, 2): (400, 0)}),
        m.r_from_entries([1000, 1000, 1000, 1000]),
    ]
    figures = exit_statistics(tones, cap=0)
    assert figures["exits"] == {"normal": 1, "cap": 1, "format": 1}


def test_cycle_model_meets_the_engine_budget():
    sample = TONES[:400]
    for lanes, budget in cycle_model.TARGETS.items():
        figures = cycle_model.report(cycle_model.measure(sample, lanes))
        assert figures["mean_cycles"] <= budget, f"{lanes} lanes: {figures['mean_cycles']:.1f} cycles"


def test_cycle_model_step_without_swap():
    # three steps of 11 cycles after the reciprocals, then the final pass
    events = m.reduce_tone(m.r_from_entries([1000, 1000, 1000, 1000], {(1, 2): (400, 0)})).events
    timing = cycle_model.tone_timing(events, 0, 4, skip_zero_mu=False)
    tests = [event for event in events if event[0] == "test"]
    assert len(tests) == 3
    assert 50 <= timing.cycles <= 70
