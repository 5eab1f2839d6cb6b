module tsr_fft_stream (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               in_valid,
  input  logic [1:0]         in_tag,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               discard,
  input  logic [1:0]         discard_tag,
  output logic               out_valid,
  output logic [1:0]         out_tag,
  output logic [5:0]         out_bin,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  typedef struct packed {
    logic [1:0]         tag;
    logic signed [15:0] re;
    logic signed [15:0] im;
  } word_t;

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    logic [5:0] reversed;
    for (int i = 0; i < 6; i++) begin
      reversed[i] = value[5 - i];
    end
    return reversed;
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

  // TW[m] = (round(8192 cos(2 pi m / 64)), round(-8192 sin(2 pi m / 64)))
  function automatic logic signed [14:0] twiddle_re(input logic [4:0] m);
    if (m <= 5'd16) begin
      return {1'b0, cosine_of(m)};
    end
    return -{1'b0, cosine_of(5'd0 - m)};
  endfunction

  function automatic logic signed [14:0] twiddle_im(input logic [4:0] m);
    if (m <= 5'd16) begin
      return -{1'b0, cosine_of(5'd16 - m)};
    end
    return -{1'b0, cosine_of(m - 5'd16)};
  endfunction

  // stage s pairs the elements that differ in bit 6 - s of their sample
  // index; its twiddle index is the bits above that one, reversed, at the top
  function automatic logic [4:0] twiddle_index(input int s, input logic [5:0] element);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < s - 1; i++) begin
      index[4 - i] = element[7 - s + i];
    end
    return index;
  endfunction

  // a value of BITS bits, sign-extended to 16
  function automatic logic fits(input logic signed [15:0] value, input int bits);
    return (value >= -(16'sd1 <<< (bits - 1))) && (value < (16'sd1 <<< (bits - 1)));
  endfunction

  // register groups: stages 1 and 2 step with the input, and stages 3 to 6
  // each one cycle after the group before, so the bins leave four cycles
  // after the step that pushes them out of stage 6
  localparam int GROUPS = 5;

  logic [5:0] position;
  logic       group_step [GROUPS];
  logic [5:0] group_position [GROUPS];
  logic       any_step;

  assign group_step[0] = step;
  assign group_position[0] = position;
  assign any_step = group_step[0] | group_step[1] | group_step[2] | group_step[3] | group_step[4];

  // clock gates: one for the valid bits and the step and position chain,
  // which load on a step, a discard or the reset, and one for the words of
  // each group, which load on its step alone. Scan insertion ties their test
  // enable to scan_en, since no scan enable reaches this module.
  logic control_clk;
  logic group_clk [GROUPS];

  tsr_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (any_step | discard | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (control_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_gate
    tsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_step[g]),
      .test_enable (1'b0),
      .gated_clk   (group_clk[g])
    );
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (step) begin
      position <= position + 6'd1;
    end
  end

  for (genvar g = 1; g < GROUPS; g++) begin : g_group
    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        group_step[g] <= 1'b0;
      end else begin
        group_step[g] <= group_step[g - 1];
      end
    end

    logic [5:0] delayed_position;

    always_ff @(posedge group_clk[g - 1]) begin
      delayed_position <= group_position[g - 1];
    end

    assign group_position[g] = delayed_position;
  end

  // words between the stages
  logic  stage_valid [1:7];
  word_t stage_word [1:7];

  assign stage_valid[1] = in_valid;
  assign stage_word[1] = '{tag: in_tag, re: in_re, im: in_im};

  for (genvar s = 1; s <= 6; s++) begin : g_stage
    localparam int DEPTH = 1 << (6 - s);
    // the first two stages keep the 14 bits of the samples; later values
    // stay under 11,600, because each butterfly halves what its rotation
    // and rounding add
    localparam int BITS = (s <= 2) ? 14 : 15;
    localparam int GROUP = (s <= 2) ? 0 : s - 2;
    localparam logic [5:0] OFFSET = 6'((1 << (7 - s)) % 64);

    logic       stage_step;
    logic       stage_clk;
    logic [5:0] element;
    logic       second;

    // the word at the input is sample element of its quarter, since the
    // stages ahead of this one delay it by 64 - OFFSET steps
    assign stage_step = group_step[GROUP];
    assign stage_clk = group_clk[GROUP];
    assign element = group_position[GROUP] + OFFSET;
    assign second = element[6 - s];

    logic  delay_valid [DEPTH];
    word_t delay_word [DEPTH];
    logic  head_valid;
    word_t head;
    logic  operand_valid;
    word_t operand;

    logic signed [15:0] head_re;
    logic signed [15:0] head_im;
    logic signed [15:0] operand_re;
    logic signed [15:0] operand_im;

    assign head_valid = delay_valid[0];
    assign head = delay_word[0];
    assign head_re = head.re;
    assign head_im = head.im;
    assign operand_valid = stage_valid[s];
    assign operand = stage_word[s];
    assign operand_re = operand.re;
    assign operand_im = operand.im;

    // later operand rotated, asr 13; a quarter or three eighths of a turn
    // give im = -rotated_im - correction, which the butterfly folds into its
    // sum and difference to keep negations off the path
    logic signed [17:0] rotated_re;
    logic signed [17:0] rotated_im;
    logic               turned;
    logic               correction;

    if (s == 1) begin : g_unit
      assign rotated_re = 18'(operand_re);
      assign rotated_im = 18'(operand_im);
      assign turned = 1'b0;
      assign correction = 1'b0;
    end else if (s == 2) begin : g_quarter_turn
      logic [4:0] index;

      assign index = twiddle_index(s, element);
      assign rotated_re = index[4] ? 18'(operand_im) : 18'(operand_re);
      assign rotated_im = index[4] ? 18'(operand_re) : 18'(operand_im);
      assign turned = index[4];
      assign correction = 1'b0;
    end else if (s == 3) begin : g_eighth_turn
      // TW[8] = (5793, -5793) and TW[24] = (-5793, -5793)
      logic [4:0]         index;
      logic signed [30:0] plus_product;
      logic signed [30:0] minus_product;
      logic signed [17:0] plus_rotated;
      logic signed [17:0] minus_rotated;

      assign index = twiddle_index(s, element);
      assign plus_product = 31'(operand_re) * 31'sd5793 + 31'(operand_im) * 31'sd5793;
      assign minus_product = 31'(operand_im) * 31'sd5793 - 31'(operand_re) * 31'sd5793;
      assign plus_rotated = 18'(plus_product >>> 13);
      assign minus_rotated = 18'(minus_product >>> 13);

      always_comb begin
        correction = 1'b0;
        case (index[4:3])
          2'b00: begin
            rotated_re = 18'(operand_re);
            rotated_im = 18'(operand_im);
            turned = 1'b0;
          end
          2'b10: begin
            rotated_re = 18'(operand_im);
            rotated_im = 18'(operand_re);
            turned = 1'b1;
          end
          2'b01: begin
            rotated_re = plus_rotated;
            rotated_im = minus_rotated;
            turned = 1'b0;
          end
          default: begin
            rotated_re = minus_rotated;
            rotated_im = plus_rotated;
            turned = 1'b1;
            correction = plus_product[12:0] != '0;
          end
        endcase
      end
    end else begin : g_twiddle
      // twiddle of the next element, loaded with the group before
      logic [5:0]         next_element;
      logic [4:0]         next_index;
      logic signed [14:0] weight_re;
      logic signed [14:0] weight_im;
      logic signed [29:0] product_re;
      logic signed [29:0] product_im;

      assign next_element = group_position[GROUP - 1] + OFFSET;
      assign next_index = twiddle_index(s, next_element);

      always_ff @(posedge group_clk[GROUP - 1]) begin
        weight_re <= twiddle_re(next_index);
        weight_im <= twiddle_im(next_index);
      end

      assign product_re = 30'(operand_re) * 30'(weight_re) - 30'(operand_im) * 30'(weight_im);
      assign product_im = 30'(operand_re) * 30'(weight_im) + 30'(operand_im) * 30'(weight_re);
      assign rotated_re = 18'(product_re >>> 13);
      assign rotated_im = 18'(product_im >>> 13);
      assign turned = 1'b0;
      assign correction = 1'b0;
    end

    // butterfly, asr 1
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;
    logic signed [18:0] difference_re;
    logic signed [18:0] difference_im;
    logic               pair_valid;
    logic               passed_valid;
    word_t              passed;
    logic               feedback_valid;
    word_t              feedback;

    assign sum_re = 19'(head_re) + 19'(rotated_re);
    assign sum_im = turned ? 19'(head_im) - 19'(rotated_im) - 19'(correction)
                           : 19'(head_im) + 19'(rotated_im);
    assign difference_re = 19'(head_re) - 19'(rotated_re);
    assign difference_im = turned ? 19'(head_im) + 19'(rotated_im) + 19'(correction)
                                  : 19'(head_im) - 19'(rotated_im);
    assign pair_valid = head_valid & operand_valid;

    // plain assignments, since a block here would read the word that it
    // writes through the arrays between the stages
    assign passed_valid = second ? pair_valid : head_valid;
    assign passed = second ? word_t'{tag: operand.tag, re: sum_re[16:1], im: sum_im[16:1]} : head;
    assign feedback_valid = second ? pair_valid : operand_valid;
    assign feedback = second ? word_t'{tag: operand.tag, re: difference_re[16:1], im: difference_im[16:1]} : operand;

    // delay line, head first
    logic  source_valid [DEPTH];
    word_t source_word [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      if (i == DEPTH - 1) begin : g_tail
        assign source_valid[i] = feedback_valid;
        assign source_word[i] = feedback;
      end else begin : g_body
        assign source_valid[i] = delay_valid[i + 1];
        assign source_word[i] = delay_word[i + 1];
      end

      logic                   kept_valid;
      logic [1:0]             kept_tag;
      logic                   valid;
      logic [1:0]             tag;
      logic signed [BITS-1:0] re;
      logic signed [BITS-1:0] im;

      assign kept_valid = stage_step ? source_valid[i] : valid;
      assign kept_tag = stage_step ? source_word[i].tag : tag;

      always_ff @(posedge control_clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= kept_valid & ~(discard & (kept_tag == discard_tag));
        end
      end

      always_ff @(posedge stage_clk) begin
        tag <= source_word[i].tag;
        re <= source_word[i].re[BITS-1:0];
        im <= source_word[i].im[BITS-1:0];
      end

      assign delay_valid[i] = valid;
      assign delay_word[i] = '{tag: tag, re: 16'(re), im: 16'(im)};
    end

    // register behind stages 2 to 5; stage 6 leaves unregistered, for the
    // reader to register
    if (s >= 2 && s <= 5) begin : g_register
      logic                   registered_valid;
      logic [1:0]             registered_tag;
      logic signed [BITS-1:0] registered_re;
      logic signed [BITS-1:0] registered_im;

      always_ff @(posedge control_clk) begin
        if (!rst_n) begin
          registered_valid <= 1'b0;
        end else begin
          registered_valid <= stage_step & passed_valid & ~(discard & (passed.tag == discard_tag));
        end
      end

      always_ff @(posedge stage_clk) begin
        registered_tag <= passed.tag;
        registered_re <= passed.re[BITS-1:0];
        registered_im <= passed.im[BITS-1:0];
      end

      assign stage_valid[s + 1] = registered_valid;
      assign stage_word[s + 1] = '{tag: registered_tag, re: 16'(registered_re), im: 16'(registered_im)};
    end else begin : g_through
      assign stage_valid[s + 1] = stage_step & passed_valid;
      assign stage_word[s + 1] = passed;
    end

    // every stored value fits the width kept for it
    property feedback_fits;
      @(posedge clk) disable iff (!rst_n)
        stage_step && feedback_valid |-> fits(feedback.re, BITS) && fits(feedback.im, BITS);
    endproperty
    assert property (feedback_fits);

    property passed_fits;
      @(posedge clk) disable iff (!rst_n)
        stage_step && passed_valid |-> fits(passed.re, BITS) && fits(passed.im, BITS);
    endproperty
    assert property (passed_fits);
  end

  // bins, in bit-reversed order
  assign out_valid = stage_valid[7];
  assign out_tag = stage_word[7].tag;
  assign out_bin = bit_reverse(group_position[4] + 6'd1);
  assign out_re = stage_word[7].re;
  assign out_im = stage_word[7].im;

endmodule
