idle-1: clock gates for the queues that idle power clocked
===========================================================

The RTL of commit 1e79398 (reverted since, see the end), built from synthesis to GDS on 4 threads, with the
bench and sign-off's power check alone, for the workload and for the idle
run (``signoff run signoff/tsr.toml --only power`` and
``signoff run signoff/tsr_idle.toml --only power``), and
``checks/idle_power.py`` on the two reports.

Cause and fix
-------------

signoff-5 measured idle cell power at 16.8% of full load. The idle run's
instance power put 6.1 mW in the clock tree's buffers and most of the rest
in flops clocked on every edge while their data held: the capture unit's
order queue (256 flops, 1.41 mW), the register unit's report FIFO (248
flops, 1.37 mW) and its software-loaded registers (descriptor, sample count
and read data). Each group now sits behind a clock gate enabled only when it
can load: a pop, a jammer pick or a drop for the order queue, and a request
in progress or a report for the register unit.

Results
-------

::

  PASS  bench        17 of 17 items passed
  figures: bench_burst_cycles=1098
  idle_power workload 91.803 mW of cells (95.302 mW in all), idle 11.044 mW
    of cells (11.158 mW in all), ratio 12.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (signoff-5)
     - idle-1
   * - synthesized cells
     - 148,928
     - 148,710
   * - routed cells
     - 167,730
     - 168,159
   * - setup core_clk slow, flow report (ns)
     - +0.952
     - +0.946
   * - canceller loop, flow report (ns)
     - +1.006
     - +1.019
   * - idle cell power against full load
     - 16.18 / 96.12 mW, 16.8%
     - 11.04 / 91.80 mW, 12.0%

Not run on this RTL: the whole sign-off run and the other own checks. CI on
it (``make ci`` from a clean checkout) passed the bench, coverage and
mutants, but sign-off's electrical check failed::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: radio_rst_n

so the three commits of the change were reverted, and main is again the
RTL of route-3. The port buffer of radio_rst_n has to be found on this
layout before the change goes in again.
