module tsr_regs_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  // an increment in the cycle of a clear is kept, so the count reads 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else if (increment && count != '1) begin
      count <= count + 1'b1;
    end
  end

endmodule
