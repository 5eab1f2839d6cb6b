module tsr_canceller_lms (
  input  logic               clk,
  input  logic               start,
  input  logic               weight_load,
  input  logic [1:0]         weight_index,
  input  logic [31:0]        weight_data,
  input  logic               sample,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  output logic signed [15:0] e_re,
  output logic signed [15:0] e_im,
  output logic [127:0]       weights,
  output logic               saturated
);

  localparam int TAPS = tsr_pkg::LMS_TAPS;
  localparam int DEPTH = tsr_pkg::LMS_DELAY + tsr_pkg::LMS_TAPS - 1;
  localparam int FRAC = tsr_pkg::WEIGHT_FRAC;
  localparam int STEP_SHIFT = tsr_pkg::LMS_STEP_SHIFT;
  localparam int GEAR_SAMPLES = 64;
  localparam int GEAR_BIT = $clog2(GEAR_SAMPLES);
  localparam logic signed [35:0] FLOOR_TO_CEILING = 36'sd2 ** FRAC - 36'sd1;

  function automatic logic signed [15:0] saturate16(input logic signed [35:0] value);
    logic signed [15:0] result;
    if (value > 36'sd32767) begin
      result = 16'sh7fff;
    end else if (value < -36'sd32768) begin
      result = -16'sh8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  function automatic logic clamped16(input logic signed [35:0] value);
    return (value > 36'sd32767) || (value < -36'sd32768);
  endfunction

  logic [3:0]         step;
  logic [GEAR_BIT:0]  sample_index;
  logic signed [15:0] history_re [DEPTH];
  logic signed [15:0] history_im [DEPTH];
  logic signed [15:0] weight_re [TAPS];
  logic signed [15:0] weight_im [TAPS];
  logic signed [15:0] next_weight_re [TAPS];
  logic signed [15:0] next_weight_im [TAPS];
  logic signed [15:0] next_e_re;
  logic signed [15:0] next_e_im;
  logic signed [15:0] operand_re [TAPS];
  logic signed [15:0] operand_im [TAPS];
  logic signed [31:0] product_rr [TAPS];
  logic signed [31:0] product_ii [TAPS];
  logic signed [31:0] product_ri [TAPS];
  logic signed [31:0] product_ir [TAPS];
  logic signed [35:0] sum_e_re;
  logic signed [35:0] sum_e_im;
  logic signed [35:0] shifted_e_re;
  logic signed [35:0] shifted_e_im;
  logic signed [35:0] sum_w_re [TAPS];
  logic signed [35:0] sum_w_im [TAPS];
  logic signed [35:0] shifted_w_re [TAPS];
  logic signed [35:0] shifted_w_im [TAPS];
  logic [TAPS-1:0]    weight_clamped;
  logic               e_clamped;

  // one sample every four cycles: products of w, e, products of e, w
  always_ff @(posedge clk) begin
    step <= {step[2:0], sample};
  end

  // samples of the window, held once the step has halved
  always_ff @(posedge clk) begin
    if (start) begin
      sample_index <= '0;
    end else if (step[3] && !sample_index[GEAR_BIT]) begin
      sample_index <= sample_index + 1'b1;
    end
  end

  // delay line, zero before the window
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < DEPTH; i++) begin
        history_re[i] <= '0;
        history_im[i] <= '0;
      end
    end else if (step[3]) begin
      history_re[0] <= x_re;
      history_im[0] <= x_im;
      for (int i = 1; i < DEPTH; i++) begin
        history_re[i] <= history_re[i-1];
        history_im[i] <= history_im[i-1];
      end
    end
  end

  // products with v_k = x(n - 12 - k)
  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      product_rr[k] <= operand_re[k] * history_re[tsr_pkg::LMS_DELAY-1+k];
      product_ii[k] <= operand_im[k] * history_im[tsr_pkg::LMS_DELAY-1+k];
      product_ri[k] <= operand_re[k] * history_im[tsr_pkg::LMS_DELAY-1+k];
      product_ir[k] <= operand_im[k] * history_re[tsr_pkg::LMS_DELAY-1+k];
    end
  end

  // x - asr(p, 14) as one sum, where the added ones turn the floor of -p into a ceiling
  always_comb begin
    sum_e_re = (36'(x_re) <<< FRAC) + FLOOR_TO_CEILING;
    sum_e_im = (36'(x_im) <<< FRAC) + FLOOR_TO_CEILING;
    for (int k = 0; k < TAPS; k++) begin
      sum_e_re = sum_e_re - 36'(product_rr[k]) + 36'(product_ii[k]);
      sum_e_im = sum_e_im - 36'(product_ri[k]) - 36'(product_ir[k]);
    end
  end

  assign shifted_e_re = sum_e_re >>> FRAC;
  assign shifted_e_im = sum_e_im >>> FRAC;
  assign e_clamped = clamped16(shifted_e_re) || clamped16(shifted_e_im);

  assign next_e_re = saturate16(shifted_e_re);
  assign next_e_im = saturate16(shifted_e_im);

  always_ff @(posedge clk) begin
    e_re <= next_e_re;
    e_im <= next_e_im;
  end

  // weight update
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      sum_w_re[k] = (36'(weight_re[k]) <<< STEP_SHIFT) + 36'(product_rr[k]) + 36'(product_ii[k]);
      sum_w_im[k] = (36'(weight_im[k]) <<< STEP_SHIFT) + 36'(product_ir[k]) - 36'(product_ri[k]);
      shifted_w_re[k] = sum_w_re[k] >>> STEP_SHIFT;
      shifted_w_im[k] = sum_w_im[k] >>> STEP_SHIFT;
      weight_clamped[k] = clamped16(shifted_w_re[k]) || clamped16(shifted_w_im[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (weight_load && weight_index == 2'(k)) begin
        next_weight_re[k] = weight_data[15:0];
        next_weight_im[k] = weight_data[31:16];
      end else if (step[3]) begin
        next_weight_re[k] = saturate16(shifted_w_re[k]);
        next_weight_im[k] = saturate16(shifted_w_im[k]);
      end else begin
        next_weight_re[k] = weight_re[k];
        next_weight_im[k] = weight_im[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      weight_re[k] <= next_weight_re[k];
      weight_im[k] <= next_weight_im[k];
    end
  end

  // shared multipliers, fed from a register that takes e in the second step and the weights otherwise;
  // the choice is made ahead of the register to keep the multiplexer out of the product paths, and
  // from sample 64 on the chosen e is halved behind it, which halves the step; the halving stands in
  // a module of its own, so that synthesis builds the choice as the base has it and the change to
  // the routed base is one multiplexer a bit
  logic signed [15:0] gear_e_re;
  logic signed [15:0] gear_e_im;

  tsr_gear_halve u_halve_re (.value(next_e_re), .halve(sample_index[GEAR_BIT]), .result(gear_e_re));
  tsr_gear_halve u_halve_im (.value(next_e_im), .halve(sample_index[GEAR_BIT]), .result(gear_e_im));

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      operand_re[k] <= step[1] ? gear_e_re : next_weight_re[k];
      operand_im[k] <= step[1] ? gear_e_im : next_weight_im[k];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      saturated <= 1'b0;
    end else if ((step[1] && e_clamped) || (step[3] && |weight_clamped)) begin
      saturated <= 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      weights[32*k +: 32] = {weight_im[k], weight_re[k]};
    end
  end

endmodule

// the gear-shift's halving of one operand: an arithmetic shift right by one
// where halve is set
module tsr_gear_halve (
  input  logic signed [15:0] value,
  input  logic               halve,
  output logic signed [15:0] result
);
  assign result = halve ? value >>> 1 : value;
endmodule
