// a second top for runs at another lane count, because the simulator
// overrides parameters of tops only and the bench keeps the design's own
module tsr_lanes #(
  parameter int LANES = 3
);
  defparam tsr_tb.dut.LANES = LANES;
endmodule
