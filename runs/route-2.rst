route-2: twenty scan chains, and the first whole sign-off run
=============================================================

The RTL and flow of commit 915760d, built from synthesis to GDS, with
``signoff run signoff/tsr.toml`` whole on the result (run signoff-1) and
the own checks after it.

Cause and fix
-------------

route-1 had 14 core_clk chains of up to 1,810 flops against about 1,500,
because the block had 16 scan ports. The top now has 20, so 18 core_clk
chains hold 1,396 to 1,408 flops, with one chain each for s_axi_aclk (137)
and radio_clk (521). With the strips cut at new places, the stitch step
found a synchronizer's second stage in the next strip and stopped. It now
moves such a second stage into its first stage's chain.

The four-state reset run found llr_last unknown from reset until the first
LLR beat, because it was loaded only from the stream buffer. It is now reset
with llr_valid.

On the stitched layout the scan ports had no delay in func, which the
constrained check failed. They now take the LLR link's budget of 3.1 ns in
func, which the sign-off configuration states for the scan ports, and the
func false path to scan_out matches the chains' last flops.

The rtl check found 7 registers of the search unit's selection tree
(quarter_valid and best_lane) that differ from the RTL in the proof, while
the equivalence check proves the netlist equal from reset. Synthesis folds
the tree's valid flags, because the pass base only takes multiples of LANES
below 32. They are listed under ``[[retimed]]``, and the rtl check then
passes, with 1,743 of 79,666 compare points resting on random cycles.

The routed netlist against the RTL in one equivalence proof had not ended
after 28 minutes. The equivalence step now proves the synthesized netlist
against the RTL and the routed netlist against the synthesized one, register
by register, in about a minute each.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup core_clk slow (ns)
     - Hold core_clk fast (ns)
   * - synthesis
     - 173,762
     - 54.9% at the floorplan
     -
     -
   * - placement
     - 186,890
     - 62.3%
     -
     -
   * - clock tree and repair
     - 192,237
     - 64.0%
     - +0.791
     - +0.100
   * - global route
     - 195,417
     - 64.3%
     - +0.783
     - +0.074
   * - detailed route, extracted
     - 195,624
     - 64.3%
     - +0.804
     - +0.099

Global routing stops on any overflow. The first of its two passes left 5
gcells over the adjusted capacity, and the pass after hold repair none; the
stage report counts the first pass's markers. Detailed routing ended with 0
violations.

Whole sign-off run signoff-1, in func and shift at the slow, typical and
fast corners::

  PASS  slack        42 of 42 items passed
  PASS  clocks       22 of 22 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  figures: die_area_um2=6.2076e+06 core_area_um2=5.9893e+06 power_mw=125.56
    setup_slack_ns=0.82621 hold_slack_ns=0.088589 timed_endpoints=1.0485e+05

Every other check passed too, but for the rows of signoff/pending under
which nothing failed any more (rtl, power, ir, drc, lvs, corners,
parasitics, sdc, constrained, exceptions) and the record, which had not been
written. The drc check ran the kit's main rules, as at a release: 0
violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - setup slack, slow (ns)
     - +0.762
     - +0.826
   * - hold slack, fast (ns)
     - +0.077
     - +0.089
   * - clock skew (sign-off, ns)
     - 0.18
     - 0.19
   * - longest scan chain (flops)
     - 1,810
     - 1,408
   * - static IR drop, worst rail
     - not run
     - 0.030% (0.36 mV on VSS)
   * - power at the typical corner, workload
     - not run
     - 125.6 mW (2.9 mW in the SRAMs)

Own checks on route-2: the scan shift check first stopped before shifting
(``scan: 20 chain lengths given, 16 wanted``), because its harness had the
chain count built in; it now takes the count from the netlist's scan ports,
and every one of the 20 chains shifts its pattern; no
control output is unknown after reset on the RTL and the routed netlist;
core_clk insertion 1.772 to 2.085 ns with 0.312 ns skew, axi_clk 2.115 to
2.132 ns, radio_clk 0.601 to 0.614 ns, leaves of at most 6 sinks, and 688
and 2,423 free leaf slots within 50 um of the two functional changes; the
floorplan at 54.9% and 64.1% after routing; idle standard-cell power
15.78 mW against 122.66 mW, 12.9%; no TopMetal2 shape. Each check also
refused its bad input.

The IR drop is taken with ideal supplies at the 150 TopMetal1 pin shapes of
each rail, so it leaves out the chip's grid above the block. The idle power
comes from the whole idle run, which includes the register writes at its
start.

Sign-off record and verdict
---------------------------

``make signoff RECORD=--record`` in a clean checkout of commit 12768c3
rebuilt every stage with the same figures and wrote runs/signoff.csv. Its
only failing check was the pending row of the record itself, and its only
failing own check was the scan harness above. With the record committed and
the pending list empty, the whole run signoff-2 on route-2's layout (commit
bbcd060's configuration) ended::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` on a clean checkout of commit 85fbaba (run signoff-3) took
3,644 s on 8 threads: every stage from synthesis to GDS with the same
figures, ``SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, and every own check passed, each refusing its bad input.
``.ci/run`` on a clean checkout of the same commit passed in 1,459 s.
