module tsr_lane (
  input  logic        clk,
  input  logic        rst_n,

  // one pilot-region sample every second cycle, announced with its read
  input  logic        advance,
  input  logic        advance_first,
  input  logic [4:0]  hypothesis,
  input  logic [31:0] sample,

  // pilot search result, held until the next pass's search
  output logic        result_valid,
  output logic [15:0] result_metric,
  output logic [3:0]  result_timing,
  output logic [23:0] result_peak,
  output logic [21:0] result_energy,

  output logic        busy
);

  import tsr_pkg::*;

  // the pilot reference turns by exactly a quarter cycle over each symbol,
  // so the correlation is a sum over the pilot symbols of four-sample group
  // sums, each rotated by the quarter at the symbol's start (two bits a
  // symbol in ROTATION)
  function automatic logic [31:0] rotation_table();
    logic [1:0] quarter;
    quarter = 2'd0;
    for (int k = 0; k < PILOT_SYMBOLS; k++) begin
      rotation_table[2*k +: 2] = quarter;
      quarter = PILOT[PILOT_SYMBOLS-1-k] ? quarter + 2'd1 : quarter - 2'd1;
    end
  endfunction

  localparam logic [31:0] ROTATION = rotation_table();

  // a negated group sum is added as its ones' complement, so the
  // accumulator starts from the number of such terms instead of zero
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

  // The schedule counts cycles from the real part of sample 4 at the
  // derotator output, real parts at even counts. The group sum that starts
  // at sample s enters the rings at counts 2s + 1 and 2s + 2, timing tau
  // leaves its ring at 2 tau + 122, and its peak meets its energy at
  // 2 tau + 126.
  localparam logic [7:0] LAST_CYCLE = 8'd151;

  // phase accumulator
  logic [8:0] step;
  logic [8:0] phase;
  logic [4:0] offset;

  assign offset = {~hypothesis[4], hypothesis[3:0]};

  always_ff @(posedge clk) begin
    if (advance) begin
      if (advance_first) begin
        step <= {{4{offset[4]}}, offset};
        phase <= {offset[4], offset[4], offset, 2'b00};
      end else begin
        phase <= phase + step;
      end
    end
  end

  logic [15:0] derotated;
  logic        derotator_busy;

  tsr_lane_derotator u_derotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (advance),
    .phase     (phase),
    .sample    (sample),
    .derotated (derotated),
    .busy      (derotator_busy)
  );

  // cycle count, and the controls of each cycle decoded one cycle ahead
  logic [3:0] first_delay;
  logic [7:0] count;
  logic [7:0] count_next;
  logic       counting;
  logic       counting_next;

  assign count_next = first_delay[3] ? 8'd0 : count + 8'd1;
  assign counting_next = first_delay[3] || (counting && count != LAST_CYCLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      counting <= 1'b0;
      count <= '0;
    end else begin
      first_delay <= {first_delay[2:0], advance & advance_first};
      counting <= counting_next;
      if (counting_next) begin
        count <= count_next;
      end
    end
  end

  // group sums over four samples, one part a cycle
  logic signed [15:0] value_history [4];
  logic signed [16:0] pair;
  logic signed [16:0] pair_history [4];
  logic signed [17:0] first_sum [3];
  logic signed [17:0] first_last;
  logic signed [18:0] second_sum;
  logic signed [18:0] second_last;

  assign pair = 17'(value_history[1]) + 17'($signed(derotated));

  always_ff @(posedge clk) begin
    value_history[0] <= derotated;
    pair_history[0] <= pair;
    for (int i = 1; i < 4; i++) begin
      value_history[i] <= value_history[i-1];
      pair_history[i] <= pair_history[i-1];
    end
    first_sum[0] <= 18'(pair_history[1]) + 18'(value_history[3]) + 18'($signed(derotated));
    first_sum[1] <= first_sum[0];
    first_sum[2] <= first_sum[1];
    second_sum <= 19'(pair_history[3]) + 19'($signed({pair, 1'b0}));
    first_last <= first_sum[2];
    second_last <= second_sum;
  end

  // rising and falling group sums, first -/+ j second, at even cycles
  logic signed [19:0] rising_re;
  logic signed [19:0] rising_im;
  logic signed [19:0] falling_re;
  logic signed [19:0] falling_im;

  always_ff @(posedge clk) begin
    if (!count[0]) begin
      rising_re <= 20'(first_last) + 20'(second_sum);
      rising_im <= 20'(first_sum[2]) - 20'(second_last);
      falling_re <= 20'(first_last) - 20'(second_sum);
      falling_im <= 20'(first_sum[2]) + 20'(second_last);
    end
  end

  // ring controls: update, start, and which group sum enters, swapped and
  // negated
  logic [6:0] group_next;
  logic [4:0] symbol_next;
  logic       imaginary;
  logic [2:0] update;
  logic [2:0] start;
  logic [2:0] rising;
  logic [2:0] swap;
  logic [2:0] negate;

  assign group_next = 7'((count_next - 8'd1) >> 1);
  assign symbol_next = group_next[6:2];

  always_ff @(posedge clk) begin
    imaginary <= !count_next[0];
    update[0] <= counting_next && group_next >= 7'd4 && group_next <= 7'd67;
    update[1] <= counting_next && group_next >= 7'd8 && group_next <= 7'd71;
    update[2] <= counting_next && group_next >= 7'd12 && group_next <= 7'd72 && group_next[1:0] == 2'd0;
    start[0] <= group_next <= 7'd7;
    start[1] <= group_next <= 7'd11;
    start[2] <= group_next == 7'd12;
    for (int r = 0; r < 3; r++) begin
      logic [3:0] symbol;
      logic [1:0] quarter;
      symbol = 4'(symbol_next - 5'(r + 1));
      quarter = ROTATION[2*symbol +: 2];
      rising[r] <= PILOT[PILOT_SYMBOLS-1-int'(symbol)];
      swap[r] <= quarter[0] ^ !count_next[0];
      negate[r] <= !count_next[0] ? quarter[1] ^ quarter[0] : quarter[1];
    end
  end

  function automatic logic [23:0] rotated_term(input logic rising_sum, input logic swap_parts,
                                               input logic negate_term);
    logic [19:0] term;
    if (rising_sum) begin
      term = swap_parts ? rising_im : rising_re;
    end else begin
      term = swap_parts ? falling_im : falling_re;
    end
    rotated_term = {{4{term[19]}}, term} ^ {24{negate_term}};
  endfunction

  // correlation rings, real and imaginary entries in turn: timings 4 to 7,
  // 8 to 11, and 12
  logic [23:0] ring_a [8];
  logic [23:0] ring_b [8];
  logic [23:0] ring_c [2];
  logic [23:0] term_a;
  logic [23:0] term_b;
  logic [23:0] term_c;
  logic [23:0] offset_start;
  logic [23:0] sum_a;
  logic [23:0] sum_b;
  logic [23:0] sum_c;

  always_comb begin
    term_a = update[0] ? rotated_term(rising[0], swap[0], negate[0]) : '0;
    term_b = update[1] ? rotated_term(rising[1], swap[1], negate[1]) : '0;
    term_c = update[2] ? rotated_term(rising[2], swap[2], negate[2]) : '0;
  end

  assign offset_start = imaginary ? OFFSET_IM : OFFSET_RE;
  assign sum_a = (start[0] ? offset_start : ring_a[0]) + term_a;
  assign sum_b = (start[1] ? offset_start : ring_b[0]) + term_b;
  assign sum_c = (start[2] ? offset_start : ring_c[0]) + term_c;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      ring_a[i] <= ring_a[i+1];
      ring_b[i] <= ring_b[i+1];
    end
    ring_a[7] <= sum_a;
    ring_b[7] <= sum_b;
    ring_c[0] <= ring_c[1];
    ring_c[1] <= sum_c;
  end

  // correlation magnitude: real part, then imaginary part, of timings 4 to 12
  logic signed [23:0] correlation;
  logic [1:0]         correlation_ring;
  logic [22:0]        absolute;
  logic [22:0]        absolute_last;
  logic [22:0]        peak_larger;
  logic [21:0]        peak_half;
  logic [23:0]        peak;

  always_ff @(posedge clk) begin
    if (count_next <= 8'd137) begin
      correlation_ring <= 2'd0;
    end else if (count_next <= 8'd145) begin
      correlation_ring <= 2'd1;
    end else begin
      correlation_ring <= 2'd2;
    end
  end

  always_comb begin
    case (correlation_ring)
      2'd0: correlation = ring_a[7];
      2'd1: correlation = ring_b[7];
      default: correlation = ring_c[1];
    endcase
  end

  always_ff @(posedge clk) begin
    absolute <= 23'(correlation[23] ? -correlation : correlation);
    absolute_last <= absolute;
    if (absolute >= absolute_last) begin
      peak_larger <= absolute;
      peak_half <= absolute_last[22:1];
    end else begin
      peak_larger <= absolute_last;
      peak_half <= absolute[22:1];
    end
    peak <= 24'(peak_larger) + 24'(peak_half);
  end

  // energy over the 64 samples of each timing, from samples two parts behind
  logic signed [15:0] energy_input;
  logic [15:0]        sample_abs;
  logic [15:0]        sample_abs_last;
  logic [15:0]        sample_larger;
  logic [14:0]        sample_half;
  logic [15:0]        sample_magnitude;
  logic [15:0]        energy_delay [8];
  logic [21:0]        energy;
  logic [6:0]         energy_sample_next;
  logic               energy_update;
  logic               energy_first;
  logic               energy_push;
  logic               energy_pop;

  assign energy_input = value_history[1];
  assign energy_sample_next = 7'((count_next + 8'd2) >> 1);

  always_ff @(posedge clk) begin
    energy_update <= counting_next && !count_next[0]
                     && energy_sample_next >= 7'd4 && energy_sample_next <= 7'd75;
    energy_first <= energy_sample_next == 7'd4;
    energy_push <= energy_sample_next <= 7'd11;
    energy_pop <= energy_sample_next >= 7'd68;
  end

  always_ff @(posedge clk) begin
    sample_abs <= 16'(energy_input[15] ? -17'(energy_input) : 17'(energy_input));
    sample_abs_last <= sample_abs;
    if (sample_abs >= sample_abs_last) begin
      sample_larger <= sample_abs;
      sample_half <= sample_abs_last[15:1];
    end else begin
      sample_larger <= sample_abs_last;
      sample_half <= sample_abs[15:1];
    end
    sample_magnitude <= sample_larger + {1'b0, sample_half};
    if (energy_update && (energy_push || energy_pop)) begin
      energy_delay[0] <= sample_magnitude;
      for (int i = 1; i < 8; i++) begin
        energy_delay[i] <= energy_delay[i-1];
      end
    end
    if (energy_update) begin
      energy <= (energy_first ? 22'd0 : energy) + 22'(sample_magnitude)
                - (energy_pop ? 22'(energy_delay[7]) : 22'd0);
    end
  end

  // best timing, lowest on ties
  logic       compare;
  logic       compare_first;
  logic [3:0] compare_timing;

  always_ff @(posedge clk) begin
    compare <= counting_next && !count_next[0] && count_next >= 8'd134 && count_next <= 8'd150;
    compare_first <= count_next == 8'd134;
    compare_timing <= 4'((count_next - 8'd134) >> 1);
  end

  always_ff @(posedge clk) begin
    if (compare && (compare_first || peak > result_peak)) begin
      result_timing <= compare_timing;
      result_peak <= peak;
      result_energy <= energy;
      result_metric <= peak[23:20] != 4'd0 ? 16'hffff : peak[19:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= counting && count == LAST_CYCLE - 8'd1;
    end
  end

  assign busy = derotator_busy | counting | (first_delay != 4'd0);

endmodule
