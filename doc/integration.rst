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

At the reworked outline (1,750.14 um high) that gives nine VDD straps
(50 to 1,650 um) and nine VSS straps (150 to 1,750 um), so 378 VDD and 387
VSS feed points on the TopMetal1 stripes of the two nets. The straps are
sized for the block's current, about 57 mA at 68.2 mW and 1.2 V (signoff-11,
sign-off's power check at the typical corner), or 12.5 mA/mm2 over its
4.54 mm2. A strap then carries 2.5 uA for each micron of its length, and at
1.45 mohm/um (0.0145 ohm/sq over 10 um) a strap fed from both ends of the
2,595 um wide die drops I r L^2 / 8 = 3.1 mV (0.25%) at its middle,
which leaves most of the chip's own budget to its ring and pads.
Straps of a net 100 um apart from the other net's keep far more than the
5 um that TM2.bR asks between TopMetal2 lines wider than 5 um where they run
side by side for over 50 um.

A chip whose straps lie elsewhere must move the block by a multiple of
200 um in y, or renew the feed points (``signoff/power_sources.py``) and
repeat the IR analysis.

The block's own share of the drop, from those feed points to its cells with
the straps taken as ideal supplies, is 0.386 mV (0.032%) on VDD and
0.346 mV (0.029%) on VSS (sign-off's IR check in signoff-11, release 1.2's
base). The
chip's budget for its straps, ring and pads is the rest of the 3% that the
requirements allow, less the strap's own drop above.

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

Hand-off views
--------------

``make handoff`` builds the views of a revision from its routed layout in
``build/handoff/REVISION/``. The abstract, the timing models and the
constraints of the base are also committed in ``handoff/base/``, and
sign-off holds them equal to the ones built from the current layout. The
figures below are those of the base at three lanes.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - layout
     - ``tsr.gds``
     - the routed block streamed with the kit's cells and SRAMs
   * - abstract
     - ``tsr.lef``
     - the die (2,595.36 x 1,750.14 um), 255 signal pins with their
       directions on Metal3 (west, east) and Metal4 (north, south), VDD and
       VSS on the TopMetal1 stripes, and obstructions over the whole die on
       Metal1 to TopMetal1. TopMetal2 is left free
   * - netlist
     - ``tsr.v``
     - the routed netlist, without fill cells
   * - timing models
     - ``tsr_slow_1p08V_125C.lib``, ``tsr_typ_1p20V_25C.lib``,
       ``tsr_fast_1p32V_m40C.lib``
     - one cell, tsr, in the functional mode: setup and hold of each input,
       clock-to-output of each output, the insertion of each clock tree,
       minimum period and pulse width, pin capacitances
   * - parasitics
     - ``tsr_slow_1p08V_125C.spef`` and the same for the other two corners
     - the routed wires, extracted. The kit has one set of extraction rules,
       so the three files hold the same values
   * - constraints
     - ``tsr_func.sdc``, ``tsr_shift.sdc``
     - the block's constraints of each mode as sign-off reads them, with
       their reference registers named
   * - manifest
     - ``manifest.sha256``
     - SHA-256 of the GDS, the netlist and the SPEF files, which are built
       and not committed

Each timing model is written in a session of its own with that corner's
libraries and the extracted wires. It is written from the functional
constraints without their driving cells, so that the chip's own drivers and
clock tree count at the top. The models hold the paths between the ports and
the block's registers only. The crossings inside the block, and every
transfer between core_clk and s_axi_aclk, are signed off in the block and
are not visible to the chip's timing. The scan outputs keep their arcs in
the models, although the functional mode does not time them. The early
clock-to-output times stand in the timing groups that carry an sdf_cond.

Clocks and budgets in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of Ports and budgets count from the mean clock arrival at the
block's registers. The models turn each budget into setup and hold
constraints and clock-to-output delays at the block's pins, so a chip path
that meets the models meets the budget. The mean arrival and the spread of
each tree follow, measured from the block's clock pin with an ideal edge
there.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Insertion, slow, late (clock tree check)
     - Mean arrival slow
     - Mean arrival typical
     - Mean arrival fast
   * - core_clk
     - 1.941 to 2.232 ns
     - 1.880 ns
     - 1.213 ns
     - 0.825 ns
   * - s_axi_aclk
     - 2.190 to 2.217 ns
     - 2.049 ns
     - 1.290 ns
     - 0.882 ns
   * - radio_clk
     - 0.667 to 0.686 ns
     - 0.497 ns
     - 0.320 ns
     - 0.222 ns

The mean arrivals are those that ``make handoff`` writes beside each model
(``tsr_CORNER.clocks``); the insertion is the clock tree check's, on
sign-off's parasitics with the late derate. Both are of the base in
signoff-11 (release 1.2); the final revision adds flops on existing leaves
and keeps the trees.

With the budgets and sign-off's loads (10 fF on each output, 20 fF on the
AXI outputs and irq) and driver (sg13g2_buf_4 on each input), the models
give the following worst slack (check-views in signoff-11, base). Sign-off's
own worst port slack of each interface lies within 0.11 ns of these at the
slow corner and 0.09 ns at the fast one, and no port's slack from the models
exceeds sign-off's by more than 0.108 ns. ``make check-views``
fails a port whose slack from the models exceeds sign-off's by more than
0.15 ns (2% of the core_clk period), and an interface whose worst slack
differs from sign-off's by more than that. It puts the driving cell's delay
and slew back on each input, and takes the reference register's clock late
at a launch and early at a capture, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slack, slow corner
     - Hold slack, fast corner
   * - rx_* and scan_in[19] (radio_clk)
     - 20.24 ns
     - 0.195 ns
   * - llr_ready and scan_in 0 to 17 (core_clk)
     - 1.95 ns
     - 0.158 ns
   * - llr_* outputs (core_clk)
     - 3.67 ns
     - 0.145 ns
   * - s_axi_* inputs and scan_in[18] (s_axi_aclk)
     - 4.54 ns
     - 0.137 ns
   * - s_axi_* outputs and irq (s_axi_aclk)
     - 5.82 ns
     - 0.123 ns

Pin skew between core_clk and s_axi_aclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the registers of s_axi_aclk are clocked later than the
mean of core_clk (0.17 ns at the slow corner, 0.06 ns at the fast one, from
the mean arrivals above). That
offset is part of the block's sign-off. The 150 ps between the two pins that
Clocks allows is signed off as extra uncertainty on the transfers between
the two clocks (0.40 ns for setup, 0.20 ns for hold, against 0.25 ns and
0.05 ns elsewhere). Because those transfers are not in the models, the
chip's timing with the models cannot see a larger skew. The chip must
measure the arrival of the two rising edges at the block's pins on its own
tree, at every corner, and keep them within 150 ps of each other.

Resets in the models
~~~~~~~~~~~~~~~~~~~~

Each reset port has a setup constraint against its own clock in the models
and no hold constraint. It comes from the block's bound of one core_clk
period on the way from the port to the reset synchronizers, and has no hold
because the assertion is asynchronous. A release that misses it is taken one
cycle later by the synchronizer. In scan shift the resets are held inactive
(``tsr_shift.sdc``).

Base and final revisions
~~~~~~~~~~~~~~~~~~~~~~~~

The final revision, erasure, adds two functions to the base. The canceller's
step gear-shift halves the LMS error from sample 64 of each window on, and
the ERASE_THRESHOLD register at 0x0030 in the AXI domain, with its compare
in the combiner, combines a window whose SINR code is under the threshold
with weight 0. Both are patched into the routed base, so the die, the pins,
their layers and the supply pins stay where they are, the port list is
unchanged and the constraints are the same file. The added cells change the
netlist, the parasitics, the GDS and the timing models. The final views are
rebuilt from the revision's own routed database in
``build/eco/erasure/flow/`` by ``make handoff REVISION=erasure``, into
``build/handoff/erasure/``, and its abstract, models and constraints go to
``handoff/erasure/`` beside the base's.
