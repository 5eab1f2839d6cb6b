module tsr_canceller (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  window_valid,
  input  tsr_pkg::token_t       window_token,
  output logic                  window_ready,
  output logic                  capture_read,
  output logic                  capture_read_buffer,
  output logic [7:0]            capture_read_address,
  input  logic [31:0]           capture_read_data,
  output logic                  capture_release,
  output logic                  capture_release_buffer,
  output logic                  whitened_valid,
  output tsr_pkg::token_t       whitened_token,
  input  logic                  whitened_ready,
  input  logic                  whitened_read,
  input  logic                  whitened_read_buffer,
  input  logic [7:0]            whitened_read_address,
  output logic [31:0]           whitened_read_data,
  input  logic                  whitened_release,
  input  logic                  whitened_release_buffer,
  output logic                  init_busy,
  output logic                  event_saturated,
  input  logic                  sw_request,
  input  logic                  sw_write,
  input  logic [7:0]            sw_address,
  input  logic [31:0]           sw_write_data,
  input  logic [31:0]           sw_write_mask,
  output logic                  sw_ack,
  output logic [31:0]           sw_read_data
);


  // engine schedule in cycles after the accept: last capture read, capture release, last weight update
  // and last write-back request
  localparam int READ_LAST = 4 * (tsr_pkg::WINDOW - 1) + 1;
  localparam int RELEASE = READ_LAST + 3;
  localparam int RESULT = READ_LAST + 10;
  localparam int FINISH = RESULT + tsr_pkg::LMS_TAPS - 1;

  // sample strobes, as taps of a delay line behind each capture read
  localparam int NOTCH1_LOAD = 2;
  localparam int NOTCH2_LOAD = 5;
  localparam int LMS_SAMPLE = 6;
  localparam int WHITENED_WRITE = 9;

  logic                    datapath_clk;
  logic                    gate_enable;

  logic [7:0]              init_address;
  logic                    accept;
  logic                    window_start;
  logic                    free_buffer;
  logic [1:0]              buffer_busy;
  tsr_pkg::token_t         token;
  logic                    whitened_buffer;
  logic                    running;
  logic                    pending;
  logic                    handoff;
  logic [10:0]             count;
  logic                    start;
  logic [WHITENED_WRITE:1] strobe;
  logic [7:0]              write_address;

  logic                    weights_request;
  logic                    weights_write;
  logic [1:0]              weights_index;
  logic [1:0]              load_pending;
  logic [1:0]              load_index_1;
  logic [1:0]              load_index_2;

  logic                    sw_grant;
  logic                    sw_in_flight;
  logic                    sw_hold;

  logic                    weights_enable;
  logic                    weights_mem_write;
  logic [7:0]              weights_address;
  logic [31:0]             weights_write_data;
  logic [31:0]             weights_write_mask;
  logic [31:0]             weights_read_data;

  logic [1:0]              whitened_write;
  logic [1:0]              whitened_enable;
  logic [7:0]              whitened_address_a;
  logic [7:0]              whitened_address_b;
  logic [31:0]             whitened_data_a;
  logic [31:0]             whitened_data_b;
  logic                    read_hold;
  logic                    read_buffer_1;
  logic                    read_buffer_2;

  logic signed [15:0]      notch_re;
  logic signed [15:0]      notch_im;
  logic signed [15:0]      e_re;
  logic signed [15:0]      e_im;
  logic [127:0]            weights;
  logic                    saturated;

  // datapath clock gate, held one cycle past a search read so that its read register still loads
  assign gate_enable = !rst_n || init_busy || window_valid || running || pending || whitened_valid
                    || |buffer_busy || whitened_read || read_hold || sw_request || sw_in_flight || sw_ack;

  tsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // weights initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'hff) begin
        init_busy <= 1'b0;
      end
    end
  end

  // token accept, an empty token takes no buffer
  assign window_ready = !init_busy && !running && !pending && (window_token.empty || !(&buffer_busy));
  assign accept = window_valid && window_ready;
  assign window_start = accept && !window_token.empty;
  assign free_buffer = buffer_busy[0];

  always_ff @(posedge clk) begin
    if (accept) begin
      token <= window_token;
      whitened_buffer <= free_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (window_start && free_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (whitened_release && whitened_release_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // window sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (window_start) begin
      running <= 1'b1;
      count <= '0;
    end else if (running) begin
      count <= count + 11'd1;
      if (count == 11'(FINISH)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= window_start;
    end
  end

  // capture reads, one sample every four cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_read <= 1'b0;
      capture_release <= 1'b0;
    end else begin
      capture_read <= running && count[1:0] == 2'd0 && count <= 11'(READ_LAST - 1);
      capture_release <= running && count == 11'(RELEASE - 1);
    end
  end

  always_ff @(posedge clk) begin
    capture_read_address <= count[9:2];
    capture_read_buffer <= token.buffer;
    capture_release_buffer <= token.buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe <= {strobe[WHITENED_WRITE-1:1], capture_read};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_address <= '0;
    end else if (strobe[WHITENED_WRITE]) begin
      write_address <= write_address + 8'd1;
    end
  end

  // weights read at the start, written back at the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_request <= 1'b0;
      weights_write <= 1'b0;
      weights_index <= '0;
      load_pending <= '0;
    end else begin
      weights_request <= running && (count < 11'(tsr_pkg::LMS_TAPS) || (count >= 11'(RESULT) && count <= 11'(FINISH)));
      weights_write <= count >= 11'(RESULT);
      weights_index <= count < 11'(tsr_pkg::LMS_TAPS) ? count[1:0] : 2'(count - 11'(RESULT));
      load_pending <= {load_pending[0], weights_request && !weights_write};
    end
  end

  always_ff @(posedge clk) begin
    load_index_1 <= weights_index;
    load_index_2 <= load_index_1;
  end

  // result, offered once the output register is free. The token can go out while the weights are still
  // being written back, and software never sees the old weights after it because the engine keeps the
  // memory until the last write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if ((accept && window_token.empty) || (running && count == 11'(RESULT))) begin
      pending <= 1'b1;
    end else if (handoff) begin
      pending <= 1'b0;
    end
  end

  assign handoff = pending && (!whitened_valid || whitened_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      whitened_valid <= 1'b0;
    end else if (handoff) begin
      whitened_valid <= 1'b1;
    end else if (whitened_ready) begin
      whitened_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      whitened_token <= token;
      if (!token.empty) begin
        whitened_token.buffer <= whitened_buffer;
        whitened_token.saturated <= saturated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_saturated <= 1'b0;
    end else begin
      event_saturated <= running && count == 11'(RESULT + 1) && saturated;
    end
  end

  // software port, served in a cycle that the engine leaves free
  assign sw_grant = sw_request && !sw_in_flight && !sw_ack && !sw_hold && !init_busy && !weights_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_in_flight <= 1'b0;
      sw_ack <= 1'b0;
      sw_hold <= 1'b0;
    end else begin
      sw_in_flight <= sw_grant;
      sw_ack <= sw_in_flight;
      sw_hold <= sw_ack;
    end
  end

  assign sw_read_data = weights_read_data;

  // weights memory
  always_comb begin
    weights_enable = sw_grant;
    weights_mem_write = sw_write;
    weights_address = sw_address;
    weights_write_data = sw_write_data;
    weights_write_mask = sw_write_mask;
    if (init_busy) begin
      weights_enable = 1'b1;
      weights_mem_write = 1'b1;
      weights_address = init_address;
      weights_write_data = '0;
      weights_write_mask = '1;
    end else if (weights_request) begin
      weights_enable = !weights_write || !saturated;
      weights_mem_write = weights_write;
      weights_address = {token.channel, weights_index};
      weights_write_data = weights[32*weights_index +: 32];
      weights_write_mask = '1;
    end
  end

  tsr_sram_256x32 u_weights (
    .clk        (datapath_clk),
    .test_mode  (test_mode),
    .enable     (weights_enable),
    .write      (weights_mem_write),
    .address    (weights_address),
    .write_data (weights_write_data),
    .write_mask (weights_write_mask),
    .read_data  (weights_read_data)
  );

  // notches and canceller
  tsr_notch u_notches (
    .clk          (datapath_clk),
    .start        (start),
    .first_valid  (token.jam0_valid),
    .first_bin    (token.jam0_bin),
    .second_valid (token.jam1_valid),
    .second_bin   (token.jam1_bin),
    .first_load   (strobe[NOTCH1_LOAD]),
    .second_load  (strobe[NOTCH2_LOAD]),
    .x_re         (capture_read_data[15:0]),
    .x_im         (capture_read_data[31:16]),
    .y_re         (notch_re),
    .y_im         (notch_im)
  );

  tsr_canceller_lms u_lms (
    .clk          (datapath_clk),
    .start        (start),
    .weight_load  (load_pending[1]),
    .weight_index (load_index_2),
    .weight_data  (weights_read_data),
    .sample       (strobe[LMS_SAMPLE]),
    .x_re         (notch_re),
    .x_im         (notch_im),
    .e_re         (e_re),
    .e_im         (e_im),
    .weights      (weights),
    .saturated    (saturated)
  );

  // whitened buffers, written by the engine and read by the search
  assign whitened_write[0] = strobe[WHITENED_WRITE] && !whitened_buffer;
  assign whitened_write[1] = strobe[WHITENED_WRITE] && whitened_buffer;
  assign whitened_enable[0] = whitened_write[0] || (whitened_read && !whitened_read_buffer);
  assign whitened_enable[1] = whitened_write[1] || (whitened_read && whitened_read_buffer);
  assign whitened_address_a = whitened_write[0] ? write_address : whitened_read_address;
  assign whitened_address_b = whitened_write[1] ? write_address : whitened_read_address;

  tsr_sram_256x32 u_whitened_a (
    .clk        (datapath_clk),
    .test_mode  (test_mode),
    .enable     (whitened_enable[0]),
    .write      (whitened_write[0]),
    .address    (whitened_address_a),
    .write_data ({e_im, e_re}),
    .write_mask ('1),
    .read_data  (whitened_data_a)
  );

  tsr_sram_256x32 u_whitened_b (
    .clk        (datapath_clk),
    .test_mode  (test_mode),
    .enable     (whitened_enable[1]),
    .write      (whitened_write[1]),
    .address    (whitened_address_b),
    .write_data ({e_im, e_re}),
    .write_mask ('1),
    .read_data  (whitened_data_b)
  );

  // checks start one edge after reset, because a random start state can reach
  // the first edge before the reset synchronizer has cleared

  // the search reads only buffers that the engine has handed over
  property read_handed_over;
    @(posedge clk) disable iff (!rst_n)
      $past(rst_n) |-> !(strobe[WHITENED_WRITE] && whitened_read && whitened_read_buffer == whitened_buffer);
  endproperty
  assert property (read_handed_over);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold <= 1'b0;
    end else begin
      read_hold <= whitened_read;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer_1 <= whitened_read_buffer;
    read_buffer_2 <= read_buffer_1;
  end

  assign whitened_read_data = read_buffer_2 ? whitened_data_b : whitened_data_a;

endmodule
