eco-3: gear and erasure patched into route-5 from syntheses with the base's operator choices
============================================================================================

The change stage (``make eco REVISION=erasure``, which builds gear first)
of commit e6e45ca on route-5, 8 threads, in a build whose base stages are
byte for byte those of signoff-7 (synthesis netlist and routed DEF
compared). It replaces eco-2.

Cause and fix
-------------

In signoff-7 sign-off's equivalence check left 377 registers of the
canceller's LMS unit undecided on both revisions (products, operands, e,
saturated). The routed revision keeps the base's gates wherever the RTL is
unchanged, but the revision's own synthesis, which the check compares it
with, had drawn the whole LMS unit anew: a change of a module's text gives
its sums and products other cells. Synthesis now writes its operator
choices beside every netlist, and a revision's synthesis builds its
operators as the synthesis of the layout that it patches did (gear as the
base, erasure as gear; see tools/README.rst). In gear 317 of 318 operators
followed. With the revisions' netlists of this stage, sign-off's
equivalence (``--only equiv`` on each revision, 4 threads, about 12
minutes each) proves every register but 216: product_rr and product_ii,
bits 5 to 31 of the four taps, whose eight 16 x 16 multipliers synthesis
recoded on the history operand where the base recoded the operand
register. Those stay in signoff/pending as a limit of the command; the
equivalence tool proves them (the stage's own proof and ``make
eco-equiv``).

An unbounded run of the sign-off check's SAT command on the earlier gear
netlist's undecided part (same script, no time limit) had not ended after
31 minutes and was stopped, so a longer time-out was not taken up.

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
     - 465
     - 606, 0, 103
     - 0.359% of 168,711
     - 1
     - +1.120, +0.486
     - 0
   * - erasure into gear
     - 8, 12
     - 127
     - 156, 0, 62
     - 0.092% of 169,214
     - 2
     - +0.486, +0.486
     - 0

From the base to the final revision: 762 cells added and none moved,
0.452% of route-5's 168,711. As in eco-2, the erasure patch needed a second
round, which copied the 8 erase_threshold registers' cones gate by gate,
and each revision's last round ended with the proof equivalent.

New flops and their leaves (sinks after the change): sample_index[0] and
[1] on clknet_leaf_201 (8), [2] and [3] on clknet_leaf_198 (8), [4] to [6]
on clknet_leaf_199 (7), all of the canceller's gated core_clk tree;
erase_threshold[0] to [2] on clknet_leaf_0 (8), [3] and [4] on
clknet_leaf_4 (8), [5] and [6] on clknet_leaf_3 (8), [7] on clknet_leaf_6
(7) of s_axi_aclk. Chains: core_clk chain 7 went from 1,054 to 1,061 flops
with gear, the s_axi_aclk chain 18 from 137 to 145 with erasure; the other
18 are unchanged.

The final revision's hand-off views were built again on this layout
(commit 7d4e09b): the LEF is unchanged, the Liberty tables and the SDC's
reference clock pin changed.
