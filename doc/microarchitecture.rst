Asansol-TSR microarchitecture
=============================

This document gives the units' boundaries inside ``tsr``, the datapaths of
the spectrum, the notches, the lanes and the search, and the power grid. The
function of each unit is in the specification.

Conventions
-----------

- Every core-domain unit takes the free-running ``clk`` (core_clk) and
  ``rst_n``, the core reset after its synchronizer, used as a synchronous
  reset (``always_ff @(posedge clk) if (!rst_n)``). Assertion as well as
  release is then timed, so no signal that crosses between core_clk and
  s_axi_aclk changes between edges. The AXI domain does the same with its own
  reset. Only the radio domain uses an asynchronous reset.
- ``radio_reset`` is the radio reset synchronized into the core domain,
  active high.
- Each unit from the spectrum to the combiner, and each lane, gates its own
  datapath clock with a ``tsr_clock_gate`` whose test enable is ``scan_en``.
  The enable must cover reset, initialization, incoming handshakes and
  software requests, so that no request waits on a stopped clock. The
  spectrum also puts each of its register groups behind a gate of its own
  (see Spectrum). The transform's gates have no ``scan_en`` port and tie
  their test enable low in the RTL, and the scan step connects it to
  ``scan_en``, as it does for every gate.
- Every SRAM sits behind ``tsr_sram_256x32`` or ``tsr_sram_512x64``, which
  take ``test_mode`` (the macro is disabled in test mode). A 256x32 read
  issued in cycle t has its data on ``read_data`` in cycle t + 2. A 512x64
  read issued in cycle t must be followed by a cycle with ``enable`` low and
  the address unchanged, and has its data in cycle t + 3.
- A one-cycle request signal is called a pulse.

Software ports
--------------

The register unit reaches the weights, history and metrics through a
software port on the unit that owns the memory. The request is a level held
until the unit answers with a one-cycle ``sw_ack``, which carries the read
data. The unit ignores ``sw_request`` in the cycle after ``sw_ack``, in which
the requester lowers it. The unit serves the request in a cycle in which its
own port is free.

.. code-block:: systemverilog

   input  logic        sw_request,
   input  logic        sw_write,
   input  logic [8:0]  sw_address,      // word address ([7:0] for the weights)
   input  logic [63:0] sw_write_data,   // [31:0] for the weights
   input  logic [63:0] sw_write_mask,   // bit mask, [31:0] for the weights
   output logic        sw_ack,
   output logic [63:0] sw_read_data     // [31:0] for the weights

The metrics port is read-only and has no write signals.

Unit ports
----------

``tsr_radio_in``:

.. code-block:: systemverilog

   input  logic        radio_clk,
   input  logic        radio_rst_n,     // radio domain, after its synchronizer
   input  logic        rx_valid,
   input  logic [13:0] rx_i0, rx_q0, rx_i1, rx_q1,
   input  logic        clk,
   input  logic        rst_n,
   input  logic        radio_reset,
   output logic        pair_valid,
   output logic [55:0] pair_data,       // {i0, q0, i1, q1}
   input  logic        pair_pop

``tsr_capture`` (instantiates ``tsr_spectrum``, the capture buffers, and
through the spectrum ``tsr_fft_stream`` and the history):

.. code-block:: systemverilog

   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
   input  logic                  test_mode,
   input  logic                  radio_reset,
   input  logic                  pair_valid,
   input  logic [55:0]           pair_data,
   output logic                  pair_pop,
   input  logic                  desc_push,         // pulse, never when full
   input  tsr_pkg::descriptor_t  desc,
   output logic [2:0]            queue_level,       // 0 to 4
   input  logic                  retime,            // pulse
   input  logic [31:0]           retime_count,
   output logic                  count_valid,
   output logic [31:0]           sample_count,
   input  logic                  engine_init_busy,  // any unit initializing
   output logic                  init_busy,         // history initialization
   output logic                  event_late,        // pulse
   output logic                  event_dropped,     // pulse
   output logic                  window_valid,
   output tsr_pkg::token_t       window_token,
   input  logic                  window_ready,
   input  logic                  capture_read,      // pulse
   input  logic                  capture_read_buffer,
   input  logic [7:0]            capture_read_address,
   output logic [31:0]           capture_read_data, // cycle t + 2
   input  logic                  capture_release,   // pulse
   input  logic                  capture_release_buffer,
   // software port of the history

``tsr_canceller`` (instantiates one ``tsr_notch`` for both notches, the LMS
unit, the weights and the whitened buffers):

.. code-block:: systemverilog

   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
   input  logic                  test_mode,
   input  logic                  window_valid,
   input  tsr_pkg::token_t       window_token,
   output logic                  window_ready,
   output logic                  capture_read,
   output logic                  capture_read_buffer,
   output logic [7:0]            capture_read_address,
   input  logic [31:0]           capture_read_data,
   output logic                  capture_release,
   output logic                  capture_release_buffer,
   output logic                  whitened_valid,
   output tsr_pkg::token_t       whitened_token,    // buffer: the whitened buffer
   input  logic                  whitened_ready,
   input  logic                  whitened_read,
   input  logic                  whitened_read_buffer,
   input  logic [7:0]            whitened_read_address,
   output logic [31:0]           whitened_read_data,
   input  logic                  whitened_release,
   input  logic                  whitened_release_buffer,
   output logic                  init_busy,         // weights initialization
   output logic                  event_saturated,   // pulse, once a window
   // software port of the weights

``tsr_search`` (instantiates LANES ``tsr_lane`` and the metrics memory) and
``tsr_combiner`` (the slots) connect to each other through ports of their
own, and to the rest as follows.

.. code-block:: systemverilog

   // tsr_search
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
   input  logic                  test_mode,
   input  logic                  whitened_valid,
   input  tsr_pkg::token_t       whitened_token,
   output logic                  whitened_ready,
   output logic                  whitened_read,
   output logic                  whitened_read_buffer,
   output logic [7:0]            whitened_read_address,
   input  logic [31:0]           whitened_read_data,
   output logic                  whitened_release,
   output logic                  whitened_release_buffer,
   // software port of the metrics (read-only)

   // tsr_combiner
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  scan_en,
   input  logic                  test_mode,
   output logic                  llr_valid,
   input  logic                  llr_ready,
   output logic [31:0]           llr_data,
   output logic                  llr_last,
   output logic [3:0]            slot_state,        // {slot 1, slot 0}
   output logic                  init_busy,         // slot initialization
   output logic                  event_telegram_done,  // pulse
   output logic                  report_valid,      // pulse
   output logic [31:0]           report

``tsr_regs`` holds the AXI4-Lite slave and register file on s_axi_aclk, and
the core-domain side of the register file (descriptor push, counters,
IRQ_STATUS, report FIFO, software ports) on core_clk.

Spectrum
--------

Every sample passes a 32-entry queue in front of the transform. A step takes
the head of the queue when no drain is running, and a drain steps on its own
at the core rate until the position in the quarter is 0 again. The window's
last sample waits in the queue until the history read has returned its eight
words. A window may open with the sample after the last one, and at most 28
samples (14 radio beats) reach the unit in the 65 cycles of a drain and two
of synchronizer spread, so the queue never fills, which an assertion checks.
An abort sets the write pointer back to the open window's first entry, or to
the read pointer once that window has begun to enter. In the second case the
rest of its quarter is drained with empty words. A sample staged in the cycle
of an abort of its window enters as an empty word.

``tsr_fft_stream`` holds the six stages in five register groups. Stages 1 and
2 step with the input, and stages 3 to 6 each one cycle after the group
before, so that the rotations of stages 3 to 6 each have a cycle of their
own. Registers
behind stages 2 to 5 carry a word from one group to the next. Stage 6 leaves
unregistered, so a bin leaves four cycles after the input step that pushes
it out. A delay word holds a valid bit, the 2-bit window tag and the two
parts, 14 bits each in stages 1 and 2 and 15 bits after, because every
butterfly halves what its rotation and rounding add (later values stay under
11,600). An assertion checks every stored value against its width.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay words
     - Rotation of the later value
   * - 1
     - 32
     - none
   * - 2
     - 16
     - none or a quarter turn, by swapping the parts
   * - 3
     - 8
     - none, a quarter turn, or an odd eighth by constant products of 5793
   * - 4, 5, 6
     - 4, 2, 1
     - the twiddle, loaded a group ahead, by four 16 x 15 products

Where a turn negates the imaginary part, the butterfly folds the negation
into its sum and difference, to keep it off the path. A discard clears the
valid bit of every word of the discarded tag, in the delay lines and in the
registers between groups.

The bins are registered in 15-bit parts. The 64 power sums form a ring of
29-bit words that turns by one word with each accepted bin. The bins leave in
the same order in every quarter, so the head of the ring always holds the sum
of the arriving bin. Three quarters stay below 2^29, so the fourth
quarter's sums (below 2^30) go to the level register and its log8 instead of
back into the ring. Assertions check both limits.

The history and score registers are kept in the order in which the bins
leave the transform, so position p holds bin bitreverse6(p) and the pick
unit finds each bin's score by wiring. The history register is eight columns of
eight bytes. Its eight words are read from the window's sample 240 on, in the
order 0, 4, 2, 6, 1, 5, 3, 7, into the last column while the rest shifts by
a column, so that after the eighth read every byte stands at its bin's
position. Each updated bin turns the register by one byte, the new level
entering at the tail, so the bin being updated is always at position 0. The
write-back turns it by one byte a word and writes the first column, whose
bytes form the memory word by wiring. Loads, updates and stores never meet,
which an assertion checks. Software waits while the engine reads or writes
the history.

Every register of the unit is behind a ``tsr_clock_gate`` that opens only for
its own work, 45 gates in all.

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate opens on
   * - each queue entry (tag, first and last marks, sample)
     - a write of that entry
   * - staged sample in front of the transform
     - a step
   * - transform: valid bits, step and position chain
     - a step of any group, a discard, or reset
   * - transform: words of each group
     - that group's step
   * - bin register
     - a bin leaving the transform
   * - power sums and the last quarter's power
     - an accepted bin
   * - scores
     - an updated bin
   * - history register
     - a returning history read, an updated bin or a stored word
   * - history write data and mask
     - an engine write or a software access
   * - sequence, pointers, history port and picks
     - reset, a sample, an abort, a software request, or work in flight

Of the unit's 6,743 flops (synthesis at commit ad95a99), 2,232 are in the
transform, 1,856 in the power sums, 1,024 in the queue, 512 each in the
history and score registers, and 607 in the rest.

Canceller
---------

The canceller issues a capture read every four cycles. A read issued in
cycle t has its sample on the read port in cycle t + 2, where the first notch
takes it. The second notch takes the first one's output in cycle t + 5, the
LMS unit its sample in t + 6, and e(n) is written to the whitened buffer in
t + 9.

Both notches run on one datapath (``u_notches``). A notch takes four cycles a
sample, for the products of its amplitude with the reference, the sum that
gives y, the products of y, and the sum that updates the amplitude. The second
notch works three cycles after the first, so the two notches' product steps
fall in four different cycles of each sample and each sum serves one notch
at a time. Each notch keeps its own step register, reference phase,
amplitude and output. The operand register, the reference table register,
the four product registers and the two sums are shared. The operand and the
table entry are chosen a cycle ahead for the notch that multiplies next, to
keep the multiplexers out of the product paths. The first notch's output
holds until its next sample, so the second notch can read it in place.

The LMS unit (``u_lms``) keeps its sixteen multipliers, its operand registers
and their multiplexer, where the gear-shift revision is patched. Synthesis
builds its register-to-register paths with 0.8 ns to spare, a budget that the
layout's timing does not take, so that the routed loop keeps the tenth of
the period that the revision's patch may spend. Release 1.0's placed block
had left those paths 0.667 ns against the 0.781 ns needed.

Search schedule
---------------

The search holds one window from its start check to its last data read. A
read issued in cycle t returns in cycle t + 2 and is registered once more
before it is broadcast to the lanes, each of which registers it again.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Registers
   * - pilot reads, samples 4 to 75, for 11 passes back to back
     - 792
     - ``sequence_*``, ``broadcast_*``
   * - lane pipeline after its last sample (derotation 2, group sums and
       rings 2, the last timing's magnitude and compare 5, result held 4)
     - 13
     - in each lane
   * - scan of a pass's lanes: metric write and compare with the window's
       best, one lane a cycle
     - 3, more while software reads the metrics
     - ``scan_*``, ``best_*``
   * - SINR of the window's best
     - 3
     - ``noise``, ``peak_level``, ``noise_level``
   * - copy into the SOVA's side, then 41 data reads at one every two cycles
     - 82
     - ``pass_*``, ``result_*``, ``pick_*``
   * - buffer release after the last data read
     - 3
     - ``whitened_release``

A pass's results leave the lanes while the next pass is being read. The
copy waits while the previous window's SOVA or token is still out, and the
next window's start check waits for the last data read of this one.

The metrics write is held as the 16-bit metric and a 4-bit quarter select,
and the memory's 64-bit data and mask are wired from them (the metric in
every quarter, each select bit over its quarter's 16 mask bits). One log8
serves both SINR levels. It takes the best peak as the noise is registered,
and the noise a cycle later. The SOVA keeps the symbol's multiples at the
width of their range (17 bits for 2x, the sum and the difference, 19 bits for
5x, 6x and 8x), and widens them to 24 bits only where they enter the branch
metrics.

Detection lanes
---------------

A lane is a pipeline with the sample index carried beside the data, so two
passes can be in flight in it at once. Its correlation rings hold the
running sums of timings 4 to 7 and 8 to 11 in four entries that turn every
cycle, and a register the sum of timing 12, and after the last term each
ring's head gives its timings in turn to one magnitude unit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - input
     - ``input_*``, ``phase``, ``sine``, ``cosine``
     - the sample, its phase, and the table entries of the next phase, so
       that they are ready with the sample
   * - derotation
     - ``y_re``, ``y_im``
     - four products and their sums, saturated, in one cycle
   * - group sums
     - ``history_*``, ``a_*``, ``b_*``, and each ring's ``start``,
       ``rising``, ``quarter`` and ``update``
     - A and B of the last four samples, with each ring's symbol decoded
       beside them
   * - rings
     - ``ring_a_*``, ``ring_b_*`` (four entries each), ``ring_c_*``
     - the turned term added into each ring
   * - magnitude
     - ``tail_count``, ``tail_ring``, ``peak``, ``peak_timing``
     - after the last term, one timing a cycle from the heads of the rings,
       absolute values and magnitude in one cycle
   * - compare
     - ``result_*``
     - the best timing, lowest on ties
   * - hold
     - ``result_pipe``, ``result_valid``
     - four cycles, the time that the stages above save against release
       1.0, so that the search's schedule is unchanged

The energy of a timing is summed from the oldest of the group's samples, so
that it meets its peak without a delay, and three marks travel with each
sample (first sample, into the 8-entry magnitude delay, out of it) in place
of its index. Against release 1.0 each lane has 432 flops fewer (1,074 at
commit ad95a99), because the derotation takes two stages instead of four, the
turned terms go into the rings unregistered, the correlation's absolute
values are not registered, and the energy needs no five-word delay.

Power grid
----------

The grid has three layers. Metal1 rails (0.44 um) run along every row of
3.78 um. Vertical TopMetal1 stripes, 4 um wide, alternate between VDD and
VSS every 30 um, are the block's supply pins, and join every rail of their
net through a via stack where they cross it. Horizontal Metal5 stripes tie
the TopMetal1 stripes of their net together. Each SRAM keeps a Metal5 grid
of its own across its Metal4 supply pins, every 20 um over the upright pins
of the north and south rows and at the pins' own pitch over the turned
slots. The core's stripes stop about 5 um from each SRAM's outline, and
their pitch plays no part over it, so the VDDARRAY! pins of a 256x32, which
fill a band of only about 73 um, are crossed as well. TopMetal2 is the
chip's, and the IR analysis feeds the grid only where the chip's straps
cross the TopMetal1 stripes (the integration notes, Supplies).

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Joined to
   * - Metal1 rails
     - 0.44 um
     - 7.56 um (one row each)
     - TopMetal1, by stacks at every crossing
   * - Metal5 stripes
     - 1.4 um
     - 98.28 um (13 row pairs)
     - TopMetal1, by a row of TopVia1 cuts where they cross
   * - TopMetal1 stripes
     - 4 um
     - 60 um
     - the chip's TopMetal2 straps

Metal5 runs parallel to the rails, so it can reach them only through
TopMetal1. A stripe laid over a rail would be joined to it by a via array
along their whole common length, a wall across Metal2 to Metal4 that no
vertical signal could cross, and the grid builder would no longer stack that
rail up to TopMetal1. Each stripe therefore lies midway between two rails.
The stacks' 0.62 um Metal5 pads on the rails then leave room for a stripe of
about 2.6 um, and the width is set by the signal tracks instead. The
stripe's centre falls midway between two Metal5 tracks (0.42 um), and a
0.2 um wire on a track must keep 0.24 um from a wide line. A stripe of
1.4 um is the widest that leaves the tracks 1.05 um either side of its
centre free, so it takes four tracks. The pitch is a whole number of row
pairs, so that the other net's stripe also falls midway between rails. At 13 row
pairs a pair of stripes takes 8 of 234 tracks (3.4%), and every TopMetal1
stripe is tied to its neighbours twice between two TopMetal2 crossings of
its net (200 um).

The drop does not bind the stripes. The router's static analysis of the
global-routed 8-lane layout at the typical corner, with its default switching
activity (1.15 W, against 125.6 mW in the workload of route-2), gives the
following worst drops.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - TopMetal2 crossings, Metal5 stripes as above
     - 28.46 mV (2.37%)
     - 29.79 mV (2.48%)
   * - TopMetal2 crossings, no core Metal5 stripes
     - 28.46 mV
     - 29.79 mV
   * - whole TopMetal1 pins
     - 27.82 mV
     - 29.47 mV

Both worst points lie on the Metal1 rails in the canceller's LMS datapath,
between two TopMetal1 stacks, where the Metal5 stripes can't help. Scaled to
the workload's power the drops are about 3.1 mV on VDD and 3.3 mV on VSS
(0.26% and 0.27%), well under the budget of 3% per rail. A closer TopMetal1
pitch, not Metal5, is what would lower them. The sign-off's IR check reports
each rail on its own (drop/VDD and drop/VSS), fed at the same crossings.

Global routing of that layout found 1,806,819 Metal5 track segments, against
1,865,867 on the layout of route-2 (3.2% fewer), and 1,470,466 after the
layer adjustment, of which 16.8% were used, with no overflow on Metal5.
Detailed routing ended with 0 violations. The global-route stage report
gives the Metal5 resources, use and overflow of every run
(``metal5_resources`` and ``metal5_usage``).
