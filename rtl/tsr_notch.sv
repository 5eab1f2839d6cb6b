module tsr_notch (
  input  logic               clk,
  input  logic               start,
  input  logic               bin_valid,
  input  logic [5:0]         bin,
  input  logic               load,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  localparam int JAMMER_SHIFT = 19;
  localparam int STEP_SHIFT = tsr_pkg::NOTCH_STEP_SHIFT;
  localparam logic signed [39:0] FLOOR_TO_CEILING = 40'sd2 ** JAMMER_SHIFT - 40'sd1;

  // quarter wave of round(2047 cos(2 pi k / 64)), rounded half away from zero
  function automatic logic signed [11:0] quarter(input logic [4:0] index);
    logic signed [11:0] value;
    case (index)
      5'd0:    value = 12'sd2047;
      5'd1:    value = 12'sd2037;
      5'd2:    value = 12'sd2008;
      5'd3:    value = 12'sd1959;
      5'd4:    value = 12'sd1891;
      5'd5:    value = 12'sd1805;
      5'd6:    value = 12'sd1702;
      5'd7:    value = 12'sd1582;
      5'd8:    value = 12'sd1447;
      5'd9:    value = 12'sd1299;
      5'd10:   value = 12'sd1137;
      5'd11:   value = 12'sd965;
      5'd12:   value = 12'sd783;
      5'd13:   value = 12'sd594;
      5'd14:   value = 12'sd399;
      5'd15:   value = 12'sd201;
      default: value = 12'sd0;
    endcase
    return value;
  endfunction

  function automatic logic signed [11:0] cosine(input logic [5:0] phase);
    logic signed [11:0] value;
    logic [4:0]         offset;
    logic [4:0]         mirror;
    offset = {1'b0, phase[3:0]};
    mirror = 5'd16 - offset;
    case (phase[5:4])
      2'd0:    value = quarter(offset);
      2'd1:    value = -quarter(mirror);
      2'd2:    value = -quarter(offset);
      default: value = quarter(mirror);
    endcase
    return value;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    logic signed [15:0] result;
    if (value > 40'sd32767) begin
      result = 16'sh7fff;
    end else if (value < -40'sd32768) begin
      result = -16'sh8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [39:0] value);
    logic signed [23:0] result;
    if (value > 40'sd8388607) begin
      result = 24'sh7fffff;
    end else if (value < -40'sd8388608) begin
      result = -24'sh800000;
    end else begin
      result = value[23:0];
    end
    return result;
  endfunction

  logic [3:0]         step;
  logic signed [15:0] x_re_q;
  logic signed [15:0] x_im_q;
  logic [5:0]         phase;
  logic signed [11:0] cos_q;
  logic signed [11:0] sin_q;
  logic signed [23:0] amplitude_re;
  logic signed [23:0] amplitude_im;
  logic signed [23:0] next_amplitude_re;
  logic signed [23:0] next_amplitude_im;
  logic signed [23:0] operand_re;
  logic signed [23:0] operand_im;
  logic signed [35:0] product_re_cos;
  logic signed [35:0] product_im_sin;
  logic signed [35:0] product_re_sin;
  logic signed [35:0] product_im_cos;
  logic signed [39:0] sum_y_re;
  logic signed [39:0] sum_y_im;
  logic signed [39:0] sum_a_re;
  logic signed [39:0] sum_a_im;
  logic signed [15:0] next_y_re;
  logic signed [15:0] next_y_im;
  logic [5:0]         next_phase;

  // one sample every four cycles: products of a, y, products of y, a
  always_ff @(posedge clk) begin
    step <= {step[2:0], load};
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x_re_q <= x_re;
      x_im_q <= x_im;
    end
  end

  // reference phase and its table entry
  assign next_phase = phase + bin;

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= '0;
      cos_q <= cosine(6'd0);
      sin_q <= cosine(6'd48);
    end else if (step[3]) begin
      phase <= next_phase;
      cos_q <= cosine(next_phase);
      sin_q <= cosine(next_phase - 6'd16);
    end
  end

  always_ff @(posedge clk) begin
    product_re_cos <= operand_re * cos_q;
    product_im_sin <= operand_im * sin_q;
    product_re_sin <= operand_re * sin_q;
    product_im_cos <= operand_im * cos_q;
  end

  // x - asr(j, 19) as one sum, where the added ones turn the floor of -j into a ceiling
  assign sum_y_re = (40'(x_re_q) <<< JAMMER_SHIFT) + FLOOR_TO_CEILING - 40'(product_re_cos) + 40'(product_im_sin);
  assign sum_y_im = (40'(x_im_q) <<< JAMMER_SHIFT) + FLOOR_TO_CEILING - 40'(product_re_sin) - 40'(product_im_cos);
  assign next_y_re = saturate16(sum_y_re >>> JAMMER_SHIFT);
  assign next_y_im = saturate16(sum_y_im >>> JAMMER_SHIFT);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      y_re <= next_y_re;
      y_im <= next_y_im;
    end
  end

  // amplitude update
  assign sum_a_re = (40'(amplitude_re) <<< STEP_SHIFT) + 40'(product_re_cos) + 40'(product_im_sin);
  assign sum_a_im = (40'(amplitude_im) <<< STEP_SHIFT) + 40'(product_im_cos) - 40'(product_re_sin);

  always_comb begin
    if (start || (step[3] && !bin_valid)) begin
      next_amplitude_re = '0;
      next_amplitude_im = '0;
    end else if (step[3]) begin
      next_amplitude_re = saturate24(sum_a_re >>> STEP_SHIFT);
      next_amplitude_im = saturate24(sum_a_im >>> STEP_SHIFT);
    end else begin
      next_amplitude_re = amplitude_re;
      next_amplitude_im = amplitude_im;
    end
  end

  always_ff @(posedge clk) begin
    amplitude_re <= next_amplitude_re;
    amplitude_im <= next_amplitude_im;
  end

  // shared multipliers, fed from a register that takes y in the second step and the amplitude otherwise;
  // the choice is made ahead of the register to keep the multiplexer out of the product paths
  always_ff @(posedge clk) begin
    operand_re <= step[1] ? 24'(next_y_re) : next_amplitude_re;
    operand_im <= step[1] ? 24'(next_y_im) : next_amplitude_im;
  end

endmodule
