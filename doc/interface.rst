Asansol-TSR interface
=====================

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 128 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - radio_clk
     - in
     - 1
     -
     - radio clock, 26 MHz, asynchronous to core_clk
   * - radio_rst_n
     - in
     - 1
     - async
     - radio reset, active low
   * - rx_valid
     - in
     - 1
     - radio_clk
     - the beat carries two samples
   * - rx_i0, rx_q0
     - in
     - 14 each
     - radio_clk
     - first sample of the beat, signed
   * - rx_i1, rx_q1
     - in
     - 14 each
     - radio_clk
     - second sample of the beat, signed
   * - llr_valid
     - out
     - 1
     - core_clk
     - LLR beat valid
   * - llr_ready
     - in
     - 1
     - core_clk
     - the decoder takes the beat
   * - llr_data
     - out
     - 32
     - core_clk
     - four 8-bit signed LLRs, the first in bits [7:0]
   * - llr_last
     - out
     - 1
     - core_clk
     - last beat of a telegram
   * - s_axi_aclk
     - in
     - 1
     -
     - AXI4-Lite clock, core_clk divided by two, rising edges aligned
   * - s_axi_aresetn
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 16 each
     - s_axi_aclk
     - byte address
   * - s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid,
       s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_arvalid,
       s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     -
     -
     - s_axi_aclk
     - AXI4-Lite write and read channels, 32-bit data
   * - irq
     - out
     - 1
     - s_axi_aclk
     - interrupt, level, active high
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed, SRAMs disabled
   * - scan_in, scan_out
     - in, out
     - 20 each
     - the chain's clock
     - scan chains

Every output comes from a flop, and every input goes to a flop or a skid
buffer with no combinational path to an output.

Sample port
-----------

A beat with rx_valid high carries sample 0 (rx_i0, rx_q0) and sample 1 (rx_i1,
rx_q1). Beats may come on every radio cycle. The port has no back-pressure,
and the FIFO cannot fill because the core empties it faster than the radio
fills it. Samples that fall outside every window are counted and discarded.

LLR link
--------

llr_valid, llr_data and llr_last hold until llr_ready is high at a rising edge
of core_clk. A telegram is 240 beats, with llr_last on the last.

AXI4-Lite slave
---------------

The slave handles one transfer at a time. A write is accepted when AWVALID and
WVALID are both high, and AWREADY and WREADY are then high together for one
cycle. A read is accepted with ARREADY. A write and a read that are both
waiting when the slave becomes free are served write first, whichever
arrived first. Responses are OKAY (0) or SLVERR (2).

Registers other than ID, IRQ_ENABLE, DESC_START and ERASE_THRESHOLD, and the
memory windows, belong to the core domain. While the core is in reset, the
slave completes every transfer that it has accepted, with SLVERR and read
data zero for a core-domain target, and then holds AWREADY and ARREADY low
until the core is out of reset.

Register map
------------

Byte offsets; every register is 32 bits wide. Reserved bits read zero.
Byte strobes are ignored for registers, and mask bytes in the memory windows.
Address bits [1:0] are ignored, so an unaligned address reaches the register
of its word.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - R
     - 0x54530100
     - block identifier and revision
   * - 0x0004
     - STATUS
     - R
     - 0x00000001
     - [0] INIT_BUSY, [1] COUNT_VALID, [2] QUEUE_FULL, [5:3] QUEUE_LEVEL,
       [9:8] SLOT0_STATE, [11:10] SLOT1_STATE (0 free, 1 filling, 2 full,
       3 streaming)
   * - 0x0008
     - IRQ_STATUS
     - R, W1C
     - 0
     - [0] LATE, [1] DROPPED, [2] QUEUE_OVERFLOW, [3] RADIO_RESET,
       [4] TELEGRAM_DONE, [5] SATURATED, [6] REPORT_READY, [7] REPORT_LOST
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - 0
     - [7:0] enables of the IRQ_STATUS bits
   * - 0x0010
     - SAMPLE_COUNT
     - RW
     - 0
     - read: index of the next sample, any value while COUNT_VALID is 0.
       Write: re-times the count, so that the next sample taken gets the
       written index, and sets COUNT_VALID
   * - 0x0014
     - DESC_START
     - RW
     - 0
     - start sample of the next descriptor
   * - 0x0018
     - DESC_PUSH
     - W
     -
     - [5:0] channel, [12:8] burst, [16] slot, [24] last. Pushes a descriptor
       with DESC_START. SLVERR when the queue is full (counted in
       OVERFLOW_COUNT) or the burst index is 24 or more; the descriptor is then
       not queued. Other bits are ignored. Reads zero
   * - 0x001C
     - LATE_COUNT
     - R, W clears
     - 0
     - late descriptors, 16 bits, saturating
   * - 0x0020
     - DROP_COUNT
     - R, W clears
     - 0
     - dropped descriptors, 16 bits, saturating
   * - 0x0024
     - OVERFLOW_COUNT
     - R, W clears
     - 0
     - pushes into a full queue, 16 bits, saturating
   * - 0x0028
     - SATURATION_COUNT
     - R, W clears
     - 0
     - windows whose canceller saturated, 16 bits, saturating
   * - 0x002C
     - REPORT
     - R (pops)
     - 0
     - oldest entry of the 8-entry report FIFO, or zero when it is empty
   * - 0x0030
     - ERASE_THRESHOLD
     - R
     - 0
     - reserved for the burst erasure threshold (8 bits); reads zero, writes
       are ignored
   * - 0x1000 to 0x13FC
     - WEIGHTS
     - RW
     - 0
     - canceller weights, word 4c + k for channel c and tap k
   * - 0x2000 to 0x2FFC
     - HISTORY
     - RW
     - 0
     - spectrum history, 512 words of 64 bits; offset bits [11:3] give the
       word and bit 2 the upper half
   * - 0x4000 to 0x4BFC
     - METRICS
     - R
     -
     - pilot metrics, 384 words of 64 bits, addressed as HISTORY; writes get
       SLVERR

Writes to read-only registers are ignored with OKAY. Any other word offset
gets SLVERR.

The report of a window, written when the combiner finishes its token:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid (1 for an entry, 0 when the FIFO is empty)
   * - 30
     - late
   * - 29
     - dropped
   * - 28
     - the canceller saturated
   * - 27
     - slot
   * - 26:22
     - burst index
   * - 21:17
     - best hypothesis
   * - 16:13
     - best timing, tau* - 4
   * - 7:0
     - SINR code of the best hypothesis

An empty token's report has zero hypothesis, timing and SINR. A report that
finds the FIFO full is lost and sets REPORT_LOST.

Interrupt
---------

irq is high while any IRQ_STATUS bit is set with its enable. IRQ_STATUS bits
are set by events: a late or dropped descriptor, a push into a full queue, a
radio reset, the last beat of a telegram accepted, a saturated window, a
report written and a report lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an IRQ_STATUS bit is set by an event in the cycle that software clears it
     - the bit stays set
   * - a counter increments in the cycle that software clears it
     - the counter reads 1
   * - a push into a full queue
     - SLVERR, not queued, OVERFLOW_COUNT increments, QUEUE_OVERFLOW set
   * - a descriptor whose start has passed, or falls inside the window being
       captured
     - popped as late when it reaches the head, passed on as an empty token
   * - a descriptor whose window finds both capture buffers busy
     - popped as dropped, passed on as an empty token
   * - software and the engine on the weights, history or metrics memory
     - the engine goes first, and the software access waits for a free cycle
       (two for history and metrics)
   * - a weight write during a window of that channel
     - the engine's write-back at the window's end replaces it, unless the
       window saturated
   * - a history write between the engine's read and write-back of that
       channel
     - the write-back replaces it
   * - a metrics read during a pass that writes that word
     - returns the old or the new word, whole
   * - a SAMPLE_COUNT write while a window is open
     - the window continues with the samples that follow, numbered from the
       new count
   * - a SAMPLE_COUNT write while the radio reset is in effect
     - OKAY, and it takes effect: COUNT_VALID is 1 after the release, and the
       first sample taken gets the written index

Resets
------

Each reset port is asserted asynchronously and released through a
synchronizer in its own domain. A reset that is low must stay low for at
least 8 cycles of s_axi_aclk (core_rst_n and s_axi_aresetn) or 8 cycles of
radio_clk (radio_rst_n), so that every synchronizer, handshake and pipeline
that it clears has seen it. No port accepts a transfer while the logic behind
it is in reset.
From the end of a reset's minimum length, no control output of its domain
(llr_valid, llr_last, irq and the AXI4-Lite valid and ready outputs) is
unknown, and llr_valid and llr_last stay low until the first beat.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - the engine, FIFO read side, descriptor queue, counters, IRQ_STATUS and
       the report FIFO are cleared, and initialization runs after release. The
       sample count is invalid. The AXI4-Lite slave keeps running as above. The
       decoder's receiver is reset with it
   * - radio_rst_n
     - both sides of the sample FIFO are cleared, the open window is dropped
       (an empty token marked dropped, counted in DROP_COUNT, and
       IRQ_STATUS.DROPPED is set), the count is invalid, and
       IRQ_STATUS.RADIO_RESET is set
   * - s_axi_aresetn
     - the slave and the AXI-domain registers are reset. The engine keeps
       running, and samples its configuration at each window's start. A
       REPORT read that the reset abandons after the slave accepted it may
       have popped its report, and REPORT_LOST is not set

Functional revisions
--------------------

The gear revision changes no port or register. Because the canceller's step
halves from sample 64 of each window, the whitened samples, and with them the
metrics, reports and LLRs of a window, differ from those of the base.

The erasure revision gives the reserved register at 0x0030 its function.
Everything else in this document holds for it unchanged.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0030
     - ERASE_THRESHOLD
     - RW
     - 0
     - [7:0] erasure threshold. A window whose SINR code is under it is
       combined with weight 0. Bits [31:8] read zero and are ignored on
       writes

ERASE_THRESHOLD is an AXI-domain register, like IRQ_ENABLE and DESC_START.
s_axi_aresetn returns it to 0, and core_rst_n leaves it as it is. A write
takes effect before its response. The combiner takes the value at each
window's combine start, when it accepts the window's token after the search's
last pass. A window is therefore judged against the threshold in force when
its search ends, not when it was pushed or captured, and a write that
completes while a window is in the capture, canceller or search applies to
that window. A write in the same cycle as a combine start applies from the
next window on.

An erased window is reported like any other window: the report carries its
slot, burst index, best hypothesis, timing and SINR code, which is under the
threshold that applied. No report bit, counter or IRQ_STATUS bit marks an
erasure, and the window's metrics words and weight write-back are made as
usual. The telegram streams its 240 beats as usual, with the erased burst's
LLRs at zero. Empty tokens are not affected by the threshold.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an ERASE_THRESHOLD write completes before a window's combine start
     - the window is judged against the new value
   * - an ERASE_THRESHOLD write in the cycle of a combine start
     - that window is judged against the old value, later windows against
       the new one
   * - s_axi_aresetn while windows are in flight
     - every combine start after the reset takes the threshold 0
