signoff-7: make signoff RELEASE=--release from a clean checkout
===============================================================

``git clone`` of commit 20cd362 into a new folder, then
``make signoff RELEASE=--release THREADS=8``, started at 06:13 UTC. The run
builds the base from the RTL to GDS and its hand-off views, runs the whole
sign-off under the release bars and the own checks, then does the same for
gear (without the release bars) and erasure (with them) from the change
stage on. The checkout lies outside the project's workspace, so sign-off's
lock check had no lock to compare (N/A); a run in the workspace compares it.

Base
----

The whole sign-off run ended at 06:54 (41 minutes after the start, the
flow and views included), and the own checks at 07:19. The layout is the
same as route-5's (the routed DEF and the synthesized netlist are identical
to those of the run outside the checkout), and the figures match the
record.

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 87 s
  PASS  placement    3 of 3 items passed, 298 s
  PASS  equiv        6 of 6 items passed, 378 s
  PASS  antenna      1 of 1 items passed, 469 s
  PASS  grid         7 of 7 items passed, 615 s
  PASS  crossings    6 of 6 items passed, 688 s
  PASS  coverage     3 of 3 items passed, 1273 s
  PASS  lvs          11 of 11 items passed, 1374 s
  PASS  power        5 of 5 items passed, 1416 s
  PASS  electrical   19 of 19 items passed, 1533 s
  PASS  parasitics   3 of 3 items passed, 1535 s
  PASS  corners      12 of 12 items passed, 1539 s
  PASS  slack        36 of 36 items passed, 1539 s
  PASS  macros       11 of 11 items passed, 1561 s
  PASS  bench        17 of 17 items passed, 1675 s
  PASS  exceptions   3 of 3 items passed, 1792 s
  PASS  constrained  19 of 19 items passed, 1792 s
  PASS  clocks       22 of 22 items passed, 1792 s
  PASS  sdc          24 of 24 items passed, 1792 s
  PASS  routing      6 of 6 items passed, 1830 s
  PASS  gatesim      24 of 24 items passed, 1853 s
  PASS  drc          3 of 3 items passed, 1970 s
  PASS  rtl          7 of 7 items passed, 1994 s
  PASS  mutants      2 of 2 items passed, 2118 s
  PASS  ir           2 of 2 items passed, 2226 s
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
    the turned SRAM and the 2,510 um core refused
  utilization start 54.9% (148719 cells and macros, 2808355 um2 in a 5115835 um2 core)
  utilization final 63.7% (166713 cells and macros without fill, 3258974 um2 in a 5115835 um2 core)
  scan count: 19619 flops in the netlist, 19619 on 20 chains, 0 without a scan input, 0 left out
  chains 0 to 19 of 1,041 to 1,055, 137 and 523 flops: every pattern shifted through
  parasitics: 6 drivers without a load and without parasitics left out
  domain core_clk sinks 18968 insertion_min 1.800 insertion_max 2.136 skew 0.336
  domain axi_clk sinks 137 insertion_min 2.080 insertion_max 2.106 skew 0.025
  domain radio_clk sinks 523 insertion_min 0.630 insertion_max 0.646 skew 0.016
  leaves 3449 sinks 19628 largest 6 over_limit 0
  change gear_shift cells 22837 leaves 368 free_slots 983 needed 16
  change erasure_threshold cells 6498 leaves 886 free_slots 2369 needed 32
  canceller_loop slack_ns 1.121 margin_ns 0.781
  RESET X PASS on the RTL and on the routed netlist; the lost reset of s_axi_bvalid refused
  idle_power workload 92.068 mW of cells (95.568 mW in all), idle 11.152 mW of cells
    (11.266 mW in all), ratio 12.1%
  topmetal2: no violation; the close wide lines refused
  check lib slow_1p08V_125C 395 port slacks, the model at most +0.127 ns over sign-off
  check lib fast_1p32V_m40C 396 port slacks, the model at most +0.057 ns over sign-off
  check views passed; the slow timing in the fast model and the turned pin refused

Hand-off files of the base that are built, not committed
(build/handoff/base/manifest.sha256)::

  66c660ca68ed08ac402adad687bd7545624fafb168a9898e631ce02d253de5ca  tsr.gds
  a5fa0df8930ef358a34e3adc32ab243b5035ca54459d8786e6a4eb5f19004f9a  tsr.v
  c106b89d8ab069738731dd1f54db8c163ce4ed02e29ff83d2038d99119d1cd54  tsr_slow_1p08V_125C.spef
  4c27adb1431b1b38b3fae272929e829a2794bd1210e76b7cd0c254373f7100ed  tsr_typ_1p20V_25C.spef
  54c10e0d37638066455945482af0904126fb4180fa59626288739b15fb515fdf  tsr_fast_1p32V_m40C.spef
