route-1: scan chains, clock trees and routing
=============================================

The flow of commit 94ba13c, from the placed layout of place-2 to GDS, took
153 s with a peak of about 3.6 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup core_clk slow (ns)
     - Hold core_clk fast (ns)
   * - clock tree and repair
     - 191,848
     - 64.0%
     - +0.710
     - +0.100
   * - global route
     - 195,041
     - 64.4%
     - +0.744
     - +0.067
   * - detailed route, extracted
     - 195,316
     - 64.4%
     - +0.776
     - +0.097

Sign-off's own timing, ``--only slack,electrical,clocks,routing,antenna``:
setup +0.762 ns (slow), hold +0.077 ns (fast, at an SRAM address pin),
shift mode setup +6.04 ns and hold +0.097 ns, clock skew 0.18 ns, port skew
0.042 ns, clock slew 52 ps. Routing had no overflow and 0 router violations
over 8.32 m of wire. Every real item of those five checks passed.

The axi_clk tree alone came out about 1.3 ns earlier than core_clk and cost
977 hold buffers. Buffers at the axi_clk root now match the two insertions
(14 were needed), and 7 hold endpoints were left for repair. A first routed
layout failed port_buffers on 13 scan inputs, because timing repair removed
the port buffers; they are now protected from repair.

Scan: 14 core_clk chains of 1,802 to 1,810 flops, one axi_clk chain of 137
and one radio_clk chain of 521. The shift check (``make check-scan``) passed
every chain on the routed netlist and refused a copy with one scan input cut.
Four flops of the radio reset synchronizers are left out of the chains,
because the radio reset that they drive into the core domain has no test-mode
bypass in the RTL.

Not run: the whole sign-off, the decks, power, IR drop.
