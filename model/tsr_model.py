"""Bit-accurate reference model of the Asansol-TSR receive chain.

Every unit is a plain function on Python integers. Complex values are
(re, im) tuples, windows are lists of 256 of them.
"""

import math
from dataclasses import dataclass, field

# burst format
WINDOW = 256
SAMPLE_BITS = 14
WIDE_BITS = 16
PILOT = 0b1011_0011_1000_1111
PILOT_SYMBOLS = 16
DATA_SYMBOLS = 40
TIMING_FIRST = 4
TIMINGS = 9
BURSTS = 24
HYPOTHESES = 32
CHANNELS = 64
SLOT_WORDS = 240
BURST_WORDS = 10
QUEUE_DEPTH = 4

# spectrum and jammer pick
FFT_POINTS = 64
TWIDDLE_FRAC = 13
JAM_MARGIN = 24
PICK_DISTANCE = 3

# notch
NOTCH_AMPLITUDE = 2047
NOTCH_SHIFT = 19
NOTCH_STEP_SHIFT = 8
NOTCH_BITS = 24

# canceller
LMS_TAPS = 4
LMS_DELAY = 12
WEIGHT_FRAC = 14
LMS_STEP_SHIFT = 18
GEAR_SAMPLES = 64

# lane
PHASE_STEP = 2
DEROTATION_POINTS = 1024
DEROTATION_SHIFT = 11
DIFF_SHIFT = 12
SOVA_WINDOW = 8
SOVA_STATES = 4
RELIABILITY_SHIFT = 10
RELIABILITY_MAX = 63
METRIC_BITS = 28
SINR_OFFSET = 64

# functional revisions: gear halves the canceller's step from sample 64 on, erasure adds the
# erasure threshold on top of it
REVISIONS = ("base", "gear", "erasure")


def asr(value, shift):
    return value >> shift


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return clamp(value, -high - 1, high)


def clips(value, bits):
    high = (1 << (bits - 1)) - 1
    return value > high or value < -high - 1


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def mag(a, b):
    a, b = abs(a), abs(b)
    return max(a, b) + (min(a, b) >> 1)


def log8(power):
    if power <= 0:
        return 0
    m = power.bit_length() - 1
    if m >= 3:
        fraction = (power >> (m - 3)) & 7
    else:
        fraction = (power << (3 - m)) & 7
    return 8 * m + fraction


def bitreverse6(n):
    return int(f"{n:06b}"[::-1], 2)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(value):
    re, im = value
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def unpack_complex(word):
    return (signed(word, 16), signed(word >> 16, 16))


# tables
PILOT_BITS = tuple((PILOT >> (15 - k)) & 1 for k in range(PILOT_SYMBOLS))

TWIDDLE = tuple(
    (round_half_away(8192 * math.cos(2 * math.pi * k / 64)),
     round_half_away(-8192 * math.sin(2 * math.pi * k / 64)))
    for k in range(32))

NOTCH_COS = tuple(round_half_away(NOTCH_AMPLITUDE * math.cos(2 * math.pi * p / 64)) for p in range(64))
NOTCH_SIN = tuple(round_half_away(NOTCH_AMPLITUDE * math.sin(2 * math.pi * p / 64)) for p in range(64))

DEROTATION_COS = tuple(
    round_half_away(2047 * math.cos(2 * math.pi * t / DEROTATION_POINTS)) for t in range(DEROTATION_POINTS))
DEROTATION_SIN = tuple(
    round_half_away(2047 * math.sin(2 * math.pi * t / DEROTATION_POINTS)) for t in range(DEROTATION_POINTS))

PILOT_COS = (2, 2, 1, 1, 0, -1, -1, -2, -2, -2, -1, -1, 0, 1, 1, 2)
PILOT_SIN = (0, 1, 1, 2, 2, 2, 1, 1, 0, -1, -1, -2, -2, -2, -1, -1)

SOVA_REFERENCE = ((0, 8), (2, 8), (5, 6), (6, 5))


def pilot_phases():
    phases = []
    rho = 0
    for n in range(4 * PILOT_SYMBOLS):
        rho = (rho + (1 if PILOT_BITS[n // 4] else -1)) % 16
        phases.append(rho)
    return tuple(phases)


PILOT_PHASES = pilot_phases()
PILOT_REFERENCE = tuple((PILOT_COS[rho], PILOT_SIN[rho]) for rho in PILOT_PHASES)


# spectrum

def fft64(samples, trace=None):
    """64-point radix-2 DIT FFT with a halving at every stage; returns 64 bins.

    trace, when given, is a list that receives the array after every stage.
    """
    array = [None] * FFT_POINTS
    for n, value in enumerate(samples):
        array[bitreverse6(n)] = value
    for stage in range(1, 7):
        half = 1 << (stage - 1)
        span = 1 << stage
        for group in range(0, FFT_POINTS, span):
            for j in range(half):
                p = group + j
                q = p + half
                w_re, w_im = TWIDDLE[j * FFT_POINTS // span]
                p_re, p_im = array[p]
                q_re, q_im = array[q]
                t_re = asr(q_re * w_re - q_im * w_im, TWIDDLE_FRAC)
                t_im = asr(q_re * w_im + q_im * w_re, TWIDDLE_FRAC)
                array[p] = (asr(p_re + t_re, 1), asr(p_im + t_im, 1))
                array[q] = (asr(p_re - t_re, 1), asr(p_im - t_im, 1))
        if trace is not None:
            trace.append(list(array))
    return array


def power(window):
    """P[k] summed over the four quarters of the window."""
    total = [0] * FFT_POINTS
    for quarter in range(4):
        bins = fft64(window[64 * quarter:64 * quarter + 64])
        for k, (re, im) in enumerate(bins):
            total[k] += re * re + im * im
    return total


def levels(window):
    return [log8(p) for p in power(window)]


def history_update(levels_now, history):
    """h' = h + asr(L - h, 2) per bin."""
    return [h + asr(level - h, 2) for level, h in zip(levels_now, history)]


def candidates(scores):
    found = []
    for k in range(FFT_POINTS):
        s = scores[k]
        if (s >= scores[(k - 1) % 64] and s >= scores[(k + 1) % 64]
                and s >= scores[(k - 2) % 64] + JAM_MARGIN and s >= scores[(k + 2) % 64] + JAM_MARGIN):
            found.append(k)
    return found


def circular_distance(a, b):
    d = abs(a - b) % FFT_POINTS
    return min(d, FFT_POINTS - d)


def pick(levels_now, history_new):
    """Jammer picks (first, second) from the levels and the updated history; None when not valid."""
    scores = [max(level, h) for level, h in zip(levels_now, history_new)]
    found = candidates(scores)
    first = None
    for k in found:
        if first is None or scores[k] > scores[first]:
            first = k
    second = None
    if first is not None:
        for k in found:
            if circular_distance(k, first) >= PICK_DISTANCE:
                if second is None or scores[k] > scores[second]:
                    second = k
    return first, second


def spectrum(window, history):
    """Returns (levels, updated history, picks)."""
    levels_now = levels(window)
    history_new = history_update(levels_now, history)
    return levels_now, history_new, pick(levels_now, history_new)


# notch

def notch(samples, jammer_bin):
    """Adaptive complex notch at jammer_bin; passes the samples through when jammer_bin is None."""
    if jammer_bin is None:
        return list(samples)
    a_re = a_im = 0
    output = []
    for n, (x_re, x_im) in enumerate(samples):
        phi = (jammer_bin * n) % 64
        c = NOTCH_COS[phi]
        s = NOTCH_SIN[phi]
        j_re = asr(a_re * c - a_im * s, NOTCH_SHIFT)
        j_im = asr(a_re * s + a_im * c, NOTCH_SHIFT)
        y_re = sat(x_re - j_re, WIDE_BITS)
        y_im = sat(x_im - j_im, WIDE_BITS)
        u_re = y_re * c + y_im * s
        u_im = y_im * c - y_re * s
        a_re = sat(a_re + asr(u_re, NOTCH_STEP_SHIFT), NOTCH_BITS)
        a_im = sat(a_im + asr(u_im, NOTCH_STEP_SHIFT), NOTCH_BITS)
        output.append((y_re, y_im))
    return output


# canceller

def canceller(samples, weights, delay=LMS_DELAY, gear=False):
    """4-tap complex LMS prediction-error filter.

    Returns (whitened, final weights, saturated). The final weights are the
    ones the loop ends with, whether or not the window saturated. With gear,
    the update takes asr(e, 1) from sample GEAR_SAMPLES on.
    """
    w = [list(value) for value in weights]
    saturated = False
    whitened = []
    for n, (x_re, x_im) in enumerate(samples):
        taps = []
        for k in range(LMS_TAPS):
            m = n - delay - k
            taps.append(samples[m] if m >= 0 else (0, 0))
        acc_re = acc_im = 0
        for (w_re, w_im), (v_re, v_im) in zip(w, taps):
            acc_re += w_re * v_re - w_im * v_im
            acc_im += w_re * v_im + w_im * v_re
        p_re = asr(acc_re, WEIGHT_FRAC)
        p_im = asr(acc_im, WEIGHT_FRAC)
        e_re = x_re - p_re
        e_im = x_im - p_im
        if clips(e_re, WIDE_BITS) or clips(e_im, WIDE_BITS):
            saturated = True
            e_re = sat(e_re, WIDE_BITS)
            e_im = sat(e_im, WIDE_BITS)
        step_re, step_im = e_re, e_im
        if gear and n >= GEAR_SAMPLES:
            step_re, step_im = asr(e_re, 1), asr(e_im, 1)
        for k, (v_re, v_im) in enumerate(taps):
            u_re = step_re * v_re + step_im * v_im
            u_im = step_im * v_re - step_re * v_im
            new_re = w[k][0] + asr(u_re, LMS_STEP_SHIFT)
            new_im = w[k][1] + asr(u_im, LMS_STEP_SHIFT)
            if clips(new_re, WIDE_BITS) or clips(new_im, WIDE_BITS):
                saturated = True
            w[k] = [sat(new_re, WIDE_BITS), sat(new_im, WIDE_BITS)]
        whitened.append((e_re, e_im))
    return whitened, [tuple(value) for value in w], saturated


# lane

def phase_step(h):
    return PHASE_STEP * (h - HYPOTHESES // 2)


def derotate(samples, h):
    sigma = phase_step(h)
    output = []
    for n, (e_re, e_im) in enumerate(samples):
        theta = (sigma * n) % DEROTATION_POINTS
        c = DEROTATION_COS[theta]
        s = DEROTATION_SIN[theta]
        output.append((sat(asr(e_re * c + e_im * s, DEROTATION_SHIFT), WIDE_BITS),
                       sat(asr(e_im * c - e_re * s, DEROTATION_SHIFT), WIDE_BITS)))
    return output


def correlate(y, tau):
    c_re = c_im = 0
    for n, (r_re, r_im) in enumerate(PILOT_REFERENCE):
        y_re, y_im = y[tau + n]
        c_re += y_re * r_re + y_im * r_im
        c_im += y_im * r_re - y_re * r_im
    return c_re, c_im


def pilot_search(y):
    """Returns (tau*, M(tau*)) over the 9 timings."""
    best_tau = None
    best = -1
    for tau in range(TIMING_FIRST, TIMING_FIRST + TIMINGS):
        m = mag(*correlate(y, tau))
        if m > best:
            best_tau, best = tau, m
    return best_tau, best


def sinr_code(y, tau, signal):
    energy = sum(mag(*y[tau + n]) for n in range(4 * PILOT_SYMBOLS))
    noise = max(2 * energy - signal, 1)
    return clamp(log8(signal) - log8(noise) + SINR_OFFSET, 0, 255)


def data_reads(tau):
    """Every fourth sample from tau + 63, and the last one sample early at tau + 222, so that the
    reads stay inside the burst for a timing estimate a sample late."""
    return [tau + 63 + 4 * k for k in range(DATA_SYMBOLS)] + [tau + 222]


def differential(y, tau):
    reads = data_reads(tau)
    d = []
    for k in range(DATA_SYMBOLS):
        a_re, a_im = y[reads[k + 1]]
        b_re, b_im = y[reads[k]]
        d.append((sat(asr(a_re * b_re + a_im * b_im, DIFF_SHIFT), WIDE_BITS),
                  sat(asr(a_im * b_re - a_re * b_im, DIFF_SHIFT), WIDE_BITS)))
    return d


def branch_metric(d, b, beta1, beta2):
    i = 2 * (beta1 != b) + (beta2 != b)
    c, s = SOVA_REFERENCE[i]
    return d[0] * c + d[1] * (s if b else -s)


def sova(d):
    """4-state register-exchange SOVA; returns 40 LLRs (+reliability for a 1)."""
    low = -(1 << (METRIC_BITS - 1))
    high = (1 << (METRIC_BITS - 1)) - 1
    start = 2 * PILOT_BITS[15] + PILOT_BITS[14]
    metrics = [0 if s == start else -(1 << 26) for s in range(SOVA_STATES)]
    registers = []
    for s in range(SOVA_STATES):
        bits = [s >> 1, s & 1] + [0] * (SOVA_WINDOW - 2)
        registers.append([(bit, RELIABILITY_MAX) for bit in bits])
    llrs = [None] * DATA_SYMBOLS

    def emit(state, position, bit_index):
        bit, reliability = registers[state][position]
        llrs[bit_index] = reliability if bit else -reliability

    for k, dk in enumerate(d):
        new_metrics = [0] * SOVA_STATES
        new_registers = [None] * SOVA_STATES
        for b in (0, 1):
            for beta1 in (0, 1):
                p0 = 2 * beta1
                p1 = 2 * beta1 + 1
                m0 = metrics[p0] + branch_metric(dk, b, beta1, 0)
                m1 = metrics[p1] + branch_metric(dk, b, beta1, 1)
                winner, loser = (p1, p0) if m1 > m0 else (p0, p1)
                new_state = 2 * b + beta1
                new_metrics[new_state] = max(m0, m1)
                delta = min(abs(m0 - m1) >> RELIABILITY_SHIFT, RELIABILITY_MAX)
                register = [(b, RELIABILITY_MAX)]
                for j in range(1, SOVA_WINDOW):
                    bit, reliability = registers[winner][j - 1]
                    if bit != registers[loser][j - 1][0]:
                        reliability = min(reliability, delta)
                    register.append((bit, reliability))
                new_registers[new_state] = register
        for m in new_metrics:
            assert low <= m <= high, "path metric overflow"
        metrics = new_metrics
        registers = new_registers
        best = max(range(SOVA_STATES), key=lambda s: (metrics[s], -s))
        if k >= SOVA_WINDOW - 1:
            emit(best, SOVA_WINDOW - 1, k - (SOVA_WINDOW - 1))
    best = max(range(SOVA_STATES), key=lambda s: (metrics[s], -s))
    for position in range(SOVA_WINDOW - 2, -1, -1):
        emit(best, position, DATA_SYMBOLS - 1 - position)
    return llrs


@dataclass
class LaneResult:
    metric: int
    timing: int
    sinr: int
    llrs: list


def lane(whitened, h):
    """One hypothesis over a whitened window: (metric, timing, sinr, llrs)."""
    y = derotate(whitened, h)
    tau, best = pilot_search(y)
    metric = min(best >> 4, 65535)
    sinr = sinr_code(y, tau, best)
    llrs = sova(differential(y, tau))
    return LaneResult(metric, tau - TIMING_FIRST, sinr, llrs)


# combiner

def best_hypothesis(metrics):
    best = 0
    for h in range(1, len(metrics)):
        if metrics[h] > metrics[best]:
            best = h
    return best


def sinr_weight(sinr, threshold=0):
    """Combiner weight; a burst whose SINR code is under the erasure threshold gets 0."""
    if sinr < threshold:
        return 0
    return sinr >> 4


def accumulate(slot_bytes, burst, llrs, weight):
    """Adds a burst's weighted LLRs into a slot held as 960 signed bytes; returns the new slot."""
    updated = list(slot_bytes)
    for j, llr in enumerate(llrs):
        index = 40 * burst + j
        updated[index] = clamp(updated[index] + asr(llr * weight, 2), -127, 127)
    return updated


def slot_words(slot_bytes):
    words = []
    for w in range(SLOT_WORDS):
        word = 0
        for byte in range(4):
            word |= (slot_bytes[4 * w + byte] & 0xFF) << (8 * byte)
        words.append(word)
    return words


def metrics_words(slot, burst, metrics):
    """The eight 64-bit metrics words of a window: {word address: value}."""
    base = 8 * (BURSTS * slot + burst)
    words = {}
    for h, metric in enumerate(metrics):
        address = base + h // 4
        words[address] = words.get(address, 0) | (metric << (16 * (h % 4)))
    return words


def report_word(slot, burst, late=False, dropped=False, saturated=False, hypothesis=0, timing=0, sinr=0):
    return ((1 << 31) | (int(late) << 30) | (int(dropped) << 29) | (int(saturated) << 28)
            | (slot << 27) | (burst << 22) | (hypothesis << 17) | (timing << 13) | sinr)


def descriptor_push_word(channel, burst, slot, last):
    return (channel & 0x3F) | ((burst & 0x1F) << 8) | ((slot & 1) << 16) | ((int(last) & 1) << 24)


# capture

def signed32(value):
    return signed(value, 32)


def examine(start, index, open_start):
    """Decision on the head descriptor at a sample: 'late', 'open' (or dropped when both buffers
    are busy), or 'wait'. open_start is None while no window is being captured."""
    if signed32(start - index) < 0:
        return "late"
    if open_start is not None and signed32(start - open_start) < WINDOW:
        return "late"
    if start == index:
        return "open"
    return "wait"


def window_samples(stream, count, start):
    """The 256 samples that a window starting at sample index start captures from a stream numbered from count."""
    position = (start - count) % (1 << 32)
    window = stream[position:position + WINDOW]
    assert len(window) == WINDOW, "window runs past the stream"
    return [(int(re), int(im)) for re, im in window]


def history_words(levels_now):
    words = []
    for w in range(8):
        word = 0
        for byte in range(8):
            word |= (levels_now[8 * w + byte] & 0xFF) << (8 * byte)
        words.append(word)
    return words


@dataclass
class WindowResult:
    levels: list
    picks: tuple
    whitened: list
    weights: list
    saturated: bool
    lanes: list
    best: int
    weight: int
    report: int


@dataclass
class Engine:
    """Memories and counters of the block, advanced token by token."""
    delay: int = LMS_DELAY
    revision: str = "base"
    erase_threshold: int = 0
    weights: list = field(default_factory=lambda: [(0, 0)] * (CHANNELS * LMS_TAPS))
    history: list = field(default_factory=lambda: [[0] * FFT_POINTS for _ in range(CHANNELS)])
    slots: list = field(default_factory=lambda: [[0] * (4 * SLOT_WORDS) for _ in range(2)])
    metrics: dict = field(default_factory=dict)
    late_count: int = 0
    drop_count: int = 0
    saturation_count: int = 0

    def __post_init__(self):
        if self.revision not in REVISIONS:
            raise ValueError(f"revision {self.revision!r}, not one of {REVISIONS}")

    def write_threshold(self, value):
        """ERASE_THRESHOLD, which the base revision ignores."""
        if self.revision == "erasure":
            self.erase_threshold = value & 0xFF

    def write_weight(self, word, value):
        self.weights[word] = unpack_complex(value)

    def write_history(self, word, upper, value):
        channel, part = divmod(word, 8)
        for byte in range(4):
            k = 8 * part + 4 * upper + byte
            self.history[channel][k] = (value >> (8 * byte)) & 0xFF

    def window(self, samples, channel, slot, burst):
        levels_now, history_new, picks = spectrum(samples, self.history[channel])
        self.history[channel] = history_new
        notched = notch(notch(samples, picks[0]), picks[1])
        start = self.weights[LMS_TAPS * channel:LMS_TAPS * channel + LMS_TAPS]
        whitened, weights, saturated = canceller(notched, start, self.delay, gear=self.revision != "base")
        if saturated:
            self.saturation_count += 1
        else:
            self.weights[LMS_TAPS * channel:LMS_TAPS * channel + LMS_TAPS] = weights
        lanes = [lane(whitened, h) for h in range(HYPOTHESES)]
        best = best_hypothesis([result.metric for result in lanes])
        weight = sinr_weight(lanes[best].sinr, self.erase_threshold)
        self.slots[slot] = accumulate(self.slots[slot], burst, lanes[best].llrs, weight)
        self.metrics.update(metrics_words(slot, burst, [result.metric for result in lanes]))
        report = report_word(slot, burst, saturated=saturated, hypothesis=best,
                             timing=lanes[best].timing, sinr=lanes[best].sinr)
        return WindowResult(levels_now, picks, whitened, weights, saturated, lanes, best, weight, report)

    def empty(self, slot, burst, late=False, dropped=False):
        if late:
            self.late_count += 1
        if dropped:
            self.drop_count += 1
        return report_word(slot, burst, late=late, dropped=dropped)

    def telegram(self, slot):
        """The 240 words of a full slot, which is then cleared."""
        words = slot_words(self.slots[slot])
        self.slots[slot] = [0] * (4 * SLOT_WORDS)
        return words
