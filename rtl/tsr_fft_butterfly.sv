module tsr_fft_butterfly (
  input  logic        clk,
  input  logic [31:0] a,           // {im, re}
  input  logic [31:0] b,           // {im, re}
  input  logic [16:0] b_sum,       // b.re + b.im
  input  logic [44:0] twiddle,     // {re, im - re, re + im}, 15 bits each
  output logic [31:0] sum,         // two cycles after the inputs
  output logic [31:0] difference
);

  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] b_re_im;
  logic signed [14:0] twiddle_re;
  logic signed [14:0] twiddle_difference;
  logic signed [14:0] twiddle_sum;

  assign b_re = b[15:0];
  assign b_im = b[31:16];
  assign b_re_im = b_sum;
  assign twiddle_re = twiddle[44:30];
  assign twiddle_difference = twiddle[29:15];
  assign twiddle_sum = twiddle[14:0];

  // three products, re = k1 - k3 and im = k1 + k2
  logic signed [31:0] product_k1;
  logic signed [31:0] product_k2;
  logic signed [31:0] product_k3;
  logic        [31:0] a_first;

  always_ff @(posedge clk) begin
    product_k1 <= b_re_im * twiddle_re;
    product_k2 <= b_re * twiddle_difference;
    product_k3 <= b_im * twiddle_sum;
    a_first <= a;
  end

  // rotated b, asr 13
  logic signed [31:0] rotated_re_full;
  logic signed [31:0] rotated_im_full;
  logic signed [17:0] rotated_re;
  logic signed [17:0] rotated_im;
  logic        [31:0] a_second;

  assign rotated_re_full = product_k1 - product_k3;
  assign rotated_im_full = product_k1 + product_k2;

  always_ff @(posedge clk) begin
    rotated_re <= rotated_re_full[30:13];
    rotated_im <= rotated_im_full[30:13];
    a_second <= a_first;
  end

  // outputs, asr 1, kept to 16 bits
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] difference_re;
  logic signed [18:0] difference_im;

  assign a_re = a_second[15:0];
  assign a_im = a_second[31:16];
  assign sum_re = 19'(a_re) + 19'(rotated_re);
  assign sum_im = 19'(a_im) + 19'(rotated_im);
  assign difference_re = 19'(a_re) - 19'(rotated_re);
  assign difference_im = 19'(a_im) - 19'(rotated_im);

  assign sum = {sum_im[16:1], sum_re[16:1]};
  assign difference = {difference_im[16:1], difference_re[16:1]};

endmodule
