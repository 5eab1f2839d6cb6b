#!/usr/bin/env python3
"""Stimulus and expected bins of the streaming transform's unit testbench.

    python3 tests/fft_stream_cases.py OUT
"""
import argparse
import itertools
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import tsr_model as tm  # noqa: E402

SEED = 20261216
POINTS = tm.FFT_POINTS
HIGH = (1 << (tm.SAMPLE_BITS - 1)) - 1
LOW = -HIGH - 1

# cycle word fields
RESET_BIT = 39
DISCARD_TAG_SHIFT = 37
DISCARD_BIT = 36
TAG_SHIFT = 34
VALID_BIT = 33
STEP_BIT = 32


class Scenario:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.quarters = []
        self.position = 0
        self.pending_discard = None

    def emit(self, step=False, valid=False, tag=0, sample=(0, 0), reset=False):
        word = (sample[1] & 0xFFFF) << 16 | (sample[0] & 0xFFFF)
        word |= step << STEP_BIT | valid << VALID_BIT | tag << TAG_SHIFT | reset << RESET_BIT
        if self.pending_discard is not None:
            assert not (step and valid and tag == self.pending_discard)
            word |= 1 << DISCARD_BIT | self.pending_discard << DISCARD_TAG_SHIFT
            self.pending_discard = None
        self.cycles.append(word)
        if step:
            self.position = (self.position + 1) % POINTS

    def reset(self, count):
        for _ in range(count):
            self.emit(reset=True)
        self.position = 0

    def idle(self, count):
        for _ in range(count):
            self.emit()

    def discard(self, tag):
        assert self.pending_discard is None
        self.pending_discard = tag

    def gap(self, chance):
        if chance and self.rng.random() < chance:
            hold = self.rng.randint(20, 40) if self.rng.random() < 0.05 else self.rng.randint(1, 3)
            self.idle(hold)

    def bubble_step(self):
        junk = (self.rng.randint(LOW, HIGH), self.rng.randint(LOW, HIGH))
        self.emit(step=True, tag=self.rng.randrange(4), sample=junk)

    def bubbles(self, count=POINTS, chance=0.0):
        for _ in range(count):
            self.gap(chance)
            self.bubble_step()

    def quarter(self, samples, tag, label, chance=0.0, discard=None):
        """discard = (n, tag, hold): a discard in the cycle of the step at position n, or in a
        hold just before it. A discard of the quarter's own tag ends its samples there, and the
        rest of its positions are bubbles."""
        assert self.position == 0 and len(samples) == POINTS
        assert all(LOW <= part <= HIGH for sample in samples for part in sample)
        self.quarters.append((samples, tag, label))
        for n, sample in enumerate(samples):
            self.gap(chance)
            if discard is not None and n == discard[0]:
                self.discard(discard[1])
                if discard[2]:
                    self.idle(1)
                if discard[1] == tag:
                    self.bubbles(POINTS - n, chance)
                    return
            self.emit(step=True, valid=True, tag=tag, sample=sample)


def constant(re, im):
    return [(re, im)] * POINTS


def impulse(position, value):
    return [value if n == position else (0, 0) for n in range(POINTS)]


def tone(k, amplitude=HIGH):
    samples = []
    for n in range(POINTS):
        angle = 2 * math.pi * k * n / POINTS
        re = tm.clamp(tm.round_half_away(amplitude * math.cos(angle)), LOW, HIGH)
        im = tm.clamp(tm.round_half_away(amplitude * math.sin(angle)), LOW, HIGH)
        samples.append((re, im))
    return samples


def uniform(rng, low=LOW, high=HIGH):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(POINTS)]


def corners(rng):
    return [(rng.choice((LOW, HIGH)), rng.choice((LOW, HIGH))) for _ in range(POINTS)]


def build(rng):
    scenario = Scenario(rng)
    tags = itertools.cycle(range(4))

    def next_tag():
        return next(tags)

    # position count after a reset in mid-pass
    scenario.reset(3)
    scenario.bubbles(21, 0.2)
    scenario.reset(2)

    # extremes back to back
    extremes = [
        ("high", constant(HIGH, HIGH)),
        ("low", constant(LOW, LOW)),
        ("high_low", constant(HIGH, LOW)),
        ("alternating", [(HIGH, LOW) if n % 2 == 0 else (LOW, HIGH) for n in range(POINTS)]),
        ("alternating_pairs", [(HIGH, HIGH) if n % 4 < 2 else (LOW, LOW) for n in range(POINTS)]),
    ]
    for position in (0, 1, 13, 31, 32, 63):
        extremes.append((f"impulse_{position}", impulse(position, (HIGH, LOW))))
    extremes.append(("impulse_low_40", impulse(40, (LOW, LOW))))
    for k in (0, 1, 7, 16, 31, 32, 45, 63):
        extremes.append((f"tone_{k}", tone(k)))
    extremes.append(("tone_5_small", tone(5, 37)))
    extremes.append(("corners_a", corners(rng)))
    extremes.append(("corners_b", corners(rng)))
    for label, samples in extremes:
        scenario.quarter(samples, next_tag(), label)

    # windows of four quarters, bubbles and holds between them
    def windows(count, label):
        for window in range(count):
            tag = next_tag()
            chance = rng.choice((0.0, 0.0, 0.1, 0.3))
            for part in range(4):
                if rng.random() < 0.2:
                    samples = uniform(rng, -60, 60)
                else:
                    samples = uniform(rng)
                scenario.quarter(samples, tag, f"{label}_{window}_{part}", chance)
            if rng.random() < 0.35:
                scenario.bubbles(POINTS * rng.randint(1, 2), chance)
            if rng.random() < 0.2:
                scenario.idle(rng.randint(1, 30))

    windows(14, "window")

    # lone quarters drained by bubbles
    scenario.idle(5)
    scenario.quarter(uniform(rng), 2, "lone_full_rate")
    scenario.bubbles()
    scenario.idle(12)
    scenario.quarter(uniform(rng), 3, "lone_held", 0.3)
    scenario.bubbles(POINTS, 0.4)
    scenario.idle(40)

    # discard of the draining quarter's tag while another tag enters
    scenario.quarter(uniform(rng), 0, "before_discard")
    scenario.quarter(uniform(rng), 1, "discarded_draining")
    scenario.quarter(uniform(rng), 2, "survives_entering", 0.1, discard=(30, 1, False))
    scenario.quarter(uniform(rng), 1, "same_tag_after_discard")
    scenario.quarter(uniform(rng), 3, "after_discard")

    # discard of the entering quarter's tag while another tag drains
    scenario.quarter(uniform(rng), 0, "discarded_entering", 0.1, discard=(40, 0, True))
    scenario.quarter(uniform(rng), 0, "same_tag_again")
    scenario.quarter(uniform(rng), 1, "other_tag_again", 0.2)

    # discard of both quarters of one window, on a bubble step
    scenario.quarter(uniform(rng), 2, "window_discarded_0")
    scenario.quarter(uniform(rng), 2, "window_discarded_1", 0.0, discard=(10, 2, False))
    scenario.quarter(uniform(rng), 3, "after_window_discard")

    # discard of a tag with nothing in flight, then of a quarter right after its last sample
    scenario.quarter(uniform(rng), 0, "untouched_draining")
    scenario.quarter(uniform(rng), 1, "untouched_entering", 0.0, discard=(20, 2, False))
    scenario.quarter(uniform(rng), 3, "discarded_after_last")
    scenario.discard(3)
    scenario.idle(3)
    scenario.bubbles(POINTS, 0.2)
    scenario.idle(8)

    # discards of the draining tag at several points of its drain
    for number, cut in enumerate((1, 2, 7, 16, 47, 61, 62, 63)):
        draining = next_tag()
        scenario.quarter(uniform(rng), draining, f"drain_discarded_{cut}")
        scenario.quarter(uniform(rng), next_tag(), f"drain_survivor_{cut}", 0.0,
                         discard=(cut, draining, number % 2 == 1))
    scenario.bubbles(POINTS, 0.2)

    windows(22, "window_late")

    # last quarter drained by exactly 63 steps
    scenario.bubbles(POINTS)
    scenario.quarter(uniform(rng), 2, "last", 0.2)
    scenario.bubbles(POINTS - 1, 0.2)
    scenario.idle(4)
    return scenario


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    scenario = build(random.Random(SEED))
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.out / "cycles.hex", "w") as stream:
        for word in scenario.cycles:
            stream.write(f"{word:010x}\n")

    with open(args.out / "bins.hex", "w") as bins, open(args.out / "quarters.txt", "w") as table:
        for number, (samples, tag, label) in enumerate(scenario.quarters):
            result = tm.fft64(samples)
            for re, im in result:
                assert -32768 <= re <= 32767 and -32768 <= im <= 32767
                bins.write(f"{tm.pack_complex((re, im)):08x}\n")
            table.write(f"{number} {tag} {label}\n")

    with open(args.out / "scenario.txt", "w") as stream:
        stream.write(f"{len(scenario.cycles)} {len(scenario.quarters)}\n")

    steps = sum(word >> STEP_BIT & 1 for word in scenario.cycles)
    print(f"fft cases: {len(scenario.quarters)} sample quarters, {steps // POINTS} passes, "
          f"{len(scenario.cycles)} cycles in {args.out}")


if __name__ == "__main__":
    main()
