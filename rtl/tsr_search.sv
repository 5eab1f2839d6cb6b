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

  // A pass reads samples 4 to 75 for the pilot search, then 52 to 235 for
  // the data, so that the pass's best lane is known before its first pick.
  localparam logic [7:0] FIRST_SAMPLE = 8'd4;
  localparam logic [7:0] SECOND_START = 8'd72;
  localparam logic [7:0] SECOND_SAMPLE = 8'd52;
  localparam logic [7:0] SAVE_COUNT = SECOND_SAMPLE - FIRST_SAMPLE;
  localparam int PICKS = DATA_SYMBOLS + 1;

  logic search_clk;
  logic search_enable;

  // lane interface
  logic        lane_advance [LANES];
  logic [4:0]  lane_hypothesis [LANES];
  logic [31:0] lane_derotated [LANES];
  logic        lane_result_valid [LANES];
  logic [15:0] lane_metric [LANES];
  logic [3:0]  lane_timing [LANES];
  logic [23:0] lane_peak [LANES];
  logic [21:0] lane_energy [LANES];
  logic        lane_busy [LANES];

  // sequencer
  logic        sequence_active;
  token_t      sequence_token;
  logic [3:0]  sequence_pass;
  logic [5:0]  sequence_base;
  logic [7:0]  sequence_count;
  logic [1:0]  passes_in_flight;
  logic [1:0]  last_pending;
  logic        slot_open;
  logic        accept_window;
  logic        accept_empty;
  logic        pass_start;
  logic        pass_done;

  assign slot_open = slot_state[2*whitened_token.slot +: 2] <= 2'd1 && !last_pending[whitened_token.slot];
  assign accept_window = whitened_valid && !whitened_token.empty && !sequence_active && slot_open;
  assign accept_empty = whitened_valid && whitened_token.empty && !sequence_active && slot_open
                        && passes_in_flight == 2'd0 && !token_valid;
  assign whitened_ready = accept_window || accept_empty;
  assign pass_start = accept_window
                      || (sequence_active && sequence_count == 8'd255 && sequence_pass != 4'(PASSES - 1));

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      whitened_read <= 1'b0;
    end else if (accept_window) begin
      sequence_active <= 1'b1;
      sequence_token <= whitened_token;
      sequence_pass <= '0;
      sequence_base <= '0;
      sequence_count <= '0;
      whitened_read <= 1'b1;
      whitened_read_buffer <= whitened_token.buffer;
      whitened_read_address <= FIRST_SAMPLE;
    end else if (sequence_active) begin
      sequence_count <= sequence_count + 8'd1;
      if (sequence_count == SECOND_START - 8'd1) begin
        whitened_read_address <= SECOND_SAMPLE;
      end else if (sequence_count == 8'd255) begin
        whitened_read_address <= FIRST_SAMPLE;
      end else begin
        whitened_read_address <= whitened_read_address + 8'd1;
      end
      if (sequence_count == 8'd255) begin
        sequence_pass <= sequence_pass + 4'd1;
        sequence_base <= sequence_base + 6'(LANES);
        if (sequence_pass == 4'(PASSES - 1)) begin
          sequence_active <= 1'b0;
          whitened_read <= 1'b0;
        end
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

  // control down to the lanes: stage 1 with the read, stage 2 with the data,
  // stage 4 with the derotated sample
  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_rewind;
  logic       stage1_save;
  logic       stage1_second;
  logic       stage1_last;
  logic       stage1_buffer;
  logic [5:0] stage1_base;
  logic [7:0] stage1_index;
  logic       stage2_valid;
  logic       stage2_second;
  logic       stage2_last;
  logic       stage2_buffer;
  logic [7:0] stage2_index;
  logic       stage3_valid;
  logic       stage3_second;
  logic [7:0] stage3_index;
  logic       stage4_valid;
  logic       stage4_second;
  logic [7:0] stage4_index;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      whitened_release <= 1'b0;
    end else begin
      stage1_valid <= whitened_read;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      whitened_release <= stage2_valid && stage2_last;
    end
  end

  always_ff @(posedge search_clk) begin
    stage1_first <= sequence_count == 8'd0;
    stage1_rewind <= sequence_count == SECOND_START;
    stage1_save <= sequence_count == SAVE_COUNT;
    stage1_second <= sequence_count >= SECOND_START;
    stage1_last <= sequence_count == 8'd255 && sequence_pass == 4'(PASSES - 1);
    stage1_buffer <= whitened_read_buffer;
    stage1_base <= sequence_base;
    stage1_index <= whitened_read_address;
    stage2_second <= stage1_second;
    stage2_last <= stage1_last;
    stage2_buffer <= stage1_buffer;
    stage2_index <= stage1_index;
    stage3_second <= stage2_second;
    stage3_index <= stage2_index;
    stage4_second <= stage3_second;
    stage4_index <= stage3_index;
    whitened_release_buffer <= stage2_buffer;
  end

  // lanes, each behind its own clock gate
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [5:0] hypothesis;
    logic       lane_clk;
    logic       lane_enable;

    assign hypothesis = stage1_base + 6'(l);
    assign lane_advance[l] = stage1_valid && hypothesis < 6'(HYPOTHESES);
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
      .advance_first  (stage1_first),
      .advance_rewind (stage1_rewind),
      .advance_save   (stage1_save),
      .hypothesis     (lane_hypothesis[l]),
      .sample         (whitened_read_data),
      .derotated      (lane_derotated[l]),
      .result_valid   (lane_result_valid[l]),
      .result_metric  (lane_metric[l]),
      .result_timing  (lane_timing[l]),
      .result_peak    (lane_peak[l]),
      .result_energy  (lane_energy[l]),
      .busy           (lane_busy[l])
    );
  end

  // pass context, taken while the pass is still being read
  logic       result_valid;
  token_t     context_token;
  logic [5:0] context_base;
  logic       context_last;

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
        leaf_valid[i] = 6'(sequence_base) + 6'(i) < 6'(HYPOTHESES);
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

  // data samples of the best lane: every fourth from tau* + 63
  logic [7:0]  pick_index;
  logic [5:0]  picks_left;
  logic        pick_valid;
  logic        pick_first;
  logic [31:0] pick_a;
  logic [31:0] pick_b;
  logic        pick_match;

  assign pick_match = stage4_valid && stage4_second && picks_left != 6'd0 && stage4_index == pick_index;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      picks_left <= '0;
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_match;
      if (best_ready) begin
        picks_left <= 6'(PICKS);
        pick_index <= 8'(lane_timing[best_lane]) + 8'(TIMING_FIRST + 4 * PILOT_SYMBOLS - 1);
      end else if (pick_match) begin
        picks_left <= picks_left - 6'd1;
        pick_index <= pick_index + 8'd4;
      end
    end
  end

  always_ff @(posedge search_clk) begin
    if (best_ready) begin
      pick_first <= 1'b1;
    end else if (pick_valid) begin
      pick_first <= 1'b0;
    end
    if (pick_match) begin
      pick_a <= lane_derotated[best_lane];
      pick_b <= pick_a;
    end
  end

  // differential sample a conj(b), one multiplier over four cycles ending
  // before the next pick replaces a
  logic               product_first;
  logic [3:0]         product_step;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic signed [31:0] product;
  logic signed [31:0] partial;
  logic [15:0]        difference_re;
  logic [15:0]        difference_im;
  logic               difference_valid;

  function automatic logic [15:0] saturate_shift(input logic [32:0] value);
    logic [20:0] shifted;
    shifted = value[32:12];
    if (shifted[20:15] != {6{shifted[15]}}) begin
      saturate_shift = shifted[20] ? 16'h8000 : 16'h7fff;
    end else begin
      saturate_shift = shifted[15:0];
    end
  endfunction

  assign product_first = pick_valid && !pick_first;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      product_step <= '0;
      difference_valid <= 1'b0;
    end else begin
      product_step <= {product_step[2:0], product_first};
      difference_valid <= product_step[3];
    end
  end

  assign factor_a = (product_first || product_step[2]) ? pick_a[15:0] : pick_a[31:16];
  assign factor_b = (product_first || product_step[1]) ? pick_b[15:0] : pick_b[31:16];

  always_ff @(posedge search_clk) begin
    product <= factor_a * factor_b;
    if (product_step[0] || product_step[2]) begin
      partial <= product;
    end
    if (product_step[1]) begin
      difference_re <= saturate_shift(33'(partial) + 33'(product));
    end
    if (product_step[3]) begin
      difference_im <= saturate_shift(33'(partial) - 33'(product));
    end
  end

  logic sova_busy;

  tsr_sova u_sova (
    .clk          (search_clk),
    .rst_n        (rst_n),
    .start        (best_ready),
    .symbol_valid (difference_valid),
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
        memory_address <= 9'(context_token.slot ? 9'd192 : 9'd0) + {1'b0, context_token.burst, 3'b000}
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
  assign search_enable = !rst_n || whitened_valid || sequence_active || stage1_valid || stage2_valid
                         || stage3_valid || stage4_valid || whitened_release || passes_in_flight != 2'd0
                         || token_valid || sova_busy || write_active || sw_request || sw_busy || sw_ack
                         || memory_enable || memory_hold || read_pipe != 3'd0;

  tsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // the pass context is taken while the pass is being read
  property context_in_pass;
    @(posedge search_clk) disable iff (!rst_n) result_valid |-> sequence_active;
  endproperty
  assert property (context_in_pass);

  // results of a pass come after the previous pass's data has left
  property results_apart;
    @(posedge search_clk) disable iff (!rst_n) result_valid |-> !sova_busy && picks_left == 6'd0;
  endproperty
  assert property (results_apart);

endmodule
