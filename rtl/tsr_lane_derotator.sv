module tsr_lane_derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  phase,
  input  logic [31:0] sample,
  output logic [15:0] derotated,
  output logic        busy
);

  // round(2047 sin(2 pi k / 512)), half away from zero; the step is always
  // even in units of 1/1024, so the phase is kept in units of 1/512
  localparam logic [10:0] SINE [129] = '{
    11'd0,    11'd25,   11'd50,   11'd75,   11'd100,  11'd126,  11'd151,  11'd176,
    11'd201,  11'd226,  11'd251,  11'd275,  11'd300,  11'd325,  11'd350,  11'd375,
    11'd399,  11'd424,  11'd449,  11'd473,  11'd497,  11'd522,  11'd546,  11'd570,
    11'd594,  11'd618,  11'd642,  11'd666,  11'd690,  11'd713,  11'd737,  11'd760,
    11'd783,  11'd807,  11'd830,  11'd852,  11'd875,  11'd898,  11'd920,  11'd943,
    11'd965,  11'd987,  11'd1009, 11'd1031, 11'd1052, 11'd1074, 11'd1095, 11'd1116,
    11'd1137, 11'd1158, 11'd1179, 11'd1199, 11'd1219, 11'd1239, 11'd1259, 11'd1279,
    11'd1299, 11'd1318, 11'd1337, 11'd1356, 11'd1375, 11'd1393, 11'd1411, 11'd1430,
    11'd1447, 11'd1465, 11'd1483, 11'd1500, 11'd1517, 11'd1533, 11'd1550, 11'd1566,
    11'd1582, 11'd1598, 11'd1614, 11'd1629, 11'd1644, 11'd1659, 11'd1674, 11'd1688,
    11'd1702, 11'd1716, 11'd1729, 11'd1743, 11'd1756, 11'd1769, 11'd1781, 11'd1793,
    11'd1805, 11'd1817, 11'd1828, 11'd1840, 11'd1850, 11'd1861, 11'd1871, 11'd1881,
    11'd1891, 11'd1901, 11'd1910, 11'd1919, 11'd1927, 11'd1936, 11'd1944, 11'd1951,
    11'd1959, 11'd1966, 11'd1973, 11'd1979, 11'd1986, 11'd1992, 11'd1997, 11'd2003,
    11'd2008, 11'd2012, 11'd2017, 11'd2021, 11'd2025, 11'd2028, 11'd2032, 11'd2035,
    11'd2037, 11'd2039, 11'd2041, 11'd2043, 11'd2045, 11'd2046, 11'd2046, 11'd2047,
    11'd2047
  };

  // steps: sine, cosine, real-part products, imaginary-part products, sum
  logic sine_step;
  logic cosine_step;
  logic real_step;
  logic imaginary_step;
  logic sum_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sine_step <= 1'b0;
      cosine_step <= 1'b0;
      real_step <= 1'b0;
      imaginary_step <= 1'b0;
      sum_step <= 1'b0;
    end else begin
      sine_step <= start;
      cosine_step <= sine_step;
      real_step <= cosine_step;
      imaginary_step <= real_step;
      sum_step <= imaginary_step;
    end
  end

  // quarter-wave table; the cosine is the sine a quarter cycle on
  logic [8:0]  table_phase;
  logic [7:0]  table_index;
  logic [10:0] table_value;
  logic [11:0] newest;
  logic [11:0] previous;
  logic [11:0] oldest_negated;

  assign table_phase = cosine_step ? phase + 9'd128 : phase;
  assign table_index = table_phase[7] ? 8'd128 - {1'b0, table_phase[6:0]} : {1'b0, table_phase[6:0]};
  assign table_value = SINE[table_index];

  always_ff @(posedge clk) begin
    newest <= table_phase[8] ? -{1'b0, table_value} : {1'b0, table_value};
    previous <= newest;
    oldest_negated <= -previous;
  end

  logic signed [15:0] whitened_re;
  logic signed [15:0] whitened_im;

  always_ff @(posedge clk) begin
    if (cosine_step) begin
      whitened_re <= sample[15:0];
      whitened_im <= sample[31:16];
    end
  end

  // real part e.re cos + e.im sin, then imaginary part e.re (-sin) + e.im cos;
  // each product registered, then summed
  logic signed [11:0] factor_re;
  logic signed [27:0] product_first;
  logic signed [27:0] product_second;
  logic [16:0]        shifted;

  assign factor_re = imaginary_step ? oldest_negated : newest;

  always_ff @(posedge clk) begin
    product_first <= whitened_re * factor_re;
    product_second <= whitened_im * $signed(previous);
    shifted <= 17'((product_first + product_second) >>> 11);
  end

  // real part five cycles after start, imaginary part six
  assign derotated = shifted[16] != shifted[15] ? {shifted[16], {15{~shifted[16]}}} : shifted[15:0];
  assign busy = sine_step | cosine_step | real_step | imaginary_step | sum_step;

endmodule
