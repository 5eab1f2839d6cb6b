"""Bit errors of the reference model for the specification's Detection performance table."""

import argparse
import sys
import tempfile
from pathlib import Path

import numpy as np

import generate
import radio
import tsr_model as tm

SNR_NOISE = 300.0


def bursts(seed, count, noise, lag):
    """Bursts as the model tests draw them: any timing and hypothesis, amplitude 2^11 to 2^12, nothing
    after the 224 samples; lag None draws the symbol timing's fraction of a sample uniformly."""
    rng = np.random.default_rng(seed)
    for _ in range(count):
        bits = [int(b) for b in rng.integers(0, 2, tm.DATA_SYMBOLS)]
        tau = int(rng.integers(tm.TIMING_FIRST, tm.TIMING_FIRST + tm.TIMINGS))
        h = int(rng.integers(0, tm.HYPOTHESES))
        frequency = radio.hypothesis_frequency(h)
        if rng.integers(0, 2) and h < tm.HYPOTHESES - 1:
            frequency += 1 / tm.DEROTATION_POINTS
        level = float(rng.uniform(2048, 4096))
        burst_lag = float(rng.uniform(0, 1)) if lag is None else lag
        yield bits, radio.clean_window(rng, bits, tau, level, frequency, noise, lag=burst_lag)


def errors(seed, count, noise, lag):
    engine = tm.Engine()
    wrong = bits_total = last = hit = 0
    for i, (bits, window) in enumerate(bursts(seed, count, noise, lag)):
        result = engine.window(window, i % 6, 0, i % tm.BURSTS)
        decided = [1 if llr > 0 else 0 for llr in result.lanes[result.best].llrs]
        misses = [a != b for a, b in zip(decided, bits)]
        wrong += sum(misses)
        last += misses[-1]
        hit += any(misses)
        bits_total += len(bits)
    return wrong, bits_total, last, hit


def workload_errors():
    """Plain and interfered bursts of the generator's workload case."""
    with tempfile.TemporaryDirectory() as folder:
        _, _, expected, _ = generate.build(generate.workload, Path(folder))
    counts = {"plain": [0, 0], "interfered": [0, 0]}
    for descriptor, window in expected["windows"]:
        scene = descriptor.scene
        kind = "interfered" if scene.get("jammers") or scene.get("coloured") is not None else "plain"
        decided = [1 if llr > 0 else 0 for llr in window.lanes[window.best].llrs]
        counts[kind][0] += sum(a != b for a, b in zip(decided, scene["bits"]))
        counts[kind][1] += len(decided)
    return counts


ROWS = [
    ("clean channel, symbol timing on a sample", 101, 150, 0.0, 0.0),
    ("clean channel, symbol timing at a random fraction of a sample", 102, 600, 0.0, None),
    ("clean channel, symbol timing 0.75 of a sample late", 103, 150, 0.0, 0.75),
    ("13 to 19 dB SNR, symbol timing on a sample", 104, 300, SNR_NOISE, 0.0),
    ("13 to 19 dB SNR, symbol timing at a random fraction of a sample", 105, 600, SNR_NOISE, None),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="a tenth of the bursts")
    args = parser.parse_args()
    for name, seed, count, noise, lag in ROWS:
        if args.quick:
            count = max(1, count // 10)
        wrong, total, last, hit = errors(seed, count, noise, lag)
        print(f"{name}: {wrong} in {total:,} bits, {hit} of {count} bursts, {last} of them bit 39")
    for kind, (wrong, total) in workload_errors().items():
        print(f"workload, {kind} bursts: {wrong} in {total:,} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
