module tsr_spectrum_pick (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,          // pulse, scores held until done
  input  logic [63:0][7:0] score,
  output logic             done,           // pulse
  output logic             first_valid,
  output logic [5:0]       first_bin,
  output logic             second_valid,
  output logic [5:0]       second_bin,
  output logic             active
);

  typedef struct packed {
    logic       valid;
    logic [7:0] score;
    logic [5:0] bin;
  } entry_t;

  // the higher score wins, the lower bin on ties
  function automatic entry_t best_of(input entry_t lower, input entry_t upper);
    if (upper.valid && (!lower.valid || upper.score > lower.score)) begin
      return upper;
    end
    return lower;
  endfunction

  // two passes over eight rows of eight bins, the first for the candidates
  // and the first pick, the second for the best candidate far from it
  logic       running;
  logic       pass;
  logic [2:0] row;
  logic       row_last;
  logic       second_start;
  logic       launch;

  assign row_last = row == 3'd7;
  assign launch = start | second_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
    end else if (running && row_last) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      row <= '0;
    end else if (running) begin
      row <= row + 3'd1;
    end
  end

  // a row with two bins either side
  logic [11:0][7:0] window;
  logic [7:0]       row_candidate;
  logic [63:0]      candidate;
  logic [7:0]       row_far;
  entry_t           first;
  logic [7:0]       eligible;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      window[j] = score[6'({row, 3'b000} + 6'(j) - 6'd2)];
    end
    for (int b = 0; b < 8; b++) begin
      row_candidate[b] = (window[b + 2] >= window[b + 1])
                       & (window[b + 2] >= window[b + 3])
                       & ({1'b0, window[b + 2]} >= {1'b0, window[b]} + 9'd24)
                       & ({1'b0, window[b + 2]} >= {1'b0, window[b + 4]} + 9'd24);
      row_far[b] = (({row, 3'(b)} - first.bin) >= 6'd3) & (({row, 3'(b)} - first.bin) <= 6'd61);
    end
    if (pass) begin
      eligible = candidate[{row, 3'b000} +: 8] & row_far & {8{first.valid}};
    end else begin
      eligible = row_candidate;
    end
  end

  // write each row through a constant slice, because a variable part-select
  // as the target comes out of Yosys as a select at a negative offset, and
  // that select reads as zero in Verilator for every row but the first
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (running && !pass && row == 3'(r)) begin
        candidate[8*r +: 8] <= row_candidate;
      end
    end
  end

  // row stage
  logic             row_valid;
  logic             row_final;
  logic [2:0]       row_index;
  logic [7:0]       row_eligible;
  logic [7:0][7:0]  row_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      row_final <= row_last;
      row_index <= row;
      row_eligible <= eligible;
      row_score <= window[9:2];
    end
  end

  // best of the row
  entry_t [7:0] leaves;
  entry_t [3:0] level_a;
  entry_t [1:0] level_b;
  entry_t       row_best;
  logic         best_valid;
  logic         best_final;
  entry_t       best_of_row;
  entry_t       best;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      leaves[b].valid = row_eligible[b];
      leaves[b].score = row_score[b];
      leaves[b].bin = {row_index, 3'(b)};
    end
    for (int i = 0; i < 4; i++) begin
      level_a[i] = best_of(leaves[2 * i], leaves[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      level_b[i] = best_of(level_a[2 * i], level_a[2 * i + 1]);
    end
    row_best = best_of(level_b[0], level_b[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      best_final <= row_final;
      best_of_row <= row_best;
    end
  end

  // running best over the rows, which come in increasing bin order
  logic   pass_end;
  entry_t best_next;

  assign best_next = best_of(best, best_of_row);
  assign pass_end = best_valid & best_final;

  always_ff @(posedge clk) begin
    if (start || pass_end) begin
      best <= '0;
    end else if (best_valid) begin
      best <= best_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= pass_end & pass;
      if (start) begin
        pass <= 1'b0;
      end else if (pass_end) begin
        pass <= ~pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end && !pass) begin
      first <= best_next;
    end
    if (pass_end && pass) begin
      second_valid <= best_next.valid;
      second_bin <= best_next.bin;
    end
  end

  assign first_valid = first.valid;
  assign first_bin = first.bin;

  // the second pass starts when the first has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_start <= 1'b0;
    end else begin
      second_start <= pass_end & ~pass;
    end
  end

  assign active = running | row_valid | best_valid | second_start | done;

endmodule
