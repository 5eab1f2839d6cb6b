place-1: first full-size synthesis and placement
================================================

The first complete RTL at LANES = 8 synthesized to 193,598 cells, of which
24,978 were flops, and 3.44 mm2 with the SRAMs. The planned size was about
90,000 synthesized and 105,000 placed. Placement met core_clk with +0.973 ns
of slack with timing-driven placement (+0.727 ns without it).

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - capture and spectrum
     - 10,500
     - 54,994
   * - canceller with both notches
     - 17,000
     - 40,107
   * - search with 8 lanes
     - 54,000
     - 89,403
   * - combiner
     - 4,000
     - 3,714
   * - registers
     - 3,000
     - 2,938

Cause. Two thirds of the excess is storage and its multiplexers. The
spectrum keeps the quarter being collected, the quarter being transformed and
64 power sums in flops (about 5,800 flops), and every enabled register bank
was built as a multiplexer in front of its flops (26,667 a22oi cells). Each
lane ran the SOVA and two 16 x 12 dot products at full rate, although only
the best hypothesis's soft bits are ever used.

Fixes that followed: synthesis infers clock gates for enabled register banks
of 16 bits or more (79 gates), and the lanes were reduced to derotation and
the pilot search at one sample per two cycles, with one shared SOVA in the
search unit for the best lane of each pass. The search fell from 89,403 to
69,251 cells and the window time from about 1,040 to 772 cycles.

Not run: clock tree, routing, hold.
