route-3: three full-rate lanes, the core Metal5 grid and feeds at the chip's straps
==================================================================================

The RTL of commit 407170d (LANES = 3) with the flow of commit 66e33c1,
built from synthesis to GDS on 8 threads, with the whole sign-off run
signoff-4 on the result. route-3a, the same RTL on the grid without core
Metal5 stripes (commit 407170d's flow), went first with the whole run
signoff-4a.

Cause and fix
-------------

At LANES = 8 the block had 173,762 synthesized cells against a plan of
about 90,000, and every lane count lies above the plan, so LANES is now 3.
Three lanes at the half rate of the eight-lane design would take 2,004
cycles a window, so each lane takes one sample a cycle. The lanes compute
the pilot search alone, and one SOVA detects the window's best hypothesis
once after the last pass. The first synthesis at LANES = 3 counts 148,928
cells, each lane about 10,230.

The selection tree over the lanes held registers that synthesis proved
constant from reset. The search now scans the lanes' results one a cycle
beside the metric writes, and the rtl check passes with no retimed entry.

Four radio-reset synchronizer flops had stayed out of the scan chains. With
test_mode driving the radio reset into the core domain from its port, the
stitch step follows a test-mode multiplexer to its test input only, and all
19,619 flops are on the 20 chains.

The core grid gained horizontal Metal5 stripes (1.4 um, one pair every
98.28 um), and the IR analysis is fed at the 460 VDD and 414 VSS crossings
of the assumed TopMetal2 straps with the TopMetal1 stripes. With the stripes
the routed setup slack fell from +1.084 to +0.952 ns in the flow's report.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup core_clk slow (ns)
     - Hold core_clk fast (ns)
     - Canceller loop (ns)
   * - synthesis
     - 148,928
     - 54.9% at the floorplan
     -
     -
     -
   * - placement
     - 160,346
     - 61.6%
     - +1.023
     -
     - +1.028
   * - clock tree and repair
     - 164,395
     - 63.1%
     - +0.851
     - +0.100
     - +0.851
   * - global route
     - 167,556
     - 63.5%
     - +0.779
     - +0.041
     - +0.821
   * - detailed route
     - 167,730
     - 63.5%
     - +0.952
     - +0.095
     - +1.006

Core 2,768.64 x 1,848.42 um (5,117,611 um2), die 2,808.96 x 1,893.78 um
(5,319,609 um2). Global routing left Metal5 at 17.9% use with no overflow
(1,546,020 tracks, 18.6% taken by the grid), and detailed routing ended with
0 violations.

Whole sign-off run signoff-4, in func and shift at the slow, typical and
fast corners::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
      drop/VDD 0.036083 % (at most 3), 0.433 mV
      drop/VSS 0.03 % (at most 3), 0.36 mV
  PASS  mutants      2 of 2 items passed
  FAIL  record       9 of 17 items passed
  figures: synth_cells=1.4893e+05 die_area_um2=5.3196e+06 power_mw=99.619
    setup_slack_ns=0.92934 hold_slack_ns=0.079381

Every other check passed. The record failed because runs/signoff.csv still
held the eight-lane figures, and ``make signoff`` with ``RECORD=--record``
rewrites it. signoff-4a on route-3a gave the same verdict with
+1.062 ns setup and 99.2 mW.

The IR drop is static and takes the chip's straps as ideal supplies at
their crossings. The router's own analysis, fed the same way, put the worst
points on the Metal1 rails of the canceller between TopMetal1 stripes, and
the Metal5 stripes did not change it, so their pitch was set by the tracks
they take.

Clean checkout and own checks
-----------------------------

``make signoff RECORD=--record`` on a clean checkout of commit 4266bc6
rebuilt every stage from the RTL (run signoff-5, 72 minutes on 8 threads).
The routed netlist and the three SPEF files came out with the same sums as
route-3, the hand-off views equal the committed ones, and the whole sign-off
run gave::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsr: 29 passed; not applicable: lock, frozen, levels, faults, record

The own checks after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - passes on the placed and routed layouts (core 2,768.64 um wide, north
       row 2,545.60 um); the turned SRAM and the narrow core are refused
   * - check-utilization
     - 54.9% at the floorplan, 63.3% routed
   * - check-scan
     - 19,619 flops, all on the 20 chains (18 of at most 1,054 on core_clk,
       137 on axi_clk, 523 on radio_clk), each chain shifts its pattern
   * - check-clock-tree
     - core_clk insertion 1.847 to 2.140 ns, skew 0.293 ns; axi_clk 2.047 to
       2.065 ns; radio_clk 0.640 to 0.657 ns; leaves of at most 6 sinks;
       free leaf slots 732 near the gear-shift (16 needed) and 2,109 near the
       erasure threshold (32 needed); canceller loop +0.994 ns against
       0.781 ns
   * - check-reset-x
     - no control output unknown after reset on the RTL and the routed
       netlist
   * - check-topmetal2
     - no TopMetal2 shape
   * - check-views
     - pins and directions, size, and port constraints within 0.15 ns of
       sign-off at the slow and fast corners
   * - check-idle-power
     - **fails**: idle cell power 16.18 mW against 96.12 mW at full load,
       16.8%, above 15%

Idle power is the one open target. At three lanes the full-load power fell
from 122.7 to 96.1 mW while the idle power stayed near 16 mW, so the ratio
rose from 12.9% to 16.8%. The idle run's instance power shows where it goes:
6.1 mW in the clock tree's buffers, and flops clocked on every edge although
their data holds, chiefly the capture unit's order queue (256 flops,
1.41 mW) and the register unit's report FIFO (248 flops, 1.37 mW), which
synthesis left without a clock gate. A gate on each, and on the register
unit's software-loaded registers, would take about 2.8 mW off the idle
power (to about 14%). That change has not been run through the flow and
sign-off.

The own two-step equivalence run (``make equiv``) proves the routed netlist
equal to the synthesized one, but its proof of the synthesized netlist
against the RTL ends inconclusive: 135 points of the search unit's
best_hypothesis register differ when its pass base may take values that it
never holds from reset. It is left out of CI until a proof from reset ends
in time (one with the three resets named had not ended after 30 minutes).
Sign-off's equiv and rtl checks pass.
