"""Synthetic radio streams for the model's tests and the case generator (floating point)."""

import math

import numpy as np

import tsr_model as tm

SAMPLES_PER_SYMBOL = 4
BT = 0.3
BURST_SAMPLES = SAMPLES_PER_SYMBOL * (tm.PILOT_SYMBOLS + tm.DATA_SYMBOLS)
FULL_SCALE = (1 << (tm.SAMPLE_BITS - 1)) - 1


def phase_pulse(u):
    """Integrated GMSK frequency pulse in symbol units: 0 before, 1 after, 0.5 at the centre."""
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * BT)

    def integral(x):
        z = x / sigma
        cdf = 0.5 * (1 + math.erf(z / math.sqrt(2)))
        pdf = math.exp(-z * z / 2) / math.sqrt(2 * math.pi)
        return x * cdf + sigma * pdf

    return np.array([integral(x + 0.5) - integral(x - 0.5) for x in np.ravel(u)]).reshape(np.shape(u))


_PULSE_SPAN = 3
_PULSE_OFFSETS = np.arange(-_PULSE_SPAN * SAMPLES_PER_SYMBOL, _PULSE_SPAN * SAMPLES_PER_SYMBOL + 1)
_PULSE = phase_pulse(_PULSE_OFFSETS / SAMPLES_PER_SYMBOL)


def burst_symbols(data_bits):
    bits = list(tm.PILOT_BITS) + [int(b) for b in data_bits]
    assert len(bits) == tm.PILOT_SYMBOLS + tm.DATA_SYMBOLS
    return np.array([1.0 if b else -1.0 for b in bits])


def gmsk_phase(symbols, lag=0.0):
    """Phase over the burst's samples. Symbol j turns the phase by +-90 degrees, centred between
    samples 4j - 1 and 4j + 3, as the pilot reference assumes, and a further lag (0 <= lag < 1)
    of a sample later, since the radio samples asynchronously to the transmitter."""
    pulse = _PULSE if lag == 0.0 else phase_pulse((_PULSE_OFFSETS - lag) / SAMPLES_PER_SYMBOL)
    phase = np.zeros(BURST_SAMPLES)
    m = np.arange(BURST_SAMPLES)
    for j, symbol in enumerate(symbols):
        u = m - (SAMPLES_PER_SYMBOL * j + 1)
        q = np.where(u < -_PULSE_SPAN * SAMPLES_PER_SYMBOL, 0.0,
                     np.where(u > _PULSE_SPAN * SAMPLES_PER_SYMBOL, 1.0,
                              pulse[np.clip(u + _PULSE_SPAN * SAMPLES_PER_SYMBOL, 0, len(pulse) - 1)]))
        phase += (math.pi / 2) * symbol * q
    return phase


def gmsk_burst(data_bits, amplitude, frequency, phase, lag=0.0):
    """224 complex samples of a burst; frequency in cycles per sample."""
    m = np.arange(BURST_SAMPLES)
    theta = gmsk_phase(burst_symbols(data_bits), lag) + 2 * math.pi * frequency * m + phase
    return amplitude * np.exp(1j * theta)


def hypothesis_frequency(h):
    return tm.phase_step(h) / tm.DEROTATION_POINTS


def tone(length, frequency, amplitude, phase):
    return amplitude * np.exp(1j * (2 * math.pi * frequency * np.arange(length) + phase))


def complex_noise(rng, length, sigma):
    return sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))


def coloured_noise(rng, length, centre, pole, power):
    """White noise through two complex one-pole sections at centre (cycles per sample), scaled to power."""
    settle = 2048
    white = complex_noise(rng, length + settle, 1.0)
    rotation = pole * np.exp(2j * math.pi * centre)
    out = white
    for _ in range(2):
        y = np.zeros_like(out)
        state = 0j
        for n, value in enumerate(out):
            state = rotation * state + value
            y[n] = state
        out = y
    out = out[settle:]
    return out * math.sqrt(power / np.mean(np.abs(out) ** 2))


def quantize(stream):
    """Rounds to 14-bit I and Q; fails on clipping rather than clamping."""
    re = np.round(stream.real).astype(np.int64)
    im = np.round(stream.imag).astype(np.int64)
    peak = max(np.max(np.abs(re)), np.max(np.abs(im)))
    assert peak <= FULL_SCALE, f"samples clip (peak {peak})"
    return list(zip(re.tolist(), im.tolist()))


def place_window(rng, scene, length=tm.WINDOW, guard=64):
    """The burst and interference of one window, over guard + length + guard samples.

    scene keys: tau, amplitude, frequency, phase, bits, lag (a fraction of a sample, default 0),
    jammers [(bin, dB over the burst)],
    coloured (centre, dB over the burst) or None, extra_noise (sigma) or 0.
    """
    total = guard + length + guard
    signal = np.zeros(total, dtype=complex)
    start = guard + scene["tau"]
    signal[start:start + BURST_SAMPLES] += gmsk_burst(scene["bits"], scene["amplitude"],
                                                      scene["frequency"], scene["phase"], scene.get("lag", 0.0))
    burst_power = scene["amplitude"] ** 2
    for jammer_bin, level in scene.get("jammers", []):
        amplitude = scene["amplitude"] * 10 ** (level / 20)
        signal += tone(total, jammer_bin / tm.FFT_POINTS, amplitude, rng.uniform(0, 2 * math.pi))
    coloured = scene.get("coloured")
    if coloured is not None:
        centre, level = coloured
        signal += coloured_noise(rng, total, centre, 0.99, burst_power * 10 ** (level / 10))
    if scene.get("extra_noise"):
        signal += complex_noise(rng, total, scene["extra_noise"])
    return signal


def clean_window(rng, bits, tau, amplitude, frequency, noise=0.0, lag=0.0):
    scene = dict(tau=tau, amplitude=amplitude, frequency=frequency,
                 phase=rng.uniform(0, 2 * math.pi), bits=bits, extra_noise=noise, lag=lag)
    return quantize(place_window(rng, scene, guard=0))
