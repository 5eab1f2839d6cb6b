module sync_first_stage (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] async_in
);
  logic       started = 1'b0;
  logic [3:0] sync_out;
  logic [3:0] changed_out;

  tsr_sync #(.WIDTH(4)) u_sync (.clk, .rst_n, .async_in, .sync_out);
  tsr_sync_changed #(.WIDTH(4)) u_changed (.clk, .rst_n, .async_in, .sync_out(changed_out));

  always @(posedge clk) begin
    started <= 1'b1;
    if (!started) assume (!rst_n);
`ifndef WEAKENED
    // the core holds its read pointer at zero from the third core_clk edge of
    // a radio reset, so the reset's last radio_clk edge samples zero
    if (started && rst_n && !$past(rst_n)) assume ($past(async_in) == 4'd0);
`endif
    if (started) assert (changed_out == sync_out);
  end
endmodule
