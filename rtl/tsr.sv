module tsr #(
  parameter int LANES = 3,
  parameter int SCAN_CHAINS = 20
) (
  // core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // samples
  input  logic                   radio_clk,
  input  logic                   radio_rst_n,
  input  logic                   rx_valid,
  input  logic [13:0]            rx_i0,
  input  logic [13:0]            rx_q0,
  input  logic [13:0]            rx_i1,
  input  logic [13:0]            rx_q1,

  // LLR link
  output logic                   llr_valid,
  input  logic                   llr_ready,
  output logic [31:0]            llr_data,
  output logic                   llr_last,

  // AXI4-Lite
  input  logic                   s_axi_aclk,
  input  logic                   s_axi_aresetn,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [15:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic                   irq,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                 rst_n;
  logic                 axi_rst_n;
  logic                 radio_rst_sync_n;
  logic                 radio_rst_on_core_n;
  logic                 radio_reset;
  logic                 core_rst_on_axi_n;
  logic                 axi_rst_on_core_n;

  logic                 pair_valid;
  logic [55:0]          pair_data;
  logic                 pair_pop;
  logic                 desc_push;
  tsr_pkg::descriptor_t desc;
  logic [2:0]           queue_level;
  logic                 retime;
  logic [31:0]          retime_count;
  logic                 count_valid;
  logic [31:0]          sample_count;
  logic                 engine_init_busy;
  logic                 capture_init_busy;
  logic                 canceller_init_busy;
  logic                 combiner_init_busy;
  logic                 event_late;
  logic                 event_dropped;
  logic                 event_saturated;
  logic                 event_telegram_done;
  logic                 report_valid;
  logic [31:0]          report;
  logic [3:0]           slot_state;

  logic                 window_valid;
  tsr_pkg::token_t      window_token;
  logic                 window_ready;
  logic                 capture_read;
  logic                 capture_read_buffer;
  logic [7:0]           capture_read_address;
  logic [31:0]          capture_read_data;
  logic                 capture_release;
  logic                 capture_release_buffer;

  logic                 whitened_valid;
  tsr_pkg::token_t      whitened_token;
  logic                 whitened_ready;
  logic                 whitened_read;
  logic                 whitened_read_buffer;
  logic [7:0]           whitened_read_address;
  logic [31:0]          whitened_read_data;
  logic                 whitened_release;
  logic                 whitened_release_buffer;

  logic                 pass_valid;
  logic [4:0]           pass_hypothesis;
  logic [15:0]          pass_metric;
  logic [3:0]           pass_timing;
  logic [7:0]           pass_sinr;
  logic                 pass_llr_valid;
  logic [5:0]           pass_llr_index;
  logic [7:0]           pass_llr;
  logic                 token_valid;
  tsr_pkg::token_t      token;
  logic                 token_ready;

  logic                 weights_request;
  logic                 weights_write;
  logic [7:0]           weights_address;
  logic [31:0]          weights_write_data;
  logic [31:0]          weights_write_mask;
  logic                 weights_ack;
  logic [31:0]          weights_read_data;
  logic                 history_request;
  logic                 history_write;
  logic [8:0]           history_address;
  logic [63:0]          history_write_data;
  logic [63:0]          history_write_mask;
  logic                 history_ack;
  logic [63:0]          history_read_data;
  logic                 metrics_request;
  logic [8:0]           metrics_address;
  logic                 metrics_ack;
  logic [63:0]          metrics_read_data;

  logic                 unused_scan_in;

  // reset of each domain
  tsr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_n)
  );

  tsr_reset_sync u_axi_reset_sync (
    .clk         (s_axi_aclk),
    .async_rst_n (s_axi_aresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_rst_n)
  );

  tsr_reset_sync u_radio_reset_sync (
    .clk         (radio_clk),
    .async_rst_n (radio_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (radio_rst_sync_n)
  );

  // resets seen in the other domains, asserted and released on the receiving clock; these
  // synchronizers have no reset of their own, so that each keeps following its source while
  // the receiving domain is in reset
  tsr_sync u_radio_reset_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (radio_rst_sync_n),
    .sync_out (radio_rst_on_core_n)
  );

  // the tester drives the radio reset into the core domain directly, as it
  // does every reset, so that its synchronizer can sit in a scan chain
  assign radio_reset = test_mode ? ~radio_rst_n : ~radio_rst_on_core_n;

  tsr_sync u_core_reset_axi (
    .clk      (s_axi_aclk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_rst_on_axi_n)
  );

  tsr_sync u_axi_reset_core (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (axi_rst_n),
    .sync_out (axi_rst_on_core_n)
  );

  // samples
  tsr_radio_in u_radio_in (
    .radio_clk   (radio_clk),
    .radio_rst_n (radio_rst_sync_n),
    .rx_valid    (rx_valid),
    .rx_i0       (rx_i0),
    .rx_q0       (rx_q0),
    .rx_i1       (rx_i1),
    .rx_q1       (rx_q1),
    .clk         (core_clk),
    .rst_n       (rst_n),
    .radio_reset (radio_reset),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_pop    (pair_pop)
  );

  assign engine_init_busy = capture_init_busy | canceller_init_busy | combiner_init_busy;

  tsr_capture u_capture (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .radio_reset            (radio_reset),
    .pair_valid             (pair_valid),
    .pair_data              (pair_data),
    .pair_pop               (pair_pop),
    .desc_push              (desc_push),
    .desc                   (desc),
    .queue_level            (queue_level),
    .retime                 (retime),
    .retime_count           (retime_count),
    .count_valid            (count_valid),
    .sample_count           (sample_count),
    .engine_init_busy       (engine_init_busy),
    .init_busy              (capture_init_busy),
    .event_late             (event_late),
    .event_dropped          (event_dropped),
    .window_valid           (window_valid),
    .window_token           (window_token),
    .window_ready           (window_ready),
    .capture_read           (capture_read),
    .capture_read_buffer    (capture_read_buffer),
    .capture_read_address   (capture_read_address),
    .capture_read_data      (capture_read_data),
    .capture_release        (capture_release),
    .capture_release_buffer (capture_release_buffer),
    .sw_request             (history_request),
    .sw_write               (history_write),
    .sw_address             (history_address),
    .sw_write_data          (history_write_data),
    .sw_write_mask          (history_write_mask),
    .sw_ack                 (history_ack),
    .sw_read_data           (history_read_data)
  );

  tsr_canceller u_canceller (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .window_valid            (window_valid),
    .window_token            (window_token),
    .window_ready            (window_ready),
    .capture_read            (capture_read),
    .capture_read_buffer     (capture_read_buffer),
    .capture_read_address    (capture_read_address),
    .capture_read_data       (capture_read_data),
    .capture_release         (capture_release),
    .capture_release_buffer  (capture_release_buffer),
    .whitened_valid          (whitened_valid),
    .whitened_token          (whitened_token),
    .whitened_ready          (whitened_ready),
    .whitened_read           (whitened_read),
    .whitened_read_buffer    (whitened_read_buffer),
    .whitened_read_address   (whitened_read_address),
    .whitened_read_data      (whitened_read_data),
    .whitened_release        (whitened_release),
    .whitened_release_buffer (whitened_release_buffer),
    .init_busy               (canceller_init_busy),
    .event_saturated         (event_saturated),
    .sw_request              (weights_request),
    .sw_write                (weights_write),
    .sw_address              (weights_address),
    .sw_write_data           (weights_write_data),
    .sw_write_mask           (weights_write_mask),
    .sw_ack                  (weights_ack),
    .sw_read_data            (weights_read_data)
  );

  tsr_search #(.LANES(LANES)) u_search (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .whitened_valid          (whitened_valid),
    .whitened_token          (whitened_token),
    .whitened_ready          (whitened_ready),
    .whitened_read           (whitened_read),
    .whitened_read_buffer    (whitened_read_buffer),
    .whitened_read_address   (whitened_read_address),
    .whitened_read_data      (whitened_read_data),
    .whitened_release        (whitened_release),
    .whitened_release_buffer (whitened_release_buffer),
    .sw_request              (metrics_request),
    .sw_address              (metrics_address),
    .sw_ack                  (metrics_ack),
    .sw_read_data            (metrics_read_data),
    .slot_state              (slot_state),
    .pass_valid              (pass_valid),
    .pass_hypothesis         (pass_hypothesis),
    .pass_metric             (pass_metric),
    .pass_timing             (pass_timing),
    .pass_sinr               (pass_sinr),
    .pass_llr_valid          (pass_llr_valid),
    .pass_llr_index          (pass_llr_index),
    .pass_llr                (pass_llr),
    .token_valid             (token_valid),
    .token                   (token),
    .token_ready             (token_ready)
  );

  tsr_combiner u_combiner (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .llr_data            (llr_data),
    .llr_last            (llr_last),
    .slot_state          (slot_state),
    .init_busy           (combiner_init_busy),
    .event_telegram_done (event_telegram_done),
    .report_valid        (report_valid),
    .report              (report),
    .pass_valid          (pass_valid),
    .pass_hypothesis     (pass_hypothesis),
    .pass_metric         (pass_metric),
    .pass_timing         (pass_timing),
    .pass_sinr           (pass_sinr),
    .pass_llr_valid      (pass_llr_valid),
    .pass_llr_index      (pass_llr_index),
    .pass_llr            (pass_llr),
    .token_valid         (token_valid),
    .token               (token),
    .token_ready         (token_ready)
  );

  // registers
  tsr_regs u_regs (
    .s_axi_aclk          (s_axi_aclk),
    .axi_rst_n           (axi_rst_n),
    .core_rst_on_axi_n   (core_rst_on_axi_n),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .irq                 (irq),
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .axi_rst_on_core_n   (axi_rst_on_core_n),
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
    .init_busy           (engine_init_busy),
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

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
