eco-4: gear and erasure patched into route-5 with the halving ahead of the operand multiplexer
============================================================================================

The change stage (``make eco REVISION=gear``, then ``REVISION=erasure``)
of commit 1daa6dd on route-5, 8 threads, in a new build whose base
synthesis netlist, routed netlist and SPEF are byte for byte those of
signoff-8 (the hand-off sums compared). It replaces eco-3.

Cause and fix
-------------

In eco-3 sign-off's equivalence left 216 product registers of the LMS unit
undecided on both revisions (product_rr and product_ii, bits 5 to 31 of the
four taps). The revision's synthesis had recoded those eight 16 x 16
multipliers on the history registers, where the base recodes the operand
registers. The operator plan of the synthesis tool's estimate is the same
in the base and in the revision, so the difference came from the mapping
around the operand registers: the gear-shift's halving stood between the
base's choice of the operand and each of the 128 operand register bits, so
the registers had other drivers, took smaller flops (6 of the 64 operand_re
flops of drive 2 against 19 in the base) and carried other loads. The
revision now halves e ahead of the base's choice, which leaves the
operand registers' drivers as in the base. Its synthesis then recodes all
sixteen products as the base's does. The tool notes give the table.

The revision's synthesis followed 315 of 318 operators of the base's
choices (FLOW-063), against 317 of 318 in eco-3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Registers new, changed
     - Gates new
     - Cells added, moved, removed
     - Share of the base
     - Rounds
     - Canceller loop before, after (ns, stage)
     - Router violations
   * - gear into route-5
     - 7, 120
     - 347
     - 472, 0, 260
     - 0.280% of 168,711
     - 1
     - +1.120, +0.556
     - 0
   * - erasure into gear
     - 8, 12
     - 122
     - 153, 0, 61
     - 0.091% of 168,923
     - 2
     - +0.556, +0.556
     - 0

From the base to the final revision, 625 cells were added and none moved,
which is 0.370% of route-5's 168,711 (eco-3 added 762). The new flops
sit on the same kind of leaves as before: sample_index[0] and [1] on
clknet_leaf_201, [2], [3], [5] and [6] on clknet_leaf_199, [4] on
clknet_leaf_182 (each leaf 8 sinks or fewer), and erase_threshold[0] to
[7] on leaves 0, 4, 3 and 6 of s_axi_aclk. The core_clk chain 7 grows
from 1,054 to 1,061 flops and the s_axi_aclk chain 18 from 137 to 145.

Sign-off's equivalence on each patched layout (``signoff run
signoff/tsr_gear.toml --only equiv`` with the revision's variables, and
the same for erasure, 8 threads)::

  PASS  equiv        6 of 6 items passed, 85 s     (gear)
  PASS  equiv        6 of 6 items passed, 82 s     (erasure)

The whole sign-off runs of this layout are in signoff-9.
