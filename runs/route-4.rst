route-4 and route-5: idle clock gates with held port buffers, and the canceller loop's margin
============================================================================================

The RTL of commit be5e525 (the idle clock gates of idle-1 again) with the
flow of commit 1f94776 (route-4) and of commit 32b6e51 (route-5), built
from synthesis to GDS on 8 threads. route-4 had the whole sign-off run
signoff-6 and the base's own checks; route-5 is the layout that the
release run rebuilds.

Cause and fix
-------------

idle-1's layout failed sign-off's port_buffers item on radio_rst_n. The
placed database of that run had the port's buffer (``buffer_ports``)
replaced by a slew buffer at placement repair, and the repair after the
clock tree then took that buffer out and moved the two radio reset
synchronizer flops onto the port's net. Placement now marks every port
buffer dont-touch as soon as ``buffer_ports`` has put it in (the scan ports
get theirs at stitching, as before). On route-4 radio_rst_n drives one
sg13g2_buf_2 in every stage, and sign-off's electrical check passes 19 of
19 items (port_buffers included).

route-4 then showed the canceller loop at +0.747 ns in the flow's routed
report, under the tenth of the period (0.781 ns) that the base keeps for
the gear-shift. The loop had +1.07 ns after placement and +0.604 ns after
the clock tree: the tree's skew between the canceller's leaves took the
difference, and the repair after the tree aimed only at zero slack. The
repair after the tree and the repair on the routed wires now aim for
0.9 ns, which also covers the difference between the flow's and sign-off's
extraction (route-3: +1.006 ns in the flow, +0.994 ns in the clock tree
check).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - synthesized cells
     - 148,710
     - 148,710
   * - routed cells
     - 168,088
     - 168,702
   * - utilization routed (flow report)
     - 63.5%
     - 63.9%
   * - canceller loop after placement, tree, route (ns)
     - +1.070, +0.604, +0.747
     - +1.070, +1.034, +1.120
   * - setup core_clk slow, routed (flow report, ns)
     - +0.706
     - +1.100
   * - hold core_clk fast, routed (flow report, ns)
     - +0.099
     - +0.098
   * - router violations
     - 0
     - 0

signoff-6, the whole sign-off run on route-4 (build folder outside the
checkout, not from a clean checkout), passed 30 checks and failed record
alone, since runs/signoff.csv still held route-3's figures::

  fail power_mw: 95.267, recorded as 99.619 (within 1.99)
  fail setup_slack_ns: 0.70504, recorded as 0.92934 (within 0.156)
  SIGNOFF FAIL tsr (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Its figures: setup slack +0.705 ns (func, slow), hold +0.086 ns (func,
fast), IR drop VDD 0.031% (0.367 mV) and VSS 0.028% (0.33 mV), power
95.27 mW, 168,088 placed cells, die 2,808.00 x 1,893.78 um. The own proof
of the routed netlist against the RTL (``make equiv``) ended equivalent on
this layout's netlists. route-4 was not released: the loop's margin sent
the flow to route-5.
