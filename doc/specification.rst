Asansol-TSR specification
=========================

Asansol-TSR is the downlink receiver of the LPWAN node chip. It captures the
bursts of a split telegram from the radio, removes narrowband jammers and
coloured interference from each burst, searches 32 frequency-offset hypotheses
with a bank of detection lanes, and streams weighted LLRs of each telegram to
the channel decoder. It is one flat level, ``tsr``, in IHP SG13G2 at 128 MHz.

The ports and registers are specified in the interface document. This
document gives the function bit by bit, the scheduling rules, the memories,
clocks, resets and modes, and the floorplan.

Notation
--------

All arithmetic is on two's complement integers. ``asr(v, k)`` is an
arithmetic shift right by k bits (division by 2^k rounded towards minus
infinity). ``satN(v)`` clamps v to [-2^(N-1), 2^(N-1) - 1]. A complex value
is a pair (re, im) whose real part is I and imaginary part is Q. A memory word
that holds a complex value keeps the real part in bits [15:0] and the
imaginary part in bits [31:16], both sign-extended to 16 bits.

``mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)``.

``log8(P)`` of an unsigned value is 0 for P = 0. Otherwise, with
m = floor(log2(P)), it is 8m + f, where f is the three bits below the leading
one (bits m-1 to m-3 of P, with missing bits taken as zero). log8 is a
logarithm in eighths of an octave (0.376 dB of power).

Burst format
------------

The radio delivers 14-bit I and Q at four samples per symbol, two samples per
radio beat. A capture window holds 256 samples. A burst is 16 pilot symbols
followed by 40 data symbols (224 samples), placed 8 samples into the window
with a timing uncertainty of plus or minus 4 samples, so it starts at window
sample tau with 4 <= tau <= 12. The radio samples asynchronously to the
transmitter, so the symbol timing can fall anywhere within a sample, and
nothing of the burst follows its 224 samples. A telegram is 24 bursts, and a telegram slot
holds its 960 LLRs of 8 bits in 240 words. The channel of a burst is one of
64.

Pilot symbol k (k = 0 to 15) is bit ``PILOT[15 - k]`` of
``PILOT = 16'b1011_0011_1000_1111``. A bit of 1 is transmitted as +1 (a phase
advance of +90 degrees over the symbol), a bit of 0 as -1. The modulation is
GMSK with a modulation index of 0.5.

Data flow
---------

Software schedules each window with a descriptor: start sample (32 bits),
channel, telegram slot, burst index and a last-burst flag. Windows, and the
empty tokens that stand for late or dropped windows, pass in order through
four stages, each of which holds a ping-pong buffer or a slot:

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Function
     - Memories
     - Rate
   * - radio input (``tsr_radio_in``)
     - port registers and an 8-entry asynchronous FIFO of sample pairs
     -
     - 2 samples per radio cycle
   * - capture (``tsr_capture``)
     - sample count, descriptor queue (4 deep), ping-pong window capture
     - capture A, B
     - 2 words per FIFO entry
   * - spectrum (``tsr_spectrum``)
     - streamed 64-point FFT of each quarter of the window
       (``tsr_fft_stream``), power sum, history update, jammer pick
     - history
     - 1 sample per cycle
   * - notches (``tsr_notch``, one for both)
     - two adaptive complex notches in series at the picked bins, on one
       shared datapath, each bypassed without a pick
     -
     - 1 sample per 4 cycles
   * - canceller (``tsr_canceller``)
     - reads the capture buffer through the notches, 4-tap complex LMS
       prediction-error filter, writes the whitened buffer, weights per
       channel
     - weights, whitened A, B
     - 1 sample per 4 cycles
   * - search (``tsr_search``)
     - passes of LANES hypotheses over the pilot part of the whitened window,
       sample broadcast, metric writes, the window's best hypothesis,
       derotation of its data symbols, differential samples and one shared
       4-state SOVA
     - metrics
     - 1 sample per cycle
   * - lane (``tsr_lane``, LANES of them)
     - derotation, pilot correlation at 9 timings, energy sum, metric,
       timing and SINR estimate
     -
     - 1 sample per cycle
   * - combiner (``tsr_combiner``)
     - best hypothesis, SINR weight, saturating accumulation into the slot,
       LLR stream
     - slot A, B
     -
   * - registers (``tsr_regs``)
     - AXI4-Lite slave, register file, report FIFO, interrupt, SRAM windows
     -
     -

Capture
-------

The capture unit takes sample pairs from the FIFO, sample 0 of a pair first,
and gives each sample the index held in the 32-bit sample count, which then
increments. Software sets the count (re-times it) through the SAMPLE_COUNT
register: the next sample taken gets the written value. The count is invalid
after a core reset and after a radio reset until software re-times it. A
radio reset invalidates the count in its first cycle, so a re-time written
while the radio reset is still in effect takes effect at the release.

The head descriptor of the queue is examined at every sample, one descriptor
per sample, with
``diff = start - index`` computed modulo 2^32 and read as signed:

- diff < 0: the head is late. It is popped and passed on as an empty token
  marked late.
- a window is being captured and ``start - open_start`` (signed, modulo 2^32)
  is less than 256: the head falls inside that window, and is popped as late.
- diff = 0 and a capture buffer is free: the window opens with this sample.
- diff = 0 and both capture buffers are busy: the head is popped as an empty
  token marked dropped.

A descriptor that reaches the head in the sample in which the one before it
is popped is examined at the next sample, and is late if that sample was its
start. A head that falls due while a window is still being captured (after a
SAMPLE_COUNT re-time) is popped as dropped, and the open window completes.
While the count is invalid, the memories are being initialized or eight
tokens wait in the capture's order queue, no head is examined.

A window's sample i (i = 0 to 255) is written to address i of its capture
buffer as a complex word of the 14-bit I and Q, sign-extended. The buffer
stays busy until the canceller has read it.

Spectrum
--------

The spectrum unit sees the window's samples as they are written. For each
quarter q (samples 64q to 64q + 63) it computes the 64-point DFT X_q by a
radix-2 decimation-in-time FFT:

- The input array A holds x(n) at index bitreverse6(n).
- Stages s = 1 to 6 use half = 2^(s-1) and span = 2^s. For each group start g
  (a multiple of span) and j = 0 to half - 1, with p = g + j, q = p + half
  and the twiddle W = TW[j * 64 / span], the butterfly is::

      tr = asr(A[q].re * W.re - A[q].im * W.im, 13)
      ti = asr(A[q].re * W.im + A[q].im * W.re, 13)
      A'[p] = (asr(A[p].re + tr, 1), asr(A[p].im + ti, 1))
      A'[q] = (asr(A[p].re - tr, 1), asr(A[p].im - ti, 1))

- ``TW[k] = (round(8192 cos(2 pi k / 64)), round(-8192 sin(2 pi k / 64)))``
  for k = 0 to 31, rounded half away from zero. After stage 6, X_q[k] = A[k].
  Every intermediate value fits in 16 bits.

The power of bin k is ``P[k] = sum over q of (X_q[k].re^2 + X_q[k].im^2)``,
and its level is ``L[k] = log8(P[k])``.

The history memory holds an 8-bit unsigned level for each channel c and bin k, in
byte k mod 8 (bits 8(k mod 8) + 7 down to 8(k mod 8)) of word 8c + floor(k / 8).
The unit reads the channel's eight words during the window's last quarter,
updates each bin as ``h' = h + asr(L[k] - h, 2)`` and writes them back after
the window. The score of bin k is ``S[k] = max(L[k], h'[k])``.

Bin k is a jammer candidate when, with indices modulo 64,
S[k] >= S[k-1], S[k] >= S[k+1], S[k] >= S[k-2] + 24 and S[k] >= S[k+2] + 24.
The first pick is the candidate with the highest score, and the second is the
highest-scoring candidate at a circular distance of 3 or more from the first.
Ties go to the lower bin. A pick that has no candidate is not valid. The picks
travel with the window's token.

Streamed transform
~~~~~~~~~~~~~~~~~~

The graph above is the reference, and the unit computes it as a stream with
every intermediate value equal to the graph's, bit for bit. The samples of a
quarter enter in natural order, one a step, into six radix-2 delay-feedback
stages of 32, 16, 8, 4, 2 and 1 complex words. Stage s pairs the two values
whose positions in the quarter's natural order differ in bit 6 - s, rotates
the later one by its twiddle (asr 13) ahead of the butterfly, and scales by
asr 1 as the graph does. The bins of a quarter leave in bit-reversed order
(the m-th to leave is bin bitreverse6(m)) while the next quarter's samples
enter.

After a window's last sample the unit steps the transform at the core rate
with empty words until the last quarter's bins have left (63 steps, the
drain). A window that opens during the drain keeps its samples in a 32-word
queue in front of the transform, and they enter when the drain ends. Every
word in the transform carries a valid bit and the tag of its window, so an
abort of the open window (a radio reset during its capture) discards only
that window's words, and the previous window's drain, update and picks go
on.

The history read starts with the window's sample 240, so that the eight
words are in place when the bins of the last quarter leave. A software write
to that channel's history from then until the write-back, a write during the
window's last 16 samples included, is replaced by the write-back (interface
document, Where requests meet). Release 1.0 read the history only after the
last sample. A lone window's picks are ready 96 cycles after its last sample,
where release 1.0 took about 129.

Notches
-------

The canceller reads the capture buffer at one sample per four cycles and
passes each sample x(n), n = 0 to 255, through notch 1 (first pick) and then
notch 2 (second pick). A notch without a valid pick passes its input
unchanged. A notch at bin b uses the reference r(n) = (C[phi], S[phi]) with
phi = (b * n) mod 64, ``C[phi] = round(2047 cos(2 pi phi / 64))`` and
``S[phi] = round(2047 sin(2 pi phi / 64))``. Its jammer amplitude a is a
complex value of two 24-bit parts, zero at n = 0. For each sample::

    jr = asr(a.re * C - a.im * S, 19)
    ji = asr(a.re * S + a.im * C, 19)
    y  = (sat16(x.re - jr), sat16(x.im - ji))
    ur = y.re * C + y.im * S
    ui = y.im * C - y.re * S
    a  = (sat24(a.re + asr(ur, 8)), sat24(a.im + asr(ui, 8)))

The 14-bit input is sign-extended to 16 bits. The step size is 1/32.

Canceller
---------

The canceller is an exact LMS prediction-error filter of four complex taps,
warm-started from the channel's weights. It predicts each sample from samples
12 to 15 earlier (D = 12, three symbols), where random GMSK data is nearly
uncorrelated, so that it removes coloured interference but not the wanted
signal. Samples before the window are taken as zero. The weights w_k (k = 0 to
3) are 16-bit complex values with 14 fractional bits, read from word 4c + k
of the weights memory when the canceller takes a window of channel c from the
capture, after its picks. For n = 0 to 255,
with v_k = x(n - 12 - k)::

    pr = asr(sum over k of (w_k.re * v_k.re - w_k.im * v_k.im), 14)
    pi = asr(sum over k of (w_k.re * v_k.im + w_k.im * v_k.re), 14)
    e(n) = (sat16(x(n).re - pr), sat16(x(n).im - pi))
    for each k:
        ur = e.re * v_k.re + e.im * v_k.im
        ui = e.im * v_k.re - e.re * v_k.im
        w_k = (sat16(w_k.re + asr(ur, 18)), sat16(w_k.im + asr(ui, 18)))

Sample n + 1 uses the weights updated by sample n, so the loop from the
weights through both multiplications and back closes in the four cycles that
a sample takes. e(n) is written to address n of the whitened buffer. A clamp
of e or of any weight marks the window saturated: its weights are then not
written back, the saturation counter increments once, and the report shows
it. Otherwise the four weights are written back at the window's end.

Detection lanes
---------------

The search unit runs passes over a whitened window, one sample a cycle
broadcast to every lane. In pass p, lane l takes hypothesis h = p * LANES + l,
and a lane whose h would be 32 or more is idle and writes no metric. A window
takes ceil(32 / LANES) passes, 11 at LANES = 3, where lane 2 of pass 10
(h = 32) is idle. Hypothesis h has the phase step sigma = 2 (h - 16) in units
of 1/1024 of a cycle per sample.

Derotation. With theta(n) = (sigma * n) mod 1024,
``Cd[theta] = round(2047 cos(2 pi theta / 1024))`` and
``Sd[theta] = round(2047 sin(2 pi theta / 1024))``::

    y(n) = (sat16(asr(e.re * Cd + e.im * Sd, 11)), sat16(asr(e.im * Cd - e.re * Sd, 11)))

Pilot correlation. The pilot reference r(n), n = 0 to 63, follows a 4-bit
phase index rho: rho(-1) = 0 and rho(n) = (rho(n-1) + 1) mod 16 when pilot
symbol floor(n / 4) is 1, else (rho(n-1) - 1) mod 16.
r(n) = (RC[rho(n)], RS[rho(n)]) with::

    RC = 2, 2, 1, 1, 0, -1, -1, -2, -2, -2, -1, -1, 0, 1, 1, 2
    RS = 0, 1, 1, 2, 2, 2, 1, 1, 0, -1, -1, -2, -2, -2, -1, -1

For each timing tau = 4 to 12, ``C(tau) = sum over n = 0..63 of
y(tau + n) * conj(r(n))`` (re: y.re r.re + y.im r.im, im: y.im r.re - y.re
r.im), and M(tau) = mag(C(tau)). The best timing tau* has the largest M, the
lowest tau on ties. The lane reports:

- pilot metric: min(M(tau*) >> 4, 65535)
- timing: tau* - 4
- SINR code: with E = sum over n = 0..63 of mag(y(tau* + n)), S = M(tau*) and
  N = max(2E - S, 1), ``sinr = clamp(log8(S) - log8(N) + 64, 0, 255)``.

Differential samples. The data reads are the samples s_k = tau* + 63 + 4k
for k = 0 to 39 and s_40 = tau* + 222. For data symbol k = 0 to 39, with
a = y(s_(k+1)) and b = y(s_k)::

    d_k = (sat16(asr(a.re * b.re + a.im * b.im, 12)), sat16(asr(a.im * b.re - a.re * b.im, 12)))

The last read is one sample early, so that d_39 spans three samples. The
search takes tau* a sample late when the symbol timing falls in the second
half of a sample, and the burst's last sample is then tau* + 222. Every read
stays inside the burst for a timing estimate one sample off either way.

Because the detector works on differential samples, the carrier phase drops
out and no lane estimates it. Only the best hypothesis's LLRs are used, and
the best is chosen by pilot metric alone (see Combiner), so the lanes compute
the pilot search alone, over samples 4 to 75 (the 64 samples of each timing
from 4 to 12). After the window's last pass the search unit reads the 41
data samples s_k of the window's best hypothesis again,
derotates them with that hypothesis and runs one shared SOVA. Its LLRs equal
those of a SOVA in every lane followed by the pick, because the pick never
looks at a soft bit. The model test ``test_shared_sova_equals_a_sova_in_every_lane``
runs the SOVA on all 32 hypotheses of every window of the generated cases,
picks by pilot metric and compares the LLRs with the shared SOVA's.

SOVA. The detector is a register-exchange soft-output Viterbi algorithm over
4 states and a window of 8 symbols. It models the phase change over symbol k
as 90 degrees times 0.7 b_k + 0.2 b_(k-1) + 0.1 b_(k-2) (b = +1 or -1). The
state is s = 2 beta1 + beta2, where beta1 and beta2 are the bits of symbols
k-1 and k-2. The branch of new bit b from state (beta1, beta2) has the
reference (Cr, Ci) = (REF[i].c, b ? REF[i].s : -REF[i].s) with
i = 2 (beta1 != b) + (beta2 != b) and REF = (0, 8), (2, 8), (5, 6), (6, 5).
Its metric is bm = d.re * Cr + d.im * Ci.

- Start: the state of the last two pilot symbols (beta1 = PILOT[0],
  beta2 = PILOT[1]) has path metric 0, the others -2^26. Path metrics are
  28-bit signed and never overflow. Each state's register holds bits and
  6-bit reliabilities at positions 0 to 7: bits 0 and 1 are the state's own
  beta1 and beta2, the other bits 0, all reliabilities 63.
- Step k = 0 to 39: new state s' = 2b + beta1 has the predecessors
  p0 = 2 beta1 and p1 = 2 beta1 + 1, with m0 = PM[p0] + bm(b, beta1, 0) and
  m1 = PM[p1] + bm(b, beta1, 1). The winner is p1 when m1 > m0, else p0.
  ``PM'[s'] = max(m0, m1)`` and ``delta = min(|m0 - m1| >> 10, 63)``. The new
  register has bit b with reliability 63 at position 0, and at positions
  j = 1 to 7 the winner's entry j - 1, whose reliability becomes
  min(reliability, delta) where the winner's and the loser's bits at j - 1
  differ.
- Output: after step k >= 7 the best state (largest PM', lowest index on
  ties) gives data bit k - 7 from its position 7. After step 39 the best
  state gives bits 33 to 39 from positions 6 down to 0.
- The LLR of a bit is +reliability for a 1 and -reliability for a 0, as an
  8-bit signed value.

Combiner
--------

The best hypothesis of a window has the largest pilot metric, the lowest h on
ties. The search unit compares each lane's metric with the window's best so
far as it writes the metrics, in increasing h, and a hypothesis replaces the
best only with a larger metric. After the last pass, with
weight = sinr >> 4 of the best hypothesis, LLR j (j = 0 to 39) of burst b is
added into byte j mod 4 of word 10b + floor(j / 4) of its slot::

    v = asr(llr_j * weight, 2)
    byte = clamp(byte + v, -127, 127)

An empty token leaves the slot unchanged. The pilot metric of every
hypothesis of a non-empty window is written to the metrics memory, in bits
16(h mod 4) + 15 to 16(h mod 4) of word 8 (24 slot + burst) + floor(h / 4).

Telegram slots and back-pressure
--------------------------------

Each slot is free, filling, full or streaming, and the combiner owns that
state. A telegram takes a free slot at its first token and becomes full at
its last-burst token, late and dropped tokens included. A full slot streams
when the link is idle, slot 0 first if both are full: each of the 240 words
is read in order, sent as one beat (llr_last on the last) and written back as
zero. The slot is then free.

A search, or an empty token, starts only when its slot is free or filling
and not closing. Otherwise it holds its whitened buffer, and the canceller and
the capture then stall. Once eight tokens wait in the capture's order queue,
later descriptors stay in the queue and are popped as late, so new windows
are dropped or late, and counted. A decoder
that holds llr_ready low therefore costs windows, never data already
accepted. The combiner's slot state lags the search by the SOVA and the slot
update, so the search marks a slot closing as soon as a window with the
last-burst flag passes its start check, and clears the mark when the combiner
takes that window's token. A later window for that slot then waits until the
combiner has streamed and freed it.

Initialization
--------------

After every core reset an initialization sequence writes zero into both
slots, the weights and the history, the memories in parallel (512 cycles, set
by the history). Windows wait until it ends, and STATUS.INIT_BUSY shows it.
Software accesses to the weights and history windows wait too.

Throughput
----------

The radio clock delivers a window of 256 samples in 128 radio cycles (630 core
cycles), because the sample port carries two samples per beat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Core cycles per window, 3 lanes
     - Holds
   * - capture and spectrum
     - 630 + 96
     - a capture buffer
   * - whitening
     - 1,024 + 13
     - a capture and a whitened buffer
   * - pilot search
     - 11 x 72 = 792 reads, passes back to back
     - a whitened buffer
   * - best hypothesis, SINR and data reads
     - about 20, then 41 reads at one every two cycles
     - the same whitened buffer

The whitened buffer is read 833 times a window and held for about 900 cycles,
under the canceller's 1,037, so the canceller sets the rate and the block
sustains one window per 1,100 cycles with about 6% to spare. The SOVA and the
combiner's slot update of a window run while the lanes search the next window
in the other whitened buffer. For that overlap the best hypothesis, its
timing, SINR and the data reads' address and phase are copied at the end of
the last pass into registers of the SOVA's side, and the search keeps its own
closing flag for each slot (see Telegram slots and back-pressure). A lane
that took one sample every two cycles, as in the first plan, would need
2,004 cycles a window at 3 lanes, so the lanes run at the full rate.

Sizing
------

LANES is a parameter of the top, 3 to 10, and is 3. The first plan set it to
8 and expected about 90,000 synthesized and 105,000 placed cells. At 8 lanes
the block synthesized to 173,762 cells and routed to 195,624 (route-2), and
the units that do not scale with LANES are far over their plan, so every
value in the range lies above the planned size. The requirements' rule (lanes
set the size, 3 to 10 accepted after trial synthesis) then sets LANES to the
value that comes nearest it. Every LANES from 3 to 10 elaborates and lints,
and a short bench run at LANES = 10 is part of CI.

The planned size was corrected to the first synthesis at LANES = 3 (run
synth-3l), and release 1.0 synthesized to 148,710 cells. After release 1.0
the spectrum, the notches, the lanes, the search and the SOVA were reworked
for area with their function unchanged. The table keeps the first two
synthesis results and adds the reworked RTL's, all at LANES = 3 (the last at
commit ad95a99).

.. list-table::
   :header-rows: 1

   * - Unit
     - synth-3l
     - Release 1.0
     - Reworked
   * - capture with spectrum
     - 55,209 (spectrum 52,216)
     - 55,050 (spectrum 52,100)
     - 32,611 (spectrum 29,662)
   * - canceller with notches
     - 40,050 (each notch about 6,970)
     - 40,064 (notches 7,068 and 6,950)
     - 33,434 (shared notches 7,380)
   * - search with 3 lanes and the shared SOVA
     - 44,637 (each lane about 10,230)
     - 44,560 (lanes 10,223, 10,215 and 10,233)
     - 43,414 (lanes 10,056, 10,121 and 10,041)
   * - combiner
     - 3,691
     - 3,669
     - 3,609
   * - radio input
     - 2,213
     - 2,214
     - 2,220
   * - registers
     - 2,948
     - 2,941
     - 2,960
   * - top level
     -
     - 212
     - 216
   * - total
     - 148,928
     - 148,710
     - 118,464

The spectrum's transform streams through 63 delay words, in place of the
quarter being collected and the quarter being transformed, which release 1.0
held in flops with their read multiplexers. The two notches share one set of
multipliers, product registers and sums. Each lane has 432 flops fewer. The
search holds its metrics write as a metric and a quarter select and takes
both SINR levels from one log8, and the SOVA keeps its symbol multiples at
the width that their range needs. The combiner, the radio input and the
registers are unchanged, and differ only by the few cells that synthesis
moves.

The reworked RTL has 20.3% fewer cells than release 1.0, where the goal was
at least 15% (126,400 cells or fewer). The spectrum is still above the plan's
9,000 cells and above the 20,000 expected for a streamed transform. Besides
its 63 delay words, the transform needs twelve real 16 x 15 multipliers in
stages 4 to 6, because a step can come in every cycle. The canceller is still
above its plan of 17,000, because the LMS unit (about 24,700 cells) keeps its
sixteen multipliers, its operand registers and their multiplexer, where the
functional revisions are patched. The reworked block places 128,115 cells at
LANES = 3, still above the planned 105,000, so the rule keeps LANES = 3. The
outline follows from the synthesized area (see Floorplan).

The layout adds cells of its own: buffers and resized gates for slew, fanout
and setup, hold buffers and port buffers, besides the clock tree and the
scan ports' buffers. check-inserted counts them on the routed layout by the
unit whose net they serve (area-1 on the reworked base, signoff-9 on release
1.0.1's base):

.. list-table::
   :header-rows: 1

   * - Repair cells serving
     - Release 1.0.1
     - Reworked
   * - spectrum
     - 6,323
     - 5,530
   * - rest of capture
     - 778
     - 592
   * - canceller with notches
     - 4,373
     - 2,855 (notches 657)
   * - 3 lanes
     - 1,970
     - 2,210
   * - rest of search (SOVA, metrics)
     - 1,792
     - 1,356
   * - combiner, registers, radio input
     - 565, 583, 373
     - 473, 552, 354
   * - nets of the top (resets, clock gate enables)
     - 3,672
     - 2,926
   * - nets of ports (scan enable, test mode, inputs)
     - 3,853
     - 3,084
   * - total
     - 24,282
     - 19,932

Followed back to the net they buffer, 2,925 of the reworked base's repair
cells carry the scan enable and 2,742 one net of the top's reset logic to
the flops; no other net has more than 169 (the canceller's start), and the
spectrum's 5,530 spread over many nets of 45 cells or fewer. Release 1.0.1's routed base held six drivers without a
load (five repair buffers and one synthesized inverter, left behind by
repair); the reworked base holds none, and check-inserted now refuses any.

Memories
--------

All nine memories are single-port IHP macros behind two wrappers,
``tsr_sram_256x32`` and ``tsr_sram_512x64``. A_DLY is tied to 1 and the BIST
port is tied off. Each buffer of a ping-pong pair has one owner at a time.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Writer and readers
   * - capture A, B
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - window samples, 14-bit I and Q
     - capture writes, canceller reads
   * - whitened A, B
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - whitened samples, 16-bit I and Q
     - canceller writes, search reads
   * - weights
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 64 channels x 4 taps, 16-bit I and Q
     - canceller, software
   * - slot A, B
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 960 LLRs of a telegram
     - combiner read-modify-write, stream reads and clears
   * - history
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 64 channels x 64 bins of 8-bit level
     - spectrum read-modify-write, software
   * - metrics
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 16-bit pilot metric of each hypothesis by slot, burst and hypothesis
       (384 words)
     - search writes, software reads

Clock-to-output at the slow corner is 5.2 ns for the 256x32 and 6.5 ns for
the 512x64 against a 7.8125 ns period, so every read port is registered
beside the macro with no logic in between. The 512x64 memories are read over
two cycles: MEN and REN are asserted on the first edge only, the second is
the macro's no-operation cycle in which the output holds, and the read
register loads on the second edge. An assertion in each unit that reads
them, the spectrum and the search, checks that the cycle after a read has
the macro disabled and the address unchanged. No
software access waits on a gated clock, and idle memories have MEN low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - port core_clk
     - 7.8125 ns
     - everything but the two below
   * - axi_clk
     - port s_axi_aclk, core_clk divided by two in the chip's clock generator
     - 15.625 ns
     - AXI4-Lite slave and the AXI-domain registers
   * - radio_clk
     - port radio_clk, asynchronous
     - 38.46 ns
     - sample port registers, FIFO write side

The chip's clock generator divides core_clk by two and delivers both clocks
with every rising edge of s_axi_aclk aligned to a rising edge of core_clk at
the block's pins, within the skew that the integration notes allow. Both
clocks are created on their ports and are timed together, so transfers
between them need no synchronizer. A request from the AXI domain is held
until the core acknowledges it, and a core event is kept as a sticky flag or
counter that the AXI side reads and clears.

Each domain has its own reset port, asserted asynchronously and released
through a ``tsr_reset_sync`` in its domain. In the core and AXI domains the
synchronized reset is used as a synchronous reset, so that assertion as well
as release happens at a clock edge and no crossing signal between the two
changes between edges. A reset of another domain enters a domain only
through a synchronizer of that domain. test_mode bypasses the reset
synchronizers and keeps the SRAMs disabled.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - scan_en = 0, test_mode = 0
     - as above
   * - shift
     - scan_en = 1, test_mode = 1, resets inactive
     - every clock port at 40 ns

Clock gates are ``tsr_clock_gate`` wrappers around sg13g2_slgcp_1 with
scan_en on the test enable, and each gate drives a buffer, not flops. Scan
chains never mix clock domains, so they need no lockup latches, and no chain
is longer than about 1,500 flops. The 20 scan ports are declared in the RTL,
with outputs tied low until the chains are stitched. All three resets are
applied after test mode ends.

Floorplan
---------

The outline is a 3:2 rectangle at 55% starting utilization of standard
cells and macros, computed from the synthesized area. For the reworked RTL
(commit ad95a99) the cells take 1,746,197 um2 and the SRAMs 646,624 um2, so
the core is sqrt(2,392,821 / 0.55 x 1.5) = 2,554.6 um wide, 2,555.04 um on
the 0.48 um site grid, and 1,704.78 um tall (two thirds of the width, rounded
up to whole rows of 3.78 um). A margin of 20 um, rounded up to the site and
row grid (20.16 and 22.68 um), gives a die of 2,595.36 by 1,750.14 um
(4,542,243 um2). Release 1.0 had a die of 2,808.00 by 1,893.78 um
(5,317,734 um2).

The data flows from west to east. The SRAMs block Metal1 to Metal4 and have
their pins on one long edge, so they stand along the edges with their pins
toward the logic, R0 on the north edge and MX on the south edge, with at
least 40 um between neighbours and a 20 um placement halo.

.. list-table::
   :header-rows: 1

   * - Edge
     - From west to east
   * - north
     - capture A, history, AXI4-Lite pin window (208.5 um), metrics in the
       north-east corner
   * - south
     - capture B, weights, whitened A, whitened B, then the test and core
       clock pins
   * - east
     - slot B (MXR90) below and slot A (R270) above the LLR pins, about 550
       and 1,000 um from the south edge, turned so that their pins face west
   * - west
     - radio pins between capture A and capture B

The AXI4-Lite pin window holds the 117 north pins three Metal4 tracks
(0.48 um) apart, with a 20 um halo at each end, which makes it 208.48 um wide
(release 1.0 kept a fixed 400 um). The north row needs 416.64 um (capture
A) + 784.48 um (history) + 208.48 um (window) + 784.48 um (metrics) +
3 x 40 um (gaps) + 2 x 20 um (end halos) = 2,354.1 um, which the area-driven
core holds. The floorplan never makes the core narrower than the
row. The east edge cannot take the metrics SRAM instead, because the two
slots, the metrics and the LLR pins would need about 1,713 um of a core
1,704.78 um tall.

The radio input and capture sit at the west, the spectrum by the history,
the notches and canceller between the capture buffers, the weights and the
whitened buffers, the lanes across the centre above the whitened buffers, the
register unit under the AXI4-Lite window beside the metrics, and the
combiner between the slots. Pins on the
north and south edges are on Metal4, those on the west and east on Metal3.
Soft blockages keep logic out of the mouths of the channels between SRAMs.

The grid has Metal1 rails, horizontal Metal5 stripes and TopMetal1 stripes
(vertical, the block's supply pins). Via stacks join the rails to
TopMetal1, and the Metal5 stripes over the standard cells are joined to
TopMetal1 where they cross it. Each SRAM has Metal5 stripes of its own across
its Metal4 supply pins, joined to TopMetal1. TopMetal2 is left to the chip,
whose straps land on the TopMetal1 pins, and the IR analysis feeds the grid
only at those crossings. The drop budget is 3% of each rail.

core_clk enters on the south edge and runs on a trunk to the centre before
the tree builder balances it, with at most 8 sinks a leaf, for at most 2.7 ns
of insertion and 0.6 ns of skew at the slow corner. Leaves in the canceller,
combiner and register unit hold at most 6 sinks, so that later functional
changes can add flops to them. The axi_clk tree serves the register unit
under the north window, and its insertion is matched to core_clk's so that
transfers between them need little hold padding. radio_clk has a small tree
at the west edge.

Detection performance
---------------------

The figures below come from the reference model and rest on the model alone.
``make performance`` draws bursts as the model tests do (any timing and
hypothesis, amplitude 2^11 to 2^12, noise of 300 per part for 13 to 19 dB),
with nothing after the 224 samples, and reads the generator's workload case.
The canceller row comes from the model test of the canceller's delay.

.. list-table::
   :header-rows: 1

   * - Condition
     - Bit errors
   * - plain bursts of the workload, amplitude 2^11 to 2^12, noise
     - 1 in 1,680
   * - bursts of the workload with jammers or coloured interference
     - 58 in 240
   * - clean channel, symbol timing on a sample, 150 bursts
     - 2 in 6,000
   * - clean channel, symbol timing at a random fraction of a sample, 600
       bursts
     - 2 in 24,000
   * - clean channel, symbol timing 0.75 of a sample late, 150 bursts
     - 0 in 6,000
   * - 13 to 19 dB SNR, symbol timing on a sample, 300 bursts
     - 1 in 12,000
   * - 13 to 19 dB SNR, symbol timing at a random fraction of a sample, 600
       bursts
     - 16 in 24,000
   * - canceller predicting from one sample back (not the design), 60 clean
       bursts with weights carried over
     - 28.7%, wanted power down 13.4 dB

Known weaknesses of the algorithm as specified:

- LLRs scale with the signal level and nothing normalizes them. The median
  magnitude is 52 at amplitude 4096 and 3 at 1024, so weak bursts, and bursts
  held low to leave headroom for a jammer, are largely erased.
- Each notch restarts from zero in every window with a step of 1/32, so it
  cuts a tone by only about 9 dB by sample 32 and 18 dB by sample 64, while the
  pilot lies between samples 4 and 76. A tone half a bin off centre is cut by
  about 1.4 dB.
- The canceller removes coloured interference poorly at 8 to 10 dB over the
  burst (9 to 21 errors in 40 bits), and its carried weights drift towards
  predicting a persistent tone.
- The SINR code moves little with SNR (99 to 115 down to 17 dB, 86 at 3 dB),
  so the weight is 6 or 7 for nearly every usable burst.
- The pilot metric clamps at 65,535 above an amplitude of about 7,600, and
  clamped hypotheses tie, the lowest winning.
- A clean channel is not free of bit errors. The spectrum picked a jammer bin
  in 2 of the 750 clean bursts above, and the notch then cost one or two
  bits. In one more, with the symbol timing near half a sample, an LLR came
  out at 0.
- Bit 39 always carries reliability 63, because position 0 of the SOVA's
  register does, so its LLR says nothing of its quality.

Functional revisions
--------------------

Two functional changes follow the netlist freeze as cumulative revisions.
The base revision is the RTL in rtl/. The gear revision halves the
canceller's step part-way through each window, and the erasure revision adds
the burst erasure threshold to the gear revision. A revision is kept as its
own changed lines: a patch for each file that it changes (eco/REVISION/\*.sv.patch,
applied exactly to the file of the revision before it) and a file for each
module that it adds. make builds the revision's files and its design file in
the build folder, so that the base builds as before, and checks that each
built file differs from the one before it in the patch's lines alone.

.. list-table::
   :header-rows: 1

   * - Revision
     - Modules changed
     - Added logic
   * - gear
     - ``tsr_canceller_lms``
     - a 7-bit sample count, and a halving multiplexer on e ahead of the
       operand choice of the shared multipliers (``tsr_gear_halve``, added)
   * - erasure
     - ``tsr_canceller_lms`` as in gear, ``tsr_combiner``, ``tsr_regs_axi``,
       ``tsr_regs``, ``tsr``
     - the gear logic, an 8-bit threshold register in the AXI domain, and an
       8-bit compare that clears the combiner weight

Step gear-shift
~~~~~~~~~~~~~~~

From sample 64 of a window on, the canceller updates its weights with the
error halved, so that the step falls from 2^-18 to 2^-19 once the warm-started
weights have settled. For n = 0 to 63 the update is that of the base. For
n >= 64::

    eh = (asr(e.re, 1), asr(e.im, 1))
    for each k:
        ur = eh.re * v_k.re + eh.im * v_k.im
        ui = eh.im * v_k.re - eh.re * v_k.im
        w_k = (sat16(w_k.re + asr(ur, 18)), sat16(w_k.im + asr(ui, 18)))

e(n) itself, which is written to the whitened buffer, and the clamp checks
that mark a window saturated are those of the base.

The count of the window's samples is cleared at the window's start, advances
after each sample's weight update and holds at 64. The operand register of
the shared multipliers takes e in the second step of the recurrence and the
weights otherwise, through the base's multiplexer. Ahead of that
multiplexer, a module of its own (``tsr_gear_halve``, one for each part of
e) shifts e right by one once the count's top bit is set, which is the
halved error; the multiplexer passes it only in the second step, so the
weights reach the register as in the base. The recurrence therefore keeps
its four cycles, and its error path gains one multiplexer level ahead of the
base's multiplexer. The products, the weight sums and their saturation are
unchanged. The operand registers keep the base's multiplexer as their
driver, so that the revision's synthesis maps the choice and the sixteen
products of the LMS unit as the base's synthesis did, and the routed base's
nets of the choice carry the change into the revision (run record eco-4).
In the first arrangement of the revision (run records eco-2 and eco-3) the
halving stood behind the multiplexer, ahead of each operand register, and
the revision's synthesis recoded eight of the products on the other operand
(see the tool notes).

Burst erasure
~~~~~~~~~~~~~

The combiner takes ERASE_THRESHOLD (8 bits) when it accepts a window's token
after the last pass of the search, which starts the window's
read-modify-write of its slot (the combine start). With sinr the SINR code of
the window's best hypothesis, the weight becomes::

    weight = 0           when sinr < threshold
    weight = sinr >> 4   otherwise

A burst with weight 0 is erased. It adds nothing to its slot, so its 40 LLRs
stream as zero unless another token of the telegram used the same burst
index. A burst whose code equals the threshold is kept, and the reset value 0
erases nothing. The erased window's metrics, report and weight write-back are
those of any other window. The register's access and timing are given in the
interface document (Functional revisions).

The threshold register sits in the AXI domain beside IRQ_ENABLE and
DESC_START, and reaches the combiner without a synchronizer, because core_clk
and axi_clk are timed together. The compare is placed on the path that
loads the weight at the combine start.
