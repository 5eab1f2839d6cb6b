// The upper compare of saturate16 in rtl/tsr_canceller_lms.sv, as written and
// with one bit of its operand inverted, as sign-off's mutant draw changes it.
// Every value has the same compare result with bit 4 inverted, since 32,768
// is a multiple of 32 and so a value and the value with bit 4 inverted lie on
// the same side of it; with bit 15 inverted they do not (the bad case).
module saturate_compare #(
  parameter int BIT = 4
) (
  input  logic signed [35:0] value,
  output logic               same
);
  logic signed [35:0] mutated;
  assign mutated = value ^ (36'sd1 <<< BIT);
  assign same = (value > 36'sd32767) == (mutated > 36'sd32767);
endmodule
