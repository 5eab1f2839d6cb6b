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

  N/A   lock         (no lock beside the checkout, so nothing was compared)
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

Gear
----

The change stage rebuilt gear exactly as eco-2 (the same routed DEF), and
the whole sign-off run of gear ended at 07:59, its own checks at 08:15.
Sign-off failed one item, equiv's registers, and passed every other check::

  N/A   lock         (no lock beside the checkout, so nothing was compared)
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 92 s
  PASS  placement    3 of 3 items passed, 278 s
  PASS  antenna      1 of 1 items passed, 420 s
  PASS  grid         7 of 7 items passed, 443 s
  PASS  frozen       6 of 6 items passed, 510 s
  PASS  crossings    6 of 6 items passed, 537 s
  PASS  bench        17 of 17 items passed, 558 s
  PASS  parasitics   3 of 3 items passed, 1072 s
  PASS  electrical   19 of 19 items passed, 1072 s
  PASS  slack        36 of 36 items passed, 1076 s
  PASS  corners      12 of 12 items passed, 1076 s
  PASS  lvs          11 of 11 items passed, 1457 s
  PASS  coverage     3 of 3 items passed, 1514 s
  PASS  macros       11 of 11 items passed, 1601 s
  PASS  routing      6 of 6 items passed, 1647 s
  PASS  power        5 of 5 items passed, 1660 s
  PASS  rtl          7 of 7 items passed, 1684 s
  PASS  gatesim      24 of 24 items passed, 1705 s
  PASS  exceptions   3 of 3 items passed, 1881 s
  PASS  constrained  19 of 19 items passed, 1881 s
  PASS  clocks       22 of 22 items passed, 1881 s
  PASS  sdc          24 of 24 items passed, 1881 s
  PASS  drc          3 of 3 items passed, 1886 s
  PASS  mutants      2 of 2 items passed, 2019 s
  PASS  ir           2 of 2 items passed, 2090 s
  ERROR equiv        5 of 6 items passed, 2256 s
          error registers: 377 of 19630 registers' next states are undecided: u_canceller.u_lms.e_im[0], u_cance
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.49e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 cell_ar
  SIGNOFF FAIL tsr-gear (not signed off): 30 passed; failed: equiv; not applicable: lock, levels, faults

The undecided registers are those of the canceller's LMS unit: 108 each of
product_rr and product_ii, 64 each of operand_re and operand_im, 16 each of
e_re and e_im, and saturated (build/signoff/tsr_gear/equiv/points.txt).
Sign-off's search stops at 50,000 conflicts, and the multipliers of the
resynthesized revision and of the patched base differ in structure. The
equivalence tool proves the routed revision equal to its synthesis
register by register, and that to the RTL (own check eco-equiv, below), so
signoff/pending now lists the item with a 'tool:' reason.

Own checks of gear: all passed but the idle power check, whose sign-off
run named the base's idling bench run, which the revision's bench does not
have::

  eco: added 585 moved 0 of 168711 (0.347%); check eco: passed; the crowded
    and the incomplete reports refused
  eco-equiv: EQUIVALENT (exit 0), synthesized against RTL and routed against
    synthesized (register by register)
  check floorplan: all passed on build/eco/gear/flow/8_final.def
  utilization start 54.9%, check passed
  scan count: 19626 flops in the netlist, 19626 on 20 chains; every chain shifts
  domain core_clk sinks 18975 insertion_min 1.800 insertion_max 2.136 skew 0.336
  leaves 3449 sinks 19635 largest 8 over_limit 0
  change erasure_threshold cells 6498 leaves 886 free_slots 2369 needed 32
  canceller_loop slack_ns 0.346 margin_ns 0.000
  RESET X PASS on the revision's RTL and routed netlist
  topmetal2: no violation
  ERROR power: power.workload is plusargs, or one of the bench's runs:
    test=workload,cases=gear, test=idle,cases=gear, ...

The idle power check was run again after commit 572e96d (the idling run as
a sign-off variable) on this run's gear layout and sign-off report, from
the workspace (``make check-idle-power`` with the revision's variables)::

  idle_power workload 92.149 mW of cells (95.643 mW in all), idle 11.155 mW
    of cells (11.269 mW in all), ratio 12.1%
  check-idle-power: too high an idle power and a missing figure are refused

Erasure
-------

The change stage rebuilt erasure exactly as eco-2 had it before the port fix
(160 cells added), and the whole sign-off run of erasure, under the release
bars, ended at 08:54. It failed two items::

  N/A   lock         (no lock beside the checkout, so nothing was compared)
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 84 s
  PASS  placement    3 of 3 items passed, 349 s
  PASS  bench        17 of 17 items passed, 453 s
  PASS  frozen       6 of 6 items passed, 459 s
  PASS  antenna      1 of 1 items passed, 475 s
  PASS  crossings    6 of 6 items passed, 484 s
  PASS  grid         7 of 7 items passed, 496 s
  FAIL  electrical   18 of 19 items passed, 1252 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_aresetn
  PASS  parasitics   3 of 3 items passed, 1254 s
  PASS  corners      12 of 12 items passed, 1257 s
  PASS  slack        36 of 36 items passed, 1257 s
  PASS  coverage     3 of 3 items passed, 1288 s
  PASS  drc          3 of 3 items passed, 1328 s
  PASS  lvs          11 of 11 items passed, 1335 s
  ERROR equiv        5 of 6 items passed, 1360 s
          error registers: 377 of 19638 registers' next states are undecided: u_canceller.u_lms.e_im[0], u_cance
  PASS  power        5 of 5 items passed, 1371 s
  PASS  macros       11 of 11 items passed, 1439 s
  PASS  exceptions   3 of 3 items passed, 1540 s
  PASS  constrained  19 of 19 items passed, 1540 s
  PASS  clocks       22 of 22 items passed, 1540 s
  PASS  sdc          24 of 24 items passed, 1540 s
  PASS  routing      6 of 6 items passed, 1578 s
  PASS  gatesim      24 of 24 items passed, 1701 s
  PASS  rtl          7 of 7 items passed, 1900 s
  PASS  mutants      2 of 2 items passed, 1918 s
  PASS  ir           2 of 2 items passed, 2061 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.4957e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 cell_
  SIGNOFF FAIL tsr-erasure (not signed off): 29 passed; failed: equiv, electrical; not applicable: lock, levels,

equiv is the same tool limit as gear's, listed in signoff/pending. The
port_buffers failure was the layout's: the new threshold flops' resets were
tied to s_axi_aresetn's own net. The change stage now gives such a load the
port buffer's output (eco-2); erasure rebuilt with it outside the checkout
on signoff-7's gear layout adds 161 cells, and sign-off's electrical check
on it gave 19 of 19 items passed (``--only electrical``, port_buffers included). Its hand-off views were rebuilt and committed;
the built files' sums (build/handoff/erasure/manifest.sha256)::

  afad18c769ac351579387c509061e03bb644d51293f3d7e0325cd9a7aa66f4bd  tsr.gds
  8e693e1f3eee216987cb91f7b0c9f26c20acf939829d60cd73f0db922b96393d  tsr.v
  9773ca3bafef00b4bd882358c77ecc2f94339832dffab23e22c21a786e4d40c7  tsr_slow_1p08V_125C.spef
  ed2d6246b0da7dfc176e92522d7ee4a525e3f8d9a46a571e1407f03fa5e68919  tsr_typ_1p20V_25C.spef
  394d167feaef487946808469ee4590b94faa4ff998eabfd768e0a5af74464011  tsr_fast_1p32V_m40C.spef

signoff-7's own checks of erasure, on the layout before the port fix,
passed every one but idle power, which failed as gear's did (the base's
idling run named): check-eco, eco-equiv (equivalent in both steps),
floorplan, utilization, scan (19,634 flops on 20 chains, every chain
shifts), clock tree (canceller loop +0.346 ns), reset-x, TopMetal2 and
views. The whole sign-off run and the own checks of the final erasure
layout, after the port fix, are still to be run. The make run ended with
exit status 2, the revisions having failed.
