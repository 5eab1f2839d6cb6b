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
       DROP_COUNT, OVERFLOW_COUNT and SATURATION_COUNT at the end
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


Testbench runs
--------------

The testbench (module ``tsr_tb``) drives only the block's ports and has one
run for each ``+test=NAME``. Every run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``.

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
   * - jammers, late, drop_last, backpressure, saturation
     - the case's LLR beats, reports, metrics words and counters
   * - reset_core, reset_radio, reset_axi
     - each reset alone in mid-traffic, at its minimum length, swept over
       every cycle of a transfer between clocks, and an access in the first
       cycle after it ends
   * - reset_all
     - all three resets together at random offsets, then initialization and
       a short case
   * - sram_windows
     - first and last word of each memory window, byte strobes, SLVERR cases,
       a push into a full queue, and software against the engine

Protocol monitors run in every run: AXI4-Lite valid held until ready,
response codes, one transfer at a time, no acceptance during a core reset,
LLR beats held until accepted and 240 beats a telegram, and no unknown value
on an output that the testbench reads.

Assertions in the RTL check the two-cycle reads of the 512x64 memories, the
FFT schedule, the canceller's buffer hand-over, and the order of the search
unit's passes.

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
     - a pattern shifts through every scan chain of the routed netlist, with
       cells from Liberty
     - a netlist with one flop's scan input cut
   * - check-reset-x
     - after each reset's minimum length, no control output is unknown for
       800 core_clk cycles, in four states on the RTL and on the routed
       netlist
     - a netlist in which the register of s_axi_bvalid has lost its reset
   * - check-clock-tree
     - insertion delay and skew per domain on the routed layout at the slow
       corner (at most 2.7 ns core_clk insertion and 0.6 ns skew), sinks per
       leaf, and the free leaf slots within 50 um of each functional change
     - the stitched layout before clock tree synthesis
   * - check-utilization
     - utilization of the floorplan at 55% within half a point, and the
       routed figure
     - the placed layout taken as a start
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
       cut to 2,510 um (a 4.2 mm2 3:2 outline)
