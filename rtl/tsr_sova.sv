module tsr_sova (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        symbol_valid,
  input  logic [15:0] symbol_re,
  input  logic [15:0] symbol_im,
  output logic        llr_valid,
  output logic [5:0]  llr_index,
  output logic [7:0]  llr,
  output logic        busy
);

  import tsr_pkg::*;

  // path metrics are kept modulo 2^24: their spread stays below 2^23 and
  // every decision is taken on a difference, so the outcome is that of the
  // 28-bit metrics, with -2^22 for an unreached start state instead of -2^26
  localparam logic [23:0] UNREACHED = 24'hc00000;
  localparam int STORED = SOVA_WINDOW - 2;

  // symbol and its multiples, each register as wide as its range
  logic signed [16:0] x2;
  logic signed [18:0] x5;
  logic signed [18:0] x6;
  logic signed [18:0] y5;
  logic signed [18:0] y6;
  logic signed [18:0] y8;
  logic signed [16:0] sum_xy;
  logic signed [16:0] difference_yx;

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      x2 <= $signed({symbol_re, 1'b0});
      x5 <= 19'($signed({symbol_re, 2'b00})) + 19'($signed(symbol_re));
      x6 <= 19'($signed({symbol_re, 2'b00})) + 19'($signed({symbol_re, 1'b0}));
      y5 <= 19'($signed({symbol_im, 2'b00})) + 19'($signed(symbol_im));
      y6 <= 19'($signed({symbol_im, 2'b00})) + 19'($signed({symbol_im, 1'b0}));
      y8 <= $signed({symbol_im, 3'b000});
      sum_xy <= 17'($signed(symbol_re)) + 17'($signed(symbol_im));
      difference_yx <= 17'($signed(symbol_im)) - 17'($signed(symbol_re));
    end
  end

  // state s = 2 beta1 + beta2; positions 0 and 1 follow from the state
  logic [23:0]       metric [4];
  logic [23:0]       metric_step01;
  logic [23:0]       metric_step23;
  logic [STORED-1:0] bits [4];
  logic [5:0]        reliability [4][STORED];

  // branch metrics of each new state from predecessors 2 beta1 and
  // 2 beta1 + 1, as a term in x and a term in y
  logic [23:0] branch0_x [4];
  logic [23:0] branch0_y [4];
  logic [23:0] branch1_x [4];
  logic [23:0] branch1_y [4];
  logic [23:0] branch_step [4];

  assign branch0_x[0] = '0;
  assign branch0_y[0] = -24'(y8);
  assign branch1_x[0] = 24'(x2);
  assign branch1_y[0] = -24'(y8);
  assign branch_step[0] = 24'(x2);
  assign branch0_x[1] = 24'(x5);
  assign branch0_y[1] = -24'(y6);
  assign branch1_x[1] = 24'(x6);
  assign branch1_y[1] = -24'(y5);
  assign branch_step[1] = 24'(sum_xy);
  assign branch0_x[2] = 24'(x6);
  assign branch0_y[2] = 24'(y5);
  assign branch1_x[2] = 24'(x5);
  assign branch1_y[2] = 24'(y6);
  assign branch_step[2] = 24'(difference_yx);
  assign branch0_x[3] = 24'(x2);
  assign branch0_y[3] = 24'(y8);
  assign branch1_x[3] = '0;
  assign branch1_y[3] = 24'(y8);
  assign branch_step[3] = -24'(x2);

  // add, compare, select for the four states
  logic [23:0]       new_metric [4];
  logic [STORED-1:0] new_bits [4];
  logic [5:0]        new_reliability [4][STORED];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0]  predecessor0;
      logic [1:0]  predecessor1;
      logic [1:0]  winner;
      logic [1:0]  loser;
      logic [23:0] candidate0;
      logic [23:0] candidate1;
      logic [23:0] difference;
      logic [23-RELIABILITY_SHIFT:0] coarse;
      logic        carry;
      logic [5:0]  delta;
      logic        take1;

      predecessor0 = {s[0], 1'b0};
      predecessor1 = {s[0], 1'b1};
      candidate0 = metric[predecessor0] + branch0_x[s] + branch0_y[s];
      candidate1 = metric[predecessor1] + branch1_x[s] + branch1_y[s];
      difference = (s[0] ? metric_step23 : metric_step01) + branch_step[s];
      take1 = !difference[23] && difference != 24'd0;

      // |difference| >> 10 without a full negation: ~d >> 10, plus one where
      // the bits shifted out are all zero
      coarse = difference[23] ? ~difference[23:RELIABILITY_SHIFT] : difference[23:RELIABILITY_SHIFT];
      carry = difference[23] && difference[RELIABILITY_SHIFT-1:0] == '0;
      if (coarse[23-RELIABILITY_SHIFT:6] != '0 || (coarse[5:0] == 6'd63 && carry)) begin
        delta = 6'd63;
      end else begin
        delta = coarse[5:0] + 6'(carry);
      end

      winner = take1 ? predecessor1 : predecessor0;
      loser = take1 ? predecessor0 : predecessor1;

      new_metric[s] = take1 ? candidate1 : candidate0;
      new_bits[s][0] = take1;
      new_reliability[s][0] = delta;
      for (int j = 1; j < STORED; j++) begin
        new_bits[s][j] = bits[winner][j-1];
        if (bits[winner][j-1] != bits[loser][j-1] && delta < reliability[winner][j-1]) begin
          new_reliability[s][j] = delta;
        end else begin
          new_reliability[s][j] = reliability[winner][j-1];
        end
      end
    end
  end

  // pipeline: multiples, add-compare-select, metric steps, decision
  logic       select_valid;
  logic       step_valid;
  logic       decide_valid;
  logic [5:0] symbol_count;
  logic [5:0] select_symbol;
  logic [5:0] decide_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      step_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      select_valid <= symbol_valid;
      step_valid <= select_valid;
      decide_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_count <= '0;
      metric[0] <= UNREACHED;
      metric[1] <= UNREACHED;
      metric[2] <= UNREACHED;
      metric[3] <= '0;
      metric_step01 <= '0;
      metric_step23 <= 24'd0 - UNREACHED;
      for (int s = 0; s < 4; s++) begin
        bits[s] <= '0;
        for (int j = 0; j < STORED; j++) begin
          reliability[s][j] <= 6'd63;
        end
      end
    end else begin
      if (select_valid) begin
        symbol_count <= symbol_count + 6'd1;
        select_symbol <= symbol_count;
        metric <= new_metric;
        bits <= new_bits;
        reliability <= new_reliability;
      end
      if (step_valid) begin
        metric_step01 <= metric[1] - metric[0];
        metric_step23 <= metric[3] - metric[2];
        decide_symbol <= select_symbol;
      end
    end
  end

  // best state, lowest on ties; its oldest bit, and after the last symbol
  // its remaining ones
  logic [1:0]  best01;
  logic [1:0]  best23;
  logic [23:0] best_step;
  logic [1:0]  best;
  logic [1:0]  tail_state;
  logic [2:0]  tail_count;

  assign best01 = (!metric_step01[23] && metric_step01 != 24'd0) ? 2'd1 : 2'd0;
  assign best23 = (!metric_step23[23] && metric_step23 != 24'd0) ? 2'd3 : 2'd2;
  assign best_step = metric[best23] - metric[best01];
  assign best = (!best_step[23] && best_step != 24'd0) ? best23 : best01;

  function automatic logic [7:0] signed_llr(input logic bit_value, input logic [5:0] value);
    signed_llr = bit_value ? {2'b00, value} : -{2'b00, value};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      tail_count <= '0;
    end else if (start) begin
      llr_valid <= 1'b0;
      tail_count <= '0;
    end else begin
      llr_valid <= 1'b0;
      if (decide_valid && decide_symbol >= 6'(SOVA_WINDOW - 1)) begin
        llr_valid <= 1'b1;
        llr_index <= decide_symbol - 6'(SOVA_WINDOW - 1);
        llr <= signed_llr(bits[best][STORED-1], reliability[best][STORED-1]);
        if (decide_symbol == 6'(DATA_SYMBOLS - 1)) begin
          tail_count <= 3'(SOVA_WINDOW - 1);
          tail_state <= best;
        end
      end else if (tail_count != 3'd0) begin
        llr_valid <= 1'b1;
        llr_index <= 6'(DATA_SYMBOLS) - 6'(tail_count);
        tail_count <= tail_count - 3'd1;
        if (tail_count >= 3'd3) begin
          for (int j = 0; j < STORED; j++) begin
            if (3'(j) == tail_count - 3'd3) begin
              llr <= signed_llr(bits[tail_state][j], reliability[tail_state][j]);
            end
          end
        end else if (tail_count == 3'd2) begin
          llr <= signed_llr(tail_state[0], 6'd63);
        end else begin
          llr <= signed_llr(tail_state[1], 6'd63);
        end
      end
    end
  end

  assign busy = select_valid | step_valid | decide_valid | (tail_count != 3'd0) | llr_valid;

  // checks start one edge after reset, because a random start state can reach
  // the first edge before the reset synchronizer has cleared

  // a symbol's metric steps are ready two cycles after it
  property symbols_apart;
    @(posedge clk) disable iff (!rst_n) $past(rst_n) && symbol_valid |=> !symbol_valid;
  endproperty
  assert property (symbols_apart);

endmodule
