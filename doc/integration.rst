Asansol-TSR integration notes
=============================

Asansol-TSR is delivered as a hard block named ``tsr`` with its GDS, LEF,
Liberty views, netlist and SDC. This document gives what the chip must
provide at the block's boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - core_clk
     - 128 MHz
     - enters on the south edge
   * - s_axi_aclk
     - 64 MHz
     - core_clk divided by two in the chip's clock generator, with every
       rising edge aligned to a rising edge of core_clk at the block's pins
   * - radio_clk
     - 26 MHz
     - asynchronous to both, enters on the west edge

The skew between the rising edges of core_clk and s_axi_aclk at the block's
pins must stay within 150 ps in either direction, at every corner. The
block's timing includes that figure as uncertainty on every path between the
two clocks, so the chip's clock tree must meet it. The fabric's own 64 MHz
clock must come from the same divider, in phase with s_axi_aclk.

Resets
------

Each reset port is active low and may be asserted asynchronously. Each must
stay low for at least 8 cycles of s_axi_aclk (core_rst_n and s_axi_aresetn)
or 8 cycles of radio_clk (radio_rst_n), with the clocks running. The
decoder's receiver on the LLR link must be reset with core_rst_n, so that a
core reset during an LLR stream does not leave it with a partial telegram.
In test mode the reset synchronizers are bypassed and the resets come
straight from the pins. All three resets must be applied after test mode
ends.

Supplies
--------

The block's supply pins are the vertical TopMetal1 stripes of its grid,
VDD and VSS. TopMetal2 is the chip's: its straps must cross the TopMetal1
pins and connect to them there, since the block's IR analysis feeds the grid
at those crossings. TopMetal2 lines wider than 5 um must keep 5 um from their
neighbours where they run side by side for over 50 um (the kit's TM2.bR).

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Clock
     - Budget outside the block
   * - samples (rx_*)
     - west, Metal3
     - radio_clk
     - 17 ns input delay
   * - LLR link (llr_*)
     - east, Metal3
     - core_clk
     - 3.1 ns input and output delay
   * - AXI4-Lite (s_axi_*) and irq
     - north, Metal4
     - s_axi_aclk
     - 8.6 ns input and output delay
   * - test (scan_*, test_mode)
     - south, Metal4
     - the chain's clock
     - 8 ns in scan shift at 25 MHz; 3.1 ns in the functional mode, where
       the chip holds them quiet

Budgets count from the mean clock arrival at the block's port registers.
Scan chains 0 to 17 shift on core_clk, chain 18 on s_axi_aclk and chain 19
on radio_clk.
Every output comes from a flop beside its edge, and every input goes to a
flop or a skid buffer with no combinational path to an output.
