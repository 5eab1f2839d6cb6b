Runs
====

Every figure below is at the slow corner (1.08 V, 125 C) with 5% OCV and
the 0.25 ns setup uncertainty, with scan flops and clock gates in. Before the
clock tree, clocks are ideal. Area is standard-cell area without the SRAMs
(0.647 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - place-1
     - RTL of about 08:00, not committed
     - detailed placement
     - +0.973
     - 0
     - not run
     - not run
     - not run
     - 194,506 synthesized, 208,251 placed
     - 3.23
   * - place-2
     - 76549b3
     - detailed placement
     - +1.102
     - 0
     - not run
     - not run
     - not run
     - 173,379 synthesized, 185,605 placed
     - 3.08

   * - route-1
     - 94ba13c flow on the RTL of 76549b3
     - GDS
     - +0.762 (sign-off, slow)
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 195,316 routed
     - about 3.2
   * - route-2
     - 915760d
     - GDS and the whole sign-off (signoff-1 to signoff-3, SIGNOFF PASS)
     - +0.826 (sign-off, slow)
     - 0
     - +0.089 (fast)
     - 0
     - 0
     - 173,762 synthesized, 195,624 routed
     - 3.20
   * - route-3a
     - 407170d
     - GDS and the whole sign-off (signoff-4a)
     - +1.062 (sign-off, slow)
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 148,928 synthesized, 168,000 routed
     - 2.61
   * - route-3
     - 4266bc6 (flow of 66e33c1 on the RTL of 407170d)
     - GDS and the whole sign-off (signoff-4, and signoff-5 from a clean
       checkout, SIGNOFF PASS)
     - +0.929 (sign-off, slow)
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 148,928 synthesized, 167,730 routed
     - 2.60
   * - idle-1
     - 1e79398 (reverted)
     - GDS, bench, power checks and CI
     - +0.946 (flow report)
     - 0
     - +0.098 (flow report)
     - 0
     - 0
     - 148,710 synthesized, 168,159 routed
     - 2.60
   * - route-4
     - 1f94776 (RTL of be5e525)
     - GDS and the whole sign-off (signoff-6, all but record)
     - +0.705 (sign-off, slow); canceller loop +0.705
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 148,710 synthesized, 168,088 routed
     - 2.60
   * - route-5
     - 32b6e51 (RTL of be5e525); rebuilt by signoff-7 on 20cd362 and by
       signoff-8 on 1e2b130 (Release 1.0), byte for byte
     - GDS, hand-off views, the revisions' change stage (eco-2, eco-3), the
       whole sign-off under the release bars (signoff-7 and signoff-8,
       SIGNOFF PASS)
     - +1.121 (sign-off, slow); canceller loop +1.121
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 148,710 synthesized, 168,702 routed
     - 2.62
   * - eco-2 gear (signoff-7)
     - 20cd362 (change stage of be8756f)
     - change stage on route-5 and the whole sign-off: 30 passed, equiv
       undecided (pending, tool)
     - +0.346 (sign-off, slow); canceller loop +0.346
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 169,183 placed (585 added, 0 moved)
     - 2.63
   * - eco-2 erasure (signoff-7)
     - 20cd362; port fix 46e3f34
     - change stage on gear and the whole sign-off under the release bars:
       29 passed, equiv undecided (pending, tool), port_buffers failed
       (fixed in 46e3f34, electrical 19 of 19 after, no whole run yet)
     - +0.346 (sign-off, slow)
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 169,281 placed (160 added; 161 after the fix)
     - 2.63
   * - eco-3 gear (signoff-8)
     - 1e2b130 (change stage of e6e45ca)
     - change stage on route-5 with the base's operator choices, and the
       whole sign-off: 30 passed, equiv open on 216 LMS products (pending,
       tool), SIGNOFF OPEN; every own check passed
     - +0.344 (sign-off, slow); canceller loop +0.344
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 169,205 placed (606 added, 0 moved)
     - 2.63
   * - eco-3 erasure (signoff-8)
     - 1e2b130
     - change stage on gear with gear's operator choices, and the whole
       sign-off under the release bars: 30 passed, equiv's pending item (216
       LMS products, tool) fails the release bars, SIGNOFF FAIL; every own
       check passed
     - +0.344 (sign-off, slow); canceller loop +0.344
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 169,299 placed (156 added, 0 moved)
     - 2.63
   * - route-5 (signoff-9)
     - 01f2a3b (Release 1.0.1), byte for byte route-5
     - the whole sign-off under the release bars with the lock compared:
       31 passed, SIGNOFF PASS; every own check passed
     - +1.121 (sign-off, slow); canceller loop +1.121
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 148,710 synthesized, 168,702 routed
     - 2.62
   * - eco-4 gear (signoff-9)
     - 01f2a3b (change stage of 1daa6dd)
     - change stage on route-5 with the halving ahead of the operand choice,
       and the whole sign-off: 32 passed, SIGNOFF PASS; every own check
       passed
     - +0.403 (sign-off, slow); canceller loop +0.403
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 168,923 placed (472 added, 0 moved)
     - 2.63
   * - eco-4 erasure (signoff-9)
     - 01f2a3b
     - change stage on gear, and the whole sign-off under the release bars:
       32 passed, SIGNOFF PASS; every own check passed
     - +0.403 (sign-off, slow); canceller loop +0.403
     - 0
     - +0.086 (fast)
     - 0
     - 0
     - 169,015 placed (153 added, 0 moved)
     - 2.63
   * - area-1
     - 404a023 (reworked RTL of 5e910b1, floorplan of ad95a99)
     - GDS, both revisions patched in, CI's layout checks and sign-off's
       power and equiv alone; no whole sign-off run
     - +0.968 (flow, slow); canceller loop +1.164
     - 0
     - +0.097 (flow, fast)
     - 0
     - 0
     - 118,464 synthesized, 138,112 routed
     - 2.17
   * - area-1 (signoff-10)
     - 8ef3e7a (Release 1.1), byte for byte area-1
     - the whole sign-off under the release bars with the lock compared:
       31 passed, SIGNOFF PASS; every own check passed
     - +0.915 (sign-off, slow); canceller loop +1.131
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 118,464 synthesized, 138,112 routed
     - 2.17
   * - area-1 gear (signoff-10)
     - 8ef3e7a
     - change stage on the base, and the whole sign-off: 31 passed, mutants
       (all modules, 25 of 30) failed; every own check passed
     - +0.462 (sign-off, slow); canceller loop +0.462
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 138,296 placed (386 added, 0 moved)
     - 2.17
   * - area-1 erasure (signoff-10)
     - 8ef3e7a
     - change stage on gear, and the whole sign-off under the release bars:
       31 passed, mutants (all modules, 25 of 30) failed; every own check passed
     - +0.462 (sign-off, slow); canceller loop +0.462
     - 0
     - +0.072 (fast)
     - 0
     - 0
     - 138,405 placed (157 added, 0 moved)
     - 2.17
   * - signoff-11, first run (stopped)
     - 4d6cfdc, the same RTL, layout and views as 71f3e2e
     - the base's whole sign-off under the release bars: 30 passed, record
       failed on power (68.19 mW against release 1.1's 73.67); stopped, the
       figures recorded with --record on the same layouts (71f3e2e)
     - +0.953 (sign-off, slow)
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 118,457 synthesized, 141,433 routed
     - 2.20
   * - signoff-11
     - 71f3e2e (Release 1.2), the mended search and capture
     - the whole sign-off under the release bars with the lock compared:
       31 passed, SIGNOFF PASS; every own check passed but check-inserted
       (one driver without a load)
     - +0.953 (sign-off, slow); canceller loop +1.203
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 118,457 synthesized, 141,433 routed
     - 2.20
   * - signoff-11 gear
     - 71f3e2e
     - change stage on the base, and the whole sign-off: 31 passed, mutants
       (all modules, 25 of 30) open; own checks as the base's
     - +0.761 (sign-off, slow); canceller loop +0.761
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 141,589 routed (360 added, 0 moved)
     - 2.20
   * - signoff-11 erasure
     - 71f3e2e
     - change stage on gear, and the whole sign-off under the release bars:
       31 passed, mutants (all modules, 25 of 30) failed; own checks as the
       base's
     - +0.761 (sign-off, slow); canceller loop +0.761
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 141,691 routed (170 added, 0 moved)
     - 2.20

Records: signoff-11, Release 1.2, make signoff RELEASE=--release from a clean checkout, after a first run stopped on a stale record (``signoff-11.rst``, pictures ``signoff-11.png`` and ``signoff-11-units.png``),
mutants-2, the bench at the ports after release 1.1 with sign-off's mutant draws and two more seeds, before and after (``mutants-2.rst``),
signoff-10, Release 1.1, make signoff RELEASE=--release from a clean checkout (``signoff-10.rst``),
area-1, the reworked RTL to GDS with both revisions (``area-1.rst``, pictures ``area-1.png`` and ``area-1-units.png``),
signoff-9, Release 1.0.1, make signoff RELEASE=--release from a clean checkout (``signoff-9.rst``),
eco-4, gear and erasure patched into route-5 with the halving ahead of the operand choice (``eco-4.rst``), signoff-8, Release 1.0, make signoff RELEASE=--release from a clean checkout (``signoff-8.rst``, picture ``erasure-signoff-8.png``),
eco-3, gear and erasure patched into route-5 from syntheses with the base's operator choices (``eco-3.rst``),
signoff-7, make signoff RELEASE=--release from a clean checkout (``signoff-7.rst``, picture ``route-5.png``),
route-4 and route-5, held port buffers and the canceller loop's margin (``route-4.rst``),
eco-2, gear and erasure patched into route-5 (``eco-2.rst``), idle-1, idle clock gates, reverted after CI (``idle-1.rst``), route-3 at three lanes with the clean-checkout run and its own
checks (``route-3.rst``, picture ``route-3.png``), route-2 with the first whole sign-off run (``route-2.rst``, picture
``route-2.png``), route-1 (``route-1.rst``), place-1 and place-2 (``place-1.rst``, ``place-2.rst``), and the
mutant check that failed on the RTL as its reader took it
(``mutants-1.rst``).
