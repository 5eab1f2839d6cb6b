module tsr_notch (
  input  logic               clk,
  input  logic               start,
  input  logic               first_valid,
  input  logic [5:0]         first_bin,
  input  logic               second_valid,
  input  logic [5:0]         second_bin,
  input  logic               first_load,
  input  logic               second_load,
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

  // Both notches run on one set of multipliers and sums. A sample takes four
  // cycles in each notch (products of a, y, products of y, a), and the second
  // notch takes its sample three cycles after the first, so the two never
  // multiply or sum in the same cycle.
  logic [3:0]         step [2];
  logic [1:0]         valid;
  logic [5:0]         bin [2];
  logic signed [15:0] x_re_q;
  logic signed [15:0] x_im_q;
  logic signed [15:0] input_re [2];
  logic signed [15:0] input_im [2];
  logic [5:0]         phase [2];
  logic [5:0]         next_phase [2];
  logic [5:0]         table_phase;
  logic signed [11:0] cos_q;
  logic signed [11:0] sin_q;
  logic signed [23:0] amplitude_re [2];
  logic signed [23:0] amplitude_im [2];
  logic signed [23:0] next_amplitude_re [2];
  logic signed [23:0] next_amplitude_im [2];
  logic signed [15:0] notch_re [2];
  logic signed [15:0] notch_im [2];
  logic signed [23:0] operand_re;
  logic signed [23:0] operand_im;
  logic signed [35:0] product_re_cos;
  logic signed [35:0] product_im_sin;
  logic signed [35:0] product_re_sin;
  logic signed [35:0] product_im_cos;
  logic               second_y;
  logic               second_a;
  logic               second_turn;
  logic signed [15:0] sum_input_re;
  logic signed [15:0] sum_input_im;
  logic signed [23:0] sum_amplitude_re;
  logic signed [23:0] sum_amplitude_im;
  logic signed [39:0] sum_y_re;
  logic signed [39:0] sum_y_im;
  logic signed [39:0] sum_a_re;
  logic signed [39:0] sum_a_im;
  logic signed [15:0] next_y_re;
  logic signed [15:0] next_y_im;
  logic signed [23:0] updated_re;
  logic signed [23:0] updated_im;

  assign valid = {second_valid, first_valid};
  assign bin[0] = first_bin;
  assign bin[1] = second_bin;

  always_ff @(posedge clk) begin
    step[0] <= {step[0][2:0], first_load};
    step[1] <= {step[1][2:0], second_load};
  end

  // the second notch reads the first one's output, which holds until the
  // first notch's next sample
  always_ff @(posedge clk) begin
    if (first_load) begin
      x_re_q <= x_re;
      x_im_q <= x_im;
    end
  end

  assign input_re[0] = x_re_q;
  assign input_im[0] = x_im_q;
  assign input_re[1] = notch_re[0];
  assign input_im[1] = notch_im[0];

  // reference phases, and the table entry of the notch that multiplies next
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (start) begin
        next_phase[k] = '0;
      end else if (step[k][3]) begin
        next_phase[k] = phase[k] + bin[k];
      end else begin
        next_phase[k] = phase[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    phase <= next_phase;
  end

  assign second_turn = second_load || step[1][1];
  assign table_phase = second_turn ? next_phase[1] : next_phase[0];

  always_ff @(posedge clk) begin
    cos_q <= cosine(table_phase);
    sin_q <= cosine(table_phase - 6'd16);
  end

  // shared multipliers
  always_ff @(posedge clk) begin
    product_re_cos <= operand_re * cos_q;
    product_im_sin <= operand_im * sin_q;
    product_re_sin <= operand_re * sin_q;
    product_im_cos <= operand_im * cos_q;
  end

  // x - asr(j, 19) as one sum, where the added ones turn the floor of -j into a ceiling
  assign second_y = step[1][1];
  assign sum_input_re = second_y ? input_re[1] : input_re[0];
  assign sum_input_im = second_y ? input_im[1] : input_im[0];
  assign sum_y_re = (40'(sum_input_re) <<< JAMMER_SHIFT) + FLOOR_TO_CEILING - 40'(product_re_cos)
                    + 40'(product_im_sin);
  assign sum_y_im = (40'(sum_input_im) <<< JAMMER_SHIFT) + FLOOR_TO_CEILING - 40'(product_re_sin)
                    - 40'(product_im_cos);
  assign next_y_re = saturate16(sum_y_re >>> JAMMER_SHIFT);
  assign next_y_im = saturate16(sum_y_im >>> JAMMER_SHIFT);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (step[k][1]) begin
        notch_re[k] <= next_y_re;
        notch_im[k] <= next_y_im;
      end
    end
  end

  assign y_re = notch_re[1];
  assign y_im = notch_im[1];

  // amplitude update
  assign second_a = step[1][3];
  assign sum_amplitude_re = second_a ? amplitude_re[1] : amplitude_re[0];
  assign sum_amplitude_im = second_a ? amplitude_im[1] : amplitude_im[0];
  assign sum_a_re = (40'(sum_amplitude_re) <<< STEP_SHIFT) + 40'(product_re_cos) + 40'(product_im_sin);
  assign sum_a_im = (40'(sum_amplitude_im) <<< STEP_SHIFT) + 40'(product_im_cos) - 40'(product_re_sin);
  assign updated_re = saturate24(sum_a_re >>> STEP_SHIFT);
  assign updated_im = saturate24(sum_a_im >>> STEP_SHIFT);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (start || (step[k][3] && !valid[k])) begin
        next_amplitude_re[k] = '0;
        next_amplitude_im[k] = '0;
      end else if (step[k][3]) begin
        next_amplitude_re[k] = updated_re;
        next_amplitude_im[k] = updated_im;
      end else begin
        next_amplitude_re[k] = amplitude_re[k];
        next_amplitude_im[k] = amplitude_im[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    amplitude_re <= next_amplitude_re;
    amplitude_im <= next_amplitude_im;
  end

  // operand register of the notch that multiplies next: y after its second
  // step, the amplitude otherwise; the choice is made ahead of the register
  // to keep the multiplexer out of the product paths
  always_ff @(posedge clk) begin
    if (step[0][1] || step[1][1]) begin
      operand_re <= 24'(next_y_re);
      operand_im <= 24'(next_y_im);
    end else if (second_load) begin
      operand_re <= next_amplitude_re[1];
      operand_im <= next_amplitude_im[1];
    end else begin
      operand_re <= next_amplitude_re[0];
      operand_im <= next_amplitude_im[0];
    end
  end

endmodule
