signoff-10: Release 1.1, make signoff RELEASE=--release from a clean checkout
===============================================================================

``git clone`` of commit 8ef3e7a into a new folder beside the project's
workspace, so that sign-off's lock check compares the project with the
specification's limits, then ``make signoff RELEASE=--release THREADS=8``,
started at 04:43 UTC. The run builds the reworked base from the RTL to GDS
and its hand-off views, runs the whole sign-off under the release bars and
the own checks, then does the same for gear (without the release bars) and
erasure (with them) from the change stage on, each revision's RTL built from
its patches. Commit 8ef3e7a holds the reworked RTL (commits 27689d8 to
5e910b1), the synthesis budget of the LMS paths, the floorplan with the
AXI4-Lite window sized to its pins, the revisions as patches, the own check
of repair cells and drivers without a load (check-inserted), and
runs/signoff.csv recorded on run area-1's layouts.

Base
----

Synthesis ended at 04:44, the GDS at 04:47 and the views at 04:48. The
routed DEF is byte for byte area-1's. The whole sign-off run ended at 05:32
and the own checks at 06:03::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  structure    7 of 7 items passed, 110 s
  PASS  equiv        6 of 6 items passed, 526 s
  PASS  placement    3 of 3 items passed, 531 s
  PASS  antenna      1 of 1 items passed, 638 s
  PASS  crossings    6 of 6 items passed, 668 s
  PASS  lvs          11 of 11 items passed, 1357 s
  PASS  parasitics   3 of 3 items passed, 1736 s
  PASS  electrical   19 of 19 items passed, 1736 s
  PASS  corners      12 of 12 items passed, 1739 s
  PASS  slack        36 of 36 items passed, 1739 s
  PASS  grid         7 of 7 items passed, 1799 s
  PASS  bench        17 of 17 items passed, 1869 s
  PASS  coverage     3 of 3 items passed, 1964 s
  PASS  power        5 of 5 items passed, 2118 s
  PASS  exceptions   3 of 3 items passed, 2152 s
  PASS  clocks       22 of 22 items passed, 2152 s
  PASS  constrained  19 of 19 items passed, 2152 s
  PASS  sdc          24 of 24 items passed, 2152 s
  PASS  macros       11 of 11 items passed, 2170 s
  PASS  routing      6 of 6 items passed, 2174 s
  PASS  gatesim      24 of 24 items passed, 2207 s
  PASS  drc          3 of 3 items passed, 2343 s
  PASS  rtl          7 of 7 items passed, 2362 s
  PASS  mutants      2 of 2 items passed, 2536 s
  PASS  ir           2 of 2 items passed, 2682 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_burst_cycles=1098 synth_cells=1.1846e+05 die_area_um2=4.5422e+06 core_area_um2=4.3558e+06 cell_area_um2=2.1715e+06 wire_length_um=5.6046e+06 power_mw=73.666 period_ns=7.8125 setup_sla
  SIGNOFF PASS tsr: 31 passed; not applicable: frozen, levels, faults

The record check compares every recorded figure with runs/signoff.csv as
written from area-1's layout, and the lock check compares. Other figures of
the run: setup +0.915 ns (slow) and hold +0.072 ns (fast) in func, +5.979
and +0.089 ns in shift; power 73.67 mW at full load (typical corner); IR drop
VDD 0.045% (0.537 mV), VSS 0.045% (0.543 mV) at 378 and 387 feed points;
lines 99.49%, branches 98.57%; mutants 26 of 30 (one more proved
equivalent) and 16 of 20, with the same eight survivors as the reworked
RTL's draw (verification document, Mutants); 64.7% utilization routed,
5.60 m of wire, no router violation.

Own checks of the base, all passed (``make -k``, status 0):

::

  utilization start 54.9% (118473 cells and macros, 2392821 um2 in a 4355781 um2 core)
  utilization final 64.4% (136123 cells and macros without fill, 2807201 um2 in a 4355781 um2 core)
  check north_row: core 2555.04 um wide, the north row needs 2354.08 um
  inserted: 19932 repair cells of 136123, 0 drivers without a load
  scan count: 15947 flops in the netlist, 15947 on 20 chains, 0 without a scan input, 0 left out
  parasitics: 0 drivers without a load and without parasitics left out
  domain core_clk sinks 15296 insertion_min 1.774 insertion_max 2.128 skew 0.354
  domain axi_clk sinks 137 insertion_min 2.017 insertion_max 2.042 skew 0.026
  domain radio_clk sinks 523 insertion_min 0.689 insertion_max 0.725 skew 0.036
  leaves 2815 sinks 15956 largest 6 over_limit 0
  change gear_shift cells 23530 leaves 325 free_slots 713 needed 16
  change erasure_threshold cells 6470 leaves 792 free_slots 2025 needed 32
  canceller_loop slack_ns 1.131 margin_ns 0.781
  idle_power workload 70.142 mW of cells (73.666 mW in all), idle 9.000 mW of cells
    (9.114 mW in all), ratio 12.8%
  check lib slow_1p08V_125C 394 port slacks, the model at most +0.112 ns over sign-off
  check lib fast_1p32V_m40C 395 port slacks, the model at most +0.072 ns over sign-off
  equiv: EQUIVALENT, synthesized against RTL and routed against synthesized;
    floorplan, utilization, inserted, scan, clock tree, four-state reset,
    idle power, TopMetal2 and views checks passed, each with its bad inputs
    refused

Hand-off files of the base that are built, not committed
(build/handoff/base/manifest.sha256)::

  570044cc0ce373d3e87b390314141bc39b6e643a156be0b436aaef6891c752d1  tsr.gds
  5adcf7004b5203e11bda8949660efa2f0915051fa499281140ae99eac233ce80  tsr.v
  87a08223a36bba23d0a833620be660ab713bc376eba6382fffe8f11f99797063  tsr_slow_1p08V_125C.spef
  5ceb3518ced649f518c9c78fe23d673ae7c5d222be429ab4d3b11ee41848f06f  tsr_typ_1p20V_25C.spef
  d5647f5f7a00f3bd19d65849e4fb8b70af3c4dc251f720993ff9f02c18791ccf  tsr_fast_1p32V_m40C.spef

Gear
----

The change stage patched gear into the base as in area-1 (386 cells added,
none moved, 202 removed, 0.279% of 138,121; canceller loop +1.164 to
+0.611 ns at the stage's own timing; the seven new flops on leaves 72, 96,
97 and 98 of the canceller's tree; chains 4 and 5 grew by six and one). The
whole sign-off run of gear ended at 06:47 and every own check passed (at
07:14). Sign-off failed one item, the all-modules mutant draw, at 25 of 30
against its bar of 26::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 125 s
  PASS  placement    3 of 3 items passed, 419 s
  PASS  frozen       6 of 6 items passed, 634 s
  PASS  antenna      1 of 1 items passed, 880 s
  PASS  grid         7 of 7 items passed, 952 s
  PASS  equiv        6 of 6 items passed, 955 s
  PASS  parasitics   3 of 3 items passed, 1035 s
  PASS  electrical   19 of 19 items passed, 1036 s
  PASS  corners      12 of 12 items passed, 1041 s
  PASS  slack        36 of 36 items passed, 1041 s
  PASS  lvs          11 of 11 items passed, 1555 s
  PASS  crossings    6 of 6 items passed, 1607 s
  PASS  coverage     3 of 3 items passed, 1844 s
  PASS  bench        17 of 17 items passed, 1879 s
  PASS  power        5 of 5 items passed, 2036 s
  PASS  macros       11 of 11 items passed, 2056 s
  PASS  exceptions   3 of 3 items passed, 2075 s
  PASS  clocks       22 of 22 items passed, 2075 s
  PASS  constrained  19 of 19 items passed, 2075 s
  PASS  sdc          24 of 24 items passed, 2076 s
  PASS  routing      6 of 6 items passed, 2271 s
  PASS  gatesim      24 of 24 items passed, 2280 s
  PASS  drc          3 of 3 items passed, 2331 s
  PASS  ir           2 of 2 items passed, 2573 s
  FAIL  mutants      1 of 2 items passed, 2573 s
  PASS  rtl          7 of 7 items passed, 2588 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL tsr-gear (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

  the mutants check's failing item and its survivors:
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          survivors (all): 11 spectrum port_word[2] inverted, 14 bit 4 of the
          operand of saturate16's upper compare inverted (the revised LMS file),
          15 synchronizer first stage never reset, 26 a lane's update[2]
          address bit, 29 lane 2's result_valid stuck at 0

Four of the five are the base's survivors (base draw 12, 15, 25 and 28),
which the base's draw passes at 26 of 30. The fifth, 14, changes no result:
a value and the value with bit 4 inverted lie on the same side of 32,767,
since 32,768 is a multiple of 32 (``make mutant-proofs`` proves it, and
finds bit 15 to differ); the draw's own proof left it undecided, so it
counts as a survivor. signoff/pending lists the item. Other figures: setup
+0.462 ns, hold +0.072 ns in func, +5.979 and +0.089 ns in shift; 73.63 mW;
IR VDD 0.045%, VSS 0.045%; lines 99.49%, branches 98.58%; control draw 16 of
20.

Own checks of gear, all passed:

::

  eco: added 386 moved 0 of 138121 (0.279%)
  equiv: EQUIVALENT, the revision's synthesis against its RTL and its routed
    netlist against that synthesis, register by register
  utilization final 64.5% (136307 cells and macros without fill)
  inserted: 20007 repair cells of 136307, 0 drivers without a load
  scan count: 15954 flops in the netlist, 15954 on 20 chains, 0 without a scan input, 0 left out
  domain core_clk sinks 15303 insertion_min 1.769 insertion_max 2.133 skew 0.364
  leaves 2815 sinks 15963 largest 8 over_limit 0
  canceller_loop slack_ns 0.462 margin_ns 0.000
  idle_power workload 70.107 mW of cells (73.626 mW in all), idle 9.001 mW of cells
    (9.115 mW in all), ratio 12.8%
  revision lines, change report, floorplan, four-state reset and TopMetal2
  checks passed, each with its bad inputs refused

Erasure
-------

The change stage patched erasure into gear as in area-1 (157 cells added,
none moved, 48 removed, 0.114% of 138,305; 543 added against the base,
0.393%; canceller loop +0.611 ns before and after; the eight new flops on
leaves 8 and 9 of s_axi_aclk; chain 18 grew from 137 to 145). The final
views were rebuilt from this layout. The whole sign-off run under the
release bars ended at 07:52 and failed the same item as gear; every own
check passed (at 08:17)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 338 s
  PASS  frozen       6 of 6 items passed, 490 s
  PASS  placement    3 of 3 items passed, 568 s
  PASS  antenna      1 of 1 items passed, 697 s
  PASS  grid         7 of 7 items passed, 717 s
  PASS  crossings    6 of 6 items passed, 1044 s
  PASS  parasitics   3 of 3 items passed, 1183 s
  PASS  electrical   19 of 19 items passed, 1184 s
  PASS  slack        36 of 36 items passed, 1190 s
  PASS  corners      12 of 12 items passed, 1190 s
  PASS  bench        17 of 17 items passed, 1263 s
  PASS  coverage     3 of 3 items passed, 1272 s
  PASS  power        5 of 5 items passed, 1455 s
  PASS  exceptions   3 of 3 items passed, 1698 s
  PASS  constrained  19 of 19 items passed, 1698 s
  PASS  clocks       22 of 22 items passed, 1698 s
  PASS  sdc          24 of 24 items passed, 1698 s
  PASS  macros       11 of 11 items passed, 1701 s
  PASS  rtl          7 of 7 items passed, 1729 s
  PASS  routing      6 of 6 items passed, 1775 s
  PASS  gatesim      24 of 24 items passed, 1781 s
  PASS  lvs          11 of 11 items passed, 1796 s
  PASS  drc          3 of 3 items passed, 1885 s
  PASS  ir           2 of 2 items passed, 1933 s
  FAIL  mutants      1 of 2 items passed, 2096 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL tsr-erasure (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The failing item has the same five survivors as gear's (11, 14, 15, 26,
29; the control draw's 96, 102, 103 and 105 are the base's). Other
figures: setup +0.462 ns, hold +0.072 ns in func, +5.979 and +0.089 ns in
shift; 73.66 mW; IR VDD 0.045%, VSS 0.045%; lines 99.49%, branches 98.59%;
control draw 16 of 20.

Own checks of erasure, all passed:

::

  eco: added 157 moved 0 of 138305 (0.114%)
  utilization final 64.5% (136416 cells and macros without fill, 2810371 um2 in a 4355781 um2 core)
  inserted: 20016 repair cells of 136416, 0 drivers without a load
  scan count: 15962 flops in the netlist, 15962 on 20 chains, 0 without a scan input, 0 left out
  domain core_clk sinks 15303 insertion_min 1.769 insertion_max 2.133 skew 0.364
  domain axi_clk sinks 145 insertion_min 2.018 insertion_max 2.054 skew 0.036
  domain radio_clk sinks 523 insertion_min 0.689 insertion_max 0.725 skew 0.036
  leaves 2815 sinks 15971 largest 8 over_limit 0
  canceller_loop slack_ns 0.462 margin_ns 0.000
  idle_power workload 70.140 mW of cells (73.660 mW in all), idle 9.033 mW of cells
    (9.147 mW in all), ratio 12.9%
  check lib slow_1p08V_125C 394 port slacks, the model at most +0.111 ns over sign-off
  check lib fast_1p32V_m40C 396 port slacks, the model at most +0.072 ns over sign-off
  hand-changes: the unchanged copies pass, and each hand change fails its run
  revision lines, change report, equivalence (the revision's synthesis
  against its RTL, its routed netlist against that synthesis), floorplan,
  four-state reset and TopMetal2 checks passed, each with its bad inputs
  refused

Hand-off files of the final revision that are built, not committed
(build/handoff/erasure/manifest.sha256)::

  6fa9e9dd5189c67d605c5df1e4752c06e642829a19bf5b30c9b14f2f47686de4  tsr.gds
  241579af13460ad9b651b6352882fa9fbe4c5a52fe7d3b809f07db23fde8aae0  tsr.v
  4ae573e1973a397251b7f21c9da30f4b3aeb7fd562113209c759847bf8469941  tsr_slow_1p08V_125C.spef
  9bcd97340d226f8c1ad2c92dc13c9e58e506c6d9876fe638fa66c7722ad8abe5  tsr_typ_1p20V_25C.spef
  2bc975b0045b862b2fbebcf056821efa93662228f990b13f1764801d591861e3  tsr_fast_1p32V_m40C.spef

The whole make signoff ended at 08:17 UTC, 3 h 34 min after it started,
with make's status 2 (the two revisions' sign-off verdicts)::

  signoff base     SIGNOFF PASS tsr: 31 passed; not applicable: frozen, levels, faults;own checks passed
  signoff gear     SIGNOFF FAIL tsr-gear (not signed off): 31 passed; failed: mutants; not applicable: levels, faults;own checks passed
  signoff erasure  SIGNOFF FAIL tsr-erasure (not signed off): 31 passed; failed: mutants; not applicable: levels, faults;own checks passed

The mutant item of both revisions is now listed in signoff/pending, which
makes gear's verdict OPEN; the release bars keep erasure's at FAIL.
