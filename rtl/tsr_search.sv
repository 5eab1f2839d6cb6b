module tsr_search #(
  parameter int LANES = 8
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

  // a pass reads the pilot region, samples 4 to 75, on every second cycle;
  // the cycles between carry the data samples of the previous pass's best lane
  localparam logic [7:0] PASS_CYCLES = 8'd176;
  localparam logic [7:0] PILOT_CYCLES = 8'd144;
  localparam logic [7:0] FIRST_SAMPLE = 8'(TIMING_FIRST);
  localparam int PICKS = DATA_SYMBOLS + 1;

  logic search_clk;
  logic search_enable;

  // lane interface
  logic        lane_advance [LANES];
  logic [4:0]  lane_hypothesis [LANES];
  logic        lane_result_valid [LANES];
  logic [15:0] lane_metric [LANES];
  logic [3:0]  lane_timing [LANES];
  logic [23:0] lane_peak [LANES];
  logic [21:0] lane_energy [LANES];
  logic        lane_busy [LANES];

  // pass context, taken while the pass is still being read
  logic        result_valid;
  token_t      context_token;
  logic [5:0]  context_base;
  logic        context_last;

  // sequencer
  logic        sequence_active;
  token_t      sequence_token;
  logic [3:0]  sequence_pass;
  logic [5:0]  sequence_base;
  logic [7:0]  sequence_cycle;
  logic [7:0]  next_cycle;
  logic        next_pilot;
  logic        next_pass_end;
  logic [1:0]  passes_in_flight;
  logic [1:0]  last_pending;
  logic        slot_open;
  logic        accept_window;
  logic        accept_empty;
  logic        pass_start;
  logic        pass_done;
  logic        pilot_read;
  logic        pilot_first;
  logic        pick_read;
  logic        pick_wanted;
  logic        pick_last_read;
  logic [7:0]  pick_address;

  assign slot_open = slot_state[2*whitened_token.slot +: 2] <= 2'd1 && !last_pending[whitened_token.slot];
  assign accept_window = whitened_valid && !whitened_token.empty && !sequence_active && slot_open;
  assign accept_empty = whitened_valid && whitened_token.empty && !sequence_active && slot_open
                        && passes_in_flight == 2'd0 && !token_valid;
  assign whitened_ready = accept_window || accept_empty;

  assign next_pass_end = sequence_cycle == PASS_CYCLES - 8'd1;
  assign next_cycle = next_pass_end ? 8'd0 : sequence_cycle + 8'd1;
  assign pass_start = accept_window || (sequence_active && next_pass_end && sequence_pass != 4'(PASSES - 1));
  assign next_pilot = accept_window
                      || (sequence_active && !next_cycle[0] && next_cycle < PILOT_CYCLES
                          && !(next_pass_end && sequence_pass == 4'(PASSES - 1)));

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
    end else if (accept_window) begin
      sequence_active <= 1'b1;
      sequence_token <= whitened_token;
      sequence_pass <= '0;
      sequence_base <= '0;
      sequence_cycle <= '0;
    end else if (sequence_active) begin
      sequence_cycle <= next_cycle;
      if (next_pass_end) begin
        sequence_pass <= sequence_pass + 4'd1;
        sequence_base <= sequence_base + 6'(LANES);
        if (sequence_pass == 4'(PASSES - 1)) begin
          sequence_active <= 1'b0;
        end
      end
    end
  end

  // read port: pilot reads first, data picks in the cycles between
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      whitened_read <= 1'b0;
      pilot_read <= 1'b0;
      pilot_first <= 1'b0;
      pick_read <= 1'b0;
    end else begin
      whitened_read <= next_pilot || (pick_wanted && !pick_read);
      pilot_read <= next_pilot;
      pick_read <= !next_pilot && pick_wanted && !pick_read;
      if (next_pilot) begin
        pilot_first <= accept_window || next_pass_end;
        whitened_read_buffer <= accept_window ? whitened_token.buffer : sequence_token.buffer;
        whitened_read_address <= accept_window ? FIRST_SAMPLE : FIRST_SAMPLE + 8'(next_cycle >> 1);
      end else begin
        pilot_first <= 1'b0;
        whitened_read_buffer <= context_token.buffer;
        whitened_read_address <= pick_address;
      end
    end
  end

  // slots whose last token is on its way to the combiner
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      last_pending <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (whitened_ready && whitened_token.last && whitened_token.slot == s[0]) begin
          last_pending[s] <= 1'b1;
        end else if (token_valid && token_ready && token.last && token.slot == s[0]) begin
          last_pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      passes_in_flight <= '0;
    end else begin
      passes_in_flight <= passes_in_flight + 2'(pass_start) - 2'(pass_done);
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

  // lanes, each behind its own clock gate
  logic [5:0] pilot_base;

  always_ff @(posedge search_clk) begin
    if (next_pilot) begin
      pilot_base <= accept_window ? 6'd0 : next_pass_end ? sequence_base + 6'(LANES) : sequence_base;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [5:0] hypothesis;
    logic       lane_clk;
    logic       lane_enable;

    assign hypothesis = pilot_base + 6'(l);
    assign lane_advance[l] = pilot_read && hypothesis < 6'(HYPOTHESES);
    assign lane_hypothesis[l] = hypothesis[4:0];
    assign lane_enable = !rst_n || lane_advance[l] || lane_busy[l];

    tsr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    tsr_lane u_lane (
      .clk            (lane_clk),
      .rst_n          (rst_n),
      .advance        (lane_advance[l]),
      .advance_first  (pilot_first),
      .hypothesis     (lane_hypothesis[l]),
      .sample         (whitened_read_data),
      .result_valid   (lane_result_valid[l]),
      .result_metric  (lane_metric[l]),
      .result_timing  (lane_timing[l]),
      .result_peak    (lane_peak[l]),
      .result_energy  (lane_energy[l]),
      .busy           (lane_busy[l])
    );
  end

  assign result_valid = lane_result_valid[0];

  always_ff @(posedge search_clk) begin
    if (result_valid) begin
      context_token <= sequence_token;
      context_base <= sequence_base;
      context_last <= sequence_pass == 4'(PASSES - 1);
    end
  end

  // best lane of the pass: largest metric, lowest lane on ties
  localparam int TREE = 16;

  logic        leaf_valid [TREE];
  logic [15:0] leaf_metric [TREE];
  logic        pair_valid [TREE/2];
  logic [15:0] pair_metric [TREE/2];
  logic [3:0]  pair_lane [TREE/2];
  logic        four_valid [TREE/4];
  logic [15:0] four_metric [TREE/4];
  logic [3:0]  four_lane [TREE/4];
  logic        quarter_valid [4];
  logic [15:0] quarter_metric [4];
  logic [3:0]  quarter_lane [4];
  logic        quarter_ready;
  logic        best_ready;
  logic [LANE_BITS-1:0] best_lane;

  always_comb begin
    for (int i = 0; i < TREE; i++) begin
      if (i < LANES) begin
        leaf_valid[i] = 7'(sequence_base) + 7'(i) < 7'(HYPOTHESES);
        leaf_metric[i] = lane_metric[i];
      end else begin
        leaf_valid[i] = 1'b0;
        leaf_metric[i] = '0;
      end
    end
    for (int i = 0; i < TREE / 2; i++) begin
      if (leaf_valid[2*i+1] && (!leaf_valid[2*i] || leaf_metric[2*i+1] > leaf_metric[2*i])) begin
        pair_valid[i] = 1'b1;
        pair_metric[i] = leaf_metric[2*i+1];
        pair_lane[i] = 4'(2 * i + 1);
      end else begin
        pair_valid[i] = leaf_valid[2*i];
        pair_metric[i] = leaf_metric[2*i];
        pair_lane[i] = 4'(2 * i);
      end
    end
    for (int i = 0; i < TREE / 4; i++) begin
      if (pair_valid[2*i+1] && (!pair_valid[2*i] || pair_metric[2*i+1] > pair_metric[2*i])) begin
        four_valid[i] = 1'b1;
        four_metric[i] = pair_metric[2*i+1];
        four_lane[i] = pair_lane[2*i+1];
      end else begin
        four_valid[i] = pair_valid[2*i];
        four_metric[i] = pair_metric[2*i];
        four_lane[i] = pair_lane[2*i];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    quarter_valid <= four_valid;
    quarter_metric <= four_metric;
    quarter_lane <= four_lane;
  end

  logic        half_valid [2];
  logic [15:0] half_metric [2];
  logic [3:0]  half_lane [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (quarter_valid[2*i+1] && (!quarter_valid[2*i] || quarter_metric[2*i+1] > quarter_metric[2*i])) begin
        half_valid[i] = 1'b1;
        half_metric[i] = quarter_metric[2*i+1];
        half_lane[i] = quarter_lane[2*i+1];
      end else begin
        half_valid[i] = quarter_valid[2*i];
        half_metric[i] = quarter_metric[2*i];
        half_lane[i] = quarter_lane[2*i];
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      quarter_ready <= 1'b0;
      best_ready <= 1'b0;
    end else begin
      quarter_ready <= result_valid;
      best_ready <= quarter_ready;
    end
  end

  always_ff @(posedge search_clk) begin
    if (quarter_ready) begin
      if (half_valid[1] && half_metric[1] > half_metric[0]) begin
        best_lane <= LANE_BITS'(half_lane[1]);
      end else begin
        best_lane <= LANE_BITS'(half_lane[0]);
      end
    end
  end

  // SINR code of the best lane
  logic [23:0] selected_peak;
  logic [21:0] selected_energy;
  logic [23:0] noise;
  logic [7:0]  peak_level;
  logic [7:0]  noise_level;
  logic [9:0]  level_difference;
  logic        noise_ready;
  logic        level_ready;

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

  assign selected_peak = lane_peak[best_lane];
  assign selected_energy = lane_energy[best_lane];

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      noise_ready <= 1'b0;
      level_ready <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      noise_ready <= best_ready;
      level_ready <= noise_ready;
      pass_valid <= level_ready;
    end
  end

  logic signed [24:0] noise_difference;

  assign noise_difference = $signed({2'b00, selected_energy, 1'b0}) - $signed({1'b0, selected_peak});
  assign level_difference = 10'(peak_level) - 10'(noise_level) + 10'(SINR_OFFSET);

  always_ff @(posedge search_clk) begin
    if (best_ready) begin
      noise <= noise_difference < 25'sd1 ? 24'd1 : noise_difference[23:0];
    end
    if (noise_ready) begin
      peak_level <= log8(selected_peak);
      noise_level <= log8(noise);
    end
    if (level_ready) begin
      pass_sinr <= level_difference[9] ? 8'd0 : level_difference[8] ? 8'd255 : level_difference[7:0];
      pass_hypothesis <= 5'(context_base + 6'(best_lane));
      pass_metric <= lane_metric[best_lane];
      pass_timing <= lane_timing[best_lane];
    end
  end

  // data samples of the best lane, every fourth from tau* + 63, read and
  // derotated here
  logic [5:0]  picks_left;
  logic [8:0]  pick_phase;
  logic [8:0]  pick_step;
  logic [4:0]  best_offset;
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

  logic [4:0]  best_hypothesis;
  logic [7:0]  best_first_pick;
  logic [8:0]  derotator_phase;

  assign best_hypothesis = 5'(context_base + 6'(best_lane));
  assign best_offset = {~best_hypothesis[4], best_hypothesis[3:0]};
  assign best_first_pick = 8'(lane_timing[best_lane]) + 8'(TIMING_FIRST + 4 * PILOT_SYMBOLS - 1);
  assign pick_wanted = picks_left != 6'd0;
  assign pick_last_read = picks_left == 6'd1 && context_last;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      picks_left <= '0;
    end else if (best_ready) begin
      picks_left <= 6'(PICKS);
      pick_first <= 1'b1;
      pick_address <= best_first_pick;
      pick_phase <= 9'($signed(best_offset) * $signed({1'b0, best_first_pick}));
      pick_step <= {{2{best_offset[4]}}, best_offset, 2'b00};
    end else if (pick_read) begin
      picks_left <= picks_left - 6'd1;
      pick_first <= 1'b0;
      pick_address <= pick_address + 8'd4;
      pick_phase <= pick_phase + pick_step;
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
    .start        (best_ready),
    .symbol_valid (symbol_valid),
    .symbol_re    (difference_re),
    .symbol_im    (difference_im),
    .llr_valid    (pass_llr_valid),
    .llr_index    (pass_llr_index),
    .llr          (pass_llr),
    .busy         (sova_busy)
  );

  assign pass_done = pass_llr_valid && pass_llr_index == 6'(DATA_SYMBOLS - 1);

  // tokens to the combiner, in order
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (accept_empty) begin
      token_valid <= 1'b1;
      token <= whitened_token;
    end else if (pass_done && context_last) begin
      token_valid <= 1'b1;
      token <= context_token;
    end else if (token_ready) begin
      token_valid <= 1'b0;
    end
  end

  // metric writes, one lane a cycle
  logic       write_active;
  logic [LANE_BITS-1:0] write_lane;
  logic [5:0] write_hypothesis;
  logic       write_grant;

  assign write_hypothesis = context_base + 6'(write_lane);

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else if (quarter_ready) begin
      write_active <= 1'b1;
      write_lane <= '0;
    end else if (write_grant) begin
      write_lane <= write_lane + 1'b1;
      if (write_lane == LANE_BITS'(LANES - 1) || write_hypothesis == 6'(HYPOTHESES - 1)) begin
        write_active <= 1'b0;
      end
    end
  end

  // metrics memory: registered arbiter, the engine first, and the cycle after
  // a read left idle with the address held
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic        memory_hold;
  logic [2:0]  read_pipe;
  logic        sw_busy;
  logic        sw_release;

  assign write_grant = write_active && !memory_hold;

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
      end else if (write_active) begin
        memory_enable <= 1'b1;
        memory_write <= 1'b1;
        memory_address <= (context_token.slot ? 9'(8 * BURSTS) : 9'd0) + {1'b0, context_token.burst, 3'b000}
                          + 9'(write_hypothesis[4:2]);
        memory_write_data <= {4{lane_metric[write_lane]}};
        memory_write_mask <= 64'hffff << {write_hypothesis[1:0], 4'b0000};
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
  assign search_enable = !rst_n || whitened_valid || sequence_active || whitened_read || pick_wanted
                         || pick_derotator_busy || pick_pipe != 6'd0 || pick_valid || difference_step
                         || difference_valid || difference_done || symbol_valid || release_pipe != 2'd0
                         || whitened_release || passes_in_flight != 2'd0 || token_valid || sova_busy
                         || write_active || sw_request || sw_busy || sw_ack || memory_enable || memory_hold
                         || read_pipe != 3'd0;

  tsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // checks start one edge after reset, because a random start state can reach
  // the first edge before the reset synchronizer has cleared

  // the pass context is taken while the pass is being read
  property context_in_pass;
    @(posedge search_clk) disable iff (!rst_n) $past(rst_n) && result_valid |-> sequence_active;
  endproperty
  assert property (context_in_pass);

  // results of a pass come after the previous pass's data has left
  property results_apart;
    @(posedge search_clk) disable iff (!rst_n) $past(rst_n) && result_valid |-> !sova_busy && picks_left == 6'd0;
  endproperty
  assert property (results_apart);

  // the cycle after a metrics read is the macro's no-operation cycle
  property read_holds_address;
    @(posedge search_clk) disable iff (!rst_n)
      $past(rst_n) && memory_enable && !memory_write |=> !memory_enable && $stable(memory_address);
  endproperty
  assert property (read_holds_address);

endmodule
