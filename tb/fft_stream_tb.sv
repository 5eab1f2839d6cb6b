module tsr_fft_stream_tb;

  localparam int POINTS = 64;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_QUARTERS = 1024;
  localparam int STEPS_TO_LEAVE = 63;
  localparam int FIXED_DELAY = 4;
  localparam int SETTLE_CYCLES = 200;
  localparam int MAX_ERRORS = 100;
  localparam real PERIOD_NS = 7.8125;

  // quarter states
  localparam int WAITING = 0;
  localparam int OPEN = 1;
  localparam int COMPLETE = 2;
  localparam int DISCARDED = 3;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               step = 1'b0;
  logic               in_valid = 1'b0;
  logic [1:0]         in_tag = '0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic               discard = 1'b0;
  logic [1:0]         discard_tag = '0;
  wire                out_valid;
  wire  [1:0]         out_tag;
  wire  [5:0]         out_bin;
  wire  signed [15:0] out_re;
  wire  signed [15:0] out_im;

  tsr_fft_stream dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // case files
  string       case_root = "";
  int          cycle_count = 0;
  int          quarter_count = 0;
  bit          loaded = 1'b0;
  logic [39:0] stimulus [MAX_CYCLES];
  logic [31:0] expected [MAX_QUARTERS * POINTS];

  // quarters in flight
  int         quarter_state [MAX_QUARTERS];
  logic [1:0] quarter_tag [MAX_QUARTERS];
  int         bins_left [MAX_QUARTERS];
  int         steps_after [MAX_QUARTERS];
  longint     deadline [MAX_QUARTERS];
  bit         late [MAX_QUARTERS];
  bit         seen [MAX_QUARTERS * POINTS];
  int         opened = 0;
  int         oldest = 0;
  int         entering = -1;
  int         position = 0;
  bit         reset_seen = 1'b0;
  longint     cycle = 0;

  // tally
  int errors = 0;
  int bins_checked = 0;
  int discarded = 0;
  bit finished = 1'b0;

  function automatic logic [5:0] reverse(input logic [5:0] value);
    logic [5:0] result;
    for (int i = 0; i < 6; i++)
      result[i] = value[5 - i];
    return result;
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("fft: %0d bins checked in %0d of %0d quarters, %0d discarded, %0d errors",
             bins_checked, opened, quarter_count, discarded, errors);
    if (errors == 0)
      $display("FFT PASS");
    else
      $display("FFT FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("fft: stopped after %0d errors", errors);
      finish_bench();
    end
  endtask

  // a fault of the case files ends the run, since the checks after it mean nothing
  task automatic case_fault(input string message);
    errors++;
    $error("cases: %s", message);
    finish_bench();
  endtask

  // outputs
  task automatic take_output();
    int match;
    logic [5:0] due;
    logic signed [15:0] want_re;
    logic signed [15:0] want_im;
    string hint;

    if ($isunknown(out_valid)) begin
      fail($sformatf("out_valid is unknown at cycle %0d", cycle));
      return;
    end
    if (!out_valid)
      return;
    if ($isunknown({out_tag, out_bin, out_re, out_im})) begin
      fail($sformatf("bin with unknown tag, index or value at cycle %0d (tag %b, bin %b)", cycle, out_tag, out_bin));
      return;
    end

    match = -1;
    for (int q = oldest; q < opened && match < 0; q++)
      if (quarter_state[q] == OPEN && quarter_tag[q] == out_tag && !seen[q * POINTS + int'(out_bin)])
        match = q;

    if (match < 0) begin
      hint = "a bubble's, a discarded word's or a repeated bin";
      for (int q = 0; q < opened; q++) begin
        if (quarter_state[q] == DISCARDED && quarter_tag[q] == out_tag && !seen[q * POINTS + int'(out_bin)])
          hint = $sformatf("quarter %0d was discarded", q);
        if (quarter_state[q] == OPEN && quarter_tag[q] != out_tag && reverse(6'(bins_left[q])) == out_bin)
          hint = $sformatf("quarter %0d of tag %0d was due this bin", q, quarter_tag[q]);
      end
      fail($sformatf("bin %0d of tag %0d left at cycle %0d, but no quarter in flight is due it (%s)",
                     out_bin, out_tag, cycle, hint));
      return;
    end

    due = reverse(6'(bins_left[match]));
    if (out_bin != due)
      fail($sformatf("quarter %0d bin %0d: left as number %0d of the quarter, where bin %0d was due",
                     match, out_bin, bins_left[match], due));
    want_re = expected[match * POINTS + int'(out_bin)][15:0];
    want_im = expected[match * POINTS + int'(out_bin)][31:16];
    if (out_re !== want_re || out_im !== want_im)
      fail($sformatf("quarter %0d bin %0d: expected (%0d, %0d), got (%0d, %0d)",
                     match, out_bin, want_re, want_im, out_re, out_im));
    seen[match * POINTS + int'(out_bin)] = 1'b1;
    bins_left[match]++;
    bins_checked++;
    if (bins_left[match] == POINTS)
      quarter_state[match] = COMPLETE;
  endtask

  task automatic take_discard();
    for (int q = oldest; q < opened; q++)
      if (quarter_state[q] == OPEN && quarter_tag[q] == discard_tag) begin
        quarter_state[q] = DISCARDED;
        discarded++;
      end
  endtask

  // inputs
  task automatic take_step();
    if (in_valid && discard && in_tag == discard_tag)
      case_fault($sformatf("a sample of the discarded tag enters at cycle %0d", cycle));

    for (int q = oldest; q < opened; q++)
      if (quarter_state[q] == OPEN && steps_after[q] >= 0) begin
        steps_after[q]++;
        if (steps_after[q] == STEPS_TO_LEAVE)
          deadline[q] = cycle + longint'(FIXED_DELAY);
      end

    if (position == 0) begin
      entering = -1;
      if (in_valid) begin
        if (opened >= quarter_count)
          case_fault($sformatf("more sample quarters enter than the %0d expected", quarter_count));
        entering = opened;
        quarter_state[entering] = OPEN;
        quarter_tag[entering] = in_tag;
        opened++;
      end
    end

    if (in_valid) begin
      if (entering < 0 || quarter_state[entering] != OPEN || quarter_tag[entering] != in_tag)
        case_fault($sformatf("sample at position %0d, cycle %0d, belongs to no open quarter of tag %0d",
                             position, cycle, in_tag));
      else if (position == POINTS - 1)
        steps_after[entering] = 0;
    end else if (entering >= 0 && quarter_state[entering] == OPEN) begin
      case_fault($sformatf("bubble at position %0d, cycle %0d, inside quarter %0d", position, cycle, entering));
    end

    position = (position + 1) % POINTS;
  endtask

  task automatic check_bound();
    for (int q = oldest; q < opened; q++)
      if (quarter_state[q] == OPEN && deadline[q] >= 0 && cycle >= deadline[q] && !late[q]) begin
        late[q] = 1'b1;
        fail($sformatf("quarter %0d: %0d of %0d bins left by cycle %0d, %0d steps and %0d cycles after its last sample",
                       q, bins_left[q], POINTS, deadline[q], STEPS_TO_LEAVE, FIXED_DELAY));
      end
    while (oldest < opened && quarter_state[oldest] != OPEN)
      oldest++;
  endtask

  // monitor, on the values before each edge
  always @(posedge clk) begin
    if (loaded && !finished) begin
      cycle++;
      if (!rst_n) begin
        for (int q = oldest; q < opened; q++)
          if (quarter_state[q] == OPEN)
            case_fault($sformatf("reset at cycle %0d with quarter %0d in flight", cycle, q));
        reset_seen = 1'b1;
        position = 0;
        entering = -1;
      end else if (reset_seen) begin
        take_output();
        if (discard)
          take_discard();
        if (step)
          take_step();
        check_bound();
      end
    end
  end

  // stimulus
  initial begin
    int file;
    logic [39:0] word;

    for (int q = 0; q < MAX_QUARTERS; q++) begin
      quarter_state[q] = WAITING;
      bins_left[q] = 0;
      steps_after[q] = -1;
      deadline[q] = -1;
      late[q] = 1'b0;
    end
    for (int i = 0; i < MAX_QUARTERS * POINTS; i++)
      seen[i] = 1'b0;

    if (!$value$plusargs("cases=%s", case_root))
      case_fault("no +cases=DIR given");
    file = $fopen({case_root, "/scenario.txt"}, "r");
    if (file == 0)
      case_fault({"cannot open ", case_root, "/scenario.txt"});
    if ($fscanf(file, "%d %d", cycle_count, quarter_count) != 2)
      case_fault("scenario.txt does not give the cycle and quarter counts");
    $fclose(file);
    if (cycle_count < 1 || cycle_count > MAX_CYCLES || quarter_count < 1 || quarter_count > MAX_QUARTERS)
      case_fault($sformatf("%0d cycles and %0d quarters are out of range", cycle_count, quarter_count));
    $readmemh({case_root, "/cycles.hex"}, stimulus, 0, cycle_count - 1);
    $readmemh({case_root, "/bins.hex"}, expected, 0, quarter_count * POINTS - 1);
    if ($isunknown(stimulus[cycle_count - 1]) || $isunknown(expected[quarter_count * POINTS - 1]))
      case_fault("cycles.hex or bins.hex is shorter than scenario.txt says");
    loaded = 1'b1;

    for (int c = 0; c < cycle_count; c++) begin
      @(negedge clk);
      word = stimulus[c];
      rst_n = !word[39];
      discard_tag = word[38:37];
      discard = word[36];
      in_tag = word[35:34];
      in_valid = word[33];
      step = word[32];
      in_im = word[31:16];
      in_re = word[15:0];
    end
    @(negedge clk);
    step = 1'b0;
    in_valid = 1'b0;
    discard = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // bins that never left
    for (int q = 0; q < opened; q++)
      if (quarter_state[q] == OPEN) begin
        automatic string missing = "";
        automatic int listed = 0;
        for (int k = 0; k < POINTS && listed < 8; k++)
          if (!seen[q * POINTS + k]) begin
            missing = {missing, $sformatf(" %0d", k)};
            listed++;
          end
        fail($sformatf("quarter %0d: %0d of %0d bins never left (first missing:%s)",
                       q, POINTS - bins_left[q], POINTS, missing));
      end
    if (opened != quarter_count)
      fail($sformatf("%0d sample quarters entered, %0d expected", opened, quarter_count));
    finish_bench();
  end

  // watchdog
  initial begin
    wait (loaded);
    repeat (cycle_count + SETTLE_CYCLES + 1000) @(posedge clk);
    fail("watchdog: the run did not end in time");
    finish_bench();
  end

endmodule
