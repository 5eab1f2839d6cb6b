eco-1: gear and erasure patched into the routed three-lane layout
=================================================================

The change stage of commit 8e4f419 (``make eco``) on a routed three-lane
base built from the flow before commit 5a78ae5, so without the Metal5
stripes of the core grid. The erasure RTL is that of eco/erasure/. No
eco/gear/ existed yet, so gear was taken as the base RTL with the canceller
LMS unit of eco/erasure/rtl/, which holds the gear change. Gear was patched
into the base and erasure into the gear result, 4 threads each. A test
revision with one extra flop and an XOR in the canceller LMS unit was run
first.

Cause and fix
-------------

A comparison of the two synthesized netlists by structure failed. One new
flop changed the gates in front of the D pins of 16,667 of the 19,619
registers, because synthesis restructures shared logic far from the change.
The netlists are therefore compared by the values of their nets on random
words of the registers and ports, with half the words holding small signed
numbers on each bus. Two nets count as equal only if their values, their
leaves and their new registers all agree.

Values alone took the write enable of one AXI register for another's, since
both decode the same address bits and no random word hit either address
together with a write. The first erasure patch was therefore not
equivalent at the 8 erase_threshold flops. Each round of the stage now ends
with a proof of the patched layout against the revision's synthesis, and
registers found apart are copied gate by gate in the next round. Erasure
passed in the second round.

Gear's new gates missed setup by 0.046 ns in the canceller loop, with 1.23
ns in one new a221oi_1 in front of an operand register. The repair on
extracted wires now runs whenever the change misses timing, with the clock
trees and macros held.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Registers new, changed
     - Cells added, moved, removed
     - Share
     - Rounds
     - Canceller loop (ns)
     - Setup core_clk slow (ns)
     - Hold core_clk fast (ns)
     - Router violations
   * - test change
     - 1, 1
     - 5, 0, 0
     - 0.003%
     - 1
     - +1.125 to +1.125
     - +1.084
     - +0.099
     - 0
   * - gear
     - 7, 120
     - 399, 45, 239
     - 0.264%
     - 1
     - +1.125 to +0.070
     - +0.070
     - +0.099
     - 0
   * - erasure
     - 8, 12
     - 146, 0, 68
     - 0.087%
     - 2
     - +0.070 to +0.070
     - +0.070
     - +0.099
     - 0

Gear's seven sample_index flops joined four canceller leaves (two at 8
sinks, two at 7) and chain 8, which grew from 1,054 to 1,061 flops. Its 45
moved cells are flops and gates that the timing repair resized, and no clock
tree cell or macro moved. Erasure's eight erase_threshold flops joined three
s_axi_aclk leaves, all at 8 sinks, and the AXI chain, which grew from 137 to
145 flops. Each revision took under two minutes a round.

Sign-off's placement and routing checks pass on the erasure layout (``signoff
run signoff/tsr_erasure.toml --only placement,routing``, with the build
variable set to the revision's folder).

Not checked
-----------

The routed netlist of every revision was proved equal to its synthesis
register by register. The other proof of ``make eco-equiv``, the revision's
synthesis against its RTL, ended inconclusive on 135 points of the search
unit. The base's own synthesis against the current RTL (``make equiv``)
ends the same way, so this comes before the change stage. Timing was read
from the stage's own extraction at the slow and fast corners, and the sign-off
slack, clock and scan checks were not run on the revisions.
