Asansol-TSR design review
=========================

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
A second reading added cases S1 to S3, the review of the three-lane
revision added V1 to V3, and the review of the area recovery after release
1.0, made on its plan before the RTL changed, added W1 to W5. The review of
the plan after release 1.1 (the bench at the ports, and spare cells with a
metal-only revision) added X1 to X5. Cases run at the ports and in the
reference model after that added Y1 and Y2, which the specification, the
model and the RTL all carried. Every finding below is fixed in the
specification, and Y1 and Y2 in the model and the RTL too, except X2 to X5,
whose fixes belong to the spare cells and the metal-only count revision,
which are not built. The last column names the testbench run
(``+test=NAME``), model test, assertion or flow report that shows the case.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The AXI4-Lite clock was divided inside the block, and after a core reset
       the divider could restart in antiphase with the fabric, so inputs
       launched at 0 ns and arriving at 8.6 ns were captured at 7.8 ns.
     - s_axi_aclk is a port, divided in the chip's clock generator with its
       rising edges aligned to core_clk. Both clocks are created on ports and
       timed together.
     - sign-off timing of the AXI4-Lite ports against axi_clk; reset_core
   * - R2
     - A core reset stopped axi_clk, so RVALID or BVALID dropped without a
       handshake while the fabric was not reset.
     - The slave is reset only by s_axi_aresetn. During a core reset it
       completes accepted transfers with SLVERR and then holds AWREADY and
       ARREADY low.
     - reset_core (reset in every cycle of an outstanding read and write)
   * - R3
     - A radio reset cleared FIFO pointers inside a core_clk setup window, an
       AXI reset could tear a granted weight write, and a radio reset shifted
       later windows by 8 samples with no report.
     - Foreign resets enter a domain only through its own synchronizer. A
       radio reset clears both FIFO sides, drops the open window and marks
       the count invalid until software re-times it. AXI requests are held
       until acknowledged.
     - reset_radio, reset_axi (each cycle of a FIFO transfer and of a register
       write, access in the first cycle after the reset)
   * - R4
     - A late head with an equality compare waited 82.6 s for the count to
       wrap, and a fifth push into the 4-deep queue stalled the bus or was
       lost.
     - Signed difference compare, late heads popped and counted, a window
       inside the one being captured counts as late, SLVERR for a push into
       a full queue.
     - late (start in the past, start across the wrap, five pushes)
   * - R5
     - Slots, weights and history had no defined start, so X or old contents
       entered the first telegram and the first burst of every channel.
     - An initialization sequence after every core reset clears both slots,
       the weights and the history. Windows wait, and STATUS.INIT_BUSY shows
       it.
     - reset_all (random start state, then a case)
   * - R6
     - A dropped window lost its last-burst flag, so the slot never streamed
       and the next telegram added onto it.
     - Late and dropped descriptors pass in order as empty tokens, which
       carry the last flag.
     - drop_last
   * - R7
     - With llr_ready held low, a new telegram reached a slot that still had
       230 words unread, and the lanes could not stall.
     - Slot states free, filling, full and streaming. A search starts only on
       a free or filling slot, so a stall ends in counted drops at capture.
     - backpressure
   * - R8
     - A push held for one AXI cycle was taken at two core edges, and a
       one-cycle core event on an even edge was missed by the AXI side.
     - AXI requests are held until acknowledged, and core events are sticky
       flags or counters.
     - late (one queue entry per push), drop_last and backpressure (every
       event counted)
   * - R9
     - Passes are ceil(32 / LANES), so 7 lanes need 1,280 cycles, and at 3
       lanes the last pass ran hypothesis 32 into the next burst's metrics.
     - LANES stays 8, hypothesis = pass x LANES + lane, lanes at 32 or more
       idle, and the planned size follows the first synthesis.
     - first-synthesis cell count; lint at LANES 3 and 10; workload
       (burst_cycles)
   * - R10
     - A 12-bit address could not hold the memory windows (8,192 bytes before
       any register).
     - 16-bit AXI4-Lite address.
     - sram_windows (first and last word of each window)
   * - R11
     - With leaves of 8 sinks and a fanout limit of 8, the flops that later
       functional changes add would overfill a frozen leaf.
     - Leaves in the canceller, combiner and register unit hold at most 6
       sinks, and the free slots near each change are counted at netlist
       freeze.
     - leaf report of check-clock-tree on the routed layout (route-2)
   * - R12
     - An internal divider put axi_clk sinks about 1 ns after core_clk sinks,
       which needed about 1 ns of hold padding on every crossing path.
     - Removed with R1. Both trees start at their own ports, and their
       insertion is matched.
     - insertion and skew per domain in check-clock-tree (route-2)
   * - R13
     - axi_clk was 80 ns in shift mode against scan shift at 25 MHz, and the
       cell ceiling looked too loose to fire.
     - Every clock port is 40 ns in shift. The ceiling stays at twice the
       planned size, because synthesis settings alone move the count by half,
       and the size is held by the first-synthesis count.
     - sign-off sdc check in shift mode
   * - S1
     - The canceller predicted each sample from the one before. At four
       samples per symbol both MSK frequencies satisfy
       x(n) = 1.848 x(n-1) - x(n-2), so LMS moves towards those taps, removes
       about 11 dB of the wanted signal and carries the taps into the next
       burst. Model and RTL agree, so comparison tests pass.
     - The canceller predicts from samples 12 to 15 back (three symbols),
       where random GMSK data is nearly uncorrelated.
     - model test of decoded bits against transmitted bits on a clean
       channel, and of the loss with a delay of 1; workload bit errors
   * - S2
     - An asynchronous reset assertion in one of the related domains could
       clear part of a held request or data word between clock edges, so the
       other domain sampled a torn value and wrote a wrong weight or hung.
     - In the core and AXI domains the synchronized reset is used as a
       synchronous reset, so every crossing signal changes only at timed
       edges.
     - reset_core and reset_axi swept over every cycle of a transfer
   * - S3
     - The SDC took core_clk and s_axi_aclk as ideally aligned at the pins, so
       a skew of 200 ps from the chip's trees fails a crossing path that was
       signed off with 50 ps of hold margin.
     - A maximum pin-to-pin skew of 150 ps is added to the setup and hold
       uncertainty between the two clocks in both directions, and the
       integration notes make it a binding chip constraint.
     - sign-off slack on the core_clk to axi_clk paths
   * - V1
     - At three lanes the SOVA and slot update of a window run while the next
       window is searched. A telegram's last burst released from the start
       check is still in the SOVA when the next telegram's first window for
       the same slot passes the check against a slot that still reads
       filling, and under a held llr_ready that window adds into words of the
       old telegram not yet sent.
     - The search marks a slot closing when a window with the last-burst flag
       passes its start check, and clears the mark when the combiner takes
       that window's token (specification, Telegram slots and
       back-pressure).
     - last_then_new, in the run with backpressure, which fails on a copy of
       the RTL without the closing flag
   * - V2
     - A window released late from the start check is followed at once by
       the next window's search, whose first pass could replace the best
       hypothesis, timing and SINR while the combiner still weights the
       released window's LLRs.
     - At the end of the last pass the best hypothesis, timing, SINR and the
       data reads' address and phase are copied into registers of the SOVA's
       side (specification, Throughput).
     - held_release, in the run with backpressure
   * - V3
     - The north row (capture A, history, the AXI4-Lite window and metrics,
       with three gaps and the end halos) needs 2,545.6 um, so a small 3:2
       outline could not hold it.
     - The floorplan takes the row's width from the macros' sizes and never
       makes the core narrower. At three lanes the core is 2,768.6 um wide.
     - check-floorplan, which refuses the placed layout cut to a 2,510 um
       core
   * - W1
     - The plan named a radix-4 delay-feedback transform (48, 12 and 3
       words). The specified transform rounds its rotation and scales by
       asr 1 in each of six radix-2 stages, and a radix-4 butterfly rounds
       once where the graph rounds twice: real parts 2, 1, 1 and 0 at samples
       0, 32, 16 and 48 give 0 against 1, so the locked bench would fail
       against the unchanged model.
     - Six radix-2 delay-feedback stages of 32 down to 1 words in natural
       input order, each rotating its later value ahead of its butterfly,
       bins out in bit-reversed order (specification, Spectrum).
     - fft-unit: 200 quarters bit-exact against the model's FFT, and a copy
       with one twiddle a step off refused; every run of the unchanged
       testbench and cases
   * - W2
     - In a delay-feedback pipeline a quarter leaves only as the next one
       enters, so a lone window never got its picks (the window after a
       radio reset would time out), and in the workload window k's picks
       came about 600 cycles late, so window k + 2 found no free capture
       buffer and was dropped.
     - A drain at the core rate after a window's last sample, a 32-word
       queue for a window that opens during the drain, a valid bit and
       window tag on every word, and an abort that discards only the open
       window's words by its tag.
     - reset_radio (the window cut by a radio reset, then a lone window);
       workload, burst_cycles 1,098 (at most 1,100); the drains and discards
       of fft-unit
   * - W3
     - Bit-reversed bins fall in different 64-bit history words, so a read
       and masked write per bin takes about 192 port cycles, and a software
       write between the read and the write-back would end half overwritten.
     - The history stays eight words loaded into a 64-byte register and
       written back as eight words. The register is held in the
       transform's bin order and turned byte by byte (microarchitecture,
       Spectrum).
     - sram_windows (history words written and read beside the engine);
       the HISTORY words read back against the model after every case;
       history_race (a write before the read, accesses of another channel
       during the loads, a write between the read and the write-back that
       the write-back replaces, and one after it that is kept)
   * - W4
     - Each revision was a whole copy of the files it changes, so patched
       onto the reworked base it would bring back release 1.0's units, far
       past the 1% limit, and the LMS products' equivalence problem with
       them.
     - Each revision is kept as its own changed lines, patches that make
       applies exactly, with an added module in a file of its own. The LMS
       operand registers and their multiplexer stay, since the gear-shift is
       patched there (specification, Functional revisions).
     - check-revision-lines, which refuses a stray edit, an unpatched copy
       and a patch that applies only at an offset; each revision's change
       report
   * - W5
     - Idle cell power (11.15 mW) is mostly the clock tree above the unit
       gates and flops that run free, and does not fall with logic. From 8
       to 3 lanes full load fell from 122.7 to 96.1 mW while idle stayed near
       16 mW, so at the 15% cell target (about 68 mW full load) the ratio
       would be about 16.4%.
     - Every register of the spectrum is behind a clock gate that opens only
       for its own work (microarchitecture, Spectrum).
     - check-idle-power on the reworked base: 12.8% in area-1 and in the
       release 1.1 run (signoff-10), under the 15% target. Of the 9.00 mW of
       idle cell power in area-1's power runs, 4.25 mW is clock buffers
       (3.03 mW of them on core_clk above the unit gates) and 4.26 mW flops,
       most of it in flops that run free (capture 662, radio input 578,
       register unit 561, canceller 117, AXI4-Lite 133). The unit clock
       gates are placed with their logic; moving them towards the trunk and
       gating those flops was not done, since the target is met.
   * - X1
     - A stronger comparison alone would catch none of the revisions'
       survivors. The bench already compared every metrics word after each
       case, the lane's update address constant survives that, lane 2's
       result valid feeds only its own clock enable, the history port's word
       count only moves a flag that is needed about 39 cycles after the eight
       loads return, and the synchronizer's first stage is flushed by the
       8-cycle minimum radio reset. A release promised on the comparisons
       would still fail at 25 of 30.
     - The bench's known gaps are closed (HISTORY read back against the
       model, each reset in a capture, a search and an LLR stream, the
       history race), each survivor is rerun against the new bench, and a
       survivor that no input within the specification reaches is answered
       by an own proof of the condition under which it changes no output.
       The design and the draw do not change, and no release is run unless
       the draws pass.
     - mutants-2: every release 1.1 survivor rerun against the new bench
       (all eight base survivors still survive), make mutant-proofs (the
       synchronizer's first stage under the minimum reset, the lane's
       update[2] term), sign-off's draws of base, gear and erasure and two
       more seeds each (Verification, Mutants)
   * - X2
     - The planned spare flops could not serve the erasure count. The
       counters in tsr_regs_core run on the free-running core_clk, while the
       plan put axi_clk spares under the AXI4-Lite window and combiner_clk
       spares behind the combiner's gate, where a clear written while the
       engine idles would be lost. At 1% the register file would get about
       two islands (8 flops, 40 gates) against the change's 17 flops and
       about 100 gates.
     - Islands of their own over the counters on the free-running core_clk
       leaves, with at least 34 flops and about 120 gates within reach, and a
       spare check that counts usable flops by clock, gate and distance.
     - the spare check on release 1.2's base (not yet built)
   * - X3
     - Spare flops with an asynchronous reset would fail equivalence. The
       core resets synchronously, so a counter built from spares with their
       reset pins on rst_n would clear without a clock edge where the RTL
       does not, and sign-off's equivalence compares resets.
     - Spare flops of the base's kind, with the synchronous clear made in
       spare gates.
     - sign-off's equiv and rtl on the count revision (not yet built)
   * - X4
     - A metal-only change could not mend antennas or hold on its nets. The
       event net runs about 1.2 to 1.5 mm from the combiner to the register
       file, the base needed antenna diodes, holding Metal5 would take away
       the jumper layer, and the clear decode starts from axi_clk flops with
       base hold at +0.072 ns.
     - Each island holds a delay cell and two unconnected antenna diodes,
       and the changed nets may use Metal5.
     - sign-off's antenna and hold items on the count revision (not yet
       built)
   * - X5
     - The third revision's bench would fail on its first run. The revision
       tables add runs and +revision= only for the revision being built, so
       a revision on top of erasure would lose the erasure's plusargs
       (sram_windows would then expect ERASE_THRESHOLD to read 0), and the
       bench expects SLVERR at 0x0034.
     - The revision tables are cumulative along the chain, and the bench
       tests the count, its clear racing an event and the OKAY answer under
       the new revision.
     - the count revision's bench in its sign-off run (not yet built)
   * - Y1
     - The last data read of a burst fell one sample past it. The reads were
       tau* + 63 + 4k for k = 0 to 40, and the search takes tau* = tau + 1
       when the symbol timing falls in the second half of a sample, so d_39
       was taken against the empty sample after the burst and bit 39 came
       out with a random sign at reliability 63 (132 of 137 errors in 600
       clean bursts at a random fraction of a sample, in the model).
     - The last read is tau* + 222, so d_39 spans three samples and every
       read stays inside the burst for an estimate a sample off either way
       (specification, Detection lanes).
     - late_timing (transmitted_bits), test_late_bursts_decode,
       test_last_bit_at_any_lag, make performance
   * - Y2
     - A SAMPLE_COUNT write answered OKAY while radio_rst_n was low, or up
       to about 4 core cycles after it rose, was lost, because the radio
       reset cleared COUNT_VALID in every cycle it was in effect, ahead of
       the re-time. A handler that re-times on IRQ_STATUS.RADIO_RESET got no
       capture, and the queue filled.
     - The radio reset clears COUNT_VALID in its first cycle only, and a
       re-time in the same cycle wins (specification, Capture).
     - retime_in_radio_reset

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Failing case
     - Fix
   * - The two-cycle 512x64 read held MEN and REN for both edges, a second
       read that a multicycle exception would hide.
     - Enables on the first edge only, checked by an assertion in the wrapper.
   * - Metrics were indexed by burst only, so interleaved telegrams
       overwrote each other.
     - 16-bit metrics by slot, burst and hypothesis (384 words).
   * - The lane decided timing after data could begin (sample 68 against 75).
     - A 12-sample delay line in the lane.
   * - A software access to a memory behind an idle unit's gate would hang.
     - Every gate's enable covers software requests.
   * - The canceller could overflow and write diverged weights back.
     - Saturation, a count, and no write-back after a saturated window
       (saturation run).
   * - A core reset during an LLR stream left the decoder with a partial
       telegram.
     - The decoder's receiver shares core_rst_n (integration notes).
   * - Software writes between the engine's read and write-back were lost
       without a rule.
     - The outcome is given in the interface document.
   * - 1000/26 is not the locked radio period.
     - The SDC writes 38.46 ns.
   * - A workload spacing of 224 radio beats is 1,102.8 cycles.
     - 223 beats (1,098 cycles).
   * - Port registers must lie within 300 ps of their mean arrival.
     - Each interface's port registers share one branch of their tree.
   * - A clock gate driving 8 flops gave 130 to 170 ps of slew at the typical
       corner against 150 ps.
     - Each gate drives a buffer.
   * - SRAM input hold at the slow corner needs about 0.6 ns of padding on
       about 800 pins.
     - About 1,000 delay cells in the size plan.
   * - At about 20 um2 a cell, 4.2 mm2 is nearer 65% than 55%.
     - The outline is recomputed from synthesis and is never narrower than
       the north row.
   * - The limits have no crossing entries or maximum delay.
     - The sign-off configuration lists each crossing with its scheme and
       bound, since the requirements give no figures for them.
   * - Below about 119,000 synthesized cells a 3:2 core could not hold the
       north row with a 400 um AXI4-Lite window, and the east edge cannot
       take the metrics SRAM beside both slots (about 1,713 um needed).
     - The window holds its 117 pins three Metal4 tracks apart with a 20 um
       halo at each end (208.5 um), so the row needs 2,354.1 um and the
       core of 2,555.04 um holds it. check-floorplan refuses a 2,250 um core.
   * - The specification gave the north row as 2,430 um where the floorplan
       computed 2,545.6 um.
     - The specification gives the row as the floorplan computes it
       (2,354.1 um with the sized window).
   * - Only the LEF, Liberty and SDC views are committed.
     - Kept: the GDS, netlist and SPEF are built by make handoff with their
       SHA-256 sums, and are never committed (integration notes, Hand-off
       views).
   * - A revision file held two modules.
     - ``tsr_gear_halve`` has a file of its own.

Findings on the eight-lane layout
---------------------------------

The block first signed off at LANES = 8 (route-2). Reading that layout
against the requirements gave the findings below, each fixed at its cause in
the three-lane design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Finding
     - Fix
     - Covered by
   * - L1
     - At 8 lanes the block had 173,762 synthesized and 195,624 routed
       cells against about 105,000 placed, and every LANES in the range lies
       above that. Eight had been chosen only because it leaves no lane idle.
     - LANES = 3, the value nearest the planned size, with full-rate lanes so
       that the 1,100-cycle goal holds (specification, Sizing and
       Throughput).
     - first synthesis at LANES = 3 (148,928 cells); workload run,
       burst_cycles 1,098; bench-lanes at LANES = 10; lint at 3, 8 and 10
   * - L2
     - One shared SOVA stands in for a SOVA in every lane.
     - Its LLRs are equal, because the best hypothesis is picked by pilot
       metric before any soft bit is used (specification, Detection lanes).
     - model test test_shared_sova_equals_a_sova_in_every_lane over every
       window of the generated cases
   * - L3
     - The search's selection tree held registers that synthesis proved
       constant from reset, which the rtl check could accept only as
       retimed.
     - The lanes' results are scanned one a cycle with the metric writes,
       so the search has no such register.
     - sign-off's rtl check with no retimed entry
   * - L4
     - The IR analysis was fed along the whole TopMetal1 pins, not at the
       chip's TopMetal2 crossings.
     - The integration notes state the assumed TopMetal2 straps, and the
       sign-off configuration feeds the grid at their crossings only.
     - sign-off's ir check fed at 460 VDD and 414 VSS crossings: VDD 0.036%
       (0.43 mV), VSS 0.030% (0.36 mV) (signoff-4)
   * - L5
     - The core had no Metal5 stripes, so between TopMetal1 stripes the
       current ran on the Metal1 rails alone.
     - Horizontal Metal5 stripes over the core, joined to TopMetal1, pitch
       and width set from the Metal5 tracks they take (microarchitecture,
       Power grid).
     - Metal5 usage and overflow in the global-route report; sign-off's grid
       and drc checks
   * - L6
     - Four radio-reset synchronizer flops stayed out of the scan chains,
       because the radio reset into the core domain had no test-mode bypass.
     - test_mode drives that reset from the radio_rst_n port, as it does
       every reset, and the stitch step follows a test-mode multiplexer to
       its test input only.
     - check-scan counts every flop of the netlist on a chain and refuses a
       short count
   * - L7
     - Two mutants of each draw survived.
     - A survivor that the ports can show has a test that catches it (the
       test_mode run for the radio reset held in test mode). The others
       change only a clock gate's enable or a register that no port can
       see, and the verification document gives each with its reason.
       Three survivors of the three-lane draws stay open as listed misses.
     - sign-off's mutants check (27 of 30 and 17 of 20)
   * - L8
     - Test inputs written by the project lay outside tests/cases/.
     - They moved under tests/cases/.
     - the make recipes that read them
