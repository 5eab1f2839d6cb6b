signoff-11: Release 1.2, make signoff RELEASE=--release from a clean checkout
===============================================================================

``git clone`` of commit 71f3e2e into a new folder beside the project's
workspace, so that sign-off's lock check compares the project with the
specification's limits, then ``make signoff RELEASE=--release THREADS=8``,
started at 23:18 UTC. Commit 71f3e2e holds the mended search and capture
(the last data read at tau* + 222, the count invalidated in a radio reset's
first cycle), the model and cases that go with them, the bench's
late_timing case and retime_in_radio_reset run, the hand-off views built
from the new layout, and runs/signoff.csv recorded on the same layouts.

A first release run, of commit 4d6cfdc, was stopped after the base's
sign-off: its record item failed on power (68.19 mW against the 73.67 mW of
release 1.1). The workload run ends with the HISTORY read-back that the
bench gained after release 1.1, which lowers its average power, and gear
and erasure had moved further (setup +0.761 ns against +0.462 ns). The
figures were recorded with ``signoff run ... --only
size,placement,routing,slack,power,exceptions,constrained,bench --record``
on the same layouts (commit 71f3e2e), and the run started again.

Base
----

Synthesis ended at 23:18, the GDS at 23:20 and the views at 23:21. The
routed DEF is byte for byte the one built before the release in the
project's workspace, from which the pictures runs/signoff-11.png and
runs/signoff-11-units.png were drawn. The whole sign-off run ended at
00:04::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  placement    3 of 3 items passed, 41 s
  PASS  structure    7 of 7 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 441 s
  PASS  crossings    6 of 6 items passed, 594 s
  PASS  grid         7 of 7 items passed, 840 s
  PASS  lvs          11 of 11 items passed, 1091 s
  PASS  drc          3 of 3 items passed, 1559 s
  PASS  bench        17 of 17 items passed, 1584 s
  PASS  parasitics   3 of 3 items passed, 1724 s
  PASS  electrical   19 of 19 items passed, 1724 s
  PASS  corners      12 of 12 items passed, 1726 s
  PASS  slack        36 of 36 items passed, 1727 s
  PASS  antenna      1 of 1 items passed, 1729 s
  PASS  macros       11 of 11 items passed, 1941 s
  PASS  coverage     3 of 3 items passed, 1946 s
  PASS  gatesim      24 of 24 items passed, 2032 s
  PASS  power        5 of 5 items passed, 2120 s
  PASS  routing      6 of 6 items passed, 2121 s
  PASS  exceptions   3 of 3 items passed, 2197 s
  PASS  clocks       22 of 22 items passed, 2198 s
  PASS  constrained  19 of 19 items passed, 2198 s
  PASS  sdc          24 of 24 items passed, 2198 s
  PASS  rtl          7 of 7 items passed, 2242 s
  PASS  mutants      2 of 2 items passed, 2384 s
  PASS  ir           2 of 2 items passed, 2522 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tsr: 31 passed; not applicable: frozen, levels, faults

Other figures of the run: setup +0.953 ns (slow) and hold +0.057 ns (fast)
in func, +5.899 and +0.102 ns in shift; power 68.19 mW at full load
(typical corner); IR drop VDD 0.032% (0.386 mV), VSS 0.029% (0.346 mV) at
378 and 387 feed points; lines 99.49%, branches 98.58%; twelve bench runs in
34.0 s of simulation (sign-off's bench check, beside its other checks;
24.8 s in CI's function run of commit 4d6cfdc); mutants 26 of
30 (one more proved equivalent) and 17 of 20, with survivors all 12, 15,
25 and 27 and control 102, 103 and 105 (the same mutants as mutants-2's
draw, lane 2's result_valid now numbered 27); 65.3% utilization routed, no
router violation.

Own checks of the base: every one passed but check-inserted, which found
one driver without a load::

  utilization start 54.9% (118466 cells and macros, 2393175 um2 in a 4355781 um2 core)
  utilization final 65.1% (139443 cells and macros without fill, 2834459 um2 in a 4355781 um2 core)
  inserted: 29926 repair cells of 139443, 1 drivers without a load
  drivers without a load: 1
    rebuffer14008 (sg13g2_inv_1, net net14008)
  scan count: 15957 flops in the netlist, 15957 on 20 chains, 0 without a scan input, 0 left out
  parasitics: 1 drivers without a load and without parasitics left out
  domain core_clk sinks 15306 insertion_min 1.941 insertion_max 2.232 skew 0.291
  domain axi_clk sinks 137 insertion_min 2.190 insertion_max 2.217 skew 0.027
  domain radio_clk sinks 523 insertion_min 0.667 insertion_max 0.686 skew 0.019
  leaves 2835 sinks 15966 largest 6 over_limit 0
  change gear_shift cells 23525 leaves 373 free_slots 793 needed 16
  change erasure_threshold cells 6472 leaves 713 free_slots 1872 needed 32
  canceller_loop slack_ns 1.203 margin_ns 0.781
  idle_power workload 65.104 mW of cells (68.190 mW in all), idle 9.146 mW of cells
    (9.259 mW in all), ratio 14.0%
  check lib slow_1p08V_125C 394 port slacks, the model at most +0.108 ns over sign-off
  check lib fast_1p32V_m40C 396 port slacks, the model at most +0.065 ns over sign-off
  equiv: EQUIVALENT, synthesized against RTL and routed against synthesized;
    floorplan, utilization, scan, clock tree, four-state reset, idle power,
    TopMetal2 and views checks passed, each with its bad inputs refused

The inverter rebuffer14008 was put in by placement's timing repair to drive
the scan data input (SCD) of u_canceller.u_lms.history_im[13][15], among
other loads of its net. The scan stitch then moved that SCD onto its chain
and left the inverter driving nothing (4_3_detail.def: net14008 drives the
SCD; 5_stitch.def: net14008 has no load). The stitch stage removes the
chains' old constant nets, but not a net that fed scan inputs and other
logic through a repair cell. The inverter draws leakage and loads its input
net, and changes no function (sign-off's equivalence, gatesim and LVS pass).
It is listed in signoff/pending. A copy of the stitch stage that removes the
buffers and inverters left without loads on the scan inputs' old nets was
run on the same synthesis in a scratch build, not committed: it removed 15
such nets, and the routed layout had no driver without a load (check-inserted
passed), setup +1.058 ns and hold +0.095 ns at the flow's own timing, and no
router violation. It changes the base's layout, so it needs a whole
sign-off run of its own and waits for the next release.

Hand-off files of the base that are built, not committed
(build/handoff/base/manifest.sha256)::

  a0e93ccdede727f56f5fdeddaaf1b8e8e58b0d20d899b8e4141fbda74914a54e  tsr.gds
  7c1b7dbf8248aa390834b9ccc6b0a99a06967d8464626a4e0da9345fe9fc4685  tsr.v
  54e651407ce67a68531dbb7a586c5c7bf785f743fdb7bebbd9f8f7d2aa123a54  tsr_slow_1p08V_125C.spef
  bac0991ffa996cba27d8d444213ef67d5916aef2d3893ed66ccd93b56531c485  tsr_typ_1p20V_25C.spef
  2c90fd0b63643ff4f2848526e97809b42d38dadd5830e9ff21ab5e2388f7afd1  tsr_fast_1p32V_m40C.spef

Gear
----

The change stage patched gear into the base (360 cells added, none moved,
213 removed, 0.255% of 141,442; canceller loop +1.287 to +0.931 ns at the
stage's own timing; the seven new flops on leaves 209, 210, 211 and 246 of
the canceller's tree; chain 6 grew from 850 to 857), and the routed DEF is
byte for byte the one on which the figures were recorded. Its GDS was
written at 00:29. The whole sign-off run of gear ended at 01:07, and the own
checks at 01:31. Sign-off's only failing item is the all-modules mutant
draw, listed in signoff/pending, so the verdict is OPEN::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  placement    3 of 3 items passed, 406 s
  PASS  equiv        6 of 6 items passed, 416 s
  PASS  grid         7 of 7 items passed, 453 s
  PASS  antenna      1 of 1 items passed, 487 s
  PASS  frozen       6 of 6 items passed, 526 s
  PASS  crossings    6 of 6 items passed, 941 s
  PASS  bench        17 of 17 items passed, 1354 s
  PASS  lvs          11 of 11 items passed, 1404 s
  PASS  macros       11 of 11 items passed, 1453 s
  PASS  power        5 of 5 items passed, 1503 s
  PASS  coverage     3 of 3 items passed, 1541 s
  PASS  parasitics   3 of 3 items passed, 1581 s
  PASS  electrical   19 of 19 items passed, 1581 s
  PASS  corners      12 of 12 items passed, 1584 s
  PASS  slack        36 of 36 items passed, 1584 s
  PASS  drc          3 of 3 items passed, 1681 s
  PASS  exceptions   3 of 3 items passed, 1965 s
  PASS  constrained  19 of 19 items passed, 1966 s
  PASS  clocks       22 of 22 items passed, 1966 s
  PASS  sdc          24 of 24 items passed, 1966 s
  PASS  routing      6 of 6 items passed, 1971 s
  PASS  gatesim      24 of 24 items passed, 2004 s
  PASS  ir           2 of 2 items passed, 2186 s
  PASS  rtl          7 of 7 items passed, 2202 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN tsr-gear (not signed off): 31 passed; open: mutants; not applicable: levels, faults

  the mutants check's open item and its survivors:
          all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          survivors (all): 11 spectrum port_word[2] inverted, 14 bit 4 of the
          operand of saturate16's upper compare inverted (the revised LMS file),
          15 synchronizer first stage never reset, 26 a lane's update[2]
          address bit, 28 lane 2's result_valid stuck at 0

The survivors are those of release 1.1's gear draw. Other figures: setup
+0.761 ns, hold +0.057 ns in func, +5.899 and +0.099 ns in shift; 68.14 mW;
IR VDD 0.032%, VSS 0.029%; lines 99.49%, branches 98.58%; control draw 17
of 20 (survivors 102, 103 and 105, the base's).

Own checks of gear: every one passed but check-inserted, on the base's
inverter::

  eco: added 360 moved 0 of 141442 (0.255%)
  equiv: EQUIVALENT, the revision's synthesis against its RTL and its routed
    netlist against that synthesis, register by register
  utilization final 65.1% (139590 cells and macros without fill, 2836168 um2 in a 4355781 um2 core)
  inserted: 29959 repair cells of 139590, 1 drivers without a load
    rebuffer14008 (sg13g2_inv_1, net net14008)
  scan count: 15964 flops in the netlist, 15964 on 20 chains, 0 without a scan input, 0 left out
  domain core_clk sinks 15313 insertion_min 1.940 insertion_max 2.237 skew 0.297
  leaves 2835 sinks 15973 largest 8 over_limit 0
  canceller_loop slack_ns 0.761 margin_ns 0.000
  idle_power workload 65.057 mW of cells (68.139 mW in all), idle 9.149 mW of cells
    (9.263 mW in all), ratio 14.1%
  revision lines, change report, floorplan, utilization, scan, clock tree,
  four-state reset, idle power and TopMetal2 checks passed, each with its
  bad inputs refused

Erasure
-------

The change stage patched erasure into gear (170 cells added, none moved, 68
removed, 0.120% of 141,589; 530 added against the base, 0.375%; canceller
loop +0.931 ns before and after; the eight new flops on leaves 13, 15 and
16 of s_axi_aclk; chain 18 grew from 137 to 145), in two rounds, the second
copying eight registers gate by gate. The final views were rebuilt from
this layout and equal the committed ones. The whole sign-off run under the
release bars ended at 02:11 and failed the same item as gear, which
signoff/pending lists; the release bars allow no open item::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 88 s
  PASS  grid         7 of 7 items passed, 430 s
  PASS  frozen       6 of 6 items passed, 437 s
  PASS  equiv        6 of 6 items passed, 532 s
  PASS  placement    3 of 3 items passed, 645 s
  PASS  crossings    6 of 6 items passed, 816 s
  PASS  antenna      1 of 1 items passed, 1032 s
  PASS  lvs          11 of 11 items passed, 1247 s
  PASS  bench        17 of 17 items passed, 1533 s
  PASS  coverage     3 of 3 items passed, 1543 s
  PASS  parasitics   3 of 3 items passed, 1620 s
  PASS  electrical   19 of 19 items passed, 1620 s
  PASS  slack        36 of 36 items passed, 1624 s
  PASS  corners      12 of 12 items passed, 1624 s
  PASS  macros       11 of 11 items passed, 1627 s
  PASS  drc          3 of 3 items passed, 1651 s
  PASS  power        5 of 5 items passed, 1689 s
  PASS  gatesim      24 of 24 items passed, 1784 s
  PASS  exceptions   3 of 3 items passed, 1920 s
  PASS  constrained  19 of 19 items passed, 1921 s
  PASS  clocks       22 of 22 items passed, 1921 s
  PASS  sdc          24 of 24 items passed, 1921 s
  PASS  routing      6 of 6 items passed, 1934 s
  PASS  rtl          7 of 7 items passed, 2022 s
  PASS  ir           2 of 2 items passed, 2099 s
  FAIL  mutants      1 of 2 items passed, 2200 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL tsr-erasure (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The failing item has the same five survivors as gear's (11, 14, 15, 26,
28), and the control draw's 102, 103 and 105 are the base's. Other
figures: setup +0.761 ns, hold +0.058 ns in func, +5.899 and +0.087 ns in
shift; 68.18 mW; IR VDD 0.032%, VSS 0.029%; lines 99.49%, branches 98.59%;
control draw 17 of 20.

Own checks of erasure: every one passed but check-inserted, on the base's
inverter::

  eco: added 170 moved 0 of 141589 (0.120%)
  utilization final 65.1% (139692 cells and macros without fill, 2837445 um2 in a 4355781 um2 core)
  inserted: 29955 repair cells of 139692, 1 drivers without a load
    rebuffer14008 (sg13g2_inv_1, net net14008)
  scan count: 15972 flops in the netlist, 15972 on 20 chains, 0 without a scan input, 0 left out
  domain core_clk sinks 15313 insertion_min 1.940 insertion_max 2.237 skew 0.297
  domain axi_clk sinks 145 insertion_min 2.196 insertion_max 2.244 skew 0.048
  domain radio_clk sinks 523 insertion_min 0.667 insertion_max 0.686 skew 0.019
  leaves 2835 sinks 15981 largest 8 over_limit 0
  canceller_loop slack_ns 0.761 margin_ns 0.000
  idle_power workload 65.097 mW of cells (68.178 mW in all), idle 9.187 mW of cells
    (9.300 mW in all), ratio 14.1%
  check lib slow_1p08V_125C 394 port slacks, the model at most +0.107 ns over sign-off
  check lib fast_1p32V_m40C 396 port slacks, the model at most +0.065 ns over sign-off
  hand-changes: the unchanged copies pass, and each hand change fails its run
  revision lines, change report, equivalence (the revision's synthesis
  against its RTL, its routed netlist against that synthesis), floorplan,
  utilization, scan, clock tree, four-state reset, idle power, TopMetal2 and
  views checks passed, each with its bad inputs refused

Hand-off files of the final revision that are built, not committed
(build/handoff/erasure/manifest.sha256)::

  ed3aa71a0477da048875f01cc6b71d13b4850f476cf17e88cad3b42d0d90c1ef  tsr.gds
  7495003112e8dbcf343c83dba8c8bc026dfb3891a7e9885f936428d9b8f9f78b  tsr.v
  c0beb79e738cec4430c2c06c20cfc7dd56cb65913833bd486683b06b0152c071  tsr_slow_1p08V_125C.spef
  8b1e74ff1d40c79a530dfb9cf72bd0f0b80d2f563e765bfbfa71f0a75170abd0  tsr_typ_1p20V_25C.spef
  2a0306e4efda2285f85bb7420066db58a2ceddee258a98c3cd3504fbfe3c6ffb  tsr_fast_1p32V_m40C.spef

The whole make signoff ended at 02:35 UTC, 3 h 17 min after it started,
with make's status 2::

  signoff base     SIGNOFF PASS tsr: 31 passed; not applicable: frozen, levels, faults;an own check failed
  signoff gear     SIGNOFF OPEN tsr-gear (not signed off): 31 passed; open: mutants; not applicable: levels, faults;an own check failed
  signoff erasure  SIGNOFF FAIL tsr-erasure (not signed off): 31 passed; failed: mutants; not applicable: levels, faults;an own check failed

Against release 1.1 (signoff-10), the base's setup slack went from +0.915
to +0.953 ns and its hold from +0.072 to +0.057 ns; gear's and erasure's
setup from +0.462 to +0.761 ns, since the change stage closes the canceller
loop higher on the new base; full-load power from 73.67 to 68.19 mW, with
the longer workload run; routed cells from 138,112 to 141,433, with
29,926 cells that the layout inserted or resized against 19,932
(check-inserted).


