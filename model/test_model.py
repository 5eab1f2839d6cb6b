import math

import numpy as np
import pytest

import radio
import tsr_model as tm


def complex_array(samples):
    return np.array([complex(re, im) for re, im in samples])


def random_bursts(seed, count, noise=0.0, amplitude=(2048, 4096), lag=0.0):
    """lag: a fraction of a sample, or None for one drawn uniformly in [0, 1) for each burst."""
    rng = np.random.default_rng(seed)
    for _ in range(count):
        bits = [int(b) for b in rng.integers(0, 2, tm.DATA_SYMBOLS)]
        tau = int(rng.integers(tm.TIMING_FIRST, tm.TIMING_FIRST + tm.TIMINGS))
        h = int(rng.integers(0, tm.HYPOTHESES))
        frequency = radio.hypothesis_frequency(h)
        if rng.integers(0, 2) and h < tm.HYPOTHESES - 1:
            frequency += 1 / tm.DEROTATION_POINTS
        level = float(rng.uniform(*amplitude))
        burst_lag = float(rng.uniform(0, 1)) if lag is None else lag
        yield bits, tau, h, radio.clean_window(rng, bits, tau, level, frequency, noise, lag=burst_lag)


def decoded(window):
    return [1 if llr > 0 else 0 for llr in window.lanes[window.best].llrs]


# arithmetic

def test_log8_edges():
    assert tm.log8(0) == 0
    assert tm.log8(1) == 0
    assert tm.log8(2) == 8
    assert tm.log8(3) == 12
    assert tm.log8(7) == 22
    assert tm.log8(8) == 24
    assert tm.log8(15) == 31
    assert tm.log8(16) == 32
    assert tm.log8(0b1101_0111) == 8 * 7 + 0b101
    assert tm.log8((1 << 33) - 1) == 8 * 32 + 7
    assert tm.log8(1 << 29) == 232


def test_mag_edges():
    assert tm.mag(0, 0) == 0
    assert tm.mag(-5, 3) == 6
    assert tm.mag(3, -8) == 9
    assert tm.mag(1, 1) == 1
    assert tm.mag(-32768, -32768) == 49152
    assert tm.mag(-32768, 0) == 32768


def test_asr_and_saturation():
    assert tm.asr(-1, 4) == -1
    assert tm.asr(-16, 4) == -1
    assert tm.asr(-17, 4) == -2
    assert tm.asr(15, 4) == 0
    assert tm.sat(40000, 16) == 32767
    assert tm.sat(-40000, 16) == -32768
    assert tm.round_half_away(2.5) == 3
    assert tm.round_half_away(-2.5) == -3


def test_tables():
    assert tm.TWIDDLE[0] == (8192, 0)
    assert tm.TWIDDLE[16] == (0, -8192)
    assert tm.TWIDDLE[8] == (5793, -5793)
    assert tm.NOTCH_COS[0] == 2047 and tm.NOTCH_SIN[16] == 2047
    assert tm.DEROTATION_COS[256] == 0 and tm.DEROTATION_SIN[768] == -2047
    assert tm.PILOT_BITS == (1, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1)
    assert tm.PILOT_PHASES[:8] == (1, 2, 3, 4, 3, 2, 1, 0)
    assert tm.PILOT_PHASES[-1] == 0


# spectrum

def test_fft_matches_numpy():
    rng = np.random.default_rng(11)
    worst = 0.0
    bias = []
    for _ in range(200):
        x = [(int(a), int(b)) for a, b in rng.integers(-8192, 8192, (64, 2))]
        bins = tm.fft64(x)
        reference = np.fft.fft(complex_array(x)) / 64
        error = complex_array(bins) - reference
        worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
        bias.append(np.mean(error.real))
    # six stages of floor rounding: about -1 LSB of bias and a few LSB at most
    assert worst < 5.0
    assert -2.0 < np.mean(bias) < 0.0


def test_fft_tone_lands_in_its_bin():
    for k in (0, 1, 17, 32, 63):
        x = radio.quantize(radio.tone(64, k / 64, 4000, 0.4))
        power = [re * re + im * im for re, im in tm.fft64(x)]
        assert max(range(64), key=lambda b: power[b]) == k
        assert abs(math.sqrt(power[k]) - 4000) < 8


def test_fft_intermediates_fit_16_bits():
    n = np.arange(64)
    largest = 0
    for k in range(64):
        for turn in (1, -1j, 1 + 1j):
            wave = np.exp(2j * np.pi * k * n / 64) * turn
            x = [(8191 if v.real >= 0 else -8192, 8191 if v.imag >= 0 else -8192) for v in wave]
            trace = []
            tm.fft64(x, trace)
            largest = max(largest, max(max(abs(re), abs(im)) for stage in trace for re, im in stage))
    assert largest < 32768


def test_levels_of_full_scale_fit_a_byte():
    x = radio.quantize(radio.tone(256, 5 / 64, 8191 * 0.999, 0.0))
    assert max(tm.levels(x)) <= 255


def test_history_update():
    assert tm.history_update([100, 0, 40, 255], [0, 100, 43, 255]) == [25, 75, 42, 255]


def flat(level=100):
    return [level] * 64


def test_pick_two_peaks():
    levels = flat()
    levels[10] = 130
    levels[40] = 126
    levels[12] = 106
    assert tm.pick(levels, flat(0)) == (10, 40)


def test_pick_needs_margin_and_distance():
    levels = flat()
    levels[20] = 123
    assert tm.pick(levels, flat(0)) == (None, None)
    levels[20] = 124
    assert tm.pick(levels, flat(0)) == (20, None)
    levels[22] = 150
    assert tm.pick(levels, flat(0)) == (22, None)


def test_pick_ties_wrap_and_history():
    levels = flat()
    levels[50] = 140
    levels[20] = 140
    assert tm.pick(levels, flat(0)) == (20, 50)
    levels = flat()
    levels[63] = 140
    assert tm.pick(levels, flat(0)) == (63, None)
    levels = flat()
    levels[0] = 140
    levels[61] = 140
    assert tm.pick(levels, flat(0)) == (0, 61)
    history = flat(0)
    history[5] = 140
    assert tm.pick(flat(), history) == (5, None)


def test_pick_second_at_distance_three():
    levels = flat()
    levels[30] = 140
    levels[33] = 135
    assert tm.pick(levels, flat(0)) == (30, 33)
    levels = flat()
    levels[30] = levels[31] = 140
    levels[45] = 130
    assert tm.pick(levels, flat(0)) == (30, 45)


def test_no_picks_on_clean_bursts():
    history = [[0] * 64 for _ in range(4)]
    for i, (_, _, _, window) in enumerate(random_bursts(21, 16, noise=64.0)):
        _, history[i % 4], picks = tm.spectrum(window, history[i % 4])
        assert picks == (None, None)


# notch

def test_notch_removes_tone():
    for jammer_bin in (0, 10, 37, 63):
        x = radio.quantize(radio.tone(256, jammer_bin / 64, 6000, 1.1))
        y = complex_array(tm.notch(x, jammer_bin))
        residual = 10 * np.log10(np.mean(np.abs(y[128:]) ** 2) / 6000 ** 2)
        assert residual < -30


def test_notch_without_pick_passes():
    x = radio.quantize(radio.tone(256, 0.1, 3000, 0.0))
    assert tm.notch(x, None) == x


def burst_errors(samples, bits):
    lanes = [tm.lane(samples, h) for h in range(tm.HYPOTHESES)]
    best = tm.best_hypothesis([lane.metric for lane in lanes])
    return sum((llr > 0) != bit for llr, bit in zip(lanes[best].llrs, bits))


def test_notch_rescues_jammed_bursts():
    notched = plain = total = 0
    for seed, jammer_bin in enumerate((24, 10, 40, 52, 3, 30, 17, 45)):
        rng = np.random.default_rng(40 + seed)
        bits = [int(b) for b in rng.integers(0, 2, 40)]
        scene = dict(tau=8, amplitude=1500.0, frequency=0.0, phase=0.3, bits=bits, jammers=[(jammer_bin, 12)])
        x = radio.quantize(radio.place_window(rng, scene, guard=0))
        e, _, _ = tm.canceller(tm.notch(x, jammer_bin), [(0, 0)] * 4)
        notched += burst_errors(e, bits)
        plain += burst_errors(x, bits)
        total += len(bits)
    assert plain / total > 0.2
    assert notched / total < 0.05


# canceller

def test_canceller_saturation_keeps_weights():
    engine = tm.Engine()
    channel = 9
    big = (32767, 32767)
    engine.weights[4 * channel:4 * channel + 4] = [big] * 4
    rng = np.random.default_rng(8)
    bits = [int(b) for b in rng.integers(0, 2, 40)]
    window = radio.clean_window(rng, bits, 8, 4000.0, 0.0)
    result = engine.window(window, channel, 0, 0)
    assert result.saturated
    assert engine.weights[4 * channel:4 * channel + 4] == [big] * 4
    assert engine.saturation_count == 1
    assert (result.report >> 28) & 1


def test_canceller_learns_narrowband_interference():
    rng = np.random.default_rng(9)
    interference = radio.coloured_noise(rng, 256 * 6, 0.05, 0.998, 2000.0 ** 2)
    weights = [(0, 0)] * 4
    for k in range(6):
        x = radio.quantize(interference[256 * k:256 * (k + 1)] + radio.complex_noise(rng, 256, 30))
        e, weights, saturated = tm.canceller(x, weights)
        assert not saturated
    gain = np.mean(np.abs(complex_array(e)[64:]) ** 2) / np.mean(np.abs(complex_array(x)[64:]) ** 2)
    assert 10 * np.log10(gain) < -8


# functional revisions

def test_gear_halves_the_step_from_sample_64():
    rng = np.random.default_rng(12)
    interference = radio.coloured_noise(rng, 256, 0.05, 0.998, 2000.0 ** 2)
    x = radio.quantize(interference + radio.complex_noise(rng, 256, 30))
    start = [(1200, -300), (0, 0), (-500, 40), (0, 0)]
    base, base_weights, _ = tm.canceller(x, start)
    geared, geared_weights, _ = tm.canceller(x, start, gear=True)
    # sample 64 is the first to update with the halved error, so sample 65 is the first to differ
    assert geared[:tm.GEAR_SAMPLES + 1] == base[:tm.GEAR_SAMPLES + 1]
    assert geared != base
    assert geared_weights != base_weights

    # the same loop written out, with asr(e, 1) in the update from sample 64 on
    w = [list(value) for value in start]
    for n in range(len(x)):
        taps = [x[n - 12 - k] if n - 12 - k >= 0 else (0, 0) for k in range(4)]
        p_re = tm.asr(sum(wk[0] * v[0] - wk[1] * v[1] for wk, v in zip(w, taps)), 14)
        p_im = tm.asr(sum(wk[0] * v[1] + wk[1] * v[0] for wk, v in zip(w, taps)), 14)
        e = (tm.sat(x[n][0] - p_re, 16), tm.sat(x[n][1] - p_im, 16))
        assert e == geared[n]
        step = e if n < 64 else (tm.asr(e[0], 1), tm.asr(e[1], 1))
        for k, v in enumerate(taps):
            w[k] = [tm.sat(w[k][0] + tm.asr(step[0] * v[0] + step[1] * v[1], 18), 16),
                    tm.sat(w[k][1] + tm.asr(step[1] * v[0] - step[0] * v[1], 18), 16)]
    assert [tuple(value) for value in w] == geared_weights


def test_erasure_weight_and_threshold_register():
    assert tm.sinr_weight(100) == 6
    assert tm.sinr_weight(100, 101) == 0
    assert tm.sinr_weight(101, 101) == 6
    assert tm.sinr_weight(255, 255) == 15
    assert tm.sinr_weight(15, 0) == 0
    base = tm.Engine()
    base.write_threshold(0x40)
    assert base.erase_threshold == 0
    erasure = tm.Engine(revision="erasure")
    erasure.write_threshold(0x1_23)
    assert erasure.erase_threshold == 0x23
    with pytest.raises(ValueError):
        tm.Engine(revision="fast")


def test_erased_burst_adds_nothing_to_its_slot():
    rng = np.random.default_rng(13)
    bits = [int(b) for b in rng.integers(0, 2, 40)]
    window = radio.clean_window(rng, bits, 8, 3000.0, 0.0)
    kept = tm.Engine(revision="erasure")
    kept_result = kept.window(window, 5, 0, 3)
    erased = tm.Engine(revision="erasure")
    erased.write_threshold(kept_result.lanes[kept_result.best].sinr + 1)
    erased_result = erased.window(window, 5, 0, 3)
    assert kept_result.weight > 0 and erased_result.weight == 0
    assert any(kept.slots[0]) and not any(erased.slots[0])
    assert erased_result.report == kept_result.report
    assert erased.metrics == kept.metrics
    assert erased.weights == kept.weights


# lanes and bursts

def test_sova_on_ideal_differentials():
    rng = np.random.default_rng(3)
    for _ in range(20):
        bits = [int(b) for b in rng.integers(0, 2, 40)]
        history = [tm.PILOT_BITS[14], tm.PILOT_BITS[15]] + bits
        d = []
        for k, b in enumerate(bits):
            beta1, beta2 = history[k + 1], history[k]
            c, s = tm.SOVA_REFERENCE[2 * (beta1 != b) + (beta2 != b)]
            d.append((500 * c, 500 * (s if b else -s)))
        llrs = tm.sova(d)
        assert [1 if llr > 0 else 0 for llr in llrs] == bits
        assert min(abs(llr) for llr in llrs) > 0


def test_clean_bursts_decode():
    engine = tm.Engine()
    count = 0
    for i, (bits, tau, h, window) in enumerate(random_bursts(1, 24)):
        result = engine.window(window, i % 6, 0, i)
        assert decoded(result) == bits
        assert result.lanes[result.best].timing == tau - tm.TIMING_FIRST
        assert abs(result.best - h) <= 1
        assert result.picks == (None, None)
        assert not result.saturated
        count += 1
    assert count == 24


def test_late_bursts_decode():
    # symbol timing 0.75 of a sample late, so that the search mostly takes tau + 1, and nothing after
    # the burst: the last data read must stay inside it
    engine = tm.Engine()
    late_timings = 0
    for i, (bits, tau, h, window) in enumerate(random_bursts(3, 24, lag=0.75)):
        result = engine.window(window, i % 6, 0, i)
        assert decoded(result) == bits
        late_timings += result.lanes[result.best].timing == tau + 1 - tm.TIMING_FIRST
    assert late_timings > 12


def test_last_bit_at_any_lag():
    engine = tm.Engine()
    for i, (bits, _, _, window) in enumerate(random_bursts(4, 60, lag=None)):
        result = engine.window(window, i % 6, 0, i % 24)
        assert decoded(result)[-1] == bits[-1]


def test_noisy_bursts_decode():
    engine = tm.Engine()
    errors = total = 0
    for i, (bits, _, _, window) in enumerate(random_bursts(2, 30, noise=300.0)):
        result = engine.window(window, i % 6, 0, i % 24)
        errors += sum(a != b for a, b in zip(decoded(result), bits))
        total += len(bits)
    # amplitude 2048 to 4096 over noise of 300 per part: 13 to 19 dB per sample
    assert errors / total < 0.01


def run_delay(delay, bursts=60):
    engine = tm.Engine(delay=delay)
    changes = []
    errors = 0
    for i, (bits, tau, _, window) in enumerate(random_bursts(5, bursts)):
        result = engine.window(window, 7, 0, i % 24)
        x = complex_array(window)[tau:tau + radio.BURST_SAMPLES]
        e = complex_array(result.whitened)[tau:tau + radio.BURST_SAMPLES]
        if i >= bursts // 2:
            changes.append(10 * np.log10(np.mean(np.abs(e) ** 2) / np.mean(np.abs(x) ** 2)))
            errors += sum(a != b for a, b in zip(decoded(result), bits))
    return float(np.mean(changes)), errors / (40 * (bursts - bursts // 2))


def test_canceller_delay_keeps_the_burst():
    near_change, near_errors = run_delay(1)
    far_change, far_errors = run_delay(tm.LMS_DELAY)
    # predicting from the previous sample whitens the oversampled GMSK burst itself
    assert near_change < -6.0
    assert near_errors > 0.05
    assert abs(far_change) < 1.0
    assert far_errors == 0.0


def picked(metrics):
    best = 0
    for h, metric in enumerate(metrics):
        if metric > metrics[best]:
            best = h
    return best


def shared_sova(whitened, h, tau):
    """The search's SOVA: the samples tau + 63 + 4k (k < 40) and tau + 222 read again and derotated at
    their own index."""
    sigma = tm.phase_step(h)
    y = []
    for k in range(tm.DATA_SYMBOLS + 1):
        n = tau + 63 + 4 * k if k < tm.DATA_SYMBOLS else tau + 222
        e_re, e_im = whitened[n]
        theta = (sigma * n) % tm.DEROTATION_POINTS
        c = tm.DEROTATION_COS[theta]
        s = tm.DEROTATION_SIN[theta]
        y.append((tm.sat(tm.asr(e_re * c + e_im * s, tm.DEROTATION_SHIFT), tm.WIDE_BITS),
                  tm.sat(tm.asr(e_im * c - e_re * s, tm.DEROTATION_SHIFT), tm.WIDE_BITS)))
    d = []
    for k in range(tm.DATA_SYMBOLS):
        (a_re, a_im), (b_re, b_im) = y[k + 1], y[k]
        d.append((tm.sat(tm.asr(a_re * b_re + a_im * b_im, tm.DIFF_SHIFT), tm.WIDE_BITS),
                  tm.sat(tm.asr(a_im * b_re - a_re * b_im, tm.DIFF_SHIFT), tm.WIDE_BITS)))
    return tm.sova(d)


def test_shared_sova_equals_a_sova_in_every_lane(tmp_path):
    import generate

    windows = ties = 0
    for make in generate.CASES:
        _, _, expected, _ = generate.build(make, tmp_path)
        for _, window in expected["windows"]:
            lanes = [tm.lane(window.whitened, h) for h in range(tm.HYPOTHESES)]
            metrics = [lane.metric for lane in lanes]
            best = picked(metrics)
            tau = lanes[best].timing + tm.TIMING_FIRST
            assert best == window.best
            assert shared_sova(window.whitened, best, tau) == lanes[best].llrs
            ties += metrics.count(metrics[best]) > 1
            windows += 1
    assert windows > 60
    assert ties > 0


# combiner and words

def test_best_hypothesis_ties_go_low():
    assert tm.best_hypothesis([5, 9, 9, 1]) == 1
    assert tm.best_hypothesis([65535] * 32) == 0


def test_accumulate_saturates():
    slot = [0] * 960
    slot = tm.accumulate(slot, 3, [63] * 20 + [-63] * 20, 15)
    assert slot[120] == 127 and slot[159] == -127
    slot = tm.accumulate(slot, 3, [-1] * 40, 1)
    assert slot[120] == 126 and slot[159] == -127


def test_slot_and_metrics_words():
    slot = [0] * 960
    slot[40 * 2 + 0] = -1
    slot[40 * 2 + 3] = 5
    words = tm.slot_words(slot)
    assert words[20] == 0x050000FF
    metrics = tm.metrics_words(1, 2, list(range(32)))
    assert min(metrics) == 8 * 26 and len(metrics) == 8
    assert metrics[8 * 26] == (3 << 48) | (2 << 32) | (1 << 16)


def test_report_word():
    assert tm.report_word(1, 23, late=True) == 0x80000000 | (1 << 30) | (1 << 27) | (23 << 22)
    word = tm.report_word(0, 5, saturated=True, hypothesis=31, timing=8, sinr=200)
    assert word == 0x80000000 | (1 << 28) | (5 << 22) | (31 << 17) | (8 << 13) | 200


# capture

@pytest.mark.parametrize("start, index, open_start, decision", [
    (100, 100, None, "open"),
    (100, 99, None, "wait"),
    (100, 101, None, "late"),
    (5, 0xFFFFFFF0, None, "wait"),
    (0xFFFFFFF0, 5, None, "late"),
    (400, 200, 100, "wait"),
    (300, 200, 100, "late"),
    (300, 200, 45, "late"),
    (0x40, 0x10, 0xFFFFFF80, "late"),
    (0x80, 0x10, 0xFFFFFF80, "wait"),
])
def test_examine(start, index, open_start, decision):
    assert tm.examine(start, index, open_start) == decision


# case files

def test_case_files_parse_and_reject_bad_input(tmp_path):
    import generate

    generate.build(generate.drop_last, tmp_path)
    folder = tmp_path / "drop_last"
    counts = generate.check_case(folder)
    assert counts[10] == 1

    llr = folder / "llr.hex"
    good = llr.read_text()
    llr.write_text(good.rsplit("\n", 2)[0] + "\n")
    with pytest.raises(ValueError):
        generate.check_case(folder)
    llr.write_text(good.replace("\n0", "\nx", 1))
    with pytest.raises(ValueError):
        generate.check_case(folder)
    llr.write_text(good.split("\n", 1)[1])
    with pytest.raises(ValueError):
        generate.check_case(folder)

    llr.write_text(good)
    history = folder / "history.hex"
    good = history.read_text()
    history.write_text(good.rsplit("\n", 2)[0] + "\n")
    with pytest.raises(ValueError):
        generate.check_case(folder)
    history.write_text(good.replace("\n27", "\n29", 1))
    with pytest.raises(ValueError):
        generate.check_case(folder)
    history.unlink()
    with pytest.raises(FileNotFoundError):
        generate.check_case(folder)

    generate.build(generate.erasure_write, tmp_path, "erasure")
    folder = tmp_path / "erasure_write"
    assert generate.check_case(folder)[13] == 2
    writes = folder / "writes.hex"
    writes.write_text(writes.read_text().rsplit("\n", 2)[0] + "\n")
    with pytest.raises(ValueError):
        generate.check_case(folder)
    writes.unlink()
    with pytest.raises(FileNotFoundError):
        generate.check_case(folder)


def test_history_writes_against_the_read():
    import generate

    rng = np.random.default_rng(generate.SEEDS["history_race"])
    case = generate.history_race(rng)
    generate.finish_beats(case)
    result = generate.robust_schedule(case)
    assert result["history_writes"] == [("before", 0)] + [("end", None)] * 8 + [("replaced", 0), ("before", 1)]

    # a write during the read has no outcome that the specification gives, and the generator refuses it
    start = generate.position_of(case, case.descriptors[0].start)
    beat, address, value = case.writes[-2]
    case.writes[-2] = ((start + 246) // 2, address, value)
    with pytest.raises(SystemExit):
        generate.robust_schedule(case)


@pytest.mark.parametrize("revision", tm.REVISIONS)
def test_committed_cases_are_current(tmp_path, revision):
    import generate

    root = generate.ROOT / "tests" / "cases"
    if revision != "base":
        root = root / revision
    for make in generate.REVISION_CASES[revision]:
        generate.build(make, tmp_path, revision)
        fresh = sorted(path.name for path in (tmp_path / make.__name__).iterdir())
        committed = sorted(path.name for path in (root / make.__name__).iterdir())
        assert committed == fresh, f"{root / make.__name__} holds {committed}, the generator writes {fresh}"
        for name in fresh:
            path = root / make.__name__ / name
            assert path.read_bytes() == (tmp_path / make.__name__ / name).read_bytes(), \
                f"{path} differs from the generator's output"
