signoff-8: make signoff RELEASE=--release from a clean checkout
===============================================================

``git clone`` of commit 1e2b130 into a new folder, then
``make signoff RELEASE=--release THREADS=8``, started at 11:25 UTC. The run
builds the base from the RTL to GDS and its hand-off views, runs the whole
sign-off under the release bars and the own checks, then does the same for
gear (without the release bars) and erasure (with them) from the change
stage on, the revisions now synthesized with the operator choices of the
layouts they patch (eco-3). The checkout lies outside the project's
workspace, so sign-off's lock check had no lock to compare (N/A); a run in
the workspace compares it.

Base
----

The whole sign-off run ended at 12:16, the own checks at 12:45. The
synthesized netlist and the routed DEF are byte for byte those of
signoff-7, and every figure below equals signoff-7's.

::

  N/A   lock         (no lock beside the checkout, so nothing was compared)
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 122 s
  PASS  placement    3 of 3 items passed, 390 s
  PASS  grid         7 of 7 items passed, 469 s
  PASS  antenna      1 of 1 items passed, 496 s
  PASS  equiv        6 of 6 items passed, 501 s
  PASS  bench        17 of 17 items passed, 869 s
  PASS  electrical   19 of 19 items passed, 1664 s
  PASS  parasitics   3 of 3 items passed, 1666 s
  PASS  corners      12 of 12 items passed, 1671 s
  PASS  slack        36 of 36 items passed, 1671 s
  PASS  coverage     3 of 3 items passed, 1801 s
  PASS  crossings    6 of 6 items passed, 1857 s
  PASS  lvs          11 of 11 items passed, 1901 s
  PASS  macros       11 of 11 items passed, 2114 s
  PASS  exceptions   3 of 3 items passed, 2133 s
  PASS  constrained  19 of 19 items passed, 2133 s
  PASS  clocks       22 of 22 items passed, 2133 s
  PASS  sdc          24 of 24 items passed, 2134 s
  PASS  power        5 of 5 items passed, 2186 s
  PASS  gatesim      24 of 24 items passed, 2264 s
  PASS  routing      6 of 6 items passed, 2353 s
  PASS  mutants      2 of 2 items passed, 2671 s
  PASS  drc          3 of 3 items passed, 2698 s
  PASS  rtl          7 of 7 items passed, 2759 s
  PASS  ir           2 of 2 items passed, 2779 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.4871e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 cell_
  SIGNOFF PASS tsr: 30 passed; not applicable: lock, frozen, levels, faults

Own checks of the base, all passed (``make -k``, status 0):

::

  equiv: EQUIVALENT (exit 0), synthesized against RTL (mode replace,
    golden_x dont_care) and routed against synthesized (register by register)
  check floorplan: all passed on build/flow/8_final.def (and on 4_3_detail.def);
    the turned SRAM and the narrow core refused
  utilization start 54.9% (148719 cells and macros, 2808355 um2 in a 5115835 um2 core)
  utilization final 63.7% (166713 cells and macros without fill, 3258974 um2 in a 5115835 um2 core)
  scan count: 19619 flops in the netlist, 19619 on 20 chains, 0 without a scan input, 0 left out
  parasitics: 6 drivers without a load and without parasitics left out
  domain core_clk sinks 18968 insertion_min 1.800 insertion_max 2.136 skew 0.336
  domain axi_clk sinks 137 insertion_min 2.080 insertion_max 2.106 skew 0.025
  domain radio_clk sinks 523 insertion_min 0.630 insertion_max 0.646 skew 0.016
  leaves 3449 sinks 19628 largest 6 over_limit 0
  change gear_shift cells 22837 leaves 368 free_slots 983 needed 16
  change erasure_threshold cells 6498 leaves 886 free_slots 2369 needed 32
  canceller_loop slack_ns 1.121 margin_ns 0.781
  RESET X PASS on the RTL and on the routed netlist; the lost reset refused
  idle_power workload 92.068 mW of cells (95.568 mW in all), idle 11.152 mW of cells
    (11.266 mW in all), ratio 12.1%
  topmetal2: no violation; the close wide lines refused
  check lib slow_1p08V_125C 395 port slacks, the model at most +0.127 ns over sign-off
  check lib fast_1p32V_m40C 396 port slacks, the model at most +0.057 ns over sign-off
  check views passed; the slow timing in the fast model and the turned pin refused

Hand-off files of the base that are built, not committed
(build/handoff/base/manifest.sha256). The netlist and SPEF equal
signoff-7's; the GDS differs in its bytes only (the layout is the same
DEF)::

  804a11f500970d3fbd17181f29d73375594ad79142cbb95941b869ee20b9b30e  tsr.gds
  a5fa0df8930ef358a34e3adc32ab243b5035ca54459d8786e6a4eb5f19004f9a  tsr.v
  c106b89d8ab069738731dd1f54db8c163ce4ed02e29ff83d2038d99119d1cd54  tsr_slow_1p08V_125C.spef
  4c27adb1431b1b38b3fae272929e829a2794bd1210e76b7cd0c254373f7100ed  tsr_typ_1p20V_25C.spef
  54c10e0d37638066455945482af0904126fb4180fa59626288739b15fb515fdf  tsr_fast_1p32V_m40C.spef

Gear
----

The change stage rebuilt gear exactly as eco-3 (the same routed DEF), and
the whole sign-off run of gear ended at 13:27, its own checks at 13:54.
Every check passed but equiv's registers item, which is on signoff/pending
('tool:'), so the verdict is OPEN::

  N/A   lock         (no lock beside the checkout, so nothing was compared)
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 124 s
  PASS  antenna      1 of 1 items passed, 423 s
  PASS  grid         7 of 7 items passed, 442 s
  PASS  bench        17 of 17 items passed, 457 s
  PASS  placement    3 of 3 items passed, 484 s
  PASS  frozen       6 of 6 items passed, 635 s
  PASS  crossings    6 of 6 items passed, 639 s
  PASS  coverage     3 of 3 items passed, 1364 s
  PASS  power        5 of 5 items passed, 1445 s
  PASS  parasitics   3 of 3 items passed, 1492 s
  PASS  electrical   19 of 19 items passed, 1492 s
  PASS  corners      12 of 12 items passed, 1496 s
  PASS  slack        36 of 36 items passed, 1496 s
  OPEN  equiv        5 of 6 items passed, 1696 s
          error registers: 216 of 19630 registers' next states are undecided: u_canceller.u_lms.product_ii[0][10
  PASS  lvs          11 of 11 items passed, 1748 s
  PASS  routing      6 of 6 items passed, 1794 s
  PASS  macros       11 of 11 items passed, 2020 s
  PASS  gatesim      24 of 24 items passed, 2023 s
  PASS  rtl          7 of 7 items passed, 2124 s
  PASS  exceptions   3 of 3 items passed, 2131 s
  PASS  constrained  19 of 19 items passed, 2132 s
  PASS  clocks       22 of 22 items passed, 2132 s
  PASS  sdc          24 of 24 items passed, 2132 s
  PASS  drc          3 of 3 items passed, 2220 s
  PASS  ir           2 of 2 items passed, 2226 s
  PASS  mutants      2 of 2 items passed, 2361 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.4929e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 cell_
  SIGNOFF OPEN tsr-gear (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults

The 216 undecided registers are product_rr and product_ii, bits 5 to 31 of
the four taps (build/signoff/tsr_gear/equiv/points.txt); every other
register, e, the operands and saturated among them, is proved. Coverage
99.49% of lines and 98.53% of branches; mutants 27 of 30 and 17 of 20, with
one more of each proved equivalent. IR: VDD 0.030% (0.363 mV), VSS 0.029%
(0.342 mV).

Own checks of gear, all passed (``make -k``, status 0):

::

  check eco: passed; eco: added 606 moved 0 of 168711 (0.359%);
    the crowded and the incomplete reports refused
  eco-equiv: EQUIVALENT (exit 0), the revision's synthesis against its RTL
    (mode replace) and the routed revision against that synthesis
    (register by register)
  check floorplan: all passed on build/eco/gear/flow/8_final.def
  utilization final 63.8% (167216 cells and macros without fill, 3263579 um2 in a 5115835 um2 core)
  scan count: 19626 flops in the netlist, 19626 on 20 chains, 0 without a scan input, 0 left out
  domain core_clk sinks 18975 insertion_min 1.800 insertion_max 2.136 skew 0.336
  leaves 3449 sinks 19635 largest 8 over_limit 0
  canceller_loop slack_ns 0.344 margin_ns 0.000
  RESET X PASS on the revision's RTL and routed netlist
  idle_power workload 92.162 mW of cells (95.656 mW in all), idle 11.155 mW of cells
    (11.268 mW in all), ratio 12.1%
  topmetal2: no violation

Erasure (final)
---------------

.. image:: erasure-signoff-8.png

The final revision's routed layout in signoff-8 (``flow/image.tcl`` on
build/eco/erasure/flow/8_final.def, 1,200 pixels wide); the change stage
adds cells in place, so it matches the base's at this scale.

The change stage rebuilt erasure exactly as eco-3 (the same routed DEF), and
``make handoff REVISION=erasure`` built views equal to the committed ones
(compared file by file; sign-off's rebuilt check passed). The whole
sign-off run under the release bars ended at 14:34. Every check passed but
equiv's registers item, the same item as gear's on signoff/pending
('tool:'); the release bars allow nothing open, so the verdict is FAIL::

  N/A   lock         (no lock beside the checkout, so nothing was compared)
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  placement    3 of 3 items passed, 315 s
  PASS  antenna      1 of 1 items passed, 431 s
  PASS  crossings    6 of 6 items passed, 574 s
  PASS  frozen       6 of 6 items passed, 578 s
  PASS  bench        17 of 17 items passed, 700 s
  PASS  grid         7 of 7 items passed, 755 s
  PASS  coverage     3 of 3 items passed, 852 s
  ERROR equiv        5 of 6 items passed, 1102 s
          error registers: 216 of 19638 registers' next states are undecided: u_canceller.u_lms.product_ii[0][10
  PASS  macros       11 of 11 items passed, 1426 s
  PASS  parasitics   3 of 3 items passed, 1486 s
  PASS  electrical   19 of 19 items passed, 1486 s
  PASS  corners      12 of 12 items passed, 1491 s
  PASS  slack        36 of 36 items passed, 1491 s
  PASS  power        5 of 5 items passed, 1547 s
  PASS  drc          3 of 3 items passed, 1747 s
  PASS  exceptions   3 of 3 items passed, 1861 s
  PASS  constrained  19 of 19 items passed, 1861 s
  PASS  clocks       22 of 22 items passed, 1862 s
  PASS  sdc          24 of 24 items passed, 1862 s
  PASS  gatesim      24 of 24 items passed, 1877 s
  PASS  lvs          11 of 11 items passed, 1980 s
  PASS  rtl          7 of 7 items passed, 2054 s
  PASS  routing      6 of 6 items passed, 2063 s
  PASS  ir           2 of 2 items passed, 2098 s
  PASS  mutants      2 of 2 items passed, 2248 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.4971e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 cell_
  SIGNOFF FAIL tsr-erasure (not signed off): 30 passed; failed: equiv; not applicable: lock, levels, faults

The 216 undecided registers are again product_rr and product_ii, bits 5 to
31 of the four taps. Coverage 99.49% of lines and 98.54% of branches;
mutants 27 of 30 (one more proved equivalent) and 16 of 20, the survivors
listed in the verification document. IR: VDD 0.030% (0.363 mV), VSS 0.029%
(0.342 mV).

Own checks of erasure, all passed (``make -k``, status 0):

::

  check eco: passed; eco: added 156 moved 0 of 169214 (0.092%);
    the crowded and the incomplete reports refused
  eco-equiv: EQUIVALENT (exit 0), the revision's synthesis against its RTL
    (mode replace) and the routed revision against that synthesis
    (register by register)
  check floorplan: all passed on build/eco/erasure/flow/8_final.def
  utilization final 63.8% (167310 cells and macros without fill, 3264827 um2 in a 5115835 um2 core)
  scan count: 19634 flops in the netlist, 19634 on 20 chains, 0 without a scan input, 0 left out
  domain core_clk sinks 18975 insertion_min 1.802 insertion_max 2.136 skew 0.335
  domain axi_clk sinks 145 insertion_min 2.081 insertion_max 2.135 skew 0.054
  domain radio_clk sinks 523 insertion_min 0.630 insertion_max 0.646 skew 0.016
  leaves 3449 sinks 19643 largest 8 over_limit 0
  canceller_loop slack_ns 0.344 margin_ns 0.000
  RESET X PASS on the revision's RTL and routed netlist; the lost reset refused
  idle_power workload 92.208 mW of cells (95.703 mW in all), idle 11.197 mW of cells
    (11.311 mW in all), ratio 12.1%
  topmetal2: no violation
  check lib slow_1p08V_125C 395 port slacks, the model at most +0.127 ns over sign-off
  check lib fast_1p32V_m40C 396 port slacks, the model at most +0.057 ns over sign-off
  check views passed; the slow timing in the fast model and the turned pin refused
  hand-changes: the unchanged copies pass, and each hand change fails its run

Hand-off files of the final revision that are built, not committed
(build/handoff/erasure/manifest.sha256)::

  b377ec86e33b23e86199f287a51b57ec49ae3050ec37f4ba15d0c409e15684da  tsr.gds
  53889ef54078fef9867bc84e08902040119c898872050a3333c2340b25b4f064  tsr.v
  77689a71d394ff55cc95974b3607676689fa43907280dbf04752280d4a89bebd  tsr_slow_1p08V_125C.spef
  c3519e0d78263229b4c049553ca3d488c62b24565f01ea9e92cbd67ca9f20f0b  tsr_typ_1p20V_25C.spef
  4b9a584934f427a59fb3e4b97b34a81cecf24a763e25d75bd6ded156dd310b6c  tsr_fast_1p32V_m40C.spef

End of the run
--------------

The run took 3 h 38 min. ``make signoff`` ended with exit status 2, since
the final revision's sign-off failed its release bars, and printed::

  signoff base     SIGNOFF PASS tsr: 30 passed; not applicable: lock, frozen, levels, faults;own checks passed
  signoff gear     SIGNOFF OPEN tsr-gear (not signed off): 30 passed; open: equiv; not applicable: lock, levels, faults;own checks passed
  signoff erasure  SIGNOFF FAIL tsr-erasure (not signed off): 30 passed; failed: equiv; not applicable: lock, levels, faults;own checks passed
