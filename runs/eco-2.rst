eco-2: gear and erasure patched into route-5
============================================

The change stage (``make eco``) of commit be8756f (gear) and of the commit
after 572e96d that keeps new loads off input ports' nets (erasure) on
route-5, 8 threads: gear patched into the routed base, erasure into the
gear result.
The same stage ran first on route-4 and on route-5 with earlier versions of
the stage (eco-2a, eco-2b), which found the causes below.

Cause and fix
-------------

eco-2a, route-4: the gear revision's synthesis rebuilt the whole operand
choice of the canceller's multipliers. The halving, written inside the
choice (``step[1] ? (halve ? e >>> 1 : e) : weight``), was merged by
synthesis into the logic behind it, so that no net of the routed base
carried the values that the revision's gates needed. The patch took 1,707
new gates, the canceller loop fell to -1.44 ns, and the repair on the
routed wires that followed rebuffered 801 nets and moved 1,342 cells (1.57%
of the base, over the 1% limit). The gear RTL now keeps the base's choice
as it is and halves its result in a module of its own
(``tsr_gear_halve``), whose boundary synthesis keeps: the choice's nets
match the base's by value, and the change is one multiplexer a bit behind
them, 445 new gates. Those still came at their smallest sizes and missed
the loop by 0.51 ns, so the stage now sizes and buffers the new cells for
slew and setup on the placement's wires with every base cell held, before
routing. A tie cell's net had the tie instance's name, which made the
revision's netlist unreadable to the scan shift check's simulator; the net
is now named ``..._net``.

eco-2b, route-5: the stage's own timing after routing gave the loop
+0.126 ns, but sign-off's slack check on the gear revision failed it at
-0.132 ns (``u_canceller.u_lms.product_rr[3][11]`` to
``operand_re[2][4]``, 10 endpoints). On that path the new halving gates
(nor2_1, a221oi_1, o21ai_1) drove 20 to 47 fF with 0.4 to 0.54 ns each, and
the base's a22oi_1 in front of them 57 fF with 0.65 ns: every new gate had
been placed at the mean of all the pins it connects, and the halving select,
one net to all 128 multiplexers, drew each of them to the middle of the
canceller, far from its operand register. A new cell is now placed at the
mean of its nets' centres, leaving out nets of more than 12 pins where it
has narrower ones, and the sizing of the new cells aims for 0.4 ns of
setup slack on the placement's wires.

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
     - Repair on routed wires
     - Router violations
   * - gear into route-5
     - 7, 120
     - 451
     - 585, 0, 104
     - 0.347% of 168,711
     - 1
     - +1.120, +0.535
     - no
     - 0
   * - erasure into gear
     - 8, 12
     - 132
     - 161, 0, 62
     - 0.095% of 169,192
     - 2
     - +0.535, +0.535
     - no
     - 0

From the base to the final revision: 746 cells added and none moved,
0.44% of route-5's 168,711.

Erasure in signoff-7 failed sign-off's port_buffers item on s_axi_aresetn:
the new threshold flops' resets had been tied to the port's own net, which
carries the same values as its buffer's output, so the comparison by values
took it. The stage now gives a new load on an input port's net the port
buffer's output instead; the erasure patch then adds 161 cells (160
before), and s_axi_aresetn drives its buffer alone. Sign-off's slack check on the gear revision:
36 of 36 items, worst setup slack +0.346 ns (func, slow corner), in the run that recorded the revision's figures (``--only`` bench, size, placement, routing, power, slack, exceptions, constrained and sdc, with ``--record``).

New flops and their leaves (sinks after the change): sample_index[0] and
[1] on clknet_leaf_200 (8), [2] and [3] on clknet_leaf_198 (8), [4] on
clknet_leaf_197 (7), [5] on clknet_leaf_201 (7), [6] on clknet_leaf_199
(5), all of the canceller's gated core_clk tree; erase_threshold[0] to [2]
on clknet_leaf_0 (8), [3] and [4] on clknet_leaf_4 (8), [5] and [6] on
clknet_leaf_3 (8), [7] on clknet_leaf_6 (7) of s_axi_aclk. Chains: core_clk
chain 7 went from 1,054 to 1,061 flops with gear, the s_axi_aclk chain 18
from 137 to 145 with erasure; the other 18 are unchanged.

The erasure patch needed a second round: the first one's proof against the
revision's synthesis found the 8 erase_threshold registers apart, as in
eco-1, and the second round copied their cones gate by gate. Each
revision's last round ended with the proof equivalent.
