// the gear-shift's halving of one operand: an arithmetic shift right by one
// where halve is set
module tsr_gear_halve (
  input  logic signed [15:0] value,
  input  logic               halve,
  output logic signed [15:0] result
);
  assign result = halve ? value >>> 1 : value;
endmodule
