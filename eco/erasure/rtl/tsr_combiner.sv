module tsr_combiner (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // LLR link
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [31:0]           llr_data,
  output logic                  llr_last,

  output logic [3:0]            slot_state,
  output logic                  init_busy,
  output logic                  event_telegram_done,
  output logic                  report_valid,
  output logic [31:0]           report,

  // search
  input  logic                  pass_valid,
  input  logic [4:0]            pass_hypothesis,
  input  logic [15:0]           pass_metric,
  input  logic [3:0]            pass_timing,
  input  logic [7:0]            pass_sinr,
  input  logic                  pass_llr_valid,
  input  logic [5:0]            pass_llr_index,
  input  logic [7:0]            pass_llr,
  input  logic                  token_valid,
  input  tsr_pkg::token_t       token,
  output logic                  token_ready,

  // AXI-domain register, taken at the combine start
  input  logic [7:0]            erase_threshold
);

  import tsr_pkg::*;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] STREAMING = 2'd3;

  localparam logic [4:0] COMBINE_STEPS = 5'(2 * BURST_WORDS + 2);

  logic combiner_clk;
  logic combiner_enable;

  // slot memories
  logic        slot_enable [2];
  logic        slot_write [2];
  logic [7:0]  slot_address [2];
  logic [31:0] slot_write_data [2];
  logic [31:0] slot_read_data [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    tsr_sram_256x32 u_slot (
      .clk        (combiner_clk),
      .test_mode  (test_mode),
      .enable     (slot_enable[s]),
      .write      (slot_write[s]),
      .address    (slot_address[s]),
      .write_data (slot_write_data[s]),
      .write_mask (32'hffffffff),
      .read_data  (slot_read_data[s])
    );
  end

  // initialization
  logic [7:0] init_address;

  always_ff @(posedge combiner_clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // best hypothesis of the window and its LLRs
  logic        best_valid;
  logic [4:0]  best_hypothesis;
  logic [15:0] best_metric;
  logic [3:0]  best_timing;
  logic [7:0]  best_sinr;
  logic        capture;
  logic [6:0]  best_llr [DATA_SYMBOLS];
  logic        combine_active;
  logic        combine_finish;

  always_ff @(posedge combiner_clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      capture <= 1'b0;
    end else if (pass_valid) begin
      best_valid <= 1'b1;
      capture <= 1'b0;
      if (!best_valid || pass_metric > best_metric) begin
        capture <= 1'b1;
        best_hypothesis <= pass_hypothesis;
        best_metric <= pass_metric;
        best_timing <= pass_timing;
        best_sinr <= pass_sinr;
      end
    end else if (combine_finish) begin
      best_valid <= 1'b0;
    end
  end

  always_ff @(posedge combiner_clk) begin
    if (pass_llr_valid && capture) begin
      best_llr[pass_llr_index] <= pass_llr[6:0];
    end
  end

  // token: slot state at once, the burst after the read-modify-write
  logic       current_slot;
  logic [4:0] current_burst;
  logic [2:0] current_flags;
  logic [4:0] combine_step;
  logic [3:0] combine_word;
  logic [3:0] weight;
  logic [8:0] scaled [4];
  logic [7:0] combined [4];
  logic       token_accept;
  logic       combine_read;
  logic       combine_write;

  assign token_ready = !init_busy && !combine_active;
  assign token_accept = token_valid && token_ready;

  always_ff @(posedge combiner_clk) begin
    if (!rst_n) begin
      combine_active <= 1'b0;
    end else if (token_accept && !token.empty) begin
      combine_active <= 1'b1;
      combine_step <= '0;
      current_slot <= token.slot;
      current_burst <= token.burst;
      current_flags <= {token.late, token.dropped, token.saturated};
      // a burst under the erasure threshold is combined with weight 0, which leaves its bytes as they are
      weight <= best_sinr < erase_threshold ? 4'd0 : best_sinr[7:4];
    end else if (combine_active) begin
      combine_step <= combine_step + 5'd1;
      if (combine_finish) begin
        combine_active <= 1'b0;
      end
    end
  end

  // reads at even steps, writes three steps later
  assign combine_read = combine_active && !combine_step[0] && combine_step < 5'(2 * BURST_WORDS);
  assign combine_write = combine_active && combine_step[0] && combine_step >= 5'd3;
  assign combine_finish = combine_active && combine_step == COMBINE_STEPS - 5'd1;
  assign combine_word = combine_write ? 4'((combine_step - 5'd3) >> 1) : 4'(combine_step >> 1);

  // LLR times weight, ahead of the write
  logic [3:0] scale_word;

  assign scale_word = 4'((combine_step - 5'd2) >> 1);

  always_ff @(posedge combiner_clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [6:0]         llr;
      logic signed [11:0] product;
      llr = '0;
      for (int w = 0; w < BURST_WORDS; w++) begin
        if (scale_word == 4'(w)) begin
          llr = best_llr[4*w+b];
        end
      end
      product = 12'($signed(llr)) * 12'($signed({1'b0, weight}));
      scaled[b] <= 9'(product >>> 2);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic signed [9:0] sum;
      sum = 10'($signed(slot_read_data[current_slot][8*b +: 8])) + 10'($signed(scaled[b]));
      if (sum > 10'sd127) begin
        combined[b] = 8'd127;
      end else if (sum < -10'sd127) begin
        combined[b] = 8'h81;
      end else begin
        combined[b] = sum[7:0];
      end
    end
  end

  // slot states and streaming
  logic [1:0]  state [2];
  logic        stream_active;
  logic        stream_slot;
  logic [7:0]  stream_word;
  logic        stream_phase;
  logic [2:0]  stream_pipe;
  logic [1:0]  stream_last_pipe;
  logic [32:0] stream_buffer [2];
  logic [1:0]  buffer_count;
  logic        buffer_head;
  logic        stream_read;
  logic        stream_write;
  logic        stream_start;
  logic        stream_start_slot;
  logic        beat_taken;
  logic        buffer_push;
  logic        buffer_pop;
  logic [1:0]  in_flight;

  assign slot_state = {state[1], state[0]};

  always_comb begin
    stream_start = 1'b0;
    stream_start_slot = 1'b0;
    if (!stream_active) begin
      if (state[0] == FULL && !(combine_active && !current_slot)) begin
        stream_start = 1'b1;
      end else if (state[1] == FULL && !(combine_active && current_slot)) begin
        stream_start = 1'b1;
        stream_start_slot = 1'b1;
      end
    end
  end

  assign beat_taken = llr_valid && llr_ready;
  assign in_flight = 2'(stream_pipe[0]) + 2'(stream_pipe[1]) + 2'(stream_pipe[2]);
  assign stream_read = stream_active && !stream_phase && stream_word != 8'(SLOT_WORDS)
                       && 3'(buffer_count) + 3'(in_flight) < 3'd2;
  assign stream_write = stream_active && stream_phase;
  assign buffer_push = stream_pipe[2];
  assign buffer_pop = buffer_count != 2'd0 && (!llr_valid || llr_ready);

  always_ff @(posedge combiner_clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      stream_active <= 1'b0;
      stream_phase <= 1'b0;
      stream_pipe <= '0;
      event_telegram_done <= 1'b0;
    end else begin
      stream_pipe <= {stream_pipe[1:0], stream_read};
      event_telegram_done <= 1'b0;
      if (token_accept && state[token.slot] != FULL && state[token.slot] != STREAMING) begin
        state[token.slot] <= token.last ? FULL : FILLING;
      end
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_slot <= stream_start_slot;
        stream_word <= '0;
        stream_phase <= 1'b0;
        state[stream_start_slot] <= STREAMING;
      end else if (stream_active) begin
        if (stream_read) begin
          stream_phase <= 1'b1;
        end else if (stream_write) begin
          stream_phase <= 1'b0;
          stream_word <= stream_word + 8'd1;
        end
        if (beat_taken && llr_last) begin
          stream_active <= 1'b0;
          state[stream_slot] <= FREE;
          event_telegram_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge combiner_clk) begin
    stream_last_pipe <= {stream_last_pipe[0], stream_read && stream_word == 8'(SLOT_WORDS - 1)};
  end

  // two-entry buffer and output register; llr_ready reaches only flops
  logic stream_last_data;

  always_ff @(posedge combiner_clk) begin
    stream_last_data <= stream_last_pipe[1];
  end

  always_ff @(posedge combiner_clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_head <= 1'b0;
      llr_valid <= 1'b0;
      llr_last <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      if (buffer_pop) begin
        buffer_head <= !buffer_head;
        llr_valid <= 1'b1;
        {llr_last, llr_data} <= stream_buffer[buffer_head];
      end else if (beat_taken) begin
        llr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge combiner_clk) begin
    if (buffer_push) begin
      stream_buffer[buffer_head ^ buffer_count[0]] <= {stream_last_data, slot_read_data[stream_slot]};
    end
  end

  // memory ports
  always_ff @(posedge combiner_clk) begin
    for (int s = 0; s < 2; s++) begin
      slot_enable[s] <= 1'b0;
      slot_write[s] <= 1'b0;
      if (init_busy) begin
        slot_enable[s] <= 1'b1;
        slot_write[s] <= 1'b1;
        slot_address[s] <= init_address;
        slot_write_data[s] <= '0;
      end else if (combine_active && current_slot == s[0] && (combine_read || combine_write)) begin
        slot_enable[s] <= 1'b1;
        slot_write[s] <= combine_write;
        slot_address[s] <= 8'(current_burst) * 8'(BURST_WORDS) + 8'(combine_word);
        slot_write_data[s] <= {combined[3], combined[2], combined[1], combined[0]};
      end else if (stream_active && stream_slot == s[0] && (stream_read || stream_write)) begin
        slot_enable[s] <= 1'b1;
        slot_write[s] <= stream_write;
        slot_address[s] <= stream_word;
        slot_write_data[s] <= '0;
      end
    end
  end

  // reports, one per token
  always_ff @(posedge combiner_clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= 1'b0;
      if (token_accept && token.empty) begin
        report_valid <= 1'b1;
        report <= {1'b1, token.late, token.dropped, token.saturated, token.slot, token.burst, 22'd0};
      end else if (combine_finish) begin
        report_valid <= 1'b1;
        report <= {1'b1, current_flags, current_slot, current_burst,
                   best_hypothesis, best_timing, 5'd0, best_sinr};
      end
    end
  end

  // clock gate
  assign combiner_enable = !rst_n || init_busy || token_valid || pass_valid || pass_llr_valid
                           || combine_active || report_valid || event_telegram_done || stream_active
                           || state[0] == FULL || state[1] == FULL || llr_valid || buffer_count != 2'd0
                           || stream_pipe != 3'd0 || slot_enable[0] || slot_enable[1];

  tsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (combiner_enable),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

  // checks start one edge after reset, because a random start state can reach
  // the first edge before the reset synchronizer has cleared

  // the search takes a window's slot only while it is free or filling
  property token_into_open_slot;
    @(posedge combiner_clk) disable iff (!rst_n)
      $past(rst_n) && token_accept |-> state[token.slot] == FREE || state[token.slot] == FILLING;
  endproperty
  assert property (token_into_open_slot);

  // an LLR is a reliability of at most 63 with a sign, so 7 bits hold it
  property llr_in_range;
    @(posedge combiner_clk) disable iff (!rst_n) $past(rst_n) && pass_llr_valid |-> pass_llr[7] == pass_llr[6];
  endproperty
  assert property (llr_in_range);

  // pass results never overlap the read-modify-write of the previous window
  property pass_after_combine;
    @(posedge combiner_clk) disable iff (!rst_n) $past(rst_n) && pass_valid |-> !combine_active && !init_busy;
  endproperty
  assert property (pass_after_combine);

endmodule
