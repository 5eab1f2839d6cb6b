module tsr_fft64 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_valid,
  input  logic [7:0]       sample_position,
  input  logic [27:0]      sample_data,       // {i, q}
  input  logic [5:0]       sample_channel,
  input  logic             abort,
  input  logic             final_hold,
  output logic             quarter_loaded,    // pulse
  output logic [1:0]       loaded_quarter,
  output logic [5:0]       loaded_channel,
  output logic             bin_valid,
  output logic [1:0]       bin_quarter,
  output logic [3:0]       bin_group,
  output logic [3:0][31:0] bin_values,        // lane l: bin bin_group + 16 l, {im, re}
  output logic             active
);

  // element e lives in bank (sum of its base-4 digits) mod 4 at offset e / 4,
  // so that the four elements of every issue fall into four different banks
  function automatic logic [1:0] bank_of(input int element);
    return 2'((element & 3) + ((element >> 2) & 3) + ((element >> 4) & 3));
  endfunction

  function automatic int bit_reverse(input int element);
    int reversed;
    reversed = 0;
    for (int i = 0; i < 6; i++) begin
      if (((element >> i) & 1) != 0) begin
        reversed = reversed | (1 << (5 - i));
      end
    end
    return reversed;
  endfunction

  // offset in its bank of an issue's element whose base-4 digit at the
  // issue's level is digit
  function automatic logic [3:0] offset_of(input logic [1:0] level, input logic [3:0] group,
                                           input logic [1:0] digit);
    case (level)
      2'd0:    return group;
      2'd1:    return {group[3:2], digit};
      default: return {digit, group[3:2]};
    endcase
  endfunction

  // round(8192 cos(2 pi m / 64)), half away from zero
  function automatic logic [13:0] cosine_of(input logic [4:0] m);
    case (m)
      5'd0:    return 14'd8192;
      5'd1:    return 14'd8153;
      5'd2:    return 14'd8035;
      5'd3:    return 14'd7839;
      5'd4:    return 14'd7568;
      5'd5:    return 14'd7225;
      5'd6:    return 14'd6811;
      5'd7:    return 14'd6333;
      5'd8:    return 14'd5793;
      5'd9:    return 14'd5197;
      5'd10:   return 14'd4551;
      5'd11:   return 14'd3862;
      5'd12:   return 14'd3135;
      5'd13:   return 14'd2378;
      5'd14:   return 14'd1598;
      5'd15:   return 14'd803;
      default: return 14'd0;
    endcase
  endfunction

  // TW[k] as {re, im - re, re + im}, 15 bits each
  function automatic logic [44:0] twiddle_of(input logic [4:0] index);
    logic [14:0] re;
    logic [14:0] im;
    if (index <= 5'd16) begin
      re = {1'b0, cosine_of(index)};
      im = -{1'b0, cosine_of(5'd16 - index)};
    end else begin
      re = -{1'b0, cosine_of(5'd0 - index)};
      im = -{1'b0, cosine_of(index - 5'd16)};
    end
    return {re, im - re, re + im};
  endfunction

  // collection of the next quarter, x(n) at n
  logic [27:0] collected [64];
  logic        collected_full;
  logic [1:0]  collected_quarter;
  logic [5:0]  collected_channel;
  logic        collected_abort;
  logic        load;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      collected[sample_position[5:0]] <= sample_data;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && sample_position[5:0] == 6'd63) begin
      collected_quarter <= sample_position[7:6];
      collected_channel <= sample_channel;
    end
  end

  // an abort concerns only the open window, whose quarters are 0 to 2 here
  assign collected_abort = abort & (collected_quarter != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collected_full <= 1'b0;
    end else if (sample_valid && sample_position[5:0] == 6'd63) begin
      collected_full <= 1'b1;
    end else if (load || collected_abort) begin
      collected_full <= 1'b0;
    end
  end

  // transform control
  logic       transform_busy;
  logic [1:0] transform_quarter;
  logic       transform_abort;
  logic [2:0] stage;
  logic [3:0] group;
  logic       issue;

  assign transform_abort = abort & (transform_quarter != 2'd3);
  assign load = collected_full & ~collected_abort & ~transform_busy;
  assign issue = transform_busy & ~transform_abort
               & ~((stage == 3'd5) & (transform_quarter == 2'd3) & final_hold);

  // the stages follow each other without bubbles, because in this group
  // order every element that a stage reads was written four or more cycles
  // earlier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_busy <= 1'b0;
    end else if (load) begin
      transform_busy <= 1'b1;
    end else if (transform_abort) begin
      transform_busy <= 1'b0;
    end else if (issue && group == 4'd15 && stage == 3'd5) begin
      transform_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      transform_quarter <= collected_quarter;
      stage <= '0;
      group <= '0;
    end else if (issue) begin
      group <= group + 4'd1;
      if (group == 4'd15) begin
        stage <= stage + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_loaded <= 1'b0;
    end else begin
      quarter_loaded <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      loaded_quarter <= collected_quarter;
      loaded_channel <= collected_channel;
    end
  end

  // read the four elements of the issue
  logic [31:0]      bank [4][16];
  logic [1:0]       issue_base;
  logic [3:0][31:0] bank_read;
  logic [3:0][31:0] slot_read;

  assign issue_base = group[1:0] + group[3:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = bank[b][offset_of(stage[2:1], group, 2'(b) - issue_base)];
    end
    for (int d = 0; d < 4; d++) begin
      slot_read[d] = bank_read[2'(d) + issue_base];
    end
  end

  // operands
  logic [4:0]  twiddle_index [2];
  logic        operand_valid;
  logic        operand_final;
  logic [1:0]  operand_quarter;
  logic [2:0]  operand_stage;
  logic [3:0]  operand_group;
  logic [31:0] operand_a [2];
  logic [31:0] operand_b [2];
  logic [16:0] operand_b_sum [2];
  logic [44:0] operand_twiddle [2];
  logic [31:0] selected_b [2];

  always_comb begin
    case (stage)
      3'd0: begin
        twiddle_index[0] = 5'd0;
        twiddle_index[1] = 5'd0;
      end
      3'd1: begin
        twiddle_index[0] = 5'd0;
        twiddle_index[1] = 5'd16;
      end
      3'd2: begin
        twiddle_index[0] = {group[1:0], 3'b000};
        twiddle_index[1] = {group[1:0], 3'b000};
      end
      3'd3: begin
        twiddle_index[0] = {1'b0, group[1:0], 2'b00};
        twiddle_index[1] = {1'b1, group[1:0], 2'b00};
      end
      3'd4: begin
        twiddle_index[0] = {group, 1'b0};
        twiddle_index[1] = {group, 1'b0};
      end
      default: begin
        twiddle_index[0] = {1'b0, group};
        twiddle_index[1] = {1'b1, group};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  // odd stages pair slots (0, 1) and (2, 3), even stages (0, 2) and (1, 3)
  assign selected_b[0] = stage[0] ? slot_read[2] : slot_read[1];
  assign selected_b[1] = slot_read[3];

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_final <= stage == 3'd5;
      operand_quarter <= transform_quarter;
      operand_stage <= stage;
      operand_group <= group;
      operand_a[0] <= slot_read[0];
      operand_a[1] <= stage[0] ? slot_read[1] : slot_read[2];
      for (int i = 0; i < 2; i++) begin
        operand_b[i] <= selected_b[i];
        operand_b_sum[i] <= {selected_b[i][15], selected_b[i][15:0]} + {selected_b[i][31], selected_b[i][31:16]};
      end
      operand_twiddle[0] <= twiddle_of(twiddle_index[0]);
      operand_twiddle[1] <= twiddle_of(twiddle_index[1]);
    end
  end

  // butterflies
  logic [31:0] butterfly_sum [2];
  logic [31:0] butterfly_difference [2];

  for (genvar i = 0; i < 2; i++) begin : g_butterfly
    tsr_fft_butterfly u_butterfly (
      .clk        (clk),
      .a          (operand_a[i]),
      .b          (operand_b[i]),
      .b_sum      (operand_b_sum[i]),
      .twiddle    (operand_twiddle[i]),
      .sum        (butterfly_sum[i]),
      .difference (butterfly_difference[i])
    );
  end

  // meta data along the butterflies
  logic       product_valid;
  logic       product_final;
  logic [1:0] product_quarter;
  logic [2:0] product_stage;
  logic [3:0] product_group;
  logic       result_valid;
  logic       result_final;
  logic [1:0] result_quarter;
  logic [2:0] result_stage;
  logic [3:0] result_group;
  logic       operand_kill;
  logic       product_kill;
  logic       result_kill;

  assign operand_kill = abort & (operand_quarter != 2'd3);
  assign product_kill = abort & (product_quarter != 2'd3);
  assign result_kill = abort & (result_quarter != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid & ~operand_kill;
      result_valid <= product_valid & ~product_kill;
    end
  end

  always_ff @(posedge clk) begin
    product_final <= operand_final;
    product_quarter <= operand_quarter;
    product_stage <= operand_stage;
    product_group <= operand_group;
    result_final <= product_final;
    result_quarter <= product_quarter;
    result_stage <= product_stage;
    result_group <= product_group;
  end

  // write back to the banks
  logic [3:0][31:0] result_slot;
  logic [1:0]       result_base;
  logic [3:0][31:0] write_data;
  logic [3:0][3:0]  write_offset;
  logic             write_enable;

  assign result_base = result_group[1:0] + result_group[3:2];
  assign write_enable = result_valid & ~result_final & ~result_kill;

  always_comb begin
    result_slot[0] = butterfly_sum[0];
    result_slot[3] = butterfly_difference[1];
    if (result_stage[0]) begin
      result_slot[1] = butterfly_sum[1];
      result_slot[2] = butterfly_difference[0];
    end else begin
      result_slot[1] = butterfly_difference[0];
      result_slot[2] = butterfly_sum[1];
    end
    for (int b = 0; b < 4; b++) begin
      write_data[b] = result_slot[2'(b) - result_base];
      write_offset[b] = offset_of(result_stage[2:1], result_group, 2'(b) - result_base);
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_element
    localparam int BANK = int'(bank_of(e));
    localparam int OFFSET = e / 4;
    localparam int SOURCE = bit_reverse(e);

    logic [31:0] word;

    always_ff @(posedge clk) begin
      if (load) begin
        word <= {{2{collected[SOURCE][13]}}, collected[SOURCE][13:0],
                 {2{collected[SOURCE][27]}}, collected[SOURCE][27:14]};
      end else if (write_enable && write_offset[BANK] == 4'(OFFSET)) begin
        word <= write_data[BANK];
      end
    end

    assign bank[BANK][OFFSET] = word;
  end

  // bins of the last stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= result_valid & result_final & ~result_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_final) begin
      bin_quarter <= result_quarter;
      bin_group <= result_group;
      bin_values <= result_slot;
    end
  end

  assign active = collected_full | transform_busy | operand_valid | product_valid | result_valid
                | bin_valid | quarter_loaded;

  // checks start one edge after reset, because a random start state can reach
  // the first edge before the reset synchronizer has cleared
  property collection_not_overrun;
    @(posedge clk) disable iff (!rst_n) $past(rst_n) && sample_valid |-> !collected_full || load;
  endproperty
  assert property (collection_not_overrun);

endmodule
