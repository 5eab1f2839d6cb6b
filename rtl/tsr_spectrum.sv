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

  function automatic logic [30:0] square_of(input logic [15:0] value);
    logic signed [15:0] operand;
    logic signed [31:0] product;
    operand = value;
    product = operand * operand;
    return product[30:0];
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

  // transform of each quarter
  logic             history_hold;
  logic             quarter_loaded;
  logic [1:0]       loaded_quarter;
  logic [5:0]       loaded_channel;
  logic             bin_valid;
  logic [1:0]       bin_quarter;
  logic [3:0]       bin_group;
  logic [3:0][31:0] bin_values;
  logic             fft_active;

  tsr_fft64 u_fft (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .sample_position (sample_position),
    .sample_data     (sample_data),
    .sample_channel  (sample_channel),
    .abort           (abort),
    .final_hold      (history_hold),
    .quarter_loaded  (quarter_loaded),
    .loaded_quarter  (loaded_quarter),
    .loaded_channel  (loaded_channel),
    .bin_valid      (bin_valid),
    .bin_quarter    (bin_quarter),
    .bin_group      (bin_group),
    .bin_values            (bin_values),
    .active          (fft_active)
  );

  // squares
  logic             square_valid;
  logic [1:0]       square_quarter;
  logic [3:0]       square_group;
  logic [3:0][30:0] square_re;
  logic [3:0][30:0] square_im;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= bin_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bin_valid) begin
      square_quarter <= bin_quarter;
      square_group <= bin_group;
      for (int lane = 0; lane < 4; lane++) begin
        square_re[lane] <= square_of(bin_values[lane][15:0]);
        square_im[lane] <= square_of(bin_values[lane][31:16]);
      end
    end
  end

  // power over the quarters, one rotating register of 16 bins a lane. The
  // reachable power stays below 2^30, so 32 bits do not wrap.
  logic [31:0]      accumulator [4][16];
  logic [3:0][31:0] power;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      power[lane] = 32'(square_re[lane]) + 32'(square_im[lane])
                  + ((square_quarter == 2'd0) ? 32'd0 : accumulator[lane][0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (square_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 15; i++) begin
          accumulator[lane][i] <= accumulator[lane][i + 1];
        end
        accumulator[lane][15] <= power[lane];
      end
    end
  end

  // levels of the last quarter
  logic             level_valid;
  logic [3:0]       level_group;
  logic [3:0][31:0] level_power;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= square_valid & (square_quarter == 2'd3);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (square_valid) begin
      level_group <= square_group;
      level_power <= power;
    end
  end

  logic [7:0]      history [64];
  logic            log_valid;
  logic [3:0]      log_group;
  logic [3:0][7:0] log_level;
  logic [3:0][7:0] log_history;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= level_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (level_valid) begin
      log_group <= level_group;
      for (int lane = 0; lane < 4; lane++) begin
        log_level[lane] <= log8(level_power[lane]);
        log_history[lane] <= history[{2'(lane), level_group}];
      end
    end
  end

  // history update, h' = h + asr(L - h, 2)
  logic            update_valid;
  logic [3:0]      update_group;
  logic [3:0][7:0] update_level;
  logic [3:0][7:0] update_history;
  logic signed [8:0] level_difference [4];
  logic signed [8:0] level_step [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      level_difference[lane] = {1'b0, log_level[lane]} - {1'b0, log_history[lane]};
      level_step[lane] = level_difference[lane] >>> 2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= log_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (log_valid) begin
      update_group <= log_group;
      update_level <= log_level;
      for (int lane = 0; lane < 4; lane++) begin
        update_history[lane] <= log_history[lane] + level_step[lane][7:0];
      end
    end
  end

  // scores, S = max(L, h')
  logic [63:0][7:0] score;
  logic             update_done;

  assign update_done = update_valid & (update_group == 4'd15);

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
  logic       load_request;
  logic [2:0] load_word;
  logic       history_loaded;
  logic [5:0] load_channel;
  logic       store_pending;
  logic [2:0] store_word;
  logic [5:0] store_channel;
  logic       store_finished;
  logic       pick_finished;
  logic [8:0] init_address;
  logic [2:0] tag_valid;
  logic [2:0] tag_software;
  logic [2:0] tag_word [3];
  logic       sw_busy;
  logic       sw_ack_previous;
  logic       sw_start;
  logic [63:0] store_data;

  assign history_hold = ~history_loaded;
  assign port_hold = port_enable & ~port_write;
  assign sw_start = sw_request & ~sw_busy & ~sw_ack_previous & ~port_hold
                  & ~init_busy & ~store_pending & ~load_request;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      store_data[8 * b +: 8] = history[{store_word, 3'(b)}];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (update_valid) begin
        history[{2'(lane), update_group}] <= update_history[lane];
        score[{2'(lane), update_group}] <= (update_level[lane] > update_history[lane])
                                           ? update_level[lane] : update_history[lane];
      end
    end
    if (tag_valid[2] && !tag_software[2]) begin
      for (int b = 0; b < 8; b++) begin
        history[{tag_word[2], 3'(b)}] <= port_read_data[8 * b +: 8];
      end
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

  // history read at the load of the last quarter, write-back after the update
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      history_loaded <= 1'b0;
      store_pending <= 1'b0;
    end else begin
      if (quarter_loaded && loaded_quarter == 2'd3) begin
        load_request <= 1'b1;
        history_loaded <= 1'b0;
      end else begin
        if (load_request && !port_hold && !init_busy && !store_pending && load_word == 3'd7) begin
          load_request <= 1'b0;
        end
        if (tag_valid[2] && !tag_software[2] && tag_word[2] == 3'd7) begin
          history_loaded <= 1'b1;
        end
      end
      if (update_done) begin
        store_pending <= 1'b1;
      end else if (store_pending && !port_hold && !init_busy && store_word == 3'd7) begin
        store_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (quarter_loaded && loaded_quarter == 2'd3) begin
      load_word <= '0;
      load_channel <= loaded_channel;
    end else if (load_request && !port_hold && !init_busy && !store_pending) begin
      load_word <= load_word + 3'd1;
    end
    if (update_done) begin
      store_word <= '0;
      store_channel <= load_channel;
    end else if (store_pending && !port_hold && !init_busy) begin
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
      port_write_data <= '0;
      port_write_mask <= '1;
      port_software <= 1'b0;
    end else if (store_pending) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      port_address <= {store_channel, store_word};
      port_write_data <= store_data;
      port_write_mask <= '1;
      port_software <= 1'b0;
    end else if (load_request) begin
      port_enable <= 1'b1;
      port_write <= 1'b0;
      port_address <= {load_channel, load_word};
      port_software <= 1'b0;
      port_word <= load_word;
    end else if (sw_start) begin
      port_enable <= 1'b1;
      port_write <= sw_write;
      port_address <= sw_address;
      port_write_data <= sw_write_data;
      port_write_mask <= sw_write_mask;
      port_software <= 1'b1;
    end else begin
      port_enable <= 1'b0;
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
      done <= (store_finished | (store_pending & ~port_hold & ~init_busy & (store_word == 3'd7)))
            & (pick_finished | pick_done) & ~done;
      if (done) begin
        store_finished <= 1'b0;
        pick_finished <= 1'b0;
      end else begin
        if (store_pending && !port_hold && !init_busy && store_word == 3'd7) begin
          store_finished <= 1'b1;
        end
        if (pick_done) begin
          pick_finished <= 1'b1;
        end
      end
    end
  end

  assign busy = fft_active | square_valid | level_valid | log_valid | update_valid | init_busy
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

endmodule
