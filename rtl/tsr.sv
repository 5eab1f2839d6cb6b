module tsr #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 16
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

endmodule
