area-1: the reworked RTL from synthesis to GDS, with both revisions patched in
==============================================================================

The RTL reworked for area after release 1.0 (commits 27689d8 to 5e910b1), the
synthesis budget of the LMS paths (c731281) and the floorplan with the
AXI4-Lite window sized to its pins (ad95a99), built with ``make gds`` and
``make eco REVISION=erasure`` in one build, 8 threads (4 for the change
stage). It is a development run. Release 1.1's run (signoff-10, on a
clean checkout of commit 8ef3e7a) rebuilt this layout byte for byte and
judged it; see signoff-10.rst.

Cause and fix
-------------

Release 1.0 synthesized to 148,710 cells at LANES = 3, far over the plan in
the spectrum (52,100 against 9,000), the canceller with its notches (40,064
against 17,000) and the lanes (about 10,220 each against 6,500). The
spectrum collected a quarter in flops, transformed it in a second set and
kept its power sums in flops. It now streams each quarter through six
radix-2 delay-feedback stages, bit for bit the specification's graph, with
every register group behind a clock gate that opens only for its work. The
two notches share one datapath, since the second works three cycles after
the first in each four-cycle sample. The lanes, the search and the SOVA lost
registers that only copied others or held sign bits.

The first placement of the reworked RTL left the LMS paths 0.667 ns, under
the 0.781 ns that a revision's patch of the operand choice may spend, because
synthesis had built the sixteen LMS products just fast enough for the
clock. Synthesis now builds those paths with 0.8 ns to spare (a synthesis
budget, not a constraint of the layout). With the smaller block the
north row no longer fitted a 3:2 core at 55%, so the AXI4-Lite pin window was
sized to its 117 pins (208.5 um instead of 400).

Results
-------

Synthesis (``units.txt``)::

  cells                             118464      release 1.0  148710
  u_capture                          32611                    55050
  u_capture.u_spectrum               29662                    52100
  u_canceller                        33434                    40064
  u_canceller.u_notches               7380                    14018 (two)
  u_search                           43414                    44560
  u_search.g_lane[0..2]      10056 10121 10041        10223 10215 10233
  u_combiner 3609, u_radio_in 2220, u_regs 2960, top 216

  FLOW-040 118473 cells, 15947 of them registers, area 2392288.9; the
  clock of 7.81 ns is met with 0.17 ns to spare

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-5, signoff-8)
     - area-1
   * - synthesized cells
     - 148,710
     - 118,464 (20.3% fewer)
   * - core, die (um)
     - 2,767.68 x 1,848.42, 2,808.00 x 1,893.78
     - 2,555.04 x 1,704.78, 2,595.36 x 1,750.14
   * - die area
     - 5.318 mm2
     - 4.542 mm2
   * - placed cells, utilization
     - 160,103, 61.7%
     - 128,115, 61.7%
   * - routed cells, utilization
     - 168,702, 63.9%
     - 138,112, 64.7%
   * - setup, hold at the flow's corners
     - +1.100, +0.098 ns
     - +0.968, +0.097 ns
   * - canceller loop (flow)
     - +1.12 ns
     - +1.164 ns
   * - router violations
     - 0
     - 0
   * - power at full load (sign-off's power check)
     - 95.568 mW
     - 73.666 mW
   * - idle cell power against full load
     - 11.152 of 92.068 mW, 12.1%
     - 9.000 of 70.142 mW, 12.8%

The two power figures of area-1 come from ``signoff run signoff/tsr.toml
--only power`` and ``signoff run signoff/tsr_idle.toml --only power`` on
the routed layout, read by checks/idle_power.py; the ratio is under the 15%
target. The floorplan check passes the placed and routed layouts and
refuses the turned SRAM and a 2,250 um core.

The change stage on the new base
--------------------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Registers new, changed
     - Gates new
     - Cells added, moved, removed
     - Share of the base
     - Canceller loop before, after (ns, stage)
   * - gear
     - 7, 120
     - 270
     - 386, 0, 202
     - 0.279% of 138,121
     - +1.164, +0.611
   * - erasure
     - 8, 12
     - 133
     - 157, 0, 48
     - 0.114% of 138,305
     - +0.611, +0.611

Both ended with the change stage's proof equivalent and no router
violation; the revisions' synthesis followed the base's operator choices
for 291 of 291 operators (gear) and 290 of 292 (erasure). The new flops
joined leaves 72, 96, 97 and 98 of the canceller's tree (gear, 8 sinks or
fewer) and leaves 8 and 9 of s_axi_aclk (erasure). Chains 4 and 5 (core_clk)
grew from 850 to 856 and 851 flops, chain 18 (s_axi_aclk) from 137 to 145.

Sign-off's equivalence passes on both patched layouts against the
revisions' synthesis, with their design files built from the patches
(``--only equiv``, 4 threads)::

  PASS  equiv        6 of 6 items passed, 58 s     (gear)
  PASS  equiv        6 of 6 items passed, 59 s     (erasure)

The checks that CI runs on the layout also pass on the base: the early run
on the placed DEF, placement, macros, grid, size, structure and crossings,
and slack (36 of 36), electrical, clocks, routing and antenna on the routed
layout.

Whole sign-off run of the base
------------------------------

``signoff run signoff/tsr.toml`` on this layout (configuration of commit
0baa1db with the feed points of the new grid, 6 threads, 02:27 to 03:12
UTC, not under the release bars): 30 checks pass, lock and rebuilt
included, and only the record check fails, because runs/signoff.csv still
holds release 1.0.1's figures::

  PASS  equiv        6 of 6 items passed, 355 s
  PASS  bench        17 of 17 items passed, 1733 s
  PASS  slack        36 of 36 items passed, 1855 s
  PASS  drc          3 of 3 items passed, 2278 s
  PASS  ir           2 of 2 items passed, 2467 s
  PASS  mutants      2 of 2 items passed, 2620 s
  FAIL  record       9 of 17 items passed, 0 s
          fail cell_area_um2: 2.1715e+06, recorded as 2.6232e+06 (within 5.25e+04)
          fail die_area_um2: 4.5422e+06, recorded as 5.3177e+06 (within 1.06e+05)
          fail power_mw: 73.666, recorded as 95.569 (within 1.91)
  SIGNOFF FAIL tsr (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Its figures: setup +0.915 ns and hold +0.072 ns in func, +5.979 and
+0.089 ns in shift; 73.67 mW at full load; IR drop 0.045% (VDD 0.537 mV,
VSS 0.543 mV) at the new feed points; clock skew 0.127 ns; lines 99.49%,
branches 98.57%; mutants 26 of 30 (one more proved equivalent) and 16 of 20.
The base's record is to be written again (``--record``) before its release
run. Not run on this layout: the own checks other than the floorplan,
slack and idle power, the revisions' whole sign-off runs, and the views
check.

The routed layout is ``area-1.png`` (flow/image.tcl, 1,200 pixels), and
the placement with the cells coloured by unit is ``area-1-units.png``
(flow/unit_image.py; spectrum red, capture orange, notches yellow,
canceller green, lanes light blue, search dark blue, combiner violet,
registers teal, radio input pink, SRAMs grey).
