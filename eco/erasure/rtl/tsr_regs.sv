module tsr_regs (
  // AXI domain
  input  logic                 s_axi_aclk,
  input  logic                 axi_rst_n,
  input  logic                 core_rst_on_axi_n,
  input  logic [15:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [15:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic                 irq,
  output logic [7:0]           erase_threshold,

  // core domain
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 axi_rst_on_core_n,

  // capture
  output logic                 desc_push,
  output tsr_pkg::descriptor_t desc,
  input  logic [2:0]           queue_level,
  output logic                 retime,
  output logic [31:0]          retime_count,
  input  logic                 count_valid,
  input  logic [31:0]          sample_count,
  input  logic                 radio_reset,
  input  logic                 event_late,
  input  logic                 event_dropped,

  // engine status and events
  input  logic                 init_busy,
  input  logic [3:0]           slot_state,
  input  logic                 event_saturated,
  input  logic                 event_telegram_done,
  input  logic                 report_valid,
  input  logic [31:0]          report,

  // software port of the weights
  output logic                 weights_request,
  output logic                 weights_write,
  output logic [7:0]           weights_address,
  output logic [31:0]          weights_write_data,
  output logic [31:0]          weights_write_mask,
  input  logic                 weights_ack,
  input  logic [31:0]          weights_read_data,

  // software port of the history
  output logic                 history_request,
  output logic                 history_write,
  output logic [8:0]           history_address,
  output logic [63:0]          history_write_data,
  output logic [63:0]          history_write_mask,
  input  logic                 history_ack,
  input  logic [63:0]          history_read_data,

  // software port of the metrics
  output logic                 metrics_request,
  output logic [8:0]           metrics_address,
  input  logic                 metrics_ack,
  input  logic [63:0]          metrics_read_data
);

  // core_clk and s_axi_aclk are timed together with aligned rising edges, so the four-phase
  // handshake between the two halves needs no synchronizer
  logic        core_request;
  logic        core_write;
  logic [13:0] core_address;
  logic [31:0] core_write_data;
  logic [3:0]  core_write_strobe;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_read_data;
  logic [31:0] desc_start;
  logic [7:0]  irq_status;

  tsr_regs_axi u_axi (
    .clk               (s_axi_aclk),
    .rst_n             (axi_rst_n),
    .core_rst_n        (core_rst_on_axi_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .core_request      (core_request),
    .core_write        (core_write),
    .core_address      (core_address),
    .core_write_data   (core_write_data),
    .core_write_strobe (core_write_strobe),
    .core_ack          (core_ack),
    .core_error        (core_error),
    .core_read_data    (core_read_data),
    .desc_start        (desc_start),
    .erase_threshold   (erase_threshold),
    .irq_status        (irq_status)
  );

  tsr_regs_core u_core (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .axi_rst_n           (axi_rst_on_core_n),
    .core_request        (core_request),
    .core_write          (core_write),
    .core_address        (core_address),
    .core_write_data     (core_write_data),
    .core_write_strobe   (core_write_strobe),
    .core_ack            (core_ack),
    .core_error          (core_error),
    .core_read_data      (core_read_data),
    .desc_start          (desc_start),
    .irq_status          (irq_status),
    .desc_push           (desc_push),
    .desc                (desc),
    .queue_level         (queue_level),
    .retime              (retime),
    .retime_count        (retime_count),
    .count_valid         (count_valid),
    .sample_count        (sample_count),
    .radio_reset         (radio_reset),
    .event_late          (event_late),
    .event_dropped       (event_dropped),
    .init_busy           (init_busy),
    .slot_state          (slot_state),
    .event_saturated     (event_saturated),
    .event_telegram_done (event_telegram_done),
    .report_valid        (report_valid),
    .report              (report),
    .weights_request     (weights_request),
    .weights_write       (weights_write),
    .weights_address     (weights_address),
    .weights_write_data  (weights_write_data),
    .weights_write_mask  (weights_write_mask),
    .weights_ack         (weights_ack),
    .weights_read_data   (weights_read_data),
    .history_request     (history_request),
    .history_write       (history_write),
    .history_address     (history_address),
    .history_write_data  (history_write_data),
    .history_write_mask  (history_write_mask),
    .history_ack         (history_ack),
    .history_read_data   (history_read_data),
    .metrics_request     (metrics_request),
    .metrics_address     (metrics_address),
    .metrics_ack         (metrics_ack),
    .metrics_read_data   (metrics_read_data)
  );

endmodule
