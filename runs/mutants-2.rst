mutants-2: the bench at the ports
=================================

Release 1.1 (signoff-10) signed off the base, but the all-modules mutant
draws of gear and erasure caught 25 of 30 against the bar of 26. The bench
was extended at the ports (commits 50e973c and 779525b): the HISTORY words
of every case are read back against the model, each reset is asserted in a
capture, a search and an LLR stream, a software history write races the
engine's read and write-back (new case history_race), windows open 0, 1, 24
and 25 samples after the last (new case window_gaps), and reset_radio runs
its short case right after a radio reset in a window's capture. The RTL,
constraints, layout and revision patches are release 1.1's.

Sign-off's draws
----------------

``signoff run ... --only design,bench,coverage,mutants -j 3`` on a clean
clone of commit 779525b, base, gear and erasure each in a run of its own,
three at a time beside other runs:

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  coverage     3 of 3 items passed, 986 s
  PASS  bench        17 of 17 items passed, 991 s
  PASS  mutants      2 of 2 items passed, 1634 s
        note: survivor 12 (all): rtl/tsr_spectrum.sv:564: u_capture.u_spectrum.port_word[2] inverted
        note: survivor 15 (all): rtl/tsr_sync.sv:13: u_radio_in.u_read_sync.first_stage is never reset
        note: survivor 25 (all): rtl/tsr_lane.sv:435: bit 0 of a constant inverted in 'update[2]', ...
        note: survivor 28 (all): rtl/tsr_lane.sv:425: u_search.g_lane[2].u_lane.result_valid stuck at 0
        note: survivor 102 (control): rtl/tsr_combiner.sv:92: ... in the logic of u_combiner.capture
        note: survivor 103 (control): rtl/tsr_search.sv:648: u_search.scan_active stuck at 1 ...
        note: survivor 105 (control): rtl/tsr_fft_stream.sv:337: 'kept_tag == discard_tag' stuck at 0 ...

  (erasure)
  OPEN  mutants      1 of 2 items passed, 1698 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.1 (signoff-10), all / control
     - mutants-2, all / control
     - Simulation of the 12 runs
     - Lines, branches
   * - base
     - 26 of 30 / 16 of 20
     - 26 of 30 / 17 of 20
     - 23.8 s
     - 99.49%, 98.57%
   * - gear
     - 25 of 30 / 16 of 20
     - 25 of 30 / 17 of 20
     - 21.1 s
     - 99.49%, 98.58%
   * - erasure
     - 25 of 30 / 16 of 20
     - 25 of 30 / 17 of 20
     - 25.9 s
     - 99.49%, 98.59%

burst_cycles is 1,098 in all three. The simulation times were taken with
other runs on the machine; the same check on commit 50e973c, alone but for
two others, gave 19.3 s. Control 96 (the spectrum's open-window flag
inverted while no sample enters) is the one mutant more that a run catches.
No release 1.1.1 was run, since the revisions' all-modules draw is still
under its bar.

Sign-off's gate simulation (``--only gatesim -j 8``, working tree of commit
85d6cfe, with the synthesized and routed netlists of release 1.1's base,
which the area-1 build holds) passed every run of the new bench::

  PASS  gatesim      24 of 24 items passed, 527 s

The revisions' netlists were not simulated with the new bench.

Survivors against the new bench
-------------------------------

signoff-10's mutated design, built in Verilator with the new bench as the
mutant check builds it, ran every bench run with each of release 1.1's
survivors on (12, 15, 25, 28, 96, 102, 103 and 105). With the bench of
commit 50e973c all 96 runs passed. With commit 779525b, control 96 fails
reset_radio (8 errors, HISTORY words of channel 30 after the radio reset in
a capture); the others pass every run. The verification document (Mutants)
gives each survivor's answer: 15 and 25 and the revisions' 14 are proved in
``make mutant-proofs``; 12, 28, 102, 103 and 105 are argued, and the proofs
tried for 12 and 28 did not finish.

Two other seeds
---------------

``signoff run ... --only mutants --seed N -j 3``, each in its own --out,
with the bench of release 1.1 (a clean clone of commit 89de18e) and with the
bench at the ports (commit 779525b). Caught over all modules (of 30) and in
control logic (of 20):

.. list-table::
   :header-rows: 1

   * - Configuration, seed
     - Bench of release 1.1
     - Bench at the ports
     - Caught only by the bench at the ports
   * - base, 2
     - 21 / 17
     - 23 / 17
     - 18 (the test enable of a queue entry's clock gate inverted), 23
       (bit 0 of a stage-1 word of the transform)
   * - base, 3
     - 22 / 15
     - 23 / 15
     - 4 (bit 20 of the history store's write mask)
   * - gear, 2
     - 21 / 17
     - 23 / 17
     - 18 and 24, as the base's 18 and 23
   * - gear, 3
     - 22 / 15
     - 23 / 15
     - 4, as the base's
   * - erasure, 2
     - 21 / 17
     - 23 / 17
     - 18 and 24, as gear's
   * - erasure, 3
     - 22 / 15
     - 23 / 15
     - 4, as the base's

The new checks on bad inputs
----------------------------

Each of the 150 mutants of signoff-10's mutated design ran reset_core,
reset_radio with test_mode, reset_axi, sram_windows, and drop_last with
history_race, with the bench of commit 779525b. Mutants on which a new
check failed, by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Mutants
   * - core_reset_in_window, core_reset_in_search, core_reset_in_stream
     - 7, 8, 24
   * - core_reset_with_llr_held, core_reset_registers
     - 20, 3
   * - radio_reset_in_window, radio_reset_in_search, radio_reset_registers
     - 4, 8, 12
   * - radio_reset_drops_window
     - 18
   * - axi_reset_in_search, axi_reset_registers
     - 3, 3
   * - history, history_write_reads_back, history_write_after_report
     - 27, 1, 4
   * - metrics_field_whole, metrics_read_spans_pass
     - 30, 16
   * - metrics_field_order, core_reset_clears_counters,
       history_port_contended
     - 0, 0, 0

history_port_contended fails on the race case with its loads' accesses
moved after the write-back; the other two have no bad input yet.
