module tsr_lane (
  input  logic        clk,
  input  logic        rst_n,

  // one pilot-region sample a cycle, samples 4 to 75 back to back
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [4:0]  hypothesis,
  input  logic [31:0] sample,

  // pilot search result, held until the next pass's compare
  output logic        result_valid,
  output logic [15:0] result_metric,
  output logic [3:0]  result_timing,
  output logic [23:0] result_peak,
  output logic [21:0] result_energy,

  output logic        busy
);

  import tsr_pkg::*;

  // The pilot reference turns by exactly a quarter cycle over each symbol,
  // so a timing's correlation is a sum over the pilot symbols of four-sample
  // group terms, A - jB for a rising symbol and A + jB for a falling one,
  // each turned back by the quarter reached before the symbol.
  function automatic logic [31:0] quarter_table();
    logic [1:0] quarter;
    quarter = 2'd0;
    for (int k = 0; k < PILOT_SYMBOLS; k++) begin
      quarter_table[2*k +: 2] = quarter;
      quarter = PILOT[PILOT_SYMBOLS-1-k] ? quarter + 2'd1 : quarter - 2'd1;
    end
  endfunction

  localparam logic [31:0] QUARTER = quarter_table();
  localparam logic [6:0]  LAST_SAMPLE = 7'(TIMING_FIRST + TIMINGS - 1 + 4 * PILOT_SYMBOLS - 1);

  // The search expects a pass's results a fixed time after its samples, so
  // result_valid is held back by the cycles that the pipeline below saves.
  localparam int RESULT_DELAY = 4;

  // input registers, phase and its table entries
  logic               input_valid;
  logic [6:0]         input_index;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic [8:0]         step;
  logic [8:0]         phase;
  logic [8:0]         next_phase;
  logic [4:0]         offset;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  assign offset = {~hypothesis[4], hypothesis[3:0]};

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

  function automatic logic signed [11:0] sine_of(input logic [8:0] angle);
    logic [7:0]  index;
    logic [10:0] value;
    index = angle[7] ? 8'd128 - {1'b0, angle[6:0]} : {1'b0, angle[6:0]};
    value = SINE[index];
    sine_of = angle[8] ? -{1'b0, value} : {1'b0, value};
  endfunction

  always_comb begin
    if (!sample_valid) begin
      next_phase = phase;
    end else if (sample_first) begin
      next_phase = {offset[4], offset[4], offset, 2'b00};
    end else begin
      next_phase = phase + step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  // the table entries are looked up from the next phase, so that they are
  // ready with the sample in the input register
  always_ff @(posedge clk) begin
    input_re <= sample[15:0];
    input_im <= sample[31:16];
    phase <= next_phase;
    sine <= sine_of(next_phase);
    cosine <= sine_of(next_phase + 9'd128);
    if (sample_valid) begin
      if (sample_first) begin
        input_index <= 7'(TIMING_FIRST);
        step <= {{4{offset[4]}}, offset};
      end else begin
        input_index <= input_index + 7'd1;
      end
    end
  end

  // derotation: products and their sums in one step
  logic               valid_y;
  logic [6:0]         index_y;
  logic signed [27:0] re_cosine;
  logic signed [27:0] im_sine;
  logic signed [27:0] im_cosine;
  logic signed [27:0] re_sine;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  function automatic logic signed [15:0] saturate(input logic signed [28:0] sum);
    logic signed [17:0] shifted;
    shifted = 18'(sum >>> 11);
    if (shifted > 18'sd32767) begin
      saturate = 16'sh7fff;
    end else if (shifted < -18'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  assign re_cosine = input_re * cosine;
  assign im_sine = input_im * sine;
  assign im_cosine = input_im * cosine;
  assign re_sine = input_re * sine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_y <= 1'b0;
    end else begin
      valid_y <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_y <= input_index;
    y_re <= saturate(29'(re_cosine) + 29'(im_sine));
    y_im <= saturate(29'(im_cosine) - 29'(re_sine));
  end

  // group sums of the four samples from s: A = 2y(s) + y(s+1) + y(s+2) and
  // B = y(s) + y(s+1) + 2y(s+2) + 2y(s+3)
  logic signed [15:0] history_re [3];
  logic signed [15:0] history_im [3];
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [18:0] b_re;
  logic signed [18:0] b_im;

  always_ff @(posedge clk) begin
    history_re[0] <= y_re;
    history_im[0] <= y_im;
    for (int i = 1; i < 3; i++) begin
      history_re[i] <= history_re[i-1];
      history_im[i] <= history_im[i-1];
    end
    a_re <= 18'(history_re[2]) + 18'(history_re[2]) + 18'(history_re[1]) + 18'(history_re[0]);
    a_im <= 18'(history_im[2]) + 18'(history_im[2]) + 18'(history_im[1]) + 18'(history_im[0]);
    b_re <= 19'(history_re[2]) + 19'(history_re[1]) + 19'(history_re[0]) + 19'(history_re[0])
            + 19'(y_re) + 19'(y_re);
    b_im <= 19'(history_im[2]) + 19'(history_im[1]) + 19'(history_im[0]) + 19'(history_im[0])
            + 19'(y_im) + 19'(y_im);
  end

  // terms into three rings: timings 4 to 7, 8 to 11, and 12
  logic signed [19:0] rising_re;
  logic signed [19:0] rising_im;
  logic signed [19:0] falling_re;
  logic signed [19:0] falling_im;

  assign rising_re = 20'(a_re) + 20'(b_im);
  assign rising_im = 20'(a_im) - 20'(b_re);
  assign falling_re = 20'(a_re) - 20'(b_im);
  assign falling_im = 20'(a_im) + 20'(b_re);

  function automatic logic signed [39:0] turned_term(input logic rising, input logic [1:0] quarter,
                                                     input logic signed [19:0] up_re, input logic signed [19:0] up_im,
                                                     input logic signed [19:0] down_re, input logic signed [19:0] down_im);
    logic signed [19:0] re;
    logic signed [19:0] im;
    re = rising ? up_re : down_re;
    im = rising ? up_im : down_im;
    case (quarter)
      2'd0: turned_term = {im, re};
      2'd1: turned_term = {-re, im};
      2'd2: turned_term = {-im, -re};
      default: turned_term = {re, -im};
    endcase
  endfunction

  // each ring's symbol, its direction and its quarter are registered with
  // the group sums, to keep their decode out of the ring sums
  logic [6:0]         group_start;
  logic               update [3];
  logic               start [3];
  logic               rising [3];
  logic [1:0]         quarter [3];
  logic signed [19:0] term_re [3];
  logic signed [19:0] term_im [3];
  logic               tail_start;

  assign group_start = index_y - 7'd3;

  always_ff @(posedge clk) begin
    logic [6:0] symbol [3];
    symbol[0] = 7'((group_start - 7'd4) >> 2);
    symbol[1] = 7'((group_start - 7'd8) >> 2);
    symbol[2] = 7'((group_start - 7'd12) >> 2);
    for (int r = 0; r < 3; r++) begin
      start[r] <= symbol[r] == 7'd0;
      rising[r] <= PILOT[PILOT_SYMBOLS-1-int'(symbol[r][3:0])];
      quarter[r] <= QUARTER[2*symbol[r][3:0] +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 3; r++) begin
        update[r] <= 1'b0;
      end
      tail_start <= 1'b0;
    end else begin
      update[0] <= valid_y && index_y >= 7'(TIMING_FIRST + 3) && group_start <= 7'd67;
      update[1] <= valid_y && index_y >= 7'(TIMING_FIRST + 3) && group_start >= 7'd8 && group_start <= 7'd71;
      update[2] <= valid_y && index_y >= 7'(TIMING_FIRST + 3) && group_start >= 7'd12 && group_start[1:0] == 2'd0;
      tail_start <= valid_y && index_y >= 7'(TIMING_FIRST + 3) && group_start == 7'd67;
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      {term_im[r], term_re[r]} = turned_term(rising[r], quarter[r], rising_re, rising_im, falling_re, falling_im);
    end
  end

  logic signed [23:0] ring_a_re [4];
  logic signed [23:0] ring_a_im [4];
  logic signed [23:0] ring_b_re [4];
  logic signed [23:0] ring_b_im [4];
  logic signed [23:0] ring_c_re;
  logic signed [23:0] ring_c_im;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      ring_a_re[i] <= ring_a_re[i+1];
      ring_a_im[i] <= ring_a_im[i+1];
      ring_b_re[i] <= ring_b_re[i+1];
      ring_b_im[i] <= ring_b_im[i+1];
    end
    ring_a_re[3] <= (start[0] ? 24'sd0 : ring_a_re[0]) + (update[0] ? 24'(term_re[0]) : 24'sd0);
    ring_a_im[3] <= (start[0] ? 24'sd0 : ring_a_im[0]) + (update[0] ? 24'(term_im[0]) : 24'sd0);
    ring_b_re[3] <= (start[1] ? 24'sd0 : ring_b_re[0]) + (update[1] ? 24'(term_re[1]) : 24'sd0);
    ring_b_im[3] <= (start[1] ? 24'sd0 : ring_b_im[0]) + (update[1] ? 24'(term_im[1]) : 24'sd0);
    if (update[2]) begin
      ring_c_re <= (start[2] ? 24'sd0 : ring_c_re) + 24'(term_re[2]);
      ring_c_im <= (start[2] ? 24'sd0 : ring_c_im) + 24'(term_im[2]);
    end
  end

  // After the last term of the first ring, its head holds timings 4 to 7 in
  // turn, then the second ring's head 8 to 11, then the third ring 12.
  // the ring that the count reads is kept beside it, to keep its decode out
  // of the magnitude's path
  logic [3:0] tail_count;
  logic       tail_active;
  logic [1:0] tail_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      tail_count <= '0;
      tail_ring <= '0;
    end else if (tail_start) begin
      tail_active <= 1'b1;
      tail_count <= '0;
      tail_ring <= '0;
    end else if (tail_active) begin
      tail_count <= tail_count + 4'd1;
      if (tail_count == 4'd3) begin
        tail_ring <= 2'd1;
      end else if (tail_count == 4'd7) begin
        tail_ring <= 2'd2;
      end
      if (tail_count == 4'(TIMINGS - 1)) begin
        tail_active <= 1'b0;
      end
    end
  end

  // correlation magnitude, larger part plus half the smaller
  logic signed [23:0] correlation_re;
  logic signed [23:0] correlation_im;
  logic [23:0]        absolute_re;
  logic [23:0]        absolute_im;
  logic               peak_valid;
  logic [3:0]         peak_timing;
  logic [23:0]        peak;

  always_comb begin
    if (tail_ring == 2'd0) begin
      correlation_re = ring_a_re[0];
      correlation_im = ring_a_im[0];
    end else if (tail_ring == 2'd1) begin
      correlation_re = ring_b_re[0];
      correlation_im = ring_b_im[0];
    end else begin
      correlation_re = ring_c_re;
      correlation_im = ring_c_im;
    end
  end

  assign absolute_re = 24'(correlation_re[23] ? -25'(correlation_re) : 25'(correlation_re));
  assign absolute_im = 24'(correlation_im[23] ? -25'(correlation_im) : 25'(correlation_im));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= tail_active;
    end
  end

  always_ff @(posedge clk) begin
    peak_timing <= tail_count;
    if (absolute_re >= absolute_im) begin
      peak <= absolute_re + {1'b0, absolute_im[23:1]};
    end else begin
      peak <= absolute_im + {1'b0, absolute_re[23:1]};
    end
  end

  // energy over the 64 samples of each timing, taken from the oldest group
  // sample so that it meets its peak; each sample's place in the sum travels
  // with it (first sample, into the delay, out of the delay)
  logic [2:0]  energy_valid;
  logic [2:0]  energy_mark [3];
  logic        abs_valid;
  logic [2:0]  abs_mark;
  logic [15:0] sample_abs_re;
  logic [15:0] sample_abs_im;
  logic        magnitude_valid;
  logic [2:0]  magnitude_mark;
  logic [16:0] magnitude;
  logic [16:0] magnitude_delay [8];
  logic [21:0] energy;
  logic        energy_first;
  logic        energy_push;
  logic        energy_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= '0;
      abs_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      energy_valid <= {energy_valid[1:0], valid_y};
      abs_valid <= energy_valid[2];
      magnitude_valid <= abs_valid;
    end
  end

  always_ff @(posedge clk) begin
    energy_mark[0] <= {index_y == 7'(TIMING_FIRST), index_y < 7'(TIMING_FIRST + TIMINGS - 1),
                       index_y >= 7'(TIMING_FIRST + 4 * PILOT_SYMBOLS)};
    energy_mark[1] <= energy_mark[0];
    energy_mark[2] <= energy_mark[1];
    abs_mark <= energy_mark[2];
    sample_abs_re <= 16'(history_re[2][15] ? -17'(history_re[2]) : 17'(history_re[2]));
    sample_abs_im <= 16'(history_im[2][15] ? -17'(history_im[2]) : 17'(history_im[2]));
    magnitude_mark <= abs_mark;
    if (sample_abs_re >= sample_abs_im) begin
      magnitude <= 17'(sample_abs_re) + 17'(sample_abs_im[15:1]);
    end else begin
      magnitude <= 17'(sample_abs_im) + 17'(sample_abs_re[15:1]);
    end
  end

  assign {energy_first, energy_push, energy_pop} = magnitude_mark;

  always_ff @(posedge clk) begin
    if (magnitude_valid && (energy_push || energy_pop)) begin
      magnitude_delay[0] <= magnitude;
      for (int i = 1; i < 8; i++) begin
        magnitude_delay[i] <= magnitude_delay[i-1];
      end
    end
    if (magnitude_valid) begin
      energy <= (energy_first ? 22'd0 : energy) + 22'(magnitude) - (energy_pop ? 22'(magnitude_delay[7]) : 22'd0);
    end
  end

  // best timing, lowest on ties
  always_ff @(posedge clk) begin
    if (peak_valid && (peak_timing == 4'd0 || peak > result_peak)) begin
      result_timing <= peak_timing;
      result_peak <= peak;
      result_energy <= energy;
      result_metric <= peak[23:20] != 4'd0 ? 16'hffff : peak[19:4];
    end
  end

  logic [RESULT_DELAY-1:0] result_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pipe <= '0;
      result_valid <= 1'b0;
    end else begin
      result_pipe <= {result_pipe[RESULT_DELAY-2:0], peak_valid && peak_timing == 4'(TIMINGS - 1)};
      result_valid <= result_pipe[RESULT_DELAY-1];
    end
  end

  assign busy = input_valid | valid_y | update[0] | update[1] | update[2] | tail_start | (energy_valid != '0) | abs_valid | magnitude_valid
                | tail_active | peak_valid | (result_pipe != '0) | result_valid;

  // checks start one edge after reset, because a random start state can reach
  // the first edge before the reset synchronizer has cleared

  // the group sums need the pass's samples on consecutive cycles
  property samples_back_to_back;
    @(posedge clk) disable iff (!rst_n)
      $past(rst_n) && input_valid && input_index != LAST_SAMPLE |-> sample_valid && !sample_first;
  endproperty
  assert property (samples_back_to_back);

endmodule
