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
4 um wide, VDD and VSS alternating every 30 um. TopMetal2 is the chip's. Its
straps must run horizontally across the block and connect to every
TopMetal1 pin of their net where they cross it, because the block's IR
analysis is fed at those crossings and nowhere else. The block assumes the
following straps.

.. list-table::
   :header-rows: 1

   * - Strap
     - Width
     - Pitch
     - Centre above the die's south edge
   * - VDD
     - 10 um
     - 200 um
     - 50 um, then every 200 um
   * - VSS
     - 10 um
     - 200 um
     - 150 um, then every 200 um

At the 8-lane outline (2,045 um high) that gives ten straps of each net and
500 feed points a net. The straps are sized for the block's current, about
105 mA at 125.6 mW and 1.2 V (route-2, sign-off run signoff-1), or
17 mA/mm2 over its 6.21 mm2. A strap then carries 3.4 uA for each micron of
its length, and at 1.45 mohm/um (0.0145 ohm/sq over 10 um) a strap fed from
both ends of the 3,036 um wide die drops I r L^2 / 8 = 5.6 mV (0.47%) at its
middle, which leaves most of the chip's own budget to its ring and pads.
Straps of a net 100 um apart from the other net's keep far more than the
5 um that TM2.bR asks between TopMetal2 lines wider than 5 um where they run
side by side for over 50 um.

A chip whose straps lie elsewhere must move the block by a multiple of
200 um in y, or renew the feed points (``signoff/power_sources.py``) and
repeat the IR analysis.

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
