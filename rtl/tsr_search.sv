module tsr_search #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // whitened windows
  input  logic                  whitened_valid,
  input  tsr_pkg::token_t       whitened_token,
  output logic                  whitened_ready,
  output logic                  whitened_read,
  output logic                  whitened_read_buffer,
  output logic [7:0]            whitened_read_address,
  input  logic [31:0]           whitened_read_data,
  output logic                  whitened_release,
  output logic                  whitened_release_buffer,

  // software port of the metrics
  input  logic                  sw_request,
  input  logic [8:0]            sw_address,
  output logic                  sw_ack,
  output logic [63:0]           sw_read_data,

  // combiner
  input  logic [3:0]            slot_state,
  output logic                  pass_valid,
  output logic [4:0]            pass_hypothesis,
  output logic [15:0]           pass_metric,
  output logic [3:0]            pass_timing,
  output logic [7:0]            pass_sinr,
  output logic                  pass_llr_valid,
  output logic [5:0]            pass_llr_index,
  output logic [7:0]            pass_llr,
  output logic                  token_valid,
  output tsr_pkg::token_t       token,
  input  logic                  token_ready
);

  import tsr_pkg::*;

  localparam int PASSES = (HYPOTHESES + LANES - 1) / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int PASS_BITS = $clog2(PASSES + 1);
  localparam logic [7:0] FIRST_SAMPLE = 8'(TIMING_FIRST);
  localparam logic [7:0] LAST_SAMPLE = 8'(TIMING_FIRST + TIMINGS - 1 + 4 * PILOT_SYMBOLS - 1);
  localparam int PICKS = DATA_SYMBOLS + 1;

  logic search_clk;
  logic search_enable;

  // The search holds one window from its start check to its last data read.
  // The SOVA and the token of that window then run on their own registers,
  // while the next window's passes go on.
  logic        window_busy;
  logic        result_busy;
  token_t      window_token;
  logic [1:0]  slot_closing;
  logic        slot_open;
  logic        accept_window;
  logic        accept_empty;

  assign slot_open = slot_state[2*whitened_token.slot +: 2] <= 2'd1 && !slot_closing[whitened_token.slot];
  assign accept_window = whitened_valid && !whitened_token.empty && !window_busy && slot_open;
  assign accept_empty = whitened_valid && whitened_token.empty && !window_busy && !result_busy && !token_valid
                        && slot_open;
  assign whitened_ready = accept_window || accept_empty;

  // a slot closes when its last burst passes the start check, and opens again
  // only once the combiner has taken the last token and streamed the slot
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      slot_closing <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (whitened_ready && whitened_token.last && whitened_token.slot == s[0]) begin
          slot_closing[s] <= 1'b1;
        end else if (token_valid && token_ready && token.last && token.slot == s[0]) begin
          slot_closing[s] <= 1'b0;
        end
      end
    end
  end

  // pilot reads: samples 4 to 75 for each pass, passes back to back
  logic                 sequence_active;
  logic [PASS_BITS-1:0] sequence_pass;
  logic [5:0]           sequence_base;
  logic [7:0]           sequence_address;
  logic                 sequence_pass_end;
  logic                 sequence_end;
  logic                 pilot_read;
  logic                 pilot_first;
  logic                 pilot_last;
  logic                 pilot_final;
  logic [5:0]           pilot_base;
  logic                 pick_read;
  logic                 pick_wanted;
  logic                 pass_done;
  logic [7:0]           pick_address;

  assign sequence_pass_end = sequence_address == LAST_SAMPLE;
  assign sequence_end = sequence_pass_end && sequence_pass == PASS_BITS'(PASSES - 1);

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
    end else if (accept_window) begin
      sequence_active <= 1'b1;
      sequence_pass <= '0;
      sequence_base <= '0;
      sequence_address <= FIRST_SAMPLE;
    end else if (sequence_active) begin
      sequence_address <= sequence_pass_end ? FIRST_SAMPLE : sequence_address + 8'd1;
      if (sequence_pass_end) begin
        sequence_pass <= sequence_pass + 1'b1;
        sequence_base <= sequence_base + 6'(LANES);
      end
      if (sequence_end) begin
        sequence_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (accept_window) begin
      window_token <= whitened_token;
    end
  end

  // read port, data picks only after the last pass
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      whitened_read <= 1'b0;
      pilot_read <= 1'b0;
      pick_read <= 1'b0;
    end else begin
      whitened_read <= sequence_active || (pick_wanted && !pick_read);
      pilot_read <= sequence_active;
      pick_read <= !sequence_active && pick_wanted && !pick_read;
    end
  end

  always_ff @(posedge search_clk) begin
    whitened_read_buffer <= window_token.buffer;
    whitened_read_address <= sequence_active ? sequence_address : pick_address;
    pilot_first <= sequence_address == FIRST_SAMPLE;
    pilot_last <= sequence_pass_end;
    pilot_final <= sequence_end;
    pilot_base <= sequence_base;
  end

  // the read data comes two cycles after the read and is registered once
  // more before it reaches the lanes
  logic [1:0]  pilot_pipe;
  logic [1:0]  first_pipe;
  logic [1:0]  last_pipe;
  logic [1:0]  final_pipe;
  logic [5:0]  base_pipe [2];
  logic        broadcast_valid;
  logic        broadcast_first;
  logic        broadcast_last;
  logic        broadcast_final;
  logic [5:0]  broadcast_base;
  logic [31:0] broadcast_sample;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      pilot_pipe <= '0;
      broadcast_valid <= 1'b0;
    end else begin
      pilot_pipe <= {pilot_pipe[0], pilot_read};
      broadcast_valid <= pilot_pipe[1];
    end
  end

  always_ff @(posedge search_clk) begin
    first_pipe <= {first_pipe[0], pilot_first};
    last_pipe <= {last_pipe[0], pilot_last};
    final_pipe <= {final_pipe[0], pilot_final};
    base_pipe[0] <= pilot_base;
    base_pipe[1] <= base_pipe[0];
    broadcast_first <= first_pipe[1];
    broadcast_last <= last_pipe[1];
    broadcast_final <= final_pipe[1];
    broadcast_base <= base_pipe[1];
    broadcast_sample <= whitened_read_data;
  end

  // lanes, each behind its own clock gate
  logic        lane_result_valid [LANES];
  logic [15:0] lane_metric [LANES];
  logic [3:0]  lane_timing [LANES];
  logic [23:0] lane_peak [LANES];
  logic [21:0] lane_energy [LANES];
  logic        lane_busy [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [5:0] hypothesis;
    logic       sample_valid;
    logic       lane_clk;
    logic       lane_enable;

    assign hypothesis = broadcast_base + 6'(l);
    assign sample_valid = broadcast_valid && hypothesis < 6'(HYPOTHESES);
    assign lane_enable = !rst_n || sample_valid || lane_busy[l];

    tsr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    tsr_lane u_lane (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .sample_valid  (sample_valid),
      .sample_first  (broadcast_first),
      .hypothesis    (hypothesis[4:0]),
      .sample        (broadcast_sample),
      .result_valid  (lane_result_valid[l]),
      .result_metric (lane_metric[l]),
      .result_timing (lane_timing[l]),
      .result_peak   (lane_peak[l]),
      .result_energy (lane_energy[l]),
      .busy          (lane_busy[l])
    );
  end

  // pass context, taken with the pass's last sample; its results follow
  // before the next pass's last sample
  logic [5:0] result_base;
  logic       result_final;

  always_ff @(posedge search_clk) begin
    if (broadcast_valid && broadcast_last) begin
      result_base <= broadcast_base;
      result_final <= broadcast_final;
    end
  end

  // Scan of a pass's lanes, one a cycle: each lane's metric is written to the
  // metrics memory and compared with the window's best so far (largest
  // metric, lowest hypothesis on ties).
  logic                 scan_active;
  logic                 scan_final;
  logic                 scan_first;
  logic [LANE_BITS-1:0] scan_lane;
  logic [5:0]           scan_hypothesis;
  logic                 scan_step;
  logic                 scan_end;
  logic                 write_grant;
  logic                 window_first_pass;

  assign scan_hypothesis = result_base + 6'(scan_lane);
  assign scan_step = scan_active && write_grant;
  assign scan_end = scan_step && (scan_lane == LANE_BITS'(LANES - 1) || scan_hypothesis == 6'(HYPOTHESES - 1));

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else if (lane_result_valid[0]) begin
      scan_active <= 1'b1;
      scan_lane <= '0;
      scan_final <= result_final;
      scan_first <= result_base == 6'd0;
    end else if (scan_step) begin
      scan_lane <= scan_lane + 1'b1;
      scan_first <= 1'b0;
      if (scan_end) begin
        scan_active <= 1'b0;
      end
    end
  end

  logic        best_take;
  logic [4:0]  best_hypothesis;
  logic [15:0] best_metric;
  logic [3:0]  best_timing;
  logic [23:0] best_peak;
  logic [21:0] best_energy;

  assign window_first_pass = scan_first;
  assign best_take = scan_step && (window_first_pass || lane_metric[scan_lane] > best_metric);

  always_ff @(posedge search_clk) begin
    if (best_take) begin
      best_hypothesis <= scan_hypothesis[4:0];
      best_metric <= lane_metric[scan_lane];
      best_timing <= lane_timing[scan_lane];
      best_peak <= lane_peak[scan_lane];
      best_energy <= lane_energy[scan_lane];
    end
  end

  // SINR code of the window's best hypothesis
  logic        noise_ready;
  logic        level_ready;
  logic        best_ready;
  logic [23:0] noise;
  logic [7:0]  peak_level;
  logic [7:0]  noise_level;
  logic [9:0]  level_difference;
  logic [7:0]  best_sinr;
  logic signed [24:0] noise_difference;

  function automatic logic [7:0] log8(input logic [23:0] value);
    logic [4:0]  leading;
    logic [26:0] extended;
    leading = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        leading = 5'(i);
      end
    end
    extended = {value, 3'b000};
    log8 = value == 24'd0 ? 8'd0 : {leading, extended[leading +: 3]};
  endfunction

  assign noise_difference = $signed({2'b00, best_energy, 1'b0}) - $signed({1'b0, best_peak});
  assign level_difference = 10'(peak_level) - 10'(noise_level) + 10'(SINR_OFFSET);

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      noise_ready <= 1'b0;
      level_ready <= 1'b0;
    end else begin
      noise_ready <= scan_end && scan_final;
      level_ready <= noise_ready;
    end
  end

  // one log8 for both levels: the peak's as the noise is taken, the noise's a cycle later
  logic [7:0] level;

  assign level = log8(level_ready ? noise : best_peak);

  always_ff @(posedge search_clk) begin
    if (noise_ready) begin
      noise <= noise_difference < 25'sd1 ? 24'd1 : noise_difference[23:0];
      peak_level <= level;
    end
    if (level_ready) begin
      noise_level <= level;
    end
  end

  // The window's best, its SINR and the first data read's address and phase
  // are copied at the end of the last pass into registers of the SOVA's side,
  // so that the next window's first pass cannot overwrite them.
  logic       copy_waiting;
  logic       window_copy;
  logic [4:0] best_offset;
  logic [7:0] best_first_pick;

  assign best_offset = {~best_hypothesis[4], best_hypothesis[3:0]};
  assign best_first_pick = 8'(best_timing) + 8'(TIMING_FIRST + 4 * PILOT_SYMBOLS - 1);
  assign best_sinr = level_difference[9] ? 8'd0 : level_difference[8] ? 8'd255 : level_difference[7:0];
  assign window_copy = copy_waiting && !result_busy && token_ready;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      best_ready <= 1'b0;
      copy_waiting <= 1'b0;
    end else begin
      best_ready <= level_ready;
      if (best_ready) begin
        copy_waiting <= 1'b1;
      end else if (window_copy) begin
        copy_waiting <= 1'b0;
      end
    end
  end

  token_t     result_token;
  logic [7:0] result_sinr;

  always_ff @(posedge search_clk) begin
    if (best_ready) begin
      result_sinr <= best_sinr;
    end
    if (window_copy) begin
      result_token <= window_token;
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= window_copy;
    end
  end

  always_ff @(posedge search_clk) begin
    if (window_copy) begin
      pass_hypothesis <= best_hypothesis;
      pass_metric <= best_metric;
      pass_timing <= best_timing;
      pass_sinr <= result_sinr;
    end
  end

  // the window is busy from its start check to its last data read
  logic pick_last_read;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
    end else if (accept_window) begin
      window_busy <= 1'b1;
    end else if (pick_read && pick_last_read) begin
      window_busy <= 1'b0;
    end
  end

  // buffer release three cycles after the last data read
  logic [1:0] release_pipe;
  logic [1:0] release_buffer_pipe;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      release_pipe <= '0;
      whitened_release <= 1'b0;
    end else begin
      release_pipe <= {release_pipe[0], pick_read && pick_last_read};
      whitened_release <= release_pipe[1];
    end
  end

  always_ff @(posedge search_clk) begin
    release_buffer_pipe <= {release_buffer_pipe[0], whitened_read_buffer};
    whitened_release_buffer <= release_buffer_pipe[1];
  end

  // data samples of the window's best hypothesis, every fourth from tau* + 63,
  // read and derotated for the shared SOVA; the last read is tau* + 222, one
  // sample early, so that it stays inside the burst when tau* is a sample late
  logic [5:0]  picks_left;
  logic [8:0]  pick_phase;
  logic [8:0]  pick_step;
  logic [8:0]  pick_last_step;
  logic        pick_next_last;
  logic [15:0] pick_derotated;
  logic        pick_derotator_busy;
  logic [5:0]  pick_pipe;
  logic        pick_pipe_first [6];
  logic        pick_first;
  logic [15:0] pick_re;
  logic [31:0] pick_a;
  logic [31:0] pick_b;
  logic [16:0] pick_b_negated_im;
  logic        pick_valid;
  logic        pick_valid_first;

  logic [8:0]  derotator_phase;

  assign pick_wanted = picks_left != 6'd0;
  assign pick_last_read = picks_left == 6'd1;
  assign pick_next_last = picks_left == 6'd2;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      picks_left <= '0;
    end else if (window_copy) begin
      picks_left <= 6'(PICKS);
      pick_first <= 1'b1;
      pick_address <= best_first_pick;
      pick_phase <= 9'($signed(best_offset) * $signed({1'b0, best_first_pick}));
      pick_step <= {{2{best_offset[4]}}, best_offset, 2'b00};
      pick_last_step <= 9'($signed(best_offset) * 3);
    end else if (pick_read) begin
      picks_left <= picks_left - 6'd1;
      pick_first <= 1'b0;
      pick_address <= pick_address + (pick_next_last ? 8'd3 : 8'd4);
      pick_phase <= pick_phase + (pick_next_last ? pick_last_step : pick_step);
    end
  end

  always_ff @(posedge search_clk) begin
    if (pick_read) begin
      derotator_phase <= pick_phase;
    end
  end

  tsr_lane_derotator u_pick_derotator (
    .clk       (search_clk),
    .rst_n     (rst_n),
    .start     (pick_read),
    .phase     (derotator_phase),
    .sample    (whitened_read_data),
    .derotated (pick_derotated),
    .busy      (pick_derotator_busy)
  );

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      pick_pipe <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick_pipe <= {pick_pipe[4:0], pick_read};
      pick_valid <= pick_pipe[5];
    end
  end

  always_ff @(posedge search_clk) begin
    pick_pipe_first[0] <= pick_first;
    for (int i = 1; i < 6; i++) begin
      pick_pipe_first[i] <= pick_pipe_first[i-1];
    end
    pick_valid_first <= pick_pipe_first[5];
    if (pick_pipe[4]) begin
      pick_re <= pick_derotated;
    end
    if (pick_pipe[5]) begin
      pick_a <= {pick_derotated, pick_re};
      pick_b <= pick_a;
      pick_b_negated_im <= -17'($signed(pick_a[31:16]));
    end
  end

  // differential sample a conj(b): real part, then imaginary part; each
  // product registered, then summed
  logic               difference_step;
  logic signed [16:0] factor_first;
  logic signed [15:0] factor_second;
  logic signed [32:0] difference_first;
  logic signed [31:0] difference_second;
  logic signed [20:0] difference_product;
  logic [15:0]        difference_re;
  logic [15:0]        difference_im;
  logic               difference_valid;
  logic               difference_done;
  logic               symbol_valid;

  function automatic logic [15:0] saturate_shift(input logic [20:0] shifted);
    if (shifted[20:15] != {6{shifted[15]}}) begin
      saturate_shift = shifted[20] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate_shift = shifted[15:0];
    end
  endfunction

  assign factor_first = difference_step ? pick_b_negated_im : 17'($signed(pick_b[15:0]));
  assign factor_second = difference_step ? pick_b[15:0] : pick_b[31:16];

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      difference_step <= 1'b0;
      difference_valid <= 1'b0;
      difference_done <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      difference_step <= pick_valid && !pick_valid_first;
      difference_valid <= difference_step;
      difference_done <= difference_valid;
      symbol_valid <= difference_done;
    end
  end

  always_ff @(posedge search_clk) begin
    difference_first <= $signed(pick_a[15:0]) * factor_first;
    difference_second <= $signed(pick_a[31:16]) * factor_second;
    difference_product <= 21'((difference_first + 33'(difference_second)) >>> 12);
    if (difference_valid) begin
      difference_re <= saturate_shift(difference_product);
    end
    if (difference_done) begin
      difference_im <= saturate_shift(difference_product);
    end
  end

  logic sova_busy;

  tsr_sova u_sova (
    .clk          (search_clk),
    .rst_n        (rst_n),
    .start        (window_copy),
    .symbol_valid (symbol_valid),
    .symbol_re    (difference_re),
    .symbol_im    (difference_im),
    .llr_valid    (pass_llr_valid),
    .llr_index    (pass_llr_index),
    .llr          (pass_llr),
    .busy         (sova_busy)
  );

  assign pass_done = pass_llr_valid && pass_llr_index == 6'(DATA_SYMBOLS - 1);

  // the window's result is owned by the SOVA's side until its token is taken
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      result_busy <= 1'b0;
    end else if (window_copy) begin
      result_busy <= 1'b1;
    end else if (token_valid && token_ready && !token.empty) begin
      result_busy <= 1'b0;
    end
  end

  // tokens to the combiner, in order
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (accept_empty) begin
      token_valid <= 1'b1;
      token <= whitened_token;
    end else if (pass_done) begin
      token_valid <= 1'b1;
      token <= result_token;
    end else if (token_ready) begin
      token_valid <= 1'b0;
    end
  end

  // metrics memory: registered arbiter, the engine first, and the cycle after
  // a read left idle with the address held
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [15:0] memory_metric;
  logic [3:0]  memory_quarter;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic        memory_hold;
  logic [2:0]  read_pipe;
  logic        sw_busy;
  logic        sw_release;

  assign write_grant = !memory_hold;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_hold <= 1'b0;
      read_pipe <= '0;
      sw_ack <= 1'b0;
      sw_busy <= 1'b0;
      sw_release <= 1'b0;
    end else begin
      memory_hold <= 1'b0;
      read_pipe <= {read_pipe[1:0], 1'b0};
      sw_ack <= read_pipe[2];
      sw_release <= sw_ack;
      if (sw_release) begin
        sw_busy <= 1'b0;
      end
      if (memory_hold) begin
        memory_enable <= 1'b0;
      end else if (scan_active) begin
        memory_enable <= 1'b1;
        memory_write <= 1'b1;
        memory_address <= (window_token.slot ? 9'(8 * BURSTS) : 9'd0) + {1'b0, window_token.burst, 3'b000}
                          + 9'(scan_hypothesis[4:2]);
        memory_metric <= lane_metric[scan_lane];
        memory_quarter <= 4'b0001 << scan_hypothesis[1:0];
      end else if (sw_request && !sw_busy) begin
        memory_enable <= 1'b1;
        memory_write <= 1'b0;
        memory_address <= sw_address;
        memory_hold <= 1'b1;
        read_pipe[0] <= 1'b1;
        sw_busy <= 1'b1;
      end else begin
        memory_enable <= 1'b0;
      end
    end
  end

  // one metric register and one mask bit a quarter of the word, spread over the word
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      memory_write_data[16*q +: 16] = memory_metric;
      memory_write_mask[16*q +: 16] = {16{memory_quarter[q]}};
    end
  end

  tsr_sram_512x64 u_metrics (
    .clk        (search_clk),
    .test_mode  (test_mode),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .write_mask (memory_write_mask),
    .read_data  (sw_read_data)
  );

  // clock gate of the search itself
  assign search_enable = !rst_n || whitened_valid || window_busy || result_busy || sequence_active || whitened_read
                         || pilot_read || pilot_pipe != 2'd0 || broadcast_valid || scan_active || noise_ready
                         || level_ready || best_ready || copy_waiting || pass_valid || pick_wanted
                         || pick_derotator_busy || pick_pipe != 6'd0 || pick_valid || difference_step
                         || difference_valid || difference_done || symbol_valid || release_pipe != 2'd0
                         || whitened_release || token_valid || sova_busy || sw_request || sw_busy || sw_ack
                         || memory_enable || memory_hold || read_pipe != 3'd0;

  tsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // checks start one edge after reset, because a random start state can reach
  // the first edge before the reset synchronizer has cleared

  // a pass's lanes are scanned before the next pass's results
  property scan_before_results;
    @(posedge search_clk) disable iff (!rst_n) $past(rst_n) && lane_result_valid[0] |-> !scan_active;
  endproperty
  assert property (scan_before_results);

  // the window's best is copied only once the previous window's SOVA is done
  property copy_after_result;
    @(posedge search_clk) disable iff (!rst_n) $past(rst_n) && window_copy |-> !sova_busy && !token_valid;
  endproperty
  assert property (copy_after_result);

  // pilot and data reads never meet on the read port
  property reads_apart;
    @(posedge search_clk) disable iff (!rst_n) $past(rst_n) && pick_read |-> !pilot_read;
  endproperty
  assert property (reads_apart);

  // the cycle after a metrics read is the macro's no-operation cycle
  property read_holds_address;
    @(posedge search_clk) disable iff (!rst_n)
      $past(rst_n) && memory_enable && !memory_write |=> !memory_enable && $stable(memory_address);
  endproperty
  assert property (read_holds_address);

endmodule
