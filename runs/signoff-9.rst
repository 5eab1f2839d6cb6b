signoff-9: Release 1.0.1, make signoff RELEASE=--release from a clean checkout
==============================================================================

``git clone`` of commit 01f2a3b into a new folder beside the project's
workspace, so that sign-off's lock check compares the project with the
specification's limits, then ``make signoff RELEASE=--release THREADS=8``,
started at 22:43 UTC. The run builds the base from the RTL to GDS and its
hand-off views, runs the whole sign-off under the release bars and the own
checks, then does the same for gear (without the release bars) and erasure
(with them) from the change stage on. Commit 01f2a3b differs from release
1.0 in the gear-shift's RTL (the halving of e ahead of the base's operand
multiplexer, eco-4), the revisions' views, the copied limits, an operator
estimate report of synthesis and the documents; the base's RTL, constraints
and layout scripts are release 1.0's.

Base
----

The routed netlist and the SPEF are byte for byte those of signoff-8 and
signoff-7 (the hand-off sums below). The whole sign-off run ended at 23:31,
the own checks at 00:00. Every figure equals signoff-8's but the control
mutants, which come out as in signoff-7 (control 102 proved equivalent),
and the lock check now compares and passes::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 87 s
  PASS  placement    3 of 3 items passed, 377 s
  PASS  crossings    6 of 6 items passed, 532 s
  PASS  grid         7 of 7 items passed, 589 s
  PASS  antenna      1 of 1 items passed, 633 s
  PASS  equiv        6 of 6 items passed, 640 s
  PASS  bench        17 of 17 items passed, 1209 s
  PASS  coverage     3 of 3 items passed, 1816 s
  PASS  macros       11 of 11 items passed, 1823 s
  PASS  electrical   19 of 19 items passed, 1893 s
  PASS  parasitics   3 of 3 items passed, 1898 s
  PASS  corners      12 of 12 items passed, 1901 s
  PASS  slack        36 of 36 items passed, 1902 s
  PASS  power        5 of 5 items passed, 1931 s
  PASS  lvs          11 of 11 items passed, 2178 s
  PASS  routing      6 of 6 items passed, 2261 s
  PASS  drc          3 of 3 items passed, 2271 s
  PASS  rtl          7 of 7 items passed, 2272 s
  PASS  gatesim      24 of 24 items passed, 2311 s
  PASS  exceptions   3 of 3 items passed, 2421 s
  PASS  constrained  19 of 19 items passed, 2421 s
  PASS  clocks       22 of 22 items passed, 2422 s
  PASS  sdc          24 of 24 items passed, 2422 s
  PASS  mutants      2 of 2 items passed, 2618 s
  PASS  ir           2 of 2 items passed, 2700 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.4871e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 ...
  SIGNOFF PASS tsr: 31 passed; not applicable: frozen, levels, faults

Own checks of the base, all passed (``make -k``, status 0), with the same
figures as signoff-8:

::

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
  idle_power workload 92.068 mW of cells (95.568 mW in all), idle 11.152 mW of cells
    (11.266 mW in all), ratio 12.1%
  equiv: EQUIVALENT (exit 0), synthesized against RTL and routed against
    synthesized; floorplan, utilization, scan, clock tree, four-state reset,
    idle power, TopMetal2 and views checks passed, each with its bad inputs
    refused

Hand-off files of the base that are built, not committed
(build/handoff/base/manifest.sha256). The netlist and SPEF equal
signoff-8's; the GDS differs in its bytes only (the layout is the same
DEF)::

  90d03634683a378ac910ef695c10ce882a4ba802db800b526e7dd48f0b40cdc5  tsr.gds
  a5fa0df8930ef358a34e3adc32ab243b5035ca54459d8786e6a4eb5f19004f9a  tsr.v
  c106b89d8ab069738731dd1f54db8c163ce4ed02e29ff83d2038d99119d1cd54  tsr_slow_1p08V_125C.spef
  4c27adb1431b1b38b3fae272929e829a2794bd1210e76b7cd0c254373f7100ed  tsr_typ_1p20V_25C.spef
  54c10e0d37638066455945482af0904126fb4180fa59626288739b15fb515fdf  tsr_fast_1p32V_m40C.spef

Gear
----

The change stage patched gear into the base as in eco-4 (472 cells added,
none moved, 0.280%). The whole sign-off run of gear passed every check,
sign-off's equivalence included (run ended at 00:38), and every own check
passed (at 01:08)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 103 s
  PASS  placement    3 of 3 items passed, 365 s
  PASS  grid         7 of 7 items passed, 365 s
  PASS  equiv        6 of 6 items passed, 372 s
  PASS  antenna      1 of 1 items passed, 392 s
  PASS  frozen       6 of 6 items passed, 570 s
  PASS  crossings    6 of 6 items passed, 1123 s
  PASS  bench        17 of 17 items passed, 1356 s
  PASS  parasitics   3 of 3 items passed, 1404 s
  PASS  electrical   19 of 19 items passed, 1404 s
  PASS  corners      12 of 12 items passed, 1408 s
  PASS  slack        36 of 36 items passed, 1408 s
  PASS  coverage     3 of 3 items passed, 1408 s
  PASS  lvs          11 of 11 items passed, 1470 s
  PASS  macros       11 of 11 items passed, 1548 s
  PASS  power        5 of 5 items passed, 1568 s
  PASS  exceptions   3 of 3 items passed, 1792 s
  PASS  constrained  19 of 19 items passed, 1792 s
  PASS  clocks       22 of 22 items passed, 1792 s
  PASS  sdc          24 of 24 items passed, 1792 s
  PASS  gatesim      24 of 24 items passed, 1843 s
  PASS  drc          3 of 3 items passed, 1936 s
  PASS  routing      6 of 6 items passed, 1990 s
  PASS  ir           2 of 2 items passed, 2137 s
  PASS  rtl          7 of 7 items passed, 2175 s
  PASS  mutants      2 of 2 items passed, 2225 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.4858e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 ...
  SIGNOFF PASS tsr-gear: 32 passed; not applicable: levels, faults

Own checks of gear, all passed:

::

  eco: added 472 moved 0 of 168711 (0.280%)
  utilization start 54.9% (148719 cells and macros, 2808355 um2 in a 5115835 um2 core)
  utilization final 63.7% (166925 cells and macros without fill, 3261126 um2 in a 5115835 um2 core)
  scan count: 19626 flops in the netlist, 19626 on 20 chains, 0 without a scan input, 0 left out
  parasitics: 6 drivers without a load and without parasitics left out
  domain core_clk sinks 18975 insertion_min 1.800 insertion_max 2.136 skew 0.335
  domain axi_clk sinks 137 insertion_min 2.080 insertion_max 2.106 skew 0.025
  domain radio_clk sinks 523 insertion_min 0.630 insertion_max 0.646 skew 0.016
  leaves 3449 sinks 19635 largest 8 over_limit 0
  change erasure_threshold cells 6498 leaves 886 free_slots 2369 needed 32
  canceller_loop slack_ns 0.403 margin_ns 0.000
  idle_power workload 92.036 mW of cells (95.530 mW in all), idle 11.155 mW of cells
    (11.269 mW in all), ratio 12.1%

Erasure (final)
---------------

The change stage patched erasure into gear as in eco-4 (153 cells added,
none moved, 0.091%), and the whole sign-off run under the release bars
passed every check, the frozen, rebuilt and lock checks included; every own
check passed, the views and the hand changes included::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 79 s
  PASS  structure    7 of 7 items passed, 146 s
  PASS  placement    3 of 3 items passed, 363 s
  PASS  antenna      1 of 1 items passed, 472 s
  PASS  frozen       6 of 6 items passed, 640 s
  PASS  equiv        6 of 6 items passed, 752 s
  PASS  crossings    6 of 6 items passed, 795 s
  PASS  grid         7 of 7 items passed, 992 s
  PASS  bench        17 of 17 items passed, 1610 s
  PASS  lvs          11 of 11 items passed, 1757 s
  PASS  coverage     3 of 3 items passed, 1763 s
  PASS  macros       11 of 11 items passed, 1825 s
  PASS  parasitics   3 of 3 items passed, 1886 s
  PASS  electrical   19 of 19 items passed, 1886 s
  PASS  slack        36 of 36 items passed, 1894 s
  PASS  power        5 of 5 items passed, 1896 s
  PASS  corners      12 of 12 items passed, 1897 s
  PASS  gatesim      24 of 24 items passed, 1965 s
  PASS  routing      6 of 6 items passed, 2122 s
  PASS  exceptions   3 of 3 items passed, 2219 s
  PASS  constrained  19 of 19 items passed, 2219 s
  PASS  clocks       22 of 22 items passed, 2219 s
  PASS  sdc          24 of 24 items passed, 2220 s
  PASS  rtl          7 of 7 items passed, 2278 s
  PASS  drc          3 of 3 items passed, 2301 s
  PASS  mutants      2 of 2 items passed, 2484 s
  PASS  ir           2 of 2 items passed, 2552 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.4941e+05 die_area_um2=5.3177e+06 core_area_um2=5.1158e+06 ...
  SIGNOFF PASS tsr-erasure: 32 passed; not applicable: levels, faults

Own checks of erasure, all passed:

::

  utilization start 54.9% (148719 cells and macros, 2808355 um2 in a 5115835 um2 core)
  utilization final 63.8% (167017 cells and macros without fill, 3262354 um2 in a 5115835 um2 core)
  scan count: 19634 flops in the netlist, 19634 on 20 chains, 0 without a scan input, 0 left out
  parasitics: 6 drivers without a load and without parasitics left out
  domain core_clk sinks 18975 insertion_min 1.802 insertion_max 2.136 skew 0.333
  domain axi_clk sinks 145 insertion_min 2.080 insertion_max 2.133 skew 0.053
  domain radio_clk sinks 523 insertion_min 0.630 insertion_max 0.646 skew 0.016
  leaves 3449 sinks 19643 largest 8 over_limit 0
  canceller_loop slack_ns 0.403 margin_ns 0.000
  idle_power workload 92.082 mW of cells (95.576 mW in all), idle 11.197 mW of cells
    (11.310 mW in all), ratio 12.2%
  check views passed
  hand-changes: the unchanged copies pass, and each hand change fails its run

Hand-off files of the final revision that are built, not committed
(build/handoff/erasure/manifest.sha256)::

  6a012690913a5d8eb48ba04add16d760c0ac81d510c564102ab91adccd18d668  tsr.gds
  76f982f1b194f5da5e90dc19792aa635d8950d32e4e30146c1172da34bd8e736  tsr.v
  20c7080151259c53aee7fa95570f155548b4a38ba4493349852f225e6488f3f3  tsr_slow_1p08V_125C.spef
  1b35aa01cc760bba7ad66661ee5e57a66515c23f77bda7eed205f1cf4ac79cb4  tsr_typ_1p20V_25C.spef
  a29a18d8a0bef3a5ff6e2caa9fb6a4a8e5db750b477003043829a08ea30e11b3  tsr_fast_1p32V_m40C.spef

The run ended at 02:22 UTC (3 h 39 min), ``make`` status 0::

  signoff base     SIGNOFF PASS tsr: 31 passed; not applicable: frozen, levels, faults;own checks passed
  signoff gear     SIGNOFF PASS tsr-gear: 32 passed; not applicable: levels, faults;own checks passed
  signoff erasure  SIGNOFF PASS tsr-erasure: 32 passed; not applicable: levels, faults;own checks passed

The revisions' figures moved from eco-3's (setup +0.344 to +0.403 ns, power,
cell area, synthesized cells and wire length), so runs/signoff.csv was
recorded again on this run's layouts with ``signoff run
signoff/tsr_gear.toml --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc
--record`` and the same for erasure (4 threads each, on the same build);
the base's figures did not move.

Not run: the kit's extra DRC rules (a release of over 10,000 cells leaves
them), and IR drop with the chip's straps modelled (the feed points are
ideal supplies).
