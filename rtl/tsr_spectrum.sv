module tsr_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        sample_valid,
  input  logic [7:0]  sample_position,   // sample of the window, 0 to 255
  input  logic [27:0] sample_data,       // {i, q}
  input  logic [5:0]  sample_channel,
  input  logic        abort,             // pulse, the open window is dropped
  output logic        done,              // pulse, picks of the oldest window
  output logic        jam0_valid,
  output logic [5:0]  jam0_bin,
  output logic        jam1_valid,
  output logic [5:0]  jam1_bin,
  output logic        init_busy,
  // software port of the history
  input  logic        sw_request,
  input  logic        sw_write,
  input  logic [8:0]  sw_address,
  input  logic [63:0] sw_write_data,
  input  logic [63:0] sw_write_mask,
  output logic        sw_ack,
  output logic [63:0] sw_read_data
);

  function automatic logic [29:0] square_of(input logic signed [14:0] value);
    logic signed [29:0] product;
    product = value * value;
    return product;
  endfunction

  function automatic logic [7:0] log8(input logic [31:0] value);
    logic [4:0]  msb;
    logic [31:0] normalized;
    msb = '0;
    for (int i = 1; i < 32; i++) begin
      if (value[i]) begin
        msb = 5'(i);
      end
    end
    normalized = value << (5'd31 - msb);
    return {msb, normalized[30:28]};
  endfunction

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    logic [5:0] reversed;
    for (int i = 0; i < 6; i++) begin
      reversed[i] = value[5 - i];
    end
    return reversed;
  endfunction

  function automatic logic [2:0] word_reverse(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // clock gate
  logic gated_clk;
  logic clock_enable;
  logic busy;

  assign clock_enable = ~rst_n | sample_valid | abort | sw_request | busy;

  tsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // samples waiting for the transform, in order; a window that opens while
  // the previous one drains waits here for the position to come back to 0
  localparam int QUEUE_DEPTH = 32;

  typedef struct packed {
    logic [1:0]  tag;
    logic        first;
    logic        last;
    logic [27:0] sample;
  } entry_t;

  entry_t     queue [QUEUE_DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] open_pointer;
  logic [5:0] queue_count;
  logic       queue_empty;
  logic [1:0] open_tag;
  logic       open_queued;
  logic       arrival_first;
  entry_t     arrival;
  entry_t     head;

  assign queue_count = write_pointer - read_pointer;
  assign queue_empty = queue_count == 6'd0;
  assign arrival_first = sample_position == 8'd0;
  assign head = queue[read_pointer[4:0]];

  always_comb begin
    arrival.tag = arrival_first ? open_tag + 2'd1 : open_tag;
    arrival.first = arrival_first;
    arrival.last = sample_position == 8'd255;
    arrival.sample = sample_data;
  end

  // a gate for each entry, which loads only when written
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic   entry_clk;
    entry_t entry;

    tsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid & (write_pointer[4:0] == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrival;
    end

    assign queue[i] = entry;
  end

  // feed of the transform: samples in order, and after a window's last sample
  // a drain of bubbles at the core rate until the position is 0 again
  logic       enter;
  logic       drain_step;
  logic       next_step;
  logic [5:0] position;
  logic       draining;
  logic       drain_final;
  logic       entering_open;
  logic       history_loaded;

  assign enter = ~queue_empty & ~draining & ~abort & ~(head.last & ~history_loaded);
  assign drain_step = draining & ~(drain_final & ~history_loaded);
  assign next_step = enter | drain_step;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      open_tag <= '0;
      open_queued <= 1'b0;
    end else begin
      if (abort) begin
        write_pointer <= open_queued ? open_pointer : read_pointer;
        open_queued <= 1'b0;
      end else if (sample_valid) begin
        write_pointer <= write_pointer + 6'd1;
        if (arrival_first) begin
          open_tag <= open_tag + 2'd1;
          open_queued <= 1'b1;
        end
      end
      if (enter) begin
        read_pointer <= read_pointer + 6'd1;
        if (head.first) begin
          open_queued <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sample_valid && arrival_first) begin
      open_pointer <= write_pointer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      position <= '0;
      draining <= 1'b0;
      drain_final <= 1'b0;
      entering_open <= 1'b0;
    end else begin
      if (next_step) begin
        position <= position + 6'd1;
      end
      if (abort && entering_open) begin
        draining <= position != 6'd0;
        drain_final <= 1'b0;
      end else if (enter && head.last) begin
        draining <= 1'b1;
        drain_final <= 1'b1;
      end else if (drain_step && position == 6'd63) begin
        draining <= 1'b0;
        drain_final <= 1'b0;
      end
      if (abort) begin
        entering_open <= 1'b0;
      end else if (enter) begin
        entering_open <= head.first | (entering_open & ~head.last);
      end
    end
  end

  // transform, one word a step
  logic               step;
  logic               step_valid;
  logic [1:0]         step_tag;
  logic [27:0]        step_sample;
  logic [3:0]         step_history;
  logic               step_clk;
  logic               bin_valid;
  logic [1:0]         bin_tag;
  logic [5:0]         bin_index;
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      step_valid <= 1'b0;
      step_history <= '0;
    end else begin
      step <= next_step;
      step_valid <= enter;
      step_history <= {step_history[2:0], step};
    end
  end

  // the staged sample loads only with a step
  tsr_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (next_step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_tag <= head.tag;
    step_sample <= head.sample;
  end

  // a sample staged in the cycle of an abort of its window enters as a bubble
  tsr_fft_stream u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .step        (step),
    .in_valid    (step_valid & ~(abort & (step_tag == open_tag))),
    .in_tag      (step_tag),
    .in_re       (16'(signed'(step_sample[27:14]))),
    .in_im       (16'(signed'(step_sample[13:0]))),
    .discard     (abort),
    .discard_tag (open_tag),
    .out_valid   (bin_valid),
    .out_tag     (bin_tag),
    .out_bin     (bin_index),
    .out_re      (bin_re),
    .out_im      (bin_im)
  );

  // bins, registered as they leave the transform; every bin fits in 15 bits
  logic               power_valid;
  logic [1:0]         power_tag;
  logic signed [14:0] power_re;
  logic signed [14:0] power_im;
  logic               bin_clk;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= bin_valid & ~(abort & (bin_tag == open_tag));
    end
  end

  // a bin loads only as it leaves the transform
  tsr_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    power_tag <= bin_tag;
    power_re <= bin_re[14:0];
    power_im <= bin_im[14:0];
  end

  // power over the quarters, in a register that turns once a quarter. A bin
  // stays at or below 2^27 + 2^18, so three quarters stay below 2^29 and
  // the window below 2^30; the fourth quarter's sums leave by level_power.
  logic [28:0] accumulator [64];
  logic        accept;
  logic [7:0]  bin_count;
  logic [1:0]  count_tag;
  logic [29:0] power;
  logic        sum_clk;

  assign accept = power_valid & ~(abort & (power_tag == open_tag));
  assign power = square_of(power_re) + square_of(power_im)
               + ((bin_count[7:6] == 2'd0) ? 30'd0 : 30'(accumulator[0]));

  // the sums and the level turn only with an accepted bin
  tsr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar i = 0; i < 64; i++) begin : g_accumulator
    logic [28:0] sum;

    always_ff @(posedge sum_clk) begin
      sum <= (i == 63) ? power[28:0] : accumulator[(i + 1) % 64];
    end

    assign accumulator[i] = sum;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (abort && bin_count != 8'd0 && count_tag == open_tag) begin
      bin_count <= '0;
    end else if (accept) begin
      bin_count <= bin_count + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept && bin_count == 8'd0) begin
      count_tag <= power_tag;
    end
  end

  // levels of the last quarter
  logic        level_valid;
  logic        level_last;
  logic [29:0] level_power;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= accept & (bin_count[7:6] == 2'd3);
    end
  end

  always_ff @(posedge sum_clk) begin
    level_last <= bin_count == 8'd255;
    level_power <= power;
  end

  // level_power changes only with an accepted bin, so the log follows it
  // without an enable
  logic       log_valid;
  logic       log_last;
  logic [7:0] log_level;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= level_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    log_last <= level_last;
    log_level <= log8(32'(level_power));
  end

  // history and scores by position, the order in which the bins leave the
  // transform: position p holds bin bit_reverse(p). The history turns by
  // one byte for each bin, so the bin being updated is always at position 0.
  logic [7:0]        history [64];
  logic [7:0]        ranked [64];
  logic signed [8:0] level_difference;
  logic signed [8:0] level_step;
  logic [7:0]        updated;
  logic [7:0]        score_next;
  logic [63:0][7:0]  score;
  logic              update_done;
  logic              score_clk;

  assign level_difference = {1'b0, log_level} - {1'b0, history[0]};
  assign level_step = level_difference >>> 2;
  assign updated = history[0] + level_step[7:0];
  assign score_next = (log_level > updated) ? log_level : updated;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
    end else begin
      update_done <= log_valid & log_last;
    end
  end

  // the scores shift only with an updated bin
  tsr_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (log_valid),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  for (genvar p = 0; p < 64; p++) begin : g_score
    localparam logic [5:0] BIN = bit_reverse(6'(p));
    logic [7:0] level;

    always_ff @(posedge score_clk) begin
      level <= (p == 63) ? score_next : ranked[(p + 1) % 64];
    end

    assign ranked[p] = level;
    assign score[BIN] = level;
  end

  // history port
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [63:0] port_write_data;
  logic [63:0] port_write_mask;
  logic        port_software;
  logic [2:0]  port_word;
  logic        port_hold;
  logic [63:0] port_read_data;

  // engine sequence
  logic        load_request;
  logic [2:0]  load_word;
  logic [5:0]  load_channel;
  logic        store_pending;
  logic [2:0]  store_word;
  logic [5:0]  store_channel;
  logic        store_issue;
  logic        store_finished;
  logic        pick_finished;
  logic [8:0]  init_address;
  logic [2:0]  tag_valid;
  logic [2:0]  tag_software;
  logic [2:0]  tag_word [3];
  logic        load_return;
  logic        sw_busy;
  logic        sw_ack_previous;
  logic        sw_start;
  logic [63:0] store_data;

  assign port_hold = port_enable & ~port_write;
  assign sw_start = sw_request & ~sw_busy & ~sw_ack_previous & ~port_hold
                  & ~init_busy & ~store_pending & ~load_request;
  assign store_issue = store_pending & ~port_hold & ~init_busy;
  assign load_return = tag_valid[2] & ~tag_software[2];

  // The history register is eight columns of eight bytes, a memory word
  // each. The words are read in bit-reversed order (0, 4, 2, 6, 1, 5, 3, 7)
  // and shift in from the last column, so that after eight reads every byte
  // stands at its bin's position. An update or a store turns the whole
  // register by one byte, the store feeding the first byte back, so only the
  // last column has a second source.
  logic history_clk;

  tsr_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (load_return | log_valid | store_issue),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  for (genvar p = 0; p < 64; p++) begin : g_history
    logic [7:0] level;

    if (p % 8 != 7) begin : g_shift
      always_ff @(posedge history_clk) begin
        level <= history[p + 1];
      end
    end else begin : g_column
      localparam int BYTE = 8 * word_reverse(3'(p / 8));
      logic [7:0] turned;

      if (p == 63) begin : g_tail
        assign turned = log_valid ? updated : history[0];
      end else begin : g_row
        assign turned = history[(p + 1) % 64];
      end

      always_ff @(posedge history_clk) begin
        level <= load_return ? port_read_data[BYTE +: 8] : turned;
      end
    end

    assign history[p] = level;
  end

  // a store writes the first column, which holds word word_reverse(n) after
  // n turns
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      store_data[8 * b +: 8] = history[8 * word_reverse(3'(b))];
    end
  end

  // initialization
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 9'd1;
      if (init_address == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  // history read during the last 16 samples of the window, so that it is
  // in place when the bins of the last quarter leave the transform, and
  // write-back after the update
  logic load_start;

  assign load_start = sample_valid & (sample_position == 8'd240);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      history_loaded <= 1'b0;
      store_pending <= 1'b0;
    end else begin
      if (load_start) begin
        load_request <= 1'b1;
        history_loaded <= 1'b0;
      end else begin
        if (load_request && !port_hold && !init_busy && !store_pending && load_word == 3'd7) begin
          load_request <= 1'b0;
        end
        if (load_return && tag_word[2] == 3'd7) begin
          history_loaded <= 1'b1;
        end
      end
      if (update_done) begin
        store_pending <= 1'b1;
      end else if (store_issue && store_word == 3'd7) begin
        store_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_start) begin
      load_word <= '0;
      load_channel <= sample_channel;
    end else if (load_request && !port_hold && !init_busy && !store_pending) begin
      load_word <= load_word + 3'd1;
    end
    if (update_done) begin
      store_word <= '0;
      store_channel <= load_channel;
    end else if (store_issue) begin
      store_word <= store_word + 3'd1;
    end
  end

  // port with the engine first, and after a read a cycle with the enable
  // low and the address held, as the macro needs
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else if (port_hold) begin
      port_enable <= 1'b0;
    end else if (init_busy) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      port_address <= init_address;
      port_software <= 1'b0;
    end else if (store_pending) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      port_address <= {store_channel, word_reverse(store_word)};
      port_software <= 1'b0;
    end else if (load_request) begin
      port_enable <= 1'b1;
      port_write <= 1'b0;
      port_address <= {load_channel, word_reverse(load_word)};
      port_software <= 1'b0;
      port_word <= load_word;
    end else if (sw_start) begin
      port_enable <= 1'b1;
      port_write <= sw_write;
      port_address <= sw_address;
      port_software <= 1'b1;
    end else begin
      port_enable <= 1'b0;
    end
  end

  // write data and mask, which load only with a new write or software access
  logic port_data_clk;

  tsr_clock_gate u_port_data_gate (
    .clk         (clk),
    .enable      ((~port_hold & (init_busy | store_pending)) | sw_start),
    .test_enable (scan_en),
    .gated_clk   (port_data_clk)
  );

  always_ff @(posedge port_data_clk) begin
    if (init_busy) begin
      port_write_data <= '0;
      port_write_mask <= '1;
    end else if (store_pending) begin
      port_write_data <= store_data;
      port_write_mask <= '1;
    end else begin
      port_write_data <= sw_write_data;
      port_write_mask <= sw_write_mask;
    end
  end

  tsr_sram_512x64 u_history (
    .clk        (gated_clk),
    .test_mode  (test_mode),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data),
    .write_mask (port_write_mask),
    .read_data  (port_read_data)
  );

  // reads in flight, whose data is on read_data one cycle after tag 2
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], port_hold};
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_software <= {tag_software[1:0], port_software};
    tag_word[0] <= port_word;
    tag_word[1] <= tag_word[0];
    tag_word[2] <= tag_word[1];
  end

  // software answers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sw_busy <= 1'b0;
      sw_ack <= 1'b0;
      sw_ack_previous <= 1'b0;
    end else begin
      sw_ack <= (tag_valid[1] & tag_software[1]) | (sw_start & sw_write);
      sw_ack_previous <= sw_ack;
      if (sw_start) begin
        sw_busy <= 1'b1;
      end else if (sw_ack) begin
        sw_busy <= 1'b0;
      end
    end
  end

  assign sw_read_data = port_read_data;

  // picks
  logic       pick_done;
  logic       pick_active;

  tsr_spectrum_pick u_pick (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (update_done),
    .score        (score),
    .done         (pick_done),
    .first_valid  (jam0_valid),
    .first_bin    (jam0_bin),
    .second_valid (jam1_valid),
    .second_bin   (jam1_bin),
    .active       (pick_active)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      store_finished <= 1'b0;
      pick_finished <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= (store_finished | (store_issue & (store_word == 3'd7)))
            & (pick_finished | pick_done) & ~done;
      if (done) begin
        store_finished <= 1'b0;
        pick_finished <= 1'b0;
      end else begin
        if (store_issue && store_word == 3'd7) begin
          store_finished <= 1'b1;
        end
        if (pick_done) begin
          pick_finished <= 1'b1;
        end
      end
    end
  end

  assign busy = ~queue_empty | draining | step | (|step_history) | bin_valid | power_valid | level_valid
              | log_valid | update_done | init_busy
              | load_request | store_pending | port_enable | (|tag_valid) | sw_busy | sw_ack
              | sw_ack_previous | pick_active | store_finished | pick_finished | done;

  // the cycle after a history read is the macro's no-operation cycle; checks
  // start one edge after reset, because a random start state can reach the
  // first edge before the reset synchronizer has cleared
  property read_holds_address;
    @(posedge gated_clk) disable iff (!rst_n)
      $past(rst_n) && port_enable && !port_write |=> !port_enable && $stable(port_address);
  endproperty
  assert property (read_holds_address);

  // the queue covers the drain: a window may open with the sample after the
  // last one, and at most 14 radio beats (28 samples) reach the unit in the
  // 65 cycles of the drain and two of synchronizer spread
  property queue_holds;
    @(posedge gated_clk) disable iff (!rst_n)
      $past(rst_n) && sample_valid |-> queue_count < 6'(QUEUE_DEPTH);
  endproperty
  assert property (queue_holds);

  // the power sums never wrap: three quarters within the 29 bits kept, the
  // window within 30
  logic [30:0] power_full;

  assign power_full = 31'(square_of(power_re)) + 31'(square_of(power_im))
                    + ((bin_count[7:6] == 2'd0) ? 31'd0 : 31'(accumulator[0]));

  property power_fits;
    @(posedge gated_clk) disable iff (!rst_n)
      $past(rst_n) && accept |-> power_full < (31'd1 << ((bin_count[7:6] == 2'd3) ? 30 : 29));
  endproperty
  assert property (power_fits);

  // bins fit the 15 bits kept, and leave in the order that the accumulator,
  // the history and the scores take as their positions
  property bin_fits;
    @(posedge clk) disable iff (!rst_n || abort)
      bin_valid |-> (bin_re[15] == bin_re[14]) && (bin_im[15] == bin_im[14])
                    && bin_index == bit_reverse(bin_count[5:0] + 6'(accept));
  endproperty
  assert property (bin_fits);

  // the history loads, updates and stores never meet
  property history_one_cause;
    @(posedge gated_clk) disable iff (!rst_n)
      $past(rst_n) |-> $onehot0({load_return, log_valid, store_issue});
  endproperty
  assert property (history_one_cause);

endmodule
