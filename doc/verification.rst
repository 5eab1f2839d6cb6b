Asansol-TSR verification
========================

The reference model in model/ computes the chain bit by bit as the
specification gives it. Its generator writes each case's inputs and expected
outputs into tests/cases/NAME/. The top-level testbench in tb/ drives the
ports from these files and checks the outputs against them.

Case files
----------

Every file is read with $readmemh, one hexadecimal word per line.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - counts.hex
     - 32 bits
     - line 0: radio beats, 1: descriptors, 2: expected LLR beats,
       3: expected reports, 4: expected metrics words, 5: radio cycles to
       run after the last beat, 6: the SAMPLE_COUNT value written before
       beat 0, 7: the beat at which llr_ready rises (low before it, 0 for
       always high), 8: preload words, 9 to 12: expected LATE_COUNT,
       DROP_COUNT, OVERFLOW_COUNT and SATURATION_COUNT at the end, 13:
       register writes during the case (only in a case with writes.hex)
   * - samples.hex
     - 56 bits
     - one radio beat: rx_i0 [55:42], rx_q0 [41:28], rx_i1 [27:14],
       rx_q1 [13:0]
   * - descriptors.hex
     - 96 bits
     - [95:64] the beat before which the bench writes it, [63:32] DESC_START,
       [31:0] DESC_PUSH
   * - llr.hex
     - 33 bits
     - one expected LLR beat: [32] llr_last, [31:0] llr_data
   * - reports.hex
     - 32 bits
     - expected REPORT values in order
   * - preload.hex
     - 48 bits
     - [47:32] byte offset, [31:0] data of a register or memory-window
       write made before SAMPLE_COUNT is written
   * - metrics.hex
     - 80 bits
     - [79:64] register byte offset of a 64-bit METRICS word
       (0x4000 + 8 x word), [63:0] its expected value at the end of the case
   * - writes.hex
     - 80 bits
     - [79:48] the beat before which the bench makes it, [47:32] register
       byte offset, [31:0] data of a write made during the case. The bench
       holds the radio stream at that beat until the write has its response,
       and reads a HISTORY write back at once
   * - history.hex
     - 80 bits
     - [79:64] register byte offset of a 64-bit HISTORY word
       (0x2000 + 8 x word), [63:0] its expected value at the end of the case,
       for the eight words of every channel that a descriptor, preload or
       write of the case names, in channel order. Its length follows from
       those channels, so counts.hex has no line for it
   * - bits.hex
     - 4 bits
     - only in a case of clean bursts: bit b is the transmitted data bit of
       the LLR in byte b of the LLR beat on the same line of llr.hex

Every file may begin with comment lines (``//``), and the generator marks
each file as generated. The bench resets the block, waits for
STATUS.INIT_BUSY to clear, makes the preload writes, writes SAMPLE_COUNT, and
then drives one beat on every radio_clk cycle, so that beat j carries samples
c + 2j and c + 2j + 1 for the written count c. Weights and history start at
zero, apart from the preload. The bench reads REPORT whenever
IRQ_STATUS.REPORT_READY is set, so that the 8-entry report FIFO never
overflows in a case that expects no REPORT_LOST.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - workload
     - 48 windows 223 radio beats apart, two telegrams of 24 bursts in slots 0
       and 1, GMSK bursts with pilots, frequency offsets across the hypothesis
       grid, noise, one and two narrowband jammers and coloured interference
       in some bursts; no window may be late or dropped
   * - idle
     - samples streaming, no descriptor
   * - jammers
     - one short telegram whose bursts carry one or two jammers and
       coloured interference
   * - late
     - a start in the past, starts across the count's wrap (SAMPLE_COUNT
       written near 2^32), a window inside the one being captured, and five
       pushes into a full queue
   * - drop_last
     - a telegram whose last burst is dropped because both capture buffers
       are busy
   * - backpressure
     - llr_ready held low across a telegram boundary, so that windows queue
       in the pipeline and later ones are dropped
   * - saturation
     - preloaded weights that make the canceller saturate, so that the
       weights are not written back
   * - last_then_new
     - three one-burst telegrams on slot 1 under a held llr_ready, between
       the two bursts of a telegram on slot 0: the second waits at the start
       check while the first streams, and the third is whitened behind it
   * - held_release
     - a window held at the start check while its slot streams under a held
       llr_ready, and the next window whitened behind it, with another
       hypothesis, timing and SINR weight (5 against 6)
   * - history_race
     - two windows on channel 20, 800 beats apart, with HISTORY writes during
       the case: a full-scale byte at the first window's sample 160, before
       its history read, which the window must pick; eight writes and
       read-backs of channel 45 while the engine loads channel 20's words
       (samples 242 to 252); a write at sample 254, between the read and the
       write-back, which the write-back replaces; and a full-scale byte after
       the first window's report, which is kept and which the second window
       picks. The generator refuses a write between samples 241 and 251, and
       requires each write to fall in the same place under every timing
       estimate of its scheduling model
   * - window_gaps
     - four pairs of windows with jammers, the second of each pair opening
       0, 1, 24 and 25 samples after the first one's last sample, while the
       first one's transform drains
   * - late_timing
     - one telegram of 24 bursts on slot 0, 223 beats apart, whose symbol
       timing falls 0.75 of a sample late, with no noise but the stream's
       own after any burst. The generator requires more than half of the
       windows to take a timing estimate one sample late (21 of 24 do), no
       burst to start within a sample of the one before, and the model's
       LLRs to decide every transmitted bit

Model tests
-----------

``make model-test`` runs model/test_model.py on the arithmetic, each unit,
the decoded bits and the case files. The test
``test_shared_sova_equals_a_sova_in_every_lane`` shows that the search's
shared SOVA gives the LLRs of a SOVA in every lane followed by the pick
(specification, Detection lanes). It generates every case, runs a lane on
all 32 hypotheses of each of the 90 windows, picks the largest pilot metric
(lowest hypothesis on ties, which three windows have), and compares the
picked lane's LLRs with a SOVA over the 41 data reads (tau* + 63 + 4k for
k = 0 to 39, and tau* + 222) of that hypothesis alone, derotated at their own
sample index. ``test_late_bursts_decode`` decodes 24 clean bursts whose
symbol timing falls 0.75 of a sample late, and ``test_last_bit_at_any_lag``
decides bit 39 of 60 bursts at a random fraction of a sample. Both failed on
the model with the last data read at tau* + 223.

The test was seen to fail on a copy of it with a wrong pick made by hand,
twice, and neither copy is committed. With ties going to the highest
hypothesis, window 17 of the workload picked hypothesis 22 where the model
takes 21. With the shared SOVA run on the hypothesis above the best, at that
hypothesis's own timing, the LLRs differed from the first bit on.

Testbench runs
--------------

The testbench (module ``tsr_tb``) drives only the block's ports and has one
run for each ``+test=NAME``. Every run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``. ``+test`` may name several runs separated
by commas, which then run in turn in one simulation, each from its own
reset. Sign-off takes at most twelve runs of a bench, so last_then_new and
held_release share the entry of backpressure in design.json, test_mode
and retime_in_radio_reset share that of reset_radio, window_gaps that of
jammers, history_race that of drop_last, and late_timing that of late. The
twelve runs take 34.0 s of simulation together in sign-off's bench check of
signoff-11, which runs them beside its other checks (24.8 s in CI's
function run of commit 4d6cfdc), and cover 99.49% of the lines and 98.58%
of the branches of the base.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - workload
     - every LLR beat, report and metrics word of the workload case, no late
       or dropped window, and ``FIGURE burst_cycles N``: the core cycles
       between the last beats of the two telegrams divided by 24
   * - idle
     - nothing comes out and no interrupt is raised while samples stream
   * - jammers, late, drop_last, backpressure, saturation, window_gaps
     - the case's LLR beats, reports, metrics words, counters and HISTORY
       words
   * - late_timing
     - as above, and every LLR's sign against its transmitted bit
       (``transmitted_bits``, from bits.hex)
   * - retime_in_radio_reset
     - from a valid count and an idle radio, radio_rst_n held low for 8
       radio_clk cycles and SAMPLE_COUNT written about 10 core cycles into
       it, answered OKAY; 40 core cycles after the release COUNT_VALID reads
       1 and SAMPLE_COUNT the written value. Then four writes accepted on the
       first to fourth core_clk edge after a release, each followed by 20
       beats, after which the count reads the written value plus 40. The
       short case then runs with its re-time made inside a held radio reset
       and passes against the model
   * - history_race
     - the case's outputs and HISTORY words, every history write read back
       at once, at least one access of the loads' interval seen to wait for
       the engine (a write or read-back two or more cycles longer than the
       shortest), and the last write made after the first report
   * - reset_core, reset_radio, reset_axi
     - each reset alone in mid-traffic, at exactly its minimum length (8
       cycles of s_axi_aclk or radio_clk), swept over every cycle of a
       transfer between clocks, and an access in the first cycle after it
       ends; the radio reset also at five points within each of 15 core
       cycles after a beat, with beats flowing up to it and after it
   * - reset_core
     - a core reset in a capture, in a search (after the window's last
       sample, before its report) and in an LLR stream with llr_ready held
       low and a beat waiting. After each, irq and llr_valid stay low and no
       report comes for 1,000 to 3,000 cycles, REPORT, STATUS and the four
       counters read zero, the cut window's metrics words keep their values,
       IRQ_ENABLE and DESC_START (and ERASE_THRESHOLD under the erasure
       revision) keep theirs while a WEIGHTS and a HISTORY word read zero
       after the initialization, and a retime shows that the FIFO holds no
       sample from before the reset. The short case then passes against the
       model
   * - reset_radio
     - radio resets in a capture (the window dropped), in a search and in an
       LLR stream, with the registers kept; then one in a second window's
       capture, right before the short case, which takes radio resets in its
       search and its LLR stream and passes against the model
   * - reset_axi
     - AXI resets in the short case's capture, search and LLR stream, which
       passes against the model; IRQ_ENABLE and DESC_START (and
       ERASE_THRESHOLD) read zero after each, and a WEIGHTS and a HISTORY
       word keep their values
   * - reset_all
     - all three resets together at random offsets, then initialization and
       a short case
   * - sram_windows
     - first and last word of each memory window, byte strobes, SLVERR cases,
       a push into a full queue, and software against the engine. The first
       window's metrics words are read back to back from before its search to
       after it: each 16-bit field (one hypothesis) reads its old or its new
       value and never the old one after the new, and some field must be
       seen to change
   * - last_then_new
     - the case's outputs, with llr_ready low again for 3,000 cycles from the
       first telegram's last beat, so that the second telegram's slot is full
       and cannot stream when the third telegram's window reaches the start
       check. The reports of the second and third windows must be read after
       the last beat of the telegram before them on slot 1
   * - held_release
     - the case's outputs, the held window's report read only after its
       slot's last beat, and the reports of the held window and the next
       less than 1,200 cycles apart, which shows that their searches ran
       back to back (a whitening and a search take over 1,800)
   * - test_mode
     - with test_mode high and scan_en low, no radio reset shows
       (IRQ_STATUS.RADIO_RESET stays clear and SAMPLE_COUNT sets
       COUNT_VALID) until radio_rst_n falls, which then shows at once. All
       resets are applied again after test mode

Protocol monitors run in every run: AXI4-Lite valid held until ready,
response codes, one transfer at a time, no acceptance during a core reset,
LLR beats held until accepted and 240 beats a telegram, and no unknown value
on an output that the testbench reads.

Assertions in the RTL check the two-cycle reads of the 512x64 memories, the
FFT schedule, the canceller's buffer hand-over, and the order of the search
unit's passes.

The two runs for the three-lane search were checked against copies of the
RTL with a fault. In last_then_new the third window passes the start check
898 cycles after the second, when the second's search ends, and 22 cycles
before the combiner takes the second's token (cycles 8,517 and 8,539). Only
the search's closing flag holds it. A copy without that flag fails the run:
the combiner's assertion ``token_into_open_slot`` fires, 27 beats of the
second telegram differ from beat 243 on, and the third telegram never
streams. Without the hold at the start check, a new telegram's window could
not show the fault, because it reaches the search at least one whitening
(1,036 cycles) after the last burst's start check, while the last burst's
token reaches the combiner after 920. In held_release the two searches start
898 cycles apart. No fault of the copied best has been found that this run
shows, because the next window's lanes report their first pass only after
the held window's last data read, and the combiner keeps its own copy from
the end of the last pass.

``make bench-lanes`` runs held_release at LANES = 10, where a window takes
4 passes and 8 lanes of the last pass are idle. The simulator sets LANES on
a second top (tb/tsr_lanes.sv), because the bench never overrides the
design's parameters. The target fails when the run fails or its last line is
not ``BENCH PASS``, and it runs once more on a copy of the case with one
metrics word changed, which must fail. The held window's and the next
window's reports are 388 cycles apart at 10 lanes, against 904 at 3.

Unit testbench of the streaming transform
-----------------------------------------

``make fft-unit``, part of CI, runs ``tsr_fft_stream`` alone against the
model's FFT. tests/fft_stream_cases.py writes a scenario from a fixed seed:
the inputs of every cycle (reset, step, valid, tag, discard and its tag, and
the sample) in cycles.hex, the expected bins of every sample quarter from
the model in bins.hex, and a list of the quarters. The scenario runs 18,581
cycles and holds 200 quarters:

- quarters of extremes back to back: constant full-scale values, alternating
  signs, impulses at positions 0, 1, 13, 31, 32, 40 and 63, full-scale tones
  at bins 0, 1, 7, 16, 31, 32, 45 and 63, a small tone and random corner
  values
- 36 windows of four random quarters, a fifth of them small, with holds of 1
  to 3 cycles (sometimes 20 to 40) between steps, and drains and idle cycles
  between windows
- lone quarters drained by empty steps, at the full rate and with holds
- discards of the draining tag while another enters, of the entering tag
  while another drains, of both quarters of one window, of a tag with nothing
  in flight, just after a quarter's last sample, and of the draining tag at
  eight points of its drain
- a reset in mid-pass, and a last quarter drained by exactly 63 steps

tb/fft_stream_tb.sv drives the cycles and checks every bin that leaves for
its value, bit for bit against the model, that the bins of a quarter leave in
bit-reversed order and all within 4 cycles of the 63rd step after its last
sample, that no bin comes from an empty word or a discarded word or is
repeated, that no output is unknown, and that every quarter not discarded
leaves whole. A fault of the case files ends the run as a failure. The run
ends with ``FFT PASS`` or ``FFT FAIL``, and the target fails unless the last
line is ``FFT PASS``. On the RTL it passes 12,250 bins over the 200
quarters, 13 of which are discarded. The target then runs a copy of the
transform with one twiddle a step off (8152 for 8153), which must fail, and
it fails with 95 errors.

The following weaknesses were found while the area recovery was built,
while the bench was extended after release 1.1, and while the tests of the
data reads and of the re-time in a radio reset were added.

- The top-level testbench passed on copies of the RTL with a wrong twiddle
  (8152 for 8153) and with the history update removed. Both now fail it
  through the HISTORY read-back (``make hand-changes``, above): the twiddle
  in workload only, with 2 words, since a twiddle a step off seldom moves a
  level. A copy that wrote the history words back in the wrong order, which
  passed the jammers run before, now fails jammers too (12 words).
- The specification gives the history that a software write during the
  engine's loads leaves (the write-back replaces it), but not the picks,
  which take the write where it lands before the load of its word. No case
  writes a channel's history between its samples 241 and 251, and the
  generator refuses one.
- The interface gives a metrics read during a pass the old or the new word,
  whole. The metrics are written one 16-bit field (one hypothesis) at a
  time, and the fields of one 32-bit half can be written by passes about 72
  cycles apart, so a read between them returns some fields new and some
  old. The back-to-back reads of sram_windows check each field. The older
  random reads of that run compare whole halves with their old and new
  values, which holds only because none has landed between two such passes.
- Every new check was run on bad inputs: a changed history file, copies of
  the RTL (a core reset that also clears IRQ_ENABLE and DESC_START, no AXI
  reset of DESC_START, a flipped bit of software history writes), a changed
  metrics file and moved write times in the race case, and each of the 150
  mutants of signoff-10's mutated design on reset_core, reset_radio,
  reset_axi, sram_windows and the run of drop_last and history_race
  (mutants-2). Two were never seen to fail: metrics_field_order (a field
  read old after new) and core_reset_clears_counters (the counters after a
  core reset in mid-work), whose checks have no bad input yet.
- The range assertions on the power sums and on the widths of the bins and
  stored words are never brought near their limits by the top-level cases.
  Only the full-scale quarters of the unit bench reach the limits of the
  transform's stored words, and the power sums and bin widths are checked
  in the spectrum, which the unit bench does not contain.
- The discard mask on the registers between the transform's groups is
  redundant, because a word that escapes it meets a discarded partner at its
  next butterfly and leaves nothing. A copy of the transform without it passes
  the unit bench, and no bench can see it.
- transmitted_bits sees a wrong data read only through an LLR's sign. On the
  RTL with the last read at tau* + 223, 6 of late_timing's 21 windows whose
  read fell past the burst still decided bit 39 right; the compare with
  llr.hex caught all 21. Only late_timing has bits.hex, since the other
  cases carry bit errors by design.
- retime_in_radio_reset writes SAMPLE_COUNT at one point of a held radio
  reset (about 10 core cycles in, with the radio idle), and after the
  release on the first to fourth core_clk edge. It does not sweep the write
  over the reset or over the radio clock's phase. On the old RTL the write
  on the third edge survived while those on the first, second and fourth
  were lost, so the lost window depends on the clocks' phase.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic, and some run of the bench must fail on each. The draw follows the text
of the RTL, so the three-lane RTL drew anew.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - All modules
     - Control logic
   * - 8 lanes, bench before last_then_new and held_release
     - 28 of 30
     - 18 of 20
   * - 3 lanes, with last_then_new and held_release
     - 27 of 30
     - 16 of 20
   * - 3 lanes, with test_mode and the held last_then_new
     - 27 of 30
     - 17 of 20
   * - the same RTL and bench in signoff-8 (commit 1e2b130)
     - 27 of 30
     - 16 of 20: the same draw, but control 102, which signoff-7's run
       proved equivalent, counted as a survivor
   * - the reworked RTL (commit 5e910b1), the locked bench
     - 26 of 30
     - 16 of 20
   * - the same RTL and bench in signoff-10 (commit 8ef3e7a, release 1.1)
     - 26 of 30, one more proved equivalent
     - 16 of 20: the same eight survivors
   * - the same RTL, the bench at the ports (commit 779525b, mutants-2)
     - 26 of 30, one more proved equivalent
     - 17 of 20: control 96 now caught
   * - the mended search and capture with their tests (signoff-11, commit
       71f3e2e, release 1.2)
     - 26 of 30, one more proved equivalent
     - 17 of 20: the same survivors, lane 2's result_valid now all 27

The reworked RTL draws anew (``make function`` on a clean checkout of
commit 5e910b1, 4 threads). The testbench was locked from that RTL until
release 1.1. After it, the bench was extended at the ports (HISTORY read
back against the model, each reset in a capture, a search and an LLR
stream, the history race, windows opening 0 to 25 samples after the last),
and each survivor of signoff-10's draws was run again against it: the
mutated design of signoff-10's mutant check, built with the new bench in
Verilator as that check builds it, every run with each survivor on
(run mutants-2). Only control 96 fails. Where no input within the
specification reaches a survivor, ``make mutant-proofs`` proves the
condition under which it changes no output, and each proof fails once that
condition is dropped or the terms it rests on are cut. Three survivors have
an argument but no proof that closed.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Survivor
     - Mutant
     - Answer
   * - all 12
     - ``u_capture.u_spectrum.port_word[2]`` inverted (the history port's
       word count, rtl/tsr_spectrum.sv)
     - Survives the new bench, among it history_race's accesses during the
       loads and window_gaps. The flag that the count sets is read only when
       a window's last sample reaches the transform or its drain ends. The
       eight loads return within about 22 core cycles of sample 240 (a read
       every other cycle, three cycles to the data, at most one software
       access in flight, and no store or initialization during a window's
       loads), and sample 255 comes seven radio_clk periods (34.5 core
       cycles) after sample 240. No proof closed: a property-directed proof
       of the spectrum with its transform, under the condition that sample
       255 comes 32 or more cycles after sample 240, ran 15 minutes without
       an answer; a window with the initialization before it takes over
       1,500 steps of that proof's model.
   * - all 15
     - ``u_radio_in.u_read_sync.first_stage`` never reset (a synchronizer's
       first stage)
     - Proved (``sync_first_stage``): the synchronizer's output is the same
       once the radio reset spans a radio_clk edge at which the core's read
       pointer is zero. The core's copy of the radio reset clears that
       pointer from the third core_clk edge of the reset, and the reset
       lasts at least 8 radio_clk cycles. Without the condition the proof
       fails at its third step.
   * - all 25
     - a constant bit inverted in a lane's ``update[2]`` address, which
       reads past the array and so leaves update[2] out of lane 1's busy
     - Proved (``lane_update_busy``): in every cycle that update[2] is high,
       another term of busy is high (energy_valid[0] is set by the same
       sample), so busy is unchanged. With the other terms cut down to
       input_valid, valid_y and tail_start the proof fails.
   * - all 28
     - ``u_search.g_lane[2].u_lane.result_valid`` stuck at 0
     - Survives. The search reads lane 0's result_valid alone, so lane 2's
       feeds only its own busy, the lane's clock enable, and the mutant only
       withholds one edge of lane 2's clock after each pass. On that edge no
       control register changes, and the data registers that would (input,
       derotated samples, group sums, rings, magnitude, peak) are written
       again by the next pass before any result takes them. No proof closed:
       a bounded proof that a lane's results do not depend on its data
       registers at a pass's start (two lanes from different data over one
       pass, and again as a proof on unknown values) stopped at step 87 of
       100, where the results are compared, for over 10 minutes each.
   * - control 96
     - ``u_capture.u_spectrum.open_queued`` inverted while no sample enters
     - Caught by reset_radio: the short case that follows a radio reset in a
       window's capture reads HISTORY words that differ from the model (8
       errors, channel 30).
   * - control 102
     - the transform's synchronous reset stuck inactive, seen in the
       combiner's capture logic (the capture flag's reset left out)
     - Survives the core resets in a capture, a search and an LLR stream.
       The flag only gates the LLRs of a pass into the combiner, and after
       any reset the search gives a pass's result, which loads the flag,
       before the first LLR of that pass. Not proved.
   * - control 103
     - ``u_search.scan_active`` stuck at 1 in the software-busy logic, so
       that sw_busy is never set
     - Survives the back-to-back METRICS reads through a search. A software
       read is repeated while its request stands; the stray acknowledges
       come 2 and 4 cycles after the one taken, while the next request
       reaches the search 12 cycles after it at the earliest, and a
       repeated read can delay one metrics write of the engine by a cycle,
       which changes no value at the ports. Not proved, and not an
       equivalence cycle by cycle.
   * - control 105
     - the discard compare of a transform stage's group register stuck at
       0
     - Survives. The unit bench shows that mask to be redundant: a word that
       escapes it meets a discarded partner at its next butterfly. Not
       proved.
   * - gear and erasure all 14
     - bit 4 of the operand of saturate16's upper compare inverted (revised
       LMS file)
     - Proved (``make mutant-proofs``, Yosys): a value and the value with bit
       4 inverted lie on the same side of 32,767, since 32,768 is a multiple
       of 32; with bit 15 the proof fails.

Sign-off's draw is the gate. So that the bench is not judged on that draw
alone, the mutant check also ran with two other seeds (``--seed 2`` and
``--seed 3``) on the base and on both revisions, once with the bench of
release 1.1 (commit 89de18e) and once with the bench at the ports (commit
779525b), each in a run of its own (mutants-2). Caught over all modules (of
30) and in control logic (of 20):

.. list-table::
   :header-rows: 1

   * - Configuration, seed
     - Bench of release 1.1
     - Bench at the ports
     - Caught only by the bench at the ports
   * - base, 2
     - 21 / 17
     - 23 / 17
     - 18 (the test enable of a queue entry's clock gate inverted), 23
       (bit 0 of a stage-1 word of the transform)
   * - base, 3
     - 22 / 15
     - 23 / 15
     - 4 (bit 20 of the history store's write mask)
   * - gear, 2
     - 21 / 17
     - 23 / 17
     - 18 and 24, as the base's 18 and 23
   * - gear, 3
     - 22 / 15
     - 23 / 15
     - 4, as the base's
   * - erasure, 2
     - 21 / 17
     - 23 / 17
     - 18 and 24, as gear's
   * - erasure, 3
     - 22 / 15
     - 23 / 15
     - 4, as the base's

Both other seeds fall under the bar of 26 over all modules with either
bench, so the bench is weaker away from sign-off's draw. Their survivors
with the bench at the ports (base numbers) are over all modules: the high
bits and saturation of long counters (DROP_COUNT bit 9, OVERFLOW_COUNT's
compare), memory enables that only test mode shows (three), the
transform's tag select at a stage step, its discard compare stuck at 1 and
its control gate's enable in reset, the spectrum's bin count compare stuck
at 1, the clear of its store-finished flag, the core's copy of the AXI
reset stuck high, the radio reset synchronizer's second stage without
reset, bit 1 of the radio FIFO's synchronized read pointer stuck at 0, and
one reliability bit of the SOVA; in control logic: the AXI write accept, a
lane's valid and update resets, its busy stuck high, the SOVA's step valid
and busy, and the report FIFO's level. They are not answered one by one;
sign-off's draw is the gate.

Every survivor of the earlier draws, with the run that now catches it or the reason
that no test at the ports can:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Mutant
     - Change
     - Caught by
   * - all 16 (8 lanes), all 15 (3 lanes)
     - tsr_sync.sv line 13: the first stage of u_radio_in.u_read_sync is
       never reset
     - None, it is equivalent. During a radio reset the stage samples the
       core's read pointer at every radio_clk edge, and the core's copy of
       the radio reset holds that pointer at zero from the third core_clk
       edge of the reset on. A radio reset lasts at least 8 radio cycles, so
       the stage holds zero, its reset value, when the reset ends.
   * - all 26 (8 lanes)
     - tsr_lane.sv line 337: bit 5 of lane 6's result_energy inverted
     - The lane was rewritten for three lanes, each of which now serves 11
       hypotheses. The same change to one lane's result_energy, made by hand
       in a copy for each lane in turn, fails workload (a report's SINR code
       one off), and for lanes 0 and 2 also the run with backpressure.
   * - control 105 (8 lanes), control 109 (3 lanes)
     - tsr_spectrum.sv line 320: load_channel takes the channel of the
       quarter just loaded at every edge
     - None, it is equivalent under the specified clocks. The spectrum takes
       load_channel for its history write-back 103 core cycles after a
       window's last quarter is loaded, and the next window's first quarter
       is loaded 158 cycles after it at the earliest (32 radio beats).
       Nothing delays the update, because software waits behind the engine.
   * - control 110 (8 lanes)
     - tsr_lane_derotator.sv line 40: sum_step inverted
     - None found. sum_step only keeps the derotator's busy output high, and
       the derotator now serves the search's data reads, so the change holds
       the search's clock gate open for more cycles. A copy with it passes
       every run.
   * - all 21 (3 lanes)
     - tsr_clock_gate.sv line 8: the test enable of the combiner's clock
       gate inverted
     - None in the functional mode, where the combiner's gate stays open and
       only the power changes. In the shift mode it would close the gate,
       which the RTL cannot show, because the scan chains are stitched in the
       layout.
   * - all 26 (3 lanes)
     - tsr_lane.sv line 423: update[2] left out of lane 1's busy
     - None, it is equivalent. In every cycle that update[2] is high another
       term of busy is high too, a later stage of the same samples or
       tail_active after the last group. An assertion of this in a copy of
       the RTL held over every run, and fired once the other terms were cut
       down to tail_start.
   * - control 107 (3 lanes)
     - tsr_lane.sv line 422: absolute_valid left out of lane 2's busy
     - None, it is equivalent. absolute_valid follows tail_active, which
       lasts nine cycles, and peak_valid follows absolute_valid, so one of
       the two is high with it. The same assertion checked it.
   * - control 102 (3 lanes, signoff-8 and erasure's draw in signoff-7)
     - tsr_combiner.sv line 92: the reset of the combiner's capture flag
       left out
     - None, it is equivalent at the ports: the flag only gates the LLRs of
       a pass, and after any reset the search gives a pass's result, which
       loads the flag, before the first LLR of that pass. Sign-off's mutant
       check proved it equivalent in signoff-7's base run and counted it as
       a survivor in signoff-8's.
   * - control 93 (3 lanes)
     - tsr.sv line 170: the core's radio reset held high in test mode
     - test_mode
   * - control 103 (3 lanes)
     - tsr_search.sv line 641: sw_busy never set
     - None found. A software read of the metrics is then repeated while
       its request stands, and the stray acknowledges come 2 and 4 cycles
       after the one taken, while the next software request reaches the
       search 12 cycles after it at the earliest. A repeated read can also
       delay one metrics write of the engine by a cycle, and the
       specification fixes no cycle of the outputs.

Netlist and layout checks
-------------------------

The sign-off command judges the bench on the netlists, equivalence, timing,
power and the decks. The checks below cover the targets that it does not
measure. ``make signoff`` runs all of them after the command, and each make
target also runs its check once on an input that must be refused.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Refused input
   * - check-scan
     - every flop of the routed netlist is on a chain of the stitch report,
       and a pattern shifts through every scan chain, with cells from
       Liberty
     - a stitch report one flop short, and a netlist with one flop's scan
       input cut
   * - check-reset-x
     - after each reset's minimum length, no control output is unknown for
       800 core_clk cycles, in four states on the RTL and on the routed
       netlist
     - a netlist in which the register of s_axi_bvalid has lost its reset
   * - check-clock-tree
     - insertion delay and skew per domain on the routed layout at the slow
       corner (at most 2.7 ns core_clk insertion and 0.6 ns skew), sinks per
       leaf, the free leaf slots within 50 um of each functional change (at
       least twice its planned flops), and the canceller loop's setup slack
       (at least a tenth of the period on the base), with parasitics on
       every driver that has a load
     - the stitched layout before clock tree synthesis, and sign-off's
       parasitics with one loaded net taken out
   * - check-utilization
     - utilization of the floorplan at 55% within half a point, and the
       routed figure
     - the placed layout taken as a start
   * - check-inserted
     - no driver of the routed layout without a load (no input pin and no
       output port on its net); it also counts the cells that the layout
       inserted for repair (buffers, resized gates, hold and port buffers)
       by the unit whose net they serve, following chains of them back to
       a synthesized driver, with the top's and the ports' nets apart
     - the routed layout with one more buffer whose output drives nothing
   * - check-idle-power
     - idle standard-cell power at most 15% of full load at the typical
       corner, from the idle and workload runs on the routed netlist
     - an idle figure of 17.5%, and a report without figures
   * - check-topmetal2
     - TopMetal2 lines wider than 5 um keep 5 um from their neighbours where
       they run side by side for over 50 um (TM2.bR)
     - two 6 um lines 4 um apart over 60 um
   * - check-floorplan
     - utilization, macro edges and orientation, a core as wide as the north
       row (its SRAMs and the AXI4-Lite window from the layout's macro
       sizes, three 40 um gaps and a 20 um halo at either end), channel
       blockages, pin edges and layers, routing layers, and scan chains of
       one domain and at most 1,500 flops, on the placed and the routed
       layout
     - a layout with one SRAM turned, and the placed layout with its core
       cut to 2,250 um, narrower than the north row's 2,354.1 um
   * - equiv
     - the routed netlist proved equal to the synthesized one register by
       register, and that to the RTL, by the equivalence tool in functional
       mode (scan_en low, scan outputs off); an unknown of the RTL matches
       either value, as in sign-off's own equivalence
     - none of its own: only the tool's verdict equivalent (exit 0) passes,
       and an undecided proof fails

On a revision, ``make signoff`` runs the same checks on the revision's
routed layout, GDS, RTL and the chains of its change report, with
check-eco and eco-equiv in place of equiv, check-views on the final
revision, and the clock tree check held to leaves of at most 8 sinks
everywhere (the change has taken the slots kept in the canceller, combiner
and register unit) and to non-negative slack on the canceller loop (the
tenth of the period was kept for the gear-shift, which spends it).

Functional revisions
--------------------

The gear and erasure revisions are verified with the same testbench on their
own cases. ``python3 model/generate.py --revision gear`` (or ``erasure``)
writes them into tests/cases/gear/ and tests/cases/erasure/. Every base case
is generated again for each revision, because the halved step changes the
whitened samples of every window. The generator lists a revision's cases by
name, so that a new base case must be added there as well. The model tests
check that the committed cases of all three revisions are current.

The erasure revision has two cases of its own:

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
   * - erasure
     - one telegram of six bursts, four with added noise, and ERASE_THRESHOLD
       preloaded to the third lowest SINR code of the six (101), so that two
       bursts (codes 83 and 87) are erased and the one exactly at the threshold is
       kept
   * - erasure_write
     - six bursts 400 beats apart with the threshold preloaded to 255, written
       to 0 while burst 2 is in the search and back to 255 while burst 4 is,
       so that bursts 2 and 3 are kept and the others erased. The generator
       places each write between two combine starts under every timing
       estimate of its scheduling model

make writes each revision's design file, build/eco/REVISION/design.json,
with eco/design.py from design.json. It lists the revision's RTL, which make
builds beside it in build/eco/REVISION/rtl/ from the patches and added
modules in eco/REVISION/, and gives every run
``+cases=tests/cases/REVISION``. Every such build runs
checks/revision_lines.py, which fails where a copy differs from the file of the revision before it
outside the lines of its patch, or where a file without a patch is copied
with a change. ``make check-revision-lines``, one of each revision's own
checks, runs it again and requires it to refuse a copy with a stray edit
and an unpatched copy, and the build to refuse a patch that applies only at
an offset. The erasure runs also take
``+revision=erasure``, under which sram_windows expects ERASE_THRESHOLD to
hold 8 bits and to return to zero with an AXI reset, and the saturation run
goes on with the erasure and erasure_write cases, so that the bench stays at
twelve runs. signoff/tsr_gear.toml and signoff/tsr_erasure.toml include
signoff/tsr.toml, which takes the design, the revision's folder under the
build and the hand-off views that a run is held to as sign-off variables;
``make signoff`` gives each revision its own (``-D design=... -D tree=...
-D views=...``), and each revision's file adds its [frozen] table.

Sign-off's function checks on each revision, from the whole sign-off runs
of signoff-10 (``make signoff RELEASE=--release`` from a clean checkout of
commit 8ef3e7a, release 1.1):

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench
     - Lines, branches
     - Mutants, all modules
     - Mutants, control logic
   * - gear
     - 12 of 12 runs pass (17 items)
     - 99.49%, 98.58%
     - 25 of 30 (one more proved equivalent), under the bar of 26
     - 16 of 20
   * - erasure
     - 12 of 12 runs pass (17 items)
     - 99.49%, 98.59%
     - 25 of 30 (one more proved equivalent), under the bar of 26
     - 16 of 20

Both revisions draw the same five all-modules survivors: 11, 15, 26 and 29
are the base's 12, 15, 25 and 28 (Mutants), with which the base's draw
passes at 26 of 30, and 14 inverts bit 4 of the operand of saturate16's upper
compare in the revised LMS file. That mutant changes no result: a value and
the value with bit 4 inverted lie on the same side of 32,767, since 32,768
is a multiple of 32. ``make mutant-proofs`` proves it on the compare as the
RTL writes it (and finds bit 15 to differ, as it must); sign-off's own proof
of the whole design left it undecided within its minute, so it counts as a
survivor. The control draws' survivors are the base's 96, 102, 103 and 105.

With the bench at the ports (run mutants-2, commit 779525b), the revisions'
draws are the same but for control 96, which is now caught:

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench
     - Lines, branches
     - Mutants, all modules
     - Mutants, control logic
   * - gear
     - 12 of 12 runs pass (17 items)
     - 99.49%, 98.58%
     - 25 of 30 (one more proved equivalent), under the bar of 26
     - 17 of 20
   * - erasure
     - 12 of 12 runs pass (17 items)
     - 99.49%, 98.59%
     - 25 of 30 (one more proved equivalent), under the bar of 26
     - 17 of 20

Each of the five all-modules survivors is answered above (Mutants): two of
the base's four by a proof, two by an argument that no proof has closed,
and the fifth by a proof. Since none of them is caught by a run, the
revisions' draws stay under the bar of 26, and the all-modules item of both
revisions stays listed in signoff/pending with each survivor's answer.

The same from signoff-9 (commit 01f2a3b, release 1.0.1):

.. list-table::
   :header-rows: 1

   * - Revision
     - Bench
     - Lines, branches
     - Mutants, all modules
     - Mutants, control logic
   * - gear
     - 12 of 12 runs pass (17 items)
     - 99.49%, 98.53%
     - 26 of 30 (one more proved equivalent)
     - 17 of 20 (one more proved equivalent)
   * - erasure
     - 12 of 12 runs pass (17 items)
     - 99.49%, 98.54%
     - 26 of 30 (one more proved equivalent)
     - 16 of 20

The draw follows the RTL's text, so each revision draws nearly the mutants
of the base. Survivors of the revisions' draws in signoff-9: all 15, 21 and
27 and control 103, 107 and 109 (gear and erasure), and control 102
(erasure), are survivors of the base with the same change, listed under
Mutants (their all-modules survivor 27 is the base's 26; 102 is the reset of
the combiner's capture flag left out). One is new with the revised LMS
file: all 14 inverts bit 4 of a weight sum where its saturation compares it
with 32,767. It was first listed as changing the outcome for sums within 16
of the bound; it changes none (see above, ``make mutant-proofs``).
signoff-8's draws (commit 1e2b130) gave 27 of 30 on both revisions, 17 and
16 of 20.

In the earlier draws no mutant fell on the added lines, so each is changed
by hand in a copy of the erasure RTL and run in the simulator on the run
with the erasure cases (``+test=saturation,erasure,erasure_write``), or on
sram_windows for the register's reset. Three changes of the base's
spectrum, which no run of the top-level bench used to catch, go with them
and run on workload and jammers, each beside an unchanged copy on the same
run. ``make hand-changes`` writes the
copies (tests/hand_changes.py), runs each, and fails unless both unchanged
copies pass and every change fails; an edit whose text is not found once in
its file stops it. It was run on the current RTL, with the halving in
``tsr_gear_halve``, and was seen to fail once with the unchanged copy
expected to fail and once with an edit's text missing. CI and the final
revision's own checks in ``make signoff`` run it. Outcomes of that
run (error counts by the bench's check names):

.. list-table::
   :header-rows: 1

   * - Change
     - Outcome
   * - none (both runs)
     - both pass
   * - step halved from sample 32 (GEAR_SAMPLES 32)
     - saturation run fails and stops at 25 errors: 18 metrics words, 5 LLR
       beat checks, 2 reports
   * - the sample count not held at 64, so that it wraps at 128
     - saturation run fails: 15 LLR beat checks
   * - no halving (the base's tsr_canceller_lms)
     - saturation run fails and stops at 25 errors: 18 metrics words, 5 LLR
       beat checks, 2 reports
   * - ``<=`` in place of ``<`` in the threshold compare
     - saturation run fails: the four LLR beats of the burst at the
       threshold are zero (5 LLR checks)
   * - ERASE_THRESHOLD without its reset
     - sram_windows fails: the register reads unknown after reset, and
       AXI read data is unknown
   * - the transform's twiddle 8153 a step off (8152), a change of the base
     - workload fails: 2 HISTORY words differ (the unchanged copy passes
       the same run)
   * - the history written back without its update, a change of the base
     - jammers fails: 24 HISTORY words differ (the unchanged copy passes)
   * - the history words written back in natural order, where the register
       holds them bit-reversed, a change of the base
     - jammers fails: 12 HISTORY words differ
