place-2: placement of the complete RTL with clock-gate inference
=================================================================

Commit 76549b3, ``make place check-slack``, 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - core_clk WNS (ns)
   * - synthesis
     - 173,379 (25,994 flops, 80 clock gates)
     -
     - -1.47 before any repair (ideal wires by fanout)
   * - floorplan
     -
     - 55.0%, core 2993.8 x 1995.8 um
     -
   * - global placement
     - 185,050
     - 62.2%
     - +0.458
   * - repair
     - 185,605
     - 62.4%
     - +1.135
   * - detailed placement
     - 185,605
     - 62.4%
     - +1.102

axi_clk ends at +4.705 ns, radio_clk at +20.519 ns, and the bounds on the
reset and radio crossings at +1.658 ns. TNS is zero in every group. The core
width is set by area: the north row of SRAMs needs only 2,425.6 um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized
     - Placed
   * - capture with spectrum
     - 55,032
     - 49,857
   * - spectrum
     - 52,284
     - 47,224
   * - canceller with notches
     - 40,004
     - 37,416
   * - search with 8 lanes
     - 69,251
     - 65,419
   * - one lane
     - 6,735 to 6,859
     - 6,391 to 6,525
   * - combiner
     - 3,681
     - 3,549
   * - radio input
     - 2,207
     - 1,988
   * - registers
     - 2,963
     - 2,700
   * - buffers from repair, not in a unit
     - 241
     - 24,676

The worst paths are the 256x32 reads into their read registers (the macro's
own 5.2 ns clock-to-output), the lanes' peak and energy accumulators, the FFT
twiddle operands, the spectrum squares and the notch products. No path needs
pipelining at this stage, and about 0.6 ns is expected to be lost at global
routing.

The design is 1.65 times the planned placed size, and the die about 6.2 mm2
against the planned 4.2 mm2. 173,379 synthesized cells are under the
specification's ceiling of 210,000, but over the 150,000 that the sign-off is
known to handle in one level at 130 nm, so the whole sign-off run must show
whether it fits this machine before the lane count is reconsidered.

Not run: clock tree, routing, hold and everything after them.

.. image:: place-2.png
