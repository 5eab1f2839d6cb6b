module tsr_lane (
  input  logic        clk,
  input  logic        rst_n,

  // phase control, one cycle ahead of the sample
  input  logic        advance,
  input  logic        advance_first,
  input  logic        advance_rewind,
  input  logic        advance_save,
  input  logic [4:0]  hypothesis,

  // whitened sample, {im, re}
  input  logic [31:0] sample,

  // derotated sample, {im, re}, three cycles after the sample
  output logic [31:0] derotated,

  // pilot search result, held until the next pass's result
  output logic        result_valid,
  output logic [15:0] result_metric,
  output logic [3:0]  result_timing,
  output logic [23:0] result_peak,
  output logic [21:0] result_energy,

  output logic        busy
);

  import tsr_pkg::*;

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

  // The pilot reference turns by exactly a quarter cycle over each symbol,
  // so the correlation is a sum over the 16 pilot symbols of four-sample
  // group sums, each rotated by the symbol's starting quarter. ROTATION packs
  // that quarter (two bits) for each symbol.
  function automatic logic [31:0] rotation_table();
    logic [1:0] quarter;
    quarter = 2'd0;
    for (int k = 0; k < PILOT_SYMBOLS; k++) begin
      rotation_table[2*k +: 2] = quarter;
      quarter = PILOT[PILOT_SYMBOLS-1-k] ? quarter + 2'd1 : quarter - 2'd1;
    end
  endfunction

  localparam logic [31:0] ROTATION = rotation_table();

  // A negated group sum is added as its ones' complement, and the
  // accumulator starts from the number of such terms instead of zero.
  function automatic logic [23:0] negation_count(input logic imaginary);
    logic [1:0] quarter;
    negation_count = '0;
    for (int k = 0; k < PILOT_SYMBOLS; k++) begin
      quarter = ROTATION[2*k +: 2];
      if (imaginary ? (quarter[1] ^ quarter[0]) : quarter[1]) begin
        negation_count = negation_count + 24'd1;
      end
    end
  endfunction

  localparam logic [23:0] OFFSET_RE = negation_count(1'b0);
  localparam logic [23:0] OFFSET_IM = negation_count(1'b1);

  localparam logic [6:0] RESULT_CYCLE = 7'd78;

  // phase accumulator
  logic [8:0] step;
  logic [8:0] phase;
  logic [8:0] phase_saved;
  logic [8:0] phase_next;
  logic [4:0] offset;

  assign offset = {~hypothesis[4], hypothesis[3:0]};

  always_comb begin
    if (advance_first) begin
      phase_next = {offset[4], offset[4], offset, 2'b00};
    end else if (advance_rewind) begin
      phase_next = phase_saved;
    end else begin
      phase_next = phase + step;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      phase <= phase_next;
      if (advance_first) begin
        step <= {{4{offset[4]}}, offset};
      end
      if (advance_save) begin
        phase_saved <= phase_next;
      end
    end
  end

  // valid and first flags down the derotation pipeline
  logic table_valid;
  logic table_first;
  logic product_valid;
  logic product_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      table_valid <= advance;
      table_first <= advance & advance_first;
      product_valid <= table_valid;
      product_first <= table_first;
    end
  end

  // quarter-wave table
  logic [1:0]  quadrant;
  logic [6:0]  table_index;
  logic [10:0] table_low;
  logic [10:0] table_high;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;
  logic [11:0] cosine;
  logic [11:0] sine;

  assign quadrant = phase[8:7];
  assign table_index = phase[6:0];
  assign table_low = SINE[{1'b0, table_index}];
  assign table_high = SINE[8'd128 - {1'b0, table_index}];
  assign sine_magnitude = quadrant[0] ? table_high : table_low;
  assign cosine_magnitude = quadrant[0] ? table_low : table_high;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  logic signed [15:0] whitened_re;
  logic signed [15:0] whitened_im;

  always_ff @(posedge clk) begin
    cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    sine <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    whitened_re <= sample[15:0];
    whitened_im <= sample[31:16];
  end

  // derotation products
  logic signed [27:0] product_re;
  logic signed [27:0] product_im;

  always_ff @(posedge clk) begin
    product_re <= 28'(whitened_re * $signed(cosine)) + 28'(whitened_im * $signed(sine));
    product_im <= 28'(whitened_im * $signed(cosine)) - 28'(whitened_re * $signed(sine));
  end

  function automatic logic [15:0] saturate_shift(input logic [27:0] value);
    logic [16:0] shifted;
    shifted = value[27:11];
    if (shifted[16] != shifted[15]) begin
      saturate_shift = shifted[16] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate_shift = shifted[15:0];
    end
  endfunction

  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  assign y_re = saturate_shift(product_re);
  assign y_im = saturate_shift(product_im);
  assign derotated = {y_im, y_re};

  // cycle count of the pass, 0 with the first sample at the derotator output
  logic [6:0] count;
  logic       counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= '0;
    end else if (product_first) begin
      counting <= 1'b1;
      count <= '0;
    end else if (counting) begin
      count <= count + 7'd1;
      if (count == RESULT_CYCLE) begin
        counting <= 1'b0;
      end
    end
  end

  // group sums over four samples
  logic signed [15:0] delay1_re;
  logic signed [15:0] delay1_im;
  logic signed [15:0] delay2_re;
  logic signed [15:0] delay2_im;
  logic signed [16:0] pair_re;
  logic signed [16:0] pair_im;
  logic signed [16:0] skip_re;
  logic signed [16:0] skip_im;
  logic signed [16:0] pair1_re;
  logic signed [16:0] pair1_im;
  logic signed [16:0] pair2_re;
  logic signed [16:0] pair2_im;
  logic signed [17:0] first_sum_re;
  logic signed [17:0] first_sum_im;
  logic signed [17:0] first_delay_re;
  logic signed [17:0] first_delay_im;
  logic signed [18:0] second_sum_re;
  logic signed [18:0] second_sum_im;

  assign pair_re = 17'(delay1_re) + 17'(y_re);
  assign pair_im = 17'(delay1_im) + 17'(y_im);
  assign skip_re = 17'(delay2_re) + 17'(y_re);
  assign skip_im = 17'(delay2_im) + 17'(y_im);

  always_ff @(posedge clk) begin
    delay1_re <= y_re;
    delay1_im <= y_im;
    delay2_re <= delay1_re;
    delay2_im <= delay1_im;
    pair1_re <= pair_re;
    pair1_im <= pair_im;
    pair2_re <= pair1_re;
    pair2_im <= pair1_im;
    first_delay_re <= 18'(pair1_re) + 18'(skip_re);
    first_delay_im <= 18'(pair1_im) + 18'(skip_im);
    first_sum_re <= first_delay_re;
    first_sum_im <= first_delay_im;
    second_sum_re <= 19'(pair2_re) + 19'($signed({pair_re, 1'b0}));
    second_sum_im <= 19'(pair2_im) + 19'($signed({pair_im, 1'b0}));
  end

  // rising and falling group sums: first -/+ j second
  logic signed [19:0] rising_re;
  logic signed [19:0] rising_im;
  logic signed [19:0] falling_re;
  logic signed [19:0] falling_im;

  always_ff @(posedge clk) begin
    rising_re <= 20'(first_sum_re) + 20'(second_sum_im);
    rising_im <= 20'(first_sum_im) - 20'(second_sum_re);
    falling_re <= 20'(first_sum_re) - 20'(second_sum_im);
    falling_im <= 20'(first_sum_im) + 20'(second_sum_re);
  end

  // correlation rings: timings 4 to 7, 8 to 11, and 12
  logic [6:0] group;
  logic [4:0] group_symbol;

  assign group = count - 7'd1;
  assign group_symbol = group[6:2];

  logic [3:0]  symbol_a;
  logic [3:0]  symbol_b;
  logic [3:0]  symbol_c;
  logic        update_a;
  logic        update_b;
  logic        update_c;
  logic        start_a;
  logic        start_b;
  logic        start_c;

  assign update_a = counting && group >= 7'd4 && group <= 7'd67;
  assign update_b = counting && group >= 7'd8 && group <= 7'd71;
  assign update_c = counting && group >= 7'd12 && group <= 7'd72 && group[1:0] == 2'd0;
  assign start_a = group <= 7'd7;
  assign start_b = group <= 7'd11;
  assign start_c = group == 7'd12;
  assign symbol_a = 4'(group_symbol - 5'd1);
  assign symbol_b = 4'(group_symbol - 5'd2);
  assign symbol_c = 4'(group_symbol - 5'd3);

  function automatic logic [47:0] rotated_term(input logic [3:0] symbol,
                                               input logic [19:0] up_re, input logic [19:0] up_im,
                                               input logic [19:0] down_re, input logic [19:0] down_im);
    logic [1:0]  quarter;
    logic [19:0] term_re;
    logic [19:0] term_im;
    logic [19:0] chosen_re;
    logic [19:0] chosen_im;
    quarter = ROTATION[2*symbol +: 2];
    chosen_re = PILOT[PILOT_SYMBOLS-1-int'(symbol)] ? up_re : down_re;
    chosen_im = PILOT[PILOT_SYMBOLS-1-int'(symbol)] ? up_im : down_im;
    term_re = quarter[0] ? chosen_im : chosen_re;
    term_im = quarter[0] ? chosen_re : chosen_im;
    rotated_term = {{{4{term_im[19]}}, term_im} ^ {24{quarter[1] ^ quarter[0]}},
                    {{4{term_re[19]}}, term_re} ^ {24{quarter[1]}}};
  endfunction

  logic [47:0] ring_a [4];
  logic [47:0] ring_b [4];
  logic [47:0] ring_c;
  logic [47:0] term_a;
  logic [47:0] term_b;
  logic [47:0] term_c;
  logic [47:0] base_a;
  logic [47:0] base_b;
  logic [47:0] base_c;
  logic [47:0] sum_a;
  logic [47:0] sum_b;
  logic [47:0] sum_c;

  assign term_a = update_a ? rotated_term(symbol_a, rising_re, rising_im, falling_re, falling_im) : '0;
  assign term_b = update_b ? rotated_term(symbol_b, rising_re, rising_im, falling_re, falling_im) : '0;
  assign term_c = rotated_term(symbol_c, rising_re, rising_im, falling_re, falling_im);
  assign base_a = start_a ? {OFFSET_IM, OFFSET_RE} : ring_a[0];
  assign base_b = start_b ? {OFFSET_IM, OFFSET_RE} : ring_b[0];
  assign base_c = start_c ? {OFFSET_IM, OFFSET_RE} : ring_c;
  assign sum_a = {base_a[47:24] + term_a[47:24], base_a[23:0] + term_a[23:0]};
  assign sum_b = {base_b[47:24] + term_b[47:24], base_b[23:0] + term_b[23:0]};
  assign sum_c = {base_c[47:24] + term_c[47:24], base_c[23:0] + term_c[23:0]};

  always_ff @(posedge clk) begin
    ring_a[0] <= ring_a[1];
    ring_a[1] <= ring_a[2];
    ring_a[2] <= ring_a[3];
    ring_a[3] <= sum_a;
    ring_b[0] <= ring_b[1];
    ring_b[1] <= ring_b[2];
    ring_b[2] <= ring_b[3];
    ring_b[3] <= sum_b;
    if (update_c) begin
      ring_c <= sum_c;
    end
  end

  // correlation magnitude, timings in increasing order
  logic [47:0]        correlation;
  logic signed [23:0] correlation_re;
  logic signed [23:0] correlation_im;
  logic [22:0]        absolute_re;
  logic [22:0]        absolute_im;
  logic [23:0]        peak;

  always_comb begin
    if (count <= 7'd69) begin
      correlation = ring_a[3];
    end else if (count <= 7'd73) begin
      correlation = ring_b[3];
    end else begin
      correlation = ring_c;
    end
  end

  assign correlation_re = correlation[23:0];
  assign correlation_im = correlation[47:24];

  always_ff @(posedge clk) begin
    absolute_re <= 23'(correlation_re[23] ? -correlation_re : correlation_re);
    absolute_im <= 23'(correlation_im[23] ? -correlation_im : correlation_im);
    if (absolute_re >= absolute_im) begin
      peak <= 24'(absolute_re) + 24'(absolute_im[22:1]);
    end else begin
      peak <= 24'(absolute_im) + 24'(absolute_re[22:1]);
    end
  end

  // energy over the 64 samples of each timing, from samples two behind
  logic [15:0] sample_abs_re;
  logic [15:0] sample_abs_im;
  logic [15:0] sample_magnitude;
  logic [15:0] energy_delay [8];
  logic [21:0] energy;
  logic        energy_push;
  logic        energy_pop;

  assign energy_push = count >= 7'd4 && count <= 7'd11;
  assign energy_pop = count >= 7'd68 && count <= 7'd75;

  always_ff @(posedge clk) begin
    sample_abs_re <= 16'(delay2_re[15] ? -17'(delay2_re) : 17'(delay2_re));
    sample_abs_im <= 16'(delay2_im[15] ? -17'(delay2_im) : 17'(delay2_im));
    if (sample_abs_re >= sample_abs_im) begin
      sample_magnitude <= sample_abs_re + {1'b0, sample_abs_im[15:1]};
    end else begin
      sample_magnitude <= sample_abs_im + {1'b0, sample_abs_re[15:1]};
    end
    if (energy_push || energy_pop) begin
      energy_delay[0] <= sample_magnitude;
      for (int i = 1; i < 8; i++) begin
        energy_delay[i] <= energy_delay[i-1];
      end
    end
    if (counting && count >= 7'd4 && count <= 7'd75) begin
      energy <= (count == 7'd4 ? 22'd0 : energy) + 22'(sample_magnitude)
                - (energy_pop ? 22'(energy_delay[7]) : 22'd0);
    end
  end

  // best timing, lowest on ties
  logic [3:0]  best_timing;
  logic [23:0] best_peak;
  logic [21:0] best_energy;

  always_ff @(posedge clk) begin
    if (counting && count >= 7'd68 && count <= 7'd76) begin
      if (count == 7'd68 || peak > best_peak) begin
        best_timing <= 4'(count - 7'd68);
        best_peak <= peak;
        best_energy <= energy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= counting && count == RESULT_CYCLE - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (counting && count == RESULT_CYCLE - 7'd1) begin
      result_metric <= best_peak[23:20] != 4'd0 ? 16'hffff : best_peak[19:4];
      result_timing <= best_timing;
      result_peak <= best_peak;
      result_energy <= best_energy;
    end
  end

  assign busy = table_valid | product_valid | counting;

endmodule
