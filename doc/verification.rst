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
       3: expected reports, 4: expected metrics words, 5: cycles of
       radio_clk to run after the last beat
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
   * - metrics.hex
     - 80 bits
     - [79:64] byte offset in the METRICS window of a 64-bit word, [63:0] its
       expected value at the end of the case

The bench resets the block, waits for STATUS.INIT_BUSY to clear, writes
SAMPLE_COUNT = 0, and then drives one beat on every radio_clk cycle, so that
beat j carries samples 2j and 2j + 1. Weights and history start at zero.
