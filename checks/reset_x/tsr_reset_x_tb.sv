`timescale 1ns / 1ps

module tsr_reset_x_tb;

  localparam real CORE_PERIOD_NS  = 7.8125;
  localparam real RADIO_PERIOD_NS = 38.46;
  localparam real RADIO_PHASE_NS  = 5.3;
  localparam int  RESET_CYCLES    = 8;
  localparam int  CHECK_CYCLES    = 800;
  localparam real WATCHDOG_NS     = 20000.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic radio_clk = 1'b0;
  logic core_rst_n;
  logic s_axi_aresetn;
  logic radio_rst_n;

  // control outputs
  wire       s_axi_awready;
  wire       s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire       s_axi_bvalid;
  wire       s_axi_arready;
  wire [1:0] s_axi_rresp;
  wire       s_axi_rvalid;
  wire       llr_valid;
  wire       llr_last;
  wire       irq;

  // quiet inputs, as constants so that any port width fits
  tsr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .radio_clk     (radio_clk),
    .radio_rst_n   (radio_rst_n),
    .rx_valid      (1'b0),
    .rx_i0         ('0),
    .rx_q0         ('0),
    .rx_i1         ('0),
    .rx_q1         ('0),
    .llr_valid     (llr_valid),
    .llr_ready     (1'b1),
    .llr_data      (),
    .llr_last      (llr_last),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // s_axi_aclk toggles in the same time step as each rising edge of core_clk
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(RADIO_PHASE_NS);
    forever begin
      #(RADIO_PERIOD_NS / 2.0);
      radio_clk = ~radio_clk;
    end
  end

  // resets at their minimum length, released between edges
  logic core_released = 1'b0;
  logic radio_released = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge s_axi_aclk);
    #(CORE_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    radio_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge radio_clk);
    #(RADIO_PERIOD_NS / 4.0);
    radio_rst_n = 1'b1;
    radio_released = 1'b1;
  end

  // checks from the last release on
  logic checking = 1'b0;
  real  check_start_ns;

  initial begin
    wait (core_released && radio_released);
    check_start_ns = $realtime;
    checking = 1'b1;
  end

  function automatic bit known(input string port, input logic [1:0] value);
    if ($isunknown(value)) begin
      $error("%s is unknown at %0.3f ns", port, $realtime);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // one pass a time step, in which both clocks may change
  logic last_core_clk;
  logic last_axi_clk;
  int   core_edges;
  int   axi_edges;

  always @(core_clk or s_axi_aclk) begin
    if (checking) begin
      bit clean;
      clean = 1'b1;
      clean &= known("s_axi_awready", {1'b0, s_axi_awready});
      clean &= known("s_axi_wready", {1'b0, s_axi_wready});
      clean &= known("s_axi_bvalid", {1'b0, s_axi_bvalid});
      clean &= known("s_axi_arready", {1'b0, s_axi_arready});
      clean &= known("s_axi_rvalid", {1'b0, s_axi_rvalid});
      clean &= known("llr_valid", {1'b0, llr_valid});
      clean &= known("llr_last", {1'b0, llr_last});
      clean &= known("irq", {1'b0, irq});
      if (s_axi_bvalid === 1'b1) clean &= known("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1) clean &= known("s_axi_rresp", s_axi_rresp);
      if (!clean) begin
        $display("RESET X FAIL: unknown control output %0.3f ns after the last reset release",
                 $realtime - check_start_ns);
        $finish;
      end
      if (core_clk !== last_core_clk) core_edges++;
      if (s_axi_aclk !== last_axi_clk) axi_edges++;
    end
    last_core_clk = core_clk;
    last_axi_clk = s_axi_aclk;

    if (checking && core_edges == 2 * CHECK_CYCLES) begin
      if (axi_edges != CHECK_CYCLES) begin
        $error("%0d edges of s_axi_aclk against %0d of core_clk", axi_edges, core_edges);
        $finish;
      end
      $display("RESET X PASS: every control output known at %0d core_clk and %0d s_axi_aclk edges, %0.3f to %0.3f ns",
               core_edges, axi_edges, check_start_ns, $realtime);
      $finish;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: the checks have not ended at %0.3f ns", $realtime);
    $finish;
  end

endmodule
