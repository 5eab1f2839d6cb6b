module tsr_capture (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  radio_reset,
  input  logic                  pair_valid,
  input  logic [55:0]           pair_data,
  output logic                  pair_pop,
  input  logic                  desc_push,         // pulse, never when full
  input  tsr_pkg::descriptor_t  desc,
  output logic [2:0]            queue_level,       // 0 to 4
  input  logic                  retime,            // pulse
  input  logic [31:0]           retime_count,
  output logic                  count_valid,
  output logic [31:0]           sample_count,
  input  logic                  engine_init_busy,  // any unit initializing
  output logic                  init_busy,         // history initialization
  output logic                  event_late,        // pulse
  output logic                  event_dropped,     // pulse
  output logic                  window_valid,
  output tsr_pkg::token_t       window_token,
  input  logic                  window_ready,
  input  logic                  capture_read,      // pulse
  input  logic                  capture_read_buffer,
  input  logic [7:0]            capture_read_address,
  output logic [31:0]           capture_read_data, // cycle t + 2
  input  logic                  capture_release,   // pulse
  input  logic                  capture_release_buffer,
  // software port of the history
  input  logic                  sw_request,
  input  logic                  sw_write,
  input  logic [8:0]            sw_address,
  input  logic [63:0]           sw_write_data,
  input  logic [63:0]           sw_write_mask,
  output logic                  sw_ack,
  output logic [63:0]           sw_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ORDER_DEPTH = 8;

  // sample taken from the pair, one per cycle
  logic        sample_phase;
  logic        take;
  logic        taken_valid;
  logic        taken_counted;
  logic [31:0] taken_index;
  logic [27:0] taken_sample;

  assign take = pair_valid & rst_n & ~radio_reset;
  assign pair_pop = take & sample_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || radio_reset) begin
      sample_phase <= 1'b0;
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take;
      if (take) begin
        sample_phase <= ~sample_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      taken_index <= sample_count;
      taken_counted <= count_valid;
      taken_sample <= sample_phase ? pair_data[27:0] : pair_data[55:28];
    end
  end

  // sample count
  logic radio_reset_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radio_reset_last <= 1'b1;
    end else begin
      radio_reset_last <= radio_reset;
    end
  end

  // a radio reset invalidates the count in its first cycle only, so that a
  // re-time written while the reset is still held takes effect at the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= '0;
      count_valid <= 1'b0;
    end else if (retime) begin
      sample_count <= retime_count;
      count_valid <= 1'b1;
    end else if (radio_reset && !radio_reset_last) begin
      count_valid <= 1'b0;
    end else if (take) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // descriptor queue
  tsr_pkg::descriptor_t queue [QUEUE_DEPTH];
  tsr_pkg::descriptor_t head;
  logic [1:0]           queue_head;
  logic [1:0]           queue_tail;
  logic                 pop;

  assign head = queue[queue_head];

  always_ff @(posedge clk) begin
    if (desc_push) begin
      queue[queue_tail] <= desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_level <= '0;
    end else begin
      if (desc_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (desc_push && !pop) begin
        queue_level <= queue_level + 3'd1;
      end else if (pop && !desc_push) begin
        queue_level <= queue_level - 3'd1;
      end
    end
  end

  // window and buffer state
  logic        window_open;
  logic [31:0] open_start;
  logic [7:0]  window_position;
  logic        window_buffer;
  logic [5:0]  window_channel;
  logic [2:0]  window_entry;
  logic [1:0]  busy;

  // order queue of tokens, whose window entries complete when the
  // spectrum is done
  tsr_pkg::token_t        order_token [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] order_complete;
  logic [2:0]             order_head;
  logic [2:0]             order_tail;
  logic [3:0]             order_count;
  logic                   order_pop;
  logic                   await_valid;
  logic [2:0]             await_entry;

  // head rules
  logic [31:0] start_difference;
  logic signed [31:0] open_difference;
  logic        examine;
  logic        head_late;
  logic        head_due;
  logic        buffer_free;
  logic        new_buffer;
  logic        late;
  logic        drop;
  logic        open;
  logic        window_drop;

  assign start_difference = head.start - taken_index;
  assign open_difference = head.start - open_start;

  assign examine = taken_valid & taken_counted & ~radio_reset & ~engine_init_busy & ~init_busy
                 & (queue_level != 3'd0) & (order_count != 4'(ORDER_DEPTH));
  assign head_late = start_difference[31] | (window_open & (open_difference < 32'sd256));
  assign head_due = start_difference == 32'd0;
  assign buffer_free = ~window_open & ~(busy[0] & busy[1]);
  assign new_buffer = busy[0];

  assign late = examine & head_late;
  assign open = examine & ~head_late & head_due & buffer_free;
  assign drop = examine & ~head_late & head_due & ~buffer_free;
  assign pop = late | drop | open;

  assign window_drop = radio_reset & window_open;

  // window capture
  logic        capture_write;
  logic        window_close;

  assign capture_write = taken_valid & ~radio_reset & (window_open | open);
  assign window_close = taken_valid & ~radio_reset & window_open & (window_position == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (radio_reset) begin
      window_open <= 1'b0;
    end else if (open) begin
      window_open <= 1'b1;
    end else if (window_close) begin
      window_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      open_start <= head.start;
      window_position <= 8'd1;
      window_buffer <= new_buffer;
      window_channel <= head.channel;
      window_entry <= order_tail;
    end else if (capture_write) begin
      window_position <= window_position + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      if (capture_release) begin
        busy[capture_release_buffer] <= 1'b0;
      end
      if (window_drop) begin
        busy[window_buffer] <= 1'b0;
      end
      if (open) begin
        busy[new_buffer] <= 1'b1;
      end
    end
  end

  // store stage to the capture buffer and the spectrum
  logic        store_valid;
  logic        store_buffer;
  logic [7:0]  store_position;
  logic [27:0] store_sample;
  logic [5:0]  store_channel;
  logic        spectrum_abort;

  always_ff @(posedge clk) begin
    if (!rst_n || radio_reset) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= capture_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_write) begin
      store_buffer <= open ? new_buffer : window_buffer;
      store_position <= open ? 8'd0 : window_position;
      store_sample <= taken_sample;
      store_channel <= open ? head.channel : window_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_abort <= 1'b0;
      event_late <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      spectrum_abort <= window_drop;
      event_late <= late;
      event_dropped <= drop | window_drop;
    end
  end

  // capture buffers
  logic [31:0] store_word;
  logic [1:0]  read_buffer_delay;
  logic [31:0] buffer_read_data [2];

  assign store_word = {{2{store_sample[13]}}, store_sample[13:0], {2{store_sample[27]}}, store_sample[27:14]};

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       writing;
    logic       reading;
    logic       enable;
    logic [7:0] address;

    assign writing = store_valid & (store_buffer == 1'(b));
    assign reading = capture_read & (capture_read_buffer == 1'(b));
    assign enable = writing | reading;
    assign address = writing ? store_position : capture_read_address;

    tsr_sram_256x32 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (writing),
      .address    (address),
      .write_data (store_word),
      .write_mask ('1),
      .read_data  (buffer_read_data[b])
    );

    // checks start one edge after reset, because a random start state can
    // reach the first edge before the reset synchronizer has cleared

    // the canceller reads only a buffer that the capture has finished
    property read_not_written;
      @(posedge clk) disable iff (!rst_n) $past(rst_n) |-> !(writing && reading);
    endproperty
    assert property (read_not_written);
  end

  always_ff @(posedge clk) begin
    read_buffer_delay <= {read_buffer_delay[0], capture_read_buffer};
  end

  assign capture_read_data = buffer_read_data[read_buffer_delay[1]];

  // spectrum
  logic       spectrum_done;
  logic       jam0_valid;
  logic [5:0] jam0_bin;
  logic       jam1_valid;
  logic [5:0] jam1_bin;

  tsr_spectrum u_spectrum (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .sample_valid    (store_valid),
    .sample_position (store_position),
    .sample_data     (store_sample),
    .sample_channel  (store_channel),
    .abort           (spectrum_abort),
    .done            (spectrum_done),
    .jam0_valid      (jam0_valid),
    .jam0_bin        (jam0_bin),
    .jam1_valid      (jam1_valid),
    .jam1_bin        (jam1_bin),
    .init_busy       (init_busy),
    .sw_request      (sw_request),
    .sw_write        (sw_write),
    .sw_address      (sw_address),
    .sw_write_data   (sw_write_data),
    .sw_write_mask   (sw_write_mask),
    .sw_ack          (sw_ack),
    .sw_read_data    (sw_read_data)
  );

  // order queue
  tsr_pkg::token_t pushed_token;

  always_comb begin
    pushed_token = '0;
    pushed_token.empty = ~open;
    pushed_token.late = late;
    pushed_token.dropped = drop;
    pushed_token.last = head.last;
    pushed_token.slot = head.slot;
    pushed_token.burst = head.burst;
    pushed_token.channel = head.channel;
    pushed_token.buffer = open & new_buffer;
  end

  assign window_valid = (order_count != 4'd0) & order_complete[order_head];
  assign window_token = order_token[order_head];
  assign order_pop = window_valid & window_ready;

  // the queue's tokens change only at a pop, a jammer pick or a drop, and
  // clocked on every edge they would take most of the idle power of the unit
  logic order_clk;

  tsr_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (pop | spectrum_done | window_drop),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (pop) begin
      order_token[order_tail] <= pushed_token;
    end
    if (spectrum_done) begin
      order_token[await_entry].jam0_valid <= jam0_valid;
      order_token[await_entry].jam0_bin <= jam0_bin;
      order_token[await_entry].jam1_valid <= jam1_valid;
      order_token[await_entry].jam1_bin <= jam1_bin;
    end
    if (window_drop) begin
      order_token[window_entry].empty <= 1'b1;
      order_token[window_entry].dropped <= 1'b1;
      order_token[window_entry].buffer <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_complete <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (pop) begin
        order_complete[order_tail] <= ~open;
        order_tail <= order_tail + 3'd1;
      end
      if (spectrum_done) begin
        order_complete[await_entry] <= 1'b1;
      end
      if (window_drop) begin
        order_complete[window_entry] <= 1'b1;
      end
      if (order_pop) begin
        order_head <= order_head + 3'd1;
      end
      if (pop && !order_pop) begin
        order_count <= order_count + 4'd1;
      end else if (order_pop && !pop) begin
        order_count <= order_count - 4'd1;
      end
    end
  end

  // the closed window waiting for its picks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      await_valid <= 1'b0;
    end else if (window_close) begin
      await_valid <= 1'b1;
    end else if (spectrum_done) begin
      await_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (window_close) begin
      await_entry <= window_entry;
    end
  end

  property push_not_full;
    @(posedge clk) disable iff (!rst_n) $past(rst_n) && desc_push |-> (queue_level != 3'(QUEUE_DEPTH)) || pop;
  endproperty
  assert property (push_not_full);

  property one_window_awaits;
    @(posedge clk) disable iff (!rst_n) $past(rst_n) && window_close |-> !await_valid || spectrum_done;
  endproperty
  assert property (one_window_awaits);

  property done_has_window;
    @(posedge clk) disable iff (!rst_n) $past(rst_n) && spectrum_done |-> await_valid;
  endproperty
  assert property (done_has_window);

endmodule
