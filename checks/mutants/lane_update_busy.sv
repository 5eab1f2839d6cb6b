module lane_update_busy (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic        sample_first,
  input logic [4:0]  hypothesis,
  input logic [31:0] sample
);
  logic started = 1'b0;
  logic result_valid;
  logic [15:0] result_metric;
  logic [3:0] result_timing;
  logic [23:0] result_peak;
  logic [21:0] result_energy;
  logic busy;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!started) assume (!rst_n);
  end

  tsr_lane_changed u_lane (.*);
endmodule
