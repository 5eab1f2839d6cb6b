`timescale 1ns / 1ps

module tsr_tb;

  // register map
  localparam logic [15:0] OFFSET_ID               = 16'h0000;
  localparam logic [15:0] OFFSET_STATUS           = 16'h0004;
  localparam logic [15:0] OFFSET_IRQ_STATUS       = 16'h0008;
  localparam logic [15:0] OFFSET_IRQ_ENABLE       = 16'h000C;
  localparam logic [15:0] OFFSET_SAMPLE_COUNT     = 16'h0010;
  localparam logic [15:0] OFFSET_DESC_START       = 16'h0014;
  localparam logic [15:0] OFFSET_DESC_PUSH        = 16'h0018;
  localparam logic [15:0] OFFSET_LATE_COUNT       = 16'h001C;
  localparam logic [15:0] OFFSET_DROP_COUNT       = 16'h0020;
  localparam logic [15:0] OFFSET_OVERFLOW_COUNT   = 16'h0024;
  localparam logic [15:0] OFFSET_SATURATION_COUNT = 16'h0028;
  localparam logic [15:0] OFFSET_REPORT           = 16'h002C;
  localparam logic [15:0] OFFSET_ERASE_THRESHOLD  = 16'h0030;
  localparam logic [15:0] WEIGHTS_FIRST           = 16'h1000;
  localparam logic [15:0] WEIGHTS_LAST            = 16'h13FC;
  localparam logic [15:0] HISTORY_FIRST           = 16'h2000;
  localparam logic [15:0] HISTORY_LAST            = 16'h2FF8;
  localparam logic [15:0] METRICS_FIRST           = 16'h4000;
  localparam logic [15:0] METRICS_LAST            = 16'h4BF8;

  localparam logic [31:0] ID_VALUE = 32'h5453_0100;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [1:0]  NO_RESPONSE = 2'b01;

  // IRQ_STATUS bits
  localparam int IRQ_LATE           = 0;
  localparam int IRQ_DROPPED        = 1;
  localparam int IRQ_QUEUE_OVERFLOW = 2;
  localparam int IRQ_RADIO_RESET    = 3;
  localparam int IRQ_TELEGRAM_DONE  = 4;
  localparam int IRQ_SATURATED      = 5;
  localparam int IRQ_REPORT_READY   = 6;
  localparam int IRQ_REPORT_LOST    = 7;

  // report fields
  localparam int REPORT_VALID     = 31;
  localparam int REPORT_LATE      = 30;
  localparam int REPORT_DROPPED   = 29;
  localparam int REPORT_SATURATED = 28;
  localparam int REPORT_SLOT      = 27;

  localparam int MAX_BEATS       = 32768;
  localparam int MAX_DESCRIPTORS = 1024;
  localparam int MAX_LLR         = 4096;
  localparam int MAX_REPORTS     = 1024;
  localparam int MAX_PRELOADS    = 4096;
  localparam int MAX_METRICS     = 1024;
  localparam int MAX_WRITES      = 64;
  localparam int MAX_HISTORY     = 512;
  localparam logic [7:0] UNREAD  = 8'hA5;

  localparam int TELEGRAM_BEATS   = 240;
  localparam int LEAD_BEATS       = 12;
  localparam int AXI_TIMEOUT      = 4000;
  localparam int INIT_TIMEOUT     = 4000;
  localparam int MAX_ERRORS       = 25;
  localparam real RADIO_DRIVE_NS  = 2.0;

  // the slave must have seen a core or AXI reset after this many s_axi_aclk edges
  localparam int CORE_RESET_GRACE = 4;
  localparam int AXI_RESET_GRACE  = 3;
  // core_clk edges before llr_valid must fall in a core reset
  localparam int LLR_RESET_GRACE  = 8;

  // clocks, resets and test pins
  real         period_ns = 7.8125;
  real         radio_period_ns = 38.46;
  logic        core_clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        radio_clk = 1'b0;
  logic        core_rst_n;
  logic        radio_rst_n;
  logic        s_axi_aresetn;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  // sample port
  logic        rx_valid = 1'b0;
  logic [13:0] rx_i0 = '0;
  logic [13:0] rx_q0 = '0;
  logic [13:0] rx_i1 = '0;
  logic [13:0] rx_q1 = '0;

  // LLR link
  wire         llr_valid;
  logic        llr_ready = 1'b0;
  wire  [31:0] llr_data;
  wire         llr_last;

  // AXI4-Lite
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire         irq;

  tsr dut (.*);

  // verdict

  // checks and their tally, in a class so that a simulator builds one copy of the code
  class Scoreboard;
    int errors = 0;
    int passes[string];

    function void pass(input string name);
      if (passes.exists(name))
        passes[name] = passes[name] + 1;
      else
        passes[name] = 1;
    endfunction

    function void fail(input string name, input string message);
      errors++;
      $display("ERROR %0.3f ns [%s] %s", $realtime, name, message);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors, stopped", errors);
        $finish;
      end
    endfunction

    function void check(input string name, input bit condition, input string message);
      if (condition)
        pass(name);
      else
        fail(name, message);
    endfunction
  endclass

  Scoreboard score = new;
  string test_name = "workload";
  string short_case = "drop_last";
  string case_root = "tests/cases";
  string revision = "base";
  real   watchdog_cap_ns = 0.0;
  real   watchdog_ns = 1.0e5;

  task automatic finish_bench();
    foreach (score.passes[name])
      $display("CHECK %s %0d", name, score.passes[name]);
    if (score.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", score.errors);
    end
    $finish;
  endtask

  // random numbers of the bench's own, so that a seed gives the same stimulus in every simulator
  bit [31:0] random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // clocks
  longint core_cycle = 0;
  real    core_edge_time = -1.0;

  task automatic run_core_clock();
    // s_axi_aclk toggles on rising edges of core_clk, in the same time step
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      core_edge_time = $realtime;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_radio_clock(input real phase_ns);
    #(phase_ns);
    forever begin
      #(radio_period_ns / 2.0);
      radio_clk = ~radio_clk;
    end
  endtask

  task automatic run_watchdog();
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns || (watchdog_cap_ns > 0.0 && $realtime > watchdog_cap_ns)) begin
        $display("ERROR %0.3f ns [watchdog] run still going after %0.0f ns", $realtime, watchdog_ns);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  endtask

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge s_axi_aclk);
  endtask

  task automatic radio_cycles(input int count);
    repeat (count) @(posedge radio_clk);
  endtask

  // a quarter period after a core_clk edge, away from every clock edge of the core and AXI domains
  task automatic off_edge();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  // inputs change away from the edges that sample them, since a process resumed at an edge can otherwise reach a flop
  // in the same time step
  task automatic leave_edge();
    if ($realtime == core_edge_time) #(period_ns / 4.0);
  endtask

  // AXI4-Lite master
  // callers take a ticket and hand their transfer to one process, which alone drives the bus

  int          axi_ticket_next = 0;
  int          axi_ticket_serving = 0;
  int          axi_ready_delay_max = 2;
  bit          axi_data_skew = 1'b0;
  int          axi_transfers = 0;
  int          requests_posted = 0;
  int          requests_served = 0;
  bit          request_write;
  logic [15:0] request_offset;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic [31:0] result_data;
  logic [1:0]  result_response;
  bit          result_completed;
  longint      result_cycles;

  task automatic axi_acquire();
    int ticket;
    ticket = axi_ticket_next;
    axi_ticket_next++;
    wait (axi_ticket_serving == ticket);
  endtask

  task automatic axi_release();
    axi_ticket_serving++;
  endtask

  task automatic axi_drop_signals();
    leave_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // one transfer, abandoned with completed low if an AXI reset comes
  task automatic axi_transfer(input bit write, input logic [15:0] offset, input logic [31:0] write_data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output logic [1:0] response, output bit completed);
    axi_acquire();
    request_write = write;
    request_offset = offset;
    request_data = write_data;
    request_strobe = strobe;
    requests_posted++;
    wait (requests_served == requests_posted);
    read_data = result_data;
    response = result_response;
    completed = result_completed;
    axi_release();
  endtask

  task automatic serve_transfer();
    int  cycles;
    int  ready_delay;
    int  waited;
    bit  address_done;
    bit  data_done;
    bit  address_taken;
    bit  data_taken;
    bit  skew;
    bit  write;

    write = request_write;
    result_completed = 1'b0;
    result_response = NO_RESPONSE;
    result_data = '0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (s_axi_aresetn !== 1'b1)
      @(posedge s_axi_aclk);

    ready_delay = (axi_ready_delay_max > 0) ? random_below(axi_ready_delay_max + 1) : 0;
    skew = write && axi_data_skew && random_word()[0];
    result_cycles = core_cycle;
    leave_edge();
    if (write) begin
      s_axi_awaddr = request_offset;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = request_data;
      s_axi_wstrb = request_strobe;
      s_axi_wvalid = !skew;
      s_axi_bready = ready_delay == 0;
    end else begin
      s_axi_araddr = request_offset;
      s_axi_arvalid = 1'b1;
      s_axi_rready = ready_delay == 0;
    end

    // address and data
    cycles = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        axi_drop_signals();
        return;
      end
      if (write) begin
        address_taken = s_axi_awvalid && s_axi_awready;
        data_taken = s_axi_wvalid && s_axi_wready;
        address_done = address_done || address_taken;
        data_done = data_done || data_taken;
        leave_edge();
        if (address_taken) s_axi_awvalid = 1'b0;
        if (data_taken) s_axi_wvalid = 1'b0;
        if (skew && !data_done) s_axi_wvalid = 1'b1;
        if (address_done && data_done) break;
      end else if (s_axi_arvalid && s_axi_arready) begin
        leave_edge();
        s_axi_arvalid = 1'b0;
        break;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        score.fail("axi_timeout", $sformatf("%s of offset %h not accepted", write ? "write" : "read", request_offset));
        axi_drop_signals();
        return;
      end
    end

    // response
    cycles = 0;
    forever begin
      @(posedge s_axi_aclk);
      if (s_axi_aresetn !== 1'b1) begin
        axi_drop_signals();
        return;
      end
      if (write && s_axi_bvalid && s_axi_bready) begin
        result_response = s_axi_bresp;
        leave_edge();
        s_axi_bready = 1'b0;
        break;
      end
      if (!write && s_axi_rvalid && s_axi_rready) begin
        result_response = s_axi_rresp;
        result_data = s_axi_rdata;
        leave_edge();
        s_axi_rready = 1'b0;
        break;
      end
      if (write ? s_axi_bvalid : s_axi_rvalid) begin
        if (waited >= ready_delay) begin
          leave_edge();
          if (write) s_axi_bready = 1'b1;
          else s_axi_rready = 1'b1;
        end
        waited++;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        score.fail("axi_timeout", $sformatf("no response to the %s of offset %h", write ? "write" : "read",
                                            request_offset));
        axi_drop_signals();
        return;
      end
    end
    result_completed = 1'b1;
    result_cycles = core_cycle - result_cycles;
    axi_transfers++;
  endtask

  task automatic run_axi_master();
    forever begin
      wait (requests_posted != requests_served);
      serve_transfer();
      requests_served++;
    end
  endtask

  task automatic axi_write(input logic [15:0] offset, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused;
    bit          completed;
    axi_transfer(1'b1, offset, value, strobe, unused, response, completed);
  endtask

  task automatic axi_read(input logic [15:0] offset, output logic [31:0] value, output logic [1:0] response);
    bit completed;
    axi_transfer(1'b0, offset, '0, '0, value, response, completed);
  endtask

  task automatic write_expect(input logic [15:0] offset, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] expected, input string name);
    logic [1:0] response;
    axi_write(offset, value, strobe, response);
    score.check(name, response === expected,
          $sformatf("write of %h to offset %h: response %b, expected %b", value, offset, response, expected));
  endtask

  task automatic write_register(input logic [15:0] offset, input logic [31:0] value);
    write_expect(offset, value, 4'hF, OKAY, "axi_okay");
  endtask

  task automatic read_register(input logic [15:0] offset, output logic [31:0] value);
    logic [1:0] response;
    axi_read(offset, value, response);
    score.check("axi_okay", response === OKAY, $sformatf("read of offset %h: response %b", offset, response));
  endtask

  task automatic read_expect(input logic [15:0] offset, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] value;
    read_register(offset, value);
    score.check(name, (value & mask) === (expected & mask),
          $sformatf("offset %h reads %h, expected %h under mask %h", offset, value, expected, mask));
  endtask

  // a write and a read offered in the same cycle, outside the master's queue
  task automatic write_and_read_together(input logic [15:0] offset, input logic [31:0] value,
                                         output logic [1:0] write_response, output logic [31:0] read_value,
                                         output logic [1:0] read_response);
    bit write_done;
    bit read_done;
    bit address_taken;
    bit read_taken;
    int cycles;
    axi_acquire();
    write_done = 1'b0;
    read_done = 1'b0;
    write_response = NO_RESPONSE;
    read_response = NO_RESPONSE;
    read_value = '0;
    leave_edge();
    s_axi_awaddr = offset;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = offset;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    cycles = 0;
    while (!(write_done && read_done) && cycles < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      address_taken = s_axi_awvalid && s_axi_awready;
      read_taken = s_axi_arvalid && s_axi_arready;
      if (s_axi_bvalid && s_axi_bready) begin
        write_done = 1'b1;
        write_response = s_axi_bresp;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_done = 1'b1;
        read_response = s_axi_rresp;
        read_value = s_axi_rdata;
      end
      leave_edge();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) s_axi_arvalid = 1'b0;
      if (write_done) s_axi_bready = 1'b0;
      if (read_done) s_axi_rready = 1'b0;
      cycles++;
    end
    if (!(write_done && read_done))
      score.fail("axi_timeout", "write and read offered together did not both complete");
    axi_drop_signals();
    axi_release();
  endtask

  // the next transfer is offered before the last response is taken, and that response is held back for `hold`
  // cycles, so the slave must leave the new one waiting until the handshake
  task automatic overlapped_transfers(input bit write_first, input logic [15:0] offset, input logic [31:0] value,
                                      input int hold, output logic [31:0] read_value,
                                      output logic [1:0] write_response, output logic [1:0] read_response);
    bit first_taken;
    bit first_answered;
    bit second_taken;
    bit second_answered;
    bit second_early;
    bit write_handshake;
    bit read_handshake;
    int waited;
    int cycles;

    axi_acquire();
    write_response = NO_RESPONSE;
    read_response = NO_RESPONSE;
    read_value = '0;
    first_taken = 1'b0;
    first_answered = 1'b0;
    second_taken = 1'b0;
    second_answered = 1'b0;
    second_early = 1'b0;
    waited = 0;
    leave_edge();
    s_axi_awaddr = offset;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = offset;
    if (write_first) begin
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_arvalid = 1'b1;
    end

    cycles = 0;
    while (!second_answered && cycles < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      cycles++;

      // handshakes at this edge
      write_handshake = s_axi_awvalid && s_axi_awready;
      read_handshake = s_axi_arvalid && s_axi_arready;
      if (!first_taken && (write_first ? write_handshake : read_handshake))
        first_taken = 1'b1;
      else if (first_taken && (write_first ? read_handshake : write_handshake)) begin
        second_taken = 1'b1;
        if (!first_answered) second_early = 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = s_axi_bresp;
        if (write_first) first_answered = 1'b1;
        else second_answered = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_response = s_axi_rresp;
        read_value = s_axi_rdata;
        if (write_first) second_answered = 1'b1;
        else first_answered = 1'b1;
      end
      if (first_taken && !first_answered && (write_first ? s_axi_bvalid : s_axi_rvalid)) waited++;

      leave_edge();
      if (write_first) begin
        if (write_handshake) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (first_taken && !second_taken && !read_handshake) s_axi_arvalid = 1'b1;
        if (read_handshake) s_axi_arvalid = 1'b0;
        s_axi_bready = !first_answered && waited > hold;
        s_axi_rready = !second_answered;
      end else begin
        if (read_handshake) s_axi_arvalid = 1'b0;
        if (first_taken && !second_taken && !write_handshake) begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end
        if (write_handshake) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        s_axi_rready = !first_answered && waited > hold;
        s_axi_bready = !second_answered;
      end
    end
    if (!second_answered)
      score.fail("axi_timeout", "overlapped transfers did not both complete");
    if (write_first)
      score.check("next_transfer_waits_for_response", !second_early,
                  "a read was accepted while the write response waited for BREADY");
    else
      score.check("next_transfer_waits_for_response", !second_early,
                  "a write was accepted while the read response waited for RREADY");
    axi_drop_signals();
    axi_release();
  endtask

  // AXI4-Lite monitor

  bit          axi_checks_on = 1'b0;
  int          axi_reset_edges = 0;
  int          core_reset_edges = 0;
  bit          write_outstanding = 1'b0;
  bit          read_outstanding = 1'b0;
  int          write_offered = 0;
  int          read_offered = 0;
  bit          previous_bwait = 1'b0;
  logic [1:0]  previous_bresp = '0;
  bit          previous_rwait = 1'b0;
  logic [1:0]  previous_rresp = '0;
  logic [31:0] previous_rdata = '0;
  longint      write_accept_cycle = 0;

  always @(posedge s_axi_aclk) begin
    axi_reset_edges = (s_axi_aresetn === 1'b1) ? 0 : axi_reset_edges + 1;
    if (core_rst_n === 1'b1 && core_reset_edges >= 8 && axi_checks_on && axi_reset_edges == 0) begin
      // at the release of a full-length core reset, a transfer accepted before it must have its response
      if ((write_outstanding && !s_axi_bvalid) || (read_outstanding && !s_axi_rvalid))
        score.fail("slave_completes_in_core_reset", "a transfer accepted before the core reset has no response at its end");
      else
        score.pass("slave_completes_in_core_reset");
    end
    core_reset_edges = (core_rst_n === 1'b1) ? 0 : core_reset_edges + 1;

    if (axi_checks_on && axi_reset_edges > AXI_RESET_GRACE) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        score.fail("slave_idle_in_axi_reset", "a ready or valid output of the slave is not low in AXI reset");
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      previous_bwait = 1'b0;
      previous_rwait = 1'b0;
      write_offered = 0;
      read_offered = 0;
    end else if (axi_checks_on && axi_reset_edges == 0) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        score.fail("axi_known", "an AXI ready, valid or irq output is unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        score.fail("axi_known", "BRESP is unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        score.fail("axi_known", "RRESP or RDATA is unknown");

      // responses held until taken
      if (previous_bwait)
        score.check("axi_valid_held", s_axi_bvalid === 1'b1 && s_axi_bresp === previous_bresp,
                    "BVALID or BRESP changed before BREADY");
      if (previous_rwait)
        score.check("axi_valid_held", s_axi_rvalid === 1'b1 && s_axi_rresp === previous_rresp &&
                    s_axi_rdata === previous_rdata, "RVALID, RRESP or RDATA changed before RREADY");
      if (s_axi_bvalid === 1'b1 && !(s_axi_bresp inside {OKAY, SLVERR}))
        score.fail("axi_response_code", $sformatf("BRESP %b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && !(s_axi_rresp inside {OKAY, SLVERR}))
        score.fail("axi_response_code", $sformatf("RRESP %b", s_axi_rresp));

      // write acceptance
      if (s_axi_awready !== s_axi_wready)
        score.fail("axi_write_accept", "AWREADY and WREADY differ");
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
        score.fail("axi_write_accept", "AWREADY without both AWVALID and WVALID");

      // responses only for accepted transfers
      if (s_axi_bvalid === 1'b1 && !write_outstanding)
        score.fail("axi_one_transfer", "BVALID without an accepted write");
      if (s_axi_rvalid === 1'b1 && !read_outstanding)
        score.fail("axi_one_transfer", "RVALID without an accepted read");
      if (s_axi_bvalid === 1'b1 && s_axi_bready) write_outstanding = 1'b0;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) read_outstanding = 1'b0;

      // SLVERR reads in a core reset return zero
      if (core_rst_n !== 1'b1 && s_axi_rvalid === 1'b1 && s_axi_rready && s_axi_rresp === SLVERR) begin
        score.check("slverr_reads_zero", s_axi_rdata === '0, $sformatf("SLVERR read in core reset returns %h", s_axi_rdata));
      end

      // acceptance
      if (core_reset_edges > CORE_RESET_GRACE && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1)) begin
        score.fail("no_accept_in_core_reset", "a transfer was accepted while the core is in reset");
      end
      write_offered = (s_axi_awvalid && s_axi_wvalid) ? write_offered + 1 : 0;
      read_offered = s_axi_arvalid ? read_offered + 1 : 0;
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1) begin
        if (write_outstanding || read_outstanding)
          score.fail("axi_one_transfer", "a write accepted while another transfer is open");
        write_outstanding = 1'b1;
        write_offered = 0;
        write_accept_cycle = core_cycle;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        if (write_outstanding && write_offered == 0)
          score.fail("axi_one_transfer", "a read accepted with a write in the same cycle");
        else if (write_outstanding || read_outstanding)
          score.fail("axi_one_transfer", "a read accepted while another transfer is open");
        if (write_offered > 0 && write_offered >= read_offered)
          score.fail("axi_write_first", "a read accepted ahead of a write offered no later");
        read_outstanding = 1'b1;
        read_offered = 0;
      end
      previous_bwait = s_axi_bvalid === 1'b1 && !s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rwait = s_axi_rvalid === 1'b1 && !s_axi_rready;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
    end
  end

  // LLR receiver

  bit          llr_checks_on = 1'b0;
  bit          llr_compare = 1'b0;
  int          llr_expected_count = 0;
  int          llr_beats = 0;
  int          llr_position = 0;
  int          llr_mismatches = 0;
  int          telegrams = 0;
  longint      last_beat_cycle [0:15];
  int          core_reset_cycles = 0;
  bit          llr_held = 1'b0;
  logic [31:0] llr_held_data = '0;
  logic        llr_held_last = 1'b0;
  logic [39:0] llr_expected [0:MAX_LLR-1];
  bit          bits_compare = 1'b0;
  int          bit_errors = 0;
  string       bit_error_places = "";
  logic [11:0] bits_expected [0:MAX_LLR-1];

  // a positive LLR decides 1, zero or negative 0
  task automatic compare_bits();
    int index;
    for (int b = 0; b < 4; b++) begin
      index = 4 * llr_position + b;
      if (($signed(llr_data[8 * b +: 8]) > 0) !== bits_expected[llr_beats][b]) begin
        bit_errors++;
        if (bit_errors <= 4)
          bit_error_places = {bit_error_places, $sformatf("%s telegram %0d burst %0d bit %0d (%h)",
                                                          bit_errors > 1 ? "," : "", telegrams, index / 40, index % 40,
                                                          llr_data[8 * b +: 8])};
      end
    end
  endtask

  task automatic take_beat();
    if (bits_compare && llr_beats < llr_expected_count) compare_bits();
    if (llr_compare) begin
      if (llr_beats >= llr_expected_count) begin
        score.fail("llr_beats", $sformatf("beat %0d is beyond the %0d expected", llr_beats, llr_expected_count));
      end else if ({llr_last, llr_data} !== llr_expected[llr_beats][32:0]) begin
        llr_mismatches++;
        if (llr_mismatches <= 4)
          score.fail("llr_data", $sformatf("beat %0d: llr_last %b llr_data %h, expected %b %h", llr_beats, llr_last,
                                     llr_data, llr_expected[llr_beats][32], llr_expected[llr_beats][31:0]));
      end
    end
    if (llr_last !== (llr_position == TELEGRAM_BEATS - 1))
      score.fail("telegram_length", $sformatf("llr_last is %b on beat %0d of a telegram", llr_last, llr_position));
    if (llr_last === 1'b1) begin
      if (telegrams < 16) last_beat_cycle[telegrams] = core_cycle;
      telegrams++;
      llr_position = 0;
    end else begin
      llr_position++;
    end
    llr_beats++;
  endtask

  always @(posedge core_clk) begin
    core_reset_cycles = (core_rst_n === 1'b1) ? 0 : core_reset_cycles + 1;
    if (llr_checks_on) begin
      if (core_rst_n !== 1'b1) begin
        // the decoder's receiver is reset with the core
        llr_position = 0;
        llr_held = 1'b0;
        if (core_reset_cycles > LLR_RESET_GRACE && llr_valid !== 1'b0)
          score.fail("llr_idle_in_core_reset", "llr_valid is not low in a core reset");
      end else if ($isunknown(llr_valid)) begin
        score.fail("llr_known", "llr_valid is unknown");
      end else begin
        if (llr_held)
          score.check("llr_held", llr_valid && llr_data === llr_held_data && llr_last === llr_held_last,
                      "llr_valid, llr_data or llr_last changed before llr_ready");
        if (llr_valid && $isunknown({llr_data, llr_last}))
          score.fail("llr_known", "llr_data or llr_last is unknown in a valid beat");
        llr_held = llr_valid && !llr_ready;
        llr_held_data = llr_data;
        llr_held_last = llr_last;
        if (llr_valid && llr_ready) take_beat();
      end
    end
  end

  // llr_ready, low until its radio beat and then high, or low at random while throttled
  int beat_index = 0;
  int llr_ready_beat = 0;
  int llr_throttle_percent = 0;
  bit llr_paused = 1'b0;

  task automatic run_llr_ready();
    forever begin
      @(posedge core_clk);
      #(period_ns / 4.0);
      llr_ready = !llr_paused && beat_index >= llr_ready_beat &&
                  (llr_throttle_percent == 0 || random_below(100) >= llr_throttle_percent);
    end
  endtask

  // case files

  string       case_name = "";
  logic [31:0] counts [0:15];
  logic [63:0] samples [0:MAX_BEATS-1];
  logic [103:0] descriptors [0:MAX_DESCRIPTORS-1];
  logic [39:0] reports_expected [0:MAX_REPORTS-1];
  logic [55:0] preloads [0:MAX_PRELOADS-1];
  logic [87:0] metrics_expected [0:MAX_METRICS-1];
  logic [87:0] register_writes [0:MAX_WRITES-1];
  logic [87:0] history_expected [0:MAX_HISTORY-1];
  bit          history_touched [0:63];
  int          case_beats;
  int          case_descriptors;
  int          case_llr;
  int          case_reports;
  int          case_metrics;
  int          case_tail;
  int          case_preloads;
  int          case_writes;
  int          case_history;
  int          writes_made = 0;
  logic [31:0] case_count;
  bit          case_loaded = 1'b0;
  bit          case_bits = 1'b0;
  bit          case_finished = 1'b0;
  logic [31:0] case_irq_enable = 32'h1 << IRQ_REPORT_READY;
  bit          case_radio_reset = 1'b0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // a file is read when the counts promise entries, and it must then exist
  function automatic bit case_file(input string name, input int entries, input int limit, inout bit ok);
    string path;
    path = {case_root, "/", case_name, "/", name};
    if (entries > limit) begin
      score.fail("case_files", $sformatf("%s: %0d entries, the bench holds %0d", path, entries, limit));
      ok = 1'b0;
      return 1'b0;
    end
    if (entries == 0) return 1'b0;
    if (!file_exists(path)) begin
      score.fail("case_files", $sformatf("%s is missing", path));
      ok = 1'b0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // every entry that the counts promise was read, and no more
  function automatic void entries_read(input string name, input int missing, input bit extra, inout bit ok);
    score.check("case_files", missing == 0 && !extra,
                $sformatf("%s of case %s does not hold the entries that counts.hex gives", name, case_name));
    if (missing != 0 || extra) ok = 1'b0;
  endfunction

  function automatic bit is_history(input logic [15:0] offset);
    return offset >= HISTORY_FIRST && offset <= HISTORY_LAST + 16'd4;
  endfunction

  function automatic int history_channel(input logic [15:0] offset);
    return int'(offset - HISTORY_FIRST) / 64;
  endfunction

  // eight history words of each channel that a descriptor, preload or write of the case names, in channel order
  int history_channels [$];

  task automatic load_history(inout bit ok);
    int missing;
    history_touched = '{default: 1'b0};
    for (int i = 0; i < case_descriptors && i < MAX_DESCRIPTORS; i++) history_touched[descriptors[i][5:0]] = 1'b1;
    for (int i = 0; i < case_preloads && i < MAX_PRELOADS; i++)
      if (is_history(preloads[i][47:32])) history_touched[history_channel(preloads[i][47:32])] = 1'b1;
    for (int i = 0; i < case_writes && i < MAX_WRITES; i++)
      if (is_history(register_writes[i][47:32])) history_touched[history_channel(register_writes[i][47:32])] = 1'b1;
    history_channels = {};
    foreach (history_touched[c]) if (history_touched[c]) history_channels.push_back(c);
    case_history = 8 * history_channels.size();
    if (!case_file("history.hex", case_history, MAX_HISTORY, ok)) return;
    $readmemh({case_root, "/", case_name, "/history.hex"}, history_expected);
    missing = 0;
    for (int i = 0; i < case_history; i++) if (history_expected[i][87:80] !== 8'h00) missing++;
    entries_read("history.hex", missing, case_history < MAX_HISTORY && history_expected[case_history][87:80] !== UNREAD,
                 ok);
    missing = 0;
    for (int i = 0; i < case_history; i++)
      if (history_expected[i][79:64] !== HISTORY_FIRST + 16'(8 * (8 * history_channels[i / 8] + i % 8))) missing++;
    score.check("case_files", missing == 0,
                $sformatf("history.hex of case %s does not hold the eight words of each channel in order", case_name));
    if (missing != 0) ok = 1'b0;
  endtask

  task automatic load_case(input string name);
    string path;
    int    missing;
    bit    ok;
    case_name = name;
    case_loaded = 1'b0;
    path = {case_root, "/", name, "/counts.hex"};
    if (!file_exists(path)) begin
      score.fail("case_files", $sformatf("%s is missing", path));
      return;
    end
    for (int i = 0; i < 16; i++) counts[i] = '0;
    $readmemh(path, counts);
    for (int i = 0; i <= 12; i++)
      if ($isunknown(counts[i])) begin
        score.fail("case_files", $sformatf("%s line %0d is not a number", path, i));
        return;
      end
    case_beats = int'(counts[0]);
    case_descriptors = int'(counts[1]);
    case_llr = int'(counts[2]);
    case_reports = int'(counts[3]);
    case_metrics = int'(counts[4]);
    case_tail = int'(counts[5]);
    case_count = counts[6];
    case_preloads = int'(counts[8]);
    case_writes = int'(counts[13]);

    // a marker above each entry shows whether the file reached it
    for (int i = 0; i < MAX_BEATS; i++) samples[i] = {UNREAD, 56'h0};
    for (int i = 0; i < MAX_DESCRIPTORS; i++) descriptors[i] = {UNREAD, 96'h0};
    for (int i = 0; i < MAX_LLR; i++) llr_expected[i] = {UNREAD, 32'h0};
    for (int i = 0; i < MAX_LLR; i++) bits_expected[i] = {UNREAD, 4'h0};
    for (int i = 0; i < MAX_REPORTS; i++) reports_expected[i] = {UNREAD, 32'h0};
    for (int i = 0; i < MAX_PRELOADS; i++) preloads[i] = {UNREAD, 48'h0};
    for (int i = 0; i < MAX_METRICS; i++) metrics_expected[i] = {UNREAD, 80'h0};
    for (int i = 0; i < MAX_WRITES; i++) register_writes[i] = {UNREAD, 80'h0};
    for (int i = 0; i < MAX_HISTORY; i++) history_expected[i] = {UNREAD, 80'h0};

    ok = 1'b1;
    if (case_file("samples.hex", case_beats, MAX_BEATS, ok)) begin
      $readmemh({case_root, "/", name, "/samples.hex"}, samples);
      missing = 0;
      for (int i = 0; i < case_beats; i++) if (samples[i][63:56] !== 8'h00) missing++;
      entries_read("samples.hex", missing, case_beats < MAX_BEATS && samples[case_beats][63:56] !== UNREAD, ok);
    end
    if (case_file("descriptors.hex", case_descriptors, MAX_DESCRIPTORS, ok)) begin
      $readmemh({case_root, "/", name, "/descriptors.hex"}, descriptors);
      missing = 0;
      for (int i = 0; i < case_descriptors; i++) if (descriptors[i][103:96] !== 8'h00) missing++;
      entries_read("descriptors.hex", missing,
                   case_descriptors < MAX_DESCRIPTORS && descriptors[case_descriptors][103:96] !== UNREAD, ok);
    end
    if (case_file("llr.hex", case_llr, MAX_LLR, ok)) begin
      $readmemh({case_root, "/", name, "/llr.hex"}, llr_expected);
      missing = 0;
      for (int i = 0; i < case_llr; i++) if (llr_expected[i][39:33] !== 7'h00) missing++;
      entries_read("llr.hex", missing, case_llr < MAX_LLR && llr_expected[case_llr][39:32] !== UNREAD, ok);
    end

    // transmitted bits, when the case has them, for every LLR beat
    path = {case_root, "/", name, "/bits.hex"};
    case_bits = file_exists(path);
    if (case_bits && case_llr <= MAX_LLR) begin
      $readmemh(path, bits_expected);
      missing = 0;
      for (int i = 0; i < case_llr; i++) if (bits_expected[i][11:4] !== 8'h00) missing++;
      entries_read("bits.hex", missing, case_llr < MAX_LLR && bits_expected[case_llr][11:4] !== UNREAD, ok);
    end
    if (case_file("reports.hex", case_reports, MAX_REPORTS, ok)) begin
      $readmemh({case_root, "/", name, "/reports.hex"}, reports_expected);
      missing = 0;
      for (int i = 0; i < case_reports; i++) if (reports_expected[i][39:32] !== 8'h00) missing++;
      entries_read("reports.hex", missing,
                   case_reports < MAX_REPORTS && reports_expected[case_reports][39:32] !== UNREAD, ok);
    end
    if (case_file("preload.hex", case_preloads, MAX_PRELOADS, ok)) begin
      $readmemh({case_root, "/", name, "/preload.hex"}, preloads);
      missing = 0;
      for (int i = 0; i < case_preloads; i++) if (preloads[i][55:48] !== 8'h00) missing++;
      entries_read("preload.hex", missing,
                   case_preloads < MAX_PRELOADS && preloads[case_preloads][55:48] !== UNREAD, ok);
    end
    if (case_file("metrics.hex", case_metrics, MAX_METRICS, ok)) begin
      $readmemh({case_root, "/", name, "/metrics.hex"}, metrics_expected);
      missing = 0;
      for (int i = 0; i < case_metrics; i++) if (metrics_expected[i][87:80] !== 8'h00) missing++;
      entries_read("metrics.hex", missing,
                   case_metrics < MAX_METRICS && metrics_expected[case_metrics][87:80] !== UNREAD, ok);
    end
    if (case_file("writes.hex", case_writes, MAX_WRITES, ok)) begin
      $readmemh({case_root, "/", name, "/writes.hex"}, register_writes);
      missing = 0;
      for (int i = 0; i < case_writes; i++) if (register_writes[i][87:80] !== 8'h00) missing++;
      entries_read("writes.hex", missing,
                   case_writes < MAX_WRITES && register_writes[case_writes][87:80] !== UNREAD, ok);
    end

    load_history(ok);
    if (!ok) return;
    case_loaded = 1'b1;
    $display("INFO case %s: %0d beats, %0d descriptors, %0d LLR beats%s, %0d reports, %0d metrics words, %0d history words",
             name, case_beats, case_descriptors, case_llr, case_bits ? " with transmitted bits" : "", case_reports,
             case_metrics, case_history);
  endtask

  function automatic int descriptor_beat(input int index);
    return int'(descriptors[index][95:64]);
  endfunction

  // a push starts as many beats early as the last one took, so that it ends just before its beat, unless its start
  // lies so near that an early push could change whether it is late
  int push_beats = 6;

  function automatic int descriptor_lead(input int index);
    int distance;
    distance = $signed(descriptors[index][63:32] - (case_count + 32'(2 * descriptor_beat(index))));
    return (distance >= -(2 * LEAD_BEATS + 8) && distance <= 8) ? 0 : push_beats;
  endfunction

  // reports

  bit          report_compare = 1'b0;
  int          reports_received = 0;
  int          report_mismatches = 0;
  int          reports_late = 0;
  int          reports_dropped = 0;
  int          reports_saturated = 0;
  logic [31:0] reports_seen [0:MAX_REPORTS-1];
  longint      report_cycles [0:MAX_REPORTS-1];
  logic [7:0]  irq_seen = '0;

  task automatic take_report(input logic [31:0] value);
    bit empty;
    empty = value[REPORT_LATE] || value[REPORT_DROPPED];
    if (report_compare) begin
      if (reports_received >= case_reports) begin
        score.fail("reports", $sformatf("report %0d (%h) is beyond the %0d expected", reports_received, value, case_reports));
      end else if (value !== reports_expected[reports_received][31:0]) begin
        report_mismatches++;
        if (report_mismatches <= 4)
          score.fail("reports", $sformatf("report %0d is %h, expected %h", reports_received, value,
                                    reports_expected[reports_received][31:0]));
      end
    end
    score.check("report_fields", !(value[REPORT_LATE] && value[REPORT_DROPPED]) && value[12:8] == 5'd0 &&
          value[16:13] <= 4'd8 && (!empty || (value[21:13] == 9'd0 && value[7:0] == 8'd0 && !value[REPORT_SATURATED])),
          $sformatf("report %h has a field out of range", value));
    if (reports_received < MAX_REPORTS) begin
      reports_seen[reports_received] = value;
      report_cycles[reports_received] = core_cycle;
    end
    reports_received++;
    if (value[REPORT_LATE]) reports_late++;
    if (value[REPORT_DROPPED]) reports_dropped++;
    if (value[REPORT_SATURATED]) reports_saturated++;
  endtask

  // reads IRQ_STATUS, and the report FIFO when REPORT_READY is set
  task automatic poll_once();
    logic [31:0] status;
    logic [31:0] value;
    int          reads;
    read_register(OFFSET_IRQ_STATUS, status);
    irq_seen = irq_seen | status[7:0];
    if (status[IRQ_REPORT_READY]) begin
      write_register(OFFSET_IRQ_STATUS, 32'h1 << IRQ_REPORT_READY);
      reads = 0;
      do begin
        read_register(OFFSET_REPORT, value);
        if (value[REPORT_VALID] === 1'b1) take_report(value);
        reads++;
      end while (value[REPORT_VALID] === 1'b1 && reads < 16);
    end
  endtask

  task automatic wait_reports(input int total, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (reports_received < total && core_cycle - start < longint'(limit_cycles)) begin
      poll_once();
      axi_cycles(16);
    end
    score.check("reports_arrive", reports_received >= total,
          $sformatf("%0d reports after %0d cycles, expected %0d", reports_received, limit_cycles, total));
  endtask

  task automatic clear_report_tallies();
    reports_received = 0;
    report_mismatches = 0;
    reports_late = 0;
    reports_dropped = 0;
    reports_saturated = 0;
    irq_seen = '0;
  endtask

  task automatic clear_llr_tallies();
    llr_beats = 0;
    llr_position = 0;
    llr_mismatches = 0;
    telegrams = 0;
    bit_errors = 0;
    bit_error_places = "";
  endtask

  // resets

  longint core_release_cycle = 0;

  task automatic reset_block();
    logic [31:0] status;
    off_edge();
    core_rst_n = 1'b0;
    radio_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    radio_cycles(10);
    #(radio_period_ns / 3.0);
    radio_rst_n = 1'b1;
    core_cycles(16);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    core_release_cycle = core_cycle;
    axi_checks_on = 1'b1;
    llr_checks_on = 1'b1;
    read_register(OFFSET_STATUS, status);
    score.check("status_reset_value", status === 32'h0000_0001, $sformatf("STATUS reads %h after reset", status));
  endtask

  task automatic wait_init();
    logic [31:0] status;
    longint      start;
    bit          busy_seen;
    start = core_cycle;
    busy_seen = 1'b0;
    forever begin
      read_register(OFFSET_STATUS, status);
      if (status[0] !== 1'b1) break;
      busy_seen = 1'b1;
      if (core_cycle - start > longint'(INIT_TIMEOUT)) break;
    end
    score.check("init_completes", status[0] === 1'b0, "STATUS.INIT_BUSY does not clear");
    if (busy_seen)
      score.check("init_length", core_cycle - core_release_cycle >= 480 && core_cycle - core_release_cycle <= 1200,
            $sformatf("initialization ended %0d cycles after the core reset", core_cycle - core_release_cycle));
  endtask

  // radio stimulus

  bit  case_streaming = 1'b0;
  bit  noise_on = 1'b0;
  int  noise_amplitude = 1024;
  int  noise_beats = 0;
  int  radio_stalls = 0;
  int  descriptors_pushed = 0;

  function automatic logic [13:0] noise_value();
    int value;
    value = int'(random_word() % 32'(2 * noise_amplitude + 1)) - noise_amplitude;
    return value[13:0];
  endfunction

  task automatic run_noise();
    bit driving;
    driving = 1'b0;
    forever begin
      @(posedge radio_clk);
      if (noise_on && !case_streaming) begin
        #(RADIO_DRIVE_NS);
        rx_valid = 1'b1;
        rx_i0 = noise_value();
        rx_q0 = noise_value();
        rx_i1 = noise_value();
        rx_q1 = noise_value();
        noise_beats++;
        driving = 1'b1;
      end else if (driving) begin
        #(RADIO_DRIVE_NS);
        rx_valid = 1'b0;
        driving = 1'b0;
      end
    end
  endtask

  task automatic stop_noise();
    noise_on = 1'b0;
    radio_cycles(2);
  endtask

  task automatic wait_noise_beats(input int count);
    int target;
    target = noise_beats + count;
    while (noise_beats < target) @(posedge radio_clk);
  endtask

  // descriptors

  function automatic logic [31:0] descriptor_word(input int channel, input int burst, input int slot, input bit last);
    return {7'd0, last, 7'd0, slot[0], 3'd0, burst[4:0], 2'd0, channel[5:0]};
  endfunction

  task automatic push_descriptor(input logic [31:0] start, input logic [31:0] word, output logic [1:0] response);
    write_register(OFFSET_DESC_START, start);
    axi_write(OFFSET_DESC_PUSH, word, 4'hF, response);
  endtask

  task automatic push_expect(input logic [31:0] start, input logic [31:0] word, input logic [1:0] expected,
                             input string name);
    logic [1:0] response;
    push_descriptor(start, word, response);
    score.check(name, response === expected, $sformatf("push of %h at %h: response %b, expected %b", word, start, response,
                                                 expected));
  endtask

  // retime the count between beats: the noise stops first, so that the next sample taken is known
  task automatic retime(input logic [31:0] value);
    bit was_on;
    was_on = noise_on;
    stop_noise();
    radio_cycles(6);
    write_register(OFFSET_SAMPLE_COUNT, value);
    noise_on = was_on;
  endtask

  // case run

  bit  case_running = 1'b0;
  bit  pusher_done = 1'b0;
  bit  poller_done = 1'b0;
  bit  beats_done = 1'b0;
  bit  axi_paused = 1'b0;
  int  push_overflows = 0;
  int  pushes_accepted = 0;
  bit  push_in_progress = 1'b0;

  task automatic drive_case_beats();
    beats_done = 1'b0;
    case_streaming = 1'b1;
    for (int beat = 0; beat < case_beats; beat++) begin
      @(posedge radio_clk);
      while ((descriptors_pushed < case_descriptors && descriptor_beat(descriptors_pushed) <= beat) ||
             (writes_made < case_writes && int'(register_writes[writes_made][79:48]) <= beat)) begin
        #(RADIO_DRIVE_NS);
        rx_valid = 1'b0;
        radio_stalls++;
        @(posedge radio_clk);
      end
      #(RADIO_DRIVE_NS);
      rx_valid = 1'b1;
      {rx_i0, rx_q0, rx_i1, rx_q1} = samples[beat][55:0];
      beat_index = beat + 1;
    end
    @(posedge radio_clk);
    #(RADIO_DRIVE_NS);
    rx_valid = 1'b0;
    case_streaming = 1'b0;
    radio_cycles(case_tail);
    beats_done = 1'b1;
  endtask

  function automatic bit push_due_soon();
    return descriptors_pushed < case_descriptors &&
           beat_index + descriptor_lead(descriptors_pushed) + 10 >= descriptor_beat(descriptors_pushed);
  endfunction

  task automatic push_case_descriptors();
    logic [1:0] response;
    int         first_beat;
    pusher_done = 1'b0;
    for (int index = 0; index < case_descriptors; index++) begin
      while (beat_index + descriptor_lead(index) < descriptor_beat(index) || axi_paused)
        @(posedge radio_clk);
      push_in_progress = 1'b1;
      first_beat = beat_index;
      push_descriptor(descriptors[index][63:32], descriptors[index][31:0], response);
      push_in_progress = 1'b0;
      if (beat_index - first_beat + 1 > push_beats && push_beats < LEAD_BEATS) push_beats++;
      if (descriptors[index][12:8] >= 5'd24) begin
        score.check("bad_burst_rejected", response === SLVERR,
              $sformatf("push of burst %0d answered %b", descriptors[index][12:8], response));
      end else if (response === SLVERR) begin
        push_overflows++;
      end else if (response === OKAY) begin
        pushes_accepted++;
      end else begin
        score.fail("axi_okay", $sformatf("push %0d answered %b", index, response));
      end
      descriptors_pushed = index + 1;
    end
    pusher_done = 1'b1;
  endtask

  // register writes at their beats, which wait for them
  int     reports_at_write [0:MAX_WRITES-1];
  longint write_cycles [0:MAX_WRITES-1];
  longint read_back_cycles [0:MAX_WRITES-1];

  task automatic make_case_writes();
    for (int index = 0; index < case_writes; index++) begin
      while (beat_index < int'(register_writes[index][79:48]) || axi_paused)
        @(posedge radio_clk);
      reports_at_write[index] = reports_received;
      write_register(register_writes[index][47:32], register_writes[index][31:0]);
      write_cycles[index] = result_cycles;
      read_back_cycles[index] = 0;
      if (is_history(register_writes[index][47:32])) begin
        read_expect(register_writes[index][47:32], register_writes[index][31:0], 32'hFFFF_FFFF,
                    "history_write_reads_back");
        read_back_cycles[index] = result_cycles;
      end
      writes_made = index + 1;
    end
  endtask

  task automatic poll_case_reports();
    poller_done = 1'b0;
    while (case_running) begin
      if (!push_due_soon() && !axi_paused && s_axi_aresetn === 1'b1) poll_once();
      for (int i = 0; i < 24 && case_running && irq !== 1'b1; i++) @(posedge s_axi_aclk);
      if (irq === 1'b1) @(posedge s_axi_aclk);
    end
    poller_done = 1'b1;
  endtask

  task automatic read_wide_word(input logic [15:0] offset, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(offset, low);
    read_register(offset + 16'd4, high);
    value = {high, low};
  endtask

  function automatic logic [15:0] metrics_offset(input int index);
    logic [15:0] offset;
    offset = metrics_expected[index][79:64];
    return offset < METRICS_FIRST ? METRICS_FIRST + offset : offset;
  endfunction

  bit case_retime_held = 1'b0;

  // radio_rst_n low for at least 8 radio_clk cycles, with SAMPLE_COUNT written about 10 core_clk cycles into it
  task automatic retime_in_held_radio_reset(input logic [31:0] value, input string name);
    logic [1:0] response;
    real        fall;
    off_edge();
    radio_rst_n = 1'b0;
    fall = $realtime;
    core_cycles(10);
    axi_write(OFFSET_SAMPLE_COUNT, value, 4'hF, response);
    score.check(name, response === OKAY && $realtime < fall + 8.0 * radio_period_ns,
                $sformatf("SAMPLE_COUNT write in a radio reset answered %b, %0.1f ns after radio_rst_n fell", response,
                          $realtime - fall));
    while ($realtime < fall + 8.0 * radio_period_ns) @(posedge core_clk);
    #(period_ns / 4.0);
    radio_rst_n = 1'b1;
  endtask

  task automatic prepare_case();
    logic [31:0] value;
    wait_init();
    read_expect(OFFSET_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "irq_status_clear_at_start");
    for (int i = 0; i < case_preloads; i++)
      write_register(preloads[i][47:32], preloads[i][31:0]);
    write_register(OFFSET_IRQ_ENABLE, case_irq_enable);
    if (case_retime_held) begin
      retime_in_held_radio_reset(case_count, "retime_in_radio_reset");
      core_cycles(40);
      read_register(OFFSET_IRQ_STATUS, value);
      score.check("radio_reset_irq", value[IRQ_RADIO_RESET] === 1'b1,
                  $sformatf("IRQ_STATUS %h after the radio reset of the retime", value));
      write_register(OFFSET_IRQ_STATUS, 32'h1 << IRQ_RADIO_RESET);
    end else begin
      write_register(OFFSET_SAMPLE_COUNT, case_count);
    end
    read_register(OFFSET_STATUS, value);
    score.check("count_valid_after_retime", value[1] === 1'b1, $sformatf("STATUS %h after SAMPLE_COUNT is written", value));
    read_expect(OFFSET_SAMPLE_COUNT, case_count, 32'hFFFF_FFFF, "sample_count_written");
  endtask

  // drive a loaded case and check every output that it expects
  task automatic run_case(input bit throttle);
    logic [31:0] value;
    logic [63:0] word;
    longint      limit;
    int          expected_telegrams;
    int          flagged_pushes;
    int          llr_ready_beat_case;
    bit          dropped_last;

    if (!case_loaded) return;
    case_finished = 1'b0;
    prepare_case();
    clear_report_tallies();
    clear_llr_tallies();
    report_compare = 1'b1;
    llr_compare = 1'b1;
    bits_compare = case_bits;
    llr_expected_count = case_llr;
    llr_ready_beat = int'(counts[7]);
    llr_ready_beat_case = llr_ready_beat;
    llr_throttle_percent = throttle ? 40 : 0;
    beat_index = 0;
    descriptors_pushed = 0;
    radio_stalls = 0;
    push_overflows = 0;
    pushes_accepted = 0;
    writes_made = 0;
    case_running = 1'b1;
    beats_done = 1'b0;
    pusher_done = 1'b0;
    fork
      drive_case_beats();
      push_case_descriptors();
      poll_case_reports();
      make_case_writes();
    join_none
    while (!(beats_done && pusher_done)) @(posedge radio_clk);

    // outputs still to come
    limit = core_cycle + 40000;
    while ((llr_beats < case_llr || reports_received < case_reports) && core_cycle < limit)
      @(posedge core_clk);
    core_cycles(1500);
    case_running = 1'b0;
    while (!poller_done) @(posedge s_axi_aclk);
    poll_once();
    llr_ready_beat = 0;
    llr_throttle_percent = 0;

    $display("INFO case %s: %0d LLR beats, %0d reports, %0d radio stalls, %0d pushes refused",
             case_name, llr_beats, reports_received, radio_stalls, push_overflows);
    score.check("llr_beats", llr_beats == case_llr, $sformatf("%0d LLR beats, expected %0d", llr_beats, case_llr));
    score.check("llr_data", llr_mismatches == 0, $sformatf("%0d LLR beats differ", llr_mismatches));
    if (case_bits)
      score.check("transmitted_bits", bit_errors == 0,
                  $sformatf("%0d LLRs decide against the transmitted bit:%s", bit_errors, bit_error_places));
    score.check("reports", reports_received == case_reports && report_mismatches == 0,
          $sformatf("%0d reports with %0d mismatches, expected %0d", reports_received, report_mismatches, case_reports));
    score.check("one_queue_entry_per_push", reports_received == pushes_accepted,
          $sformatf("%0d reports for %0d accepted pushes", reports_received, pushes_accepted));
    expected_telegrams = 0;
    for (int i = 0; i < case_llr; i++) if (llr_expected[i][32]) expected_telegrams++;
    score.check("telegrams_stream", telegrams == expected_telegrams,
          $sformatf("%0d telegrams, expected %0d", telegrams, expected_telegrams));

    // counters against the case and against the reports
    read_expect(OFFSET_LATE_COUNT, counts[9], 32'hFFFF_FFFF, "late_count");
    read_expect(OFFSET_DROP_COUNT, counts[10], 32'hFFFF_FFFF, "drop_count");
    read_expect(OFFSET_OVERFLOW_COUNT, counts[11], 32'hFFFF_FFFF, "overflow_count");
    read_expect(OFFSET_SATURATION_COUNT, counts[12], 32'hFFFF_FFFF, "saturation_count");
    score.check("every_event_counted", reports_late == int'(counts[9]) && reports_dropped == int'(counts[10]) &&
          push_overflows == int'(counts[11]) && reports_saturated == int'(counts[12]),
          $sformatf("reports show %0d late, %0d dropped, %0d saturated, and %0d pushes were refused",
                    reports_late, reports_dropped, reports_saturated, push_overflows));

    // interrupt status, the bits that events set over the case
    read_register(OFFSET_IRQ_STATUS, value);
    irq_seen = irq_seen | value[7:0];
    score.check("irq_events", irq_seen[IRQ_LATE] == (counts[9] != 0) && irq_seen[IRQ_DROPPED] == (counts[10] != 0) &&
          irq_seen[IRQ_QUEUE_OVERFLOW] == (counts[11] != 0) && irq_seen[IRQ_SATURATED] == (counts[12] != 0) &&
          irq_seen[IRQ_TELEGRAM_DONE] == (expected_telegrams != 0) &&
          irq_seen[IRQ_REPORT_READY] == (case_reports != 0) && irq_seen[IRQ_RADIO_RESET] == case_radio_reset &&
          !irq_seen[IRQ_REPORT_LOST],
          $sformatf("IRQ_STATUS bits seen %b", irq_seen));
    write_register(OFFSET_IRQ_ENABLE, 32'hFF);
    axi_cycles(4);
    score.check("irq_level", irq === (value[7:0] != 8'h00), $sformatf("irq %b with IRQ_STATUS %h", irq, value));
    write_register(OFFSET_IRQ_ENABLE, 32'h0);
    axi_cycles(4);
    score.check("irq_level", irq === 1'b0, "irq high with every enable off");

    // a radio reset in the case leaves the count invalid
    read_register(OFFSET_STATUS, value);
    score.check("status_at_end", value[0] === 1'b0 && value[1] === !case_radio_reset && value[5:2] === 4'd0,
          $sformatf("STATUS %h at the end of the case", value));
    read_expect(OFFSET_REPORT, 32'h0, 32'hFFFF_FFFF, "report_fifo_empty");
    if (!case_radio_reset)
      read_expect(OFFSET_SAMPLE_COUNT, case_count + 32'(2 * case_beats), 32'hFFFF_FFFF, "every_sample_counted");

    for (int i = 0; i < case_metrics; i++) begin
      read_wide_word(metrics_offset(i), word);
      score.check("metrics", word === metrics_expected[i][63:0],
            $sformatf("METRICS offset %h reads %h, expected %h", metrics_offset(i), word, metrics_expected[i][63:0]));
    end
    for (int i = 0; i < case_history; i++) begin
      logic [15:0] offset;
      offset = history_expected[i][79:64];
      read_wide_word(offset, word);
      score.check("history", word === history_expected[i][63:0],
            $sformatf("HISTORY offset %h (channel %0d, word %0d) reads %h, expected %h", offset, history_channel(offset),
                      int'(offset - HISTORY_FIRST) / 8 % 8, word, history_expected[i][63:0]));
    end

    // preloaded weights of a channel whose every window saturated are never written back
    for (int p = 0; p < case_preloads; p++) begin
      logic [15:0] offset;
      int          channel;
      int          windows;
      int          saturated;
      int          found;
      int          window_channel;
      bit          known;
      offset = preloads[p][47:32];
      if (offset < WEIGHTS_FIRST || offset > WEIGHTS_LAST) continue;
      channel = int'(offset - WEIGHTS_FIRST) / 16;
      windows = 0;
      saturated = 0;
      known = 1'b1;
      for (int r = 0; r < case_reports; r++) begin
        if (reports_expected[r][REPORT_LATE] || reports_expected[r][REPORT_DROPPED]) continue;
        found = 0;
        window_channel = -1;
        for (int i = 0; i < case_descriptors; i++)
          if (descriptors[i][16] == reports_expected[r][REPORT_SLOT] && descriptors[i][12:8] == reports_expected[r][26:22]) begin
            found++;
            window_channel = int'(descriptors[i][5:0]);
          end
        if (found != 1) begin
          known = 1'b0;
        end else if (window_channel == channel) begin
          windows++;
          if (reports_expected[r][REPORT_SATURATED]) saturated++;
        end
      end
      if (known && windows > 0 && saturated == windows)
        read_expect(offset, preloads[p][31:0], 32'hFFFF_FFFF, "saturated_weights_kept");
    end

    // the review's cases, named where a case holds them
    dropped_last = 1'b0;
    for (int r = 0; r < reports_received && r < MAX_REPORTS; r++)
      for (int i = 0; i < case_descriptors; i++)
        if (reports_seen[r][REPORT_DROPPED] && descriptors[i][24] && descriptors[i][16] == reports_seen[r][REPORT_SLOT] &&
            descriptors[i][12:8] == reports_seen[r][26:22])
          dropped_last = 1'b1;
    if (dropped_last)
      score.check("dropped_last_streams", telegrams == expected_telegrams && llr_mismatches == 0,
                  $sformatf("%0d telegrams after a dropped last burst, expected %0d", telegrams, expected_telegrams));
    if (llr_ready_beat_case != 0 && counts[10] != 0)
      score.check("backpressure_keeps_data", llr_beats == case_llr && llr_mismatches == 0 && reports_dropped != 0,
                  $sformatf("%0d of %0d beats, %0d differ, %0d windows dropped", llr_beats, case_llr, llr_mismatches,
                            reports_dropped));
    if (counts[9] != 0 && counts[11] != 0 && case_count + 32'(2 * case_beats) < case_count)
      score.check("late_wrap_overflow", reports_late == int'(counts[9]) && push_overflows == int'(counts[11]) &&
                  report_mismatches == 0, $sformatf("%0d late, %0d refused across the count's wrap", reports_late,
                                                    push_overflows));
    flagged_pushes = 0;
    for (int i = 0; i < case_descriptors; i++) if (descriptors[i][12:8] >= 5'd24) flagged_pushes++;
    if (flagged_pushes != 0) $display("INFO case %s: %0d pushes with a burst index over 23", case_name, flagged_pushes);
    report_compare = 1'b0;
    llr_compare = 1'b0;
    bits_compare = 1'b0;
    case_finished = 1'b1;
  endtask

  // tests

  task automatic test_workload();
    load_case("workload");
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.2 + 6.0e5;
    reset_block();
    run_case(1'b0);
    score.check("workload_no_late_or_drop", reports_late == 0 && reports_dropped == 0,
          $sformatf("%0d late and %0d dropped windows", reports_late, reports_dropped));
    if (telegrams >= 2) begin
      $display("FIGURE burst_cycles %0d", (last_beat_cycle[1] - last_beat_cycle[0]) / 24);
    end else begin
      score.fail("burst_cycles", $sformatf("%0d telegrams streamed, two are needed for the figure", telegrams));
    end
  endtask

  task automatic test_idle();
    logic [31:0] value;
    load_case("idle");
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.2 + 3.0e5;
    reset_block();
    if (!case_loaded) return;
    case_irq_enable = 32'hFF;
    fork
      begin
        // every interrupt source is enabled, so irq must stay low throughout
        while (!beats_done) begin
          @(posedge s_axi_aclk);
          if (irq !== 1'b0) begin
            score.fail("idle_irq", "irq rose in the idle case");
            break;
          end
        end
      end
    join_none
    run_case(1'b0);
    read_register(OFFSET_IRQ_STATUS, value);
    score.check("idle_quiet", value === 32'h0 && irq_seen == 8'h0 && llr_beats == 0 && reports_received == 0,
          $sformatf("IRQ_STATUS %h, bits seen %b, %0d LLR beats and %0d reports", value, irq_seen, llr_beats,
                    reports_received));
  endtask

  task automatic test_case(input string name, input bit throttle);
    load_case(name);
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.5 + 6.0e5;
    reset_block();
    run_case(throttle);
  endtask

  // report `first_new` is a new telegram's first window, which may be searched only once the telegram before it
  // on that slot has streamed, so it must not be read before that telegram's last beat
  task automatic check_after_stream(input string name, input int first_new, input int telegram);
    score.check(name, telegrams > telegram && reports_received > first_new &&
                report_cycles[first_new] > last_beat_cycle[telegram],
                $sformatf("report %0d read at cycle %0d, the last beat of telegram %0d at cycle %0d", first_new,
                          report_cycles[first_new], telegram, last_beat_cycle[telegram]));
  endtask

  // Three one-burst telegrams on slot 1: the second waits at the start check while the first streams, and the
  // third is whitened behind it. llr_ready falls again for 3,000 cycles at the first telegram's last beat, so the
  // second telegram's slot cannot stream while the third window reaches the start check right after the second's
  // search, before the combiner has taken the second's token.
  task automatic test_last_then_new();
    fork
      begin
        wait (case_running);
        wait (telegrams >= 1);
        llr_paused = 1'b1;
        core_cycles(3000);
        llr_paused = 1'b0;
      end
    join_none
    test_case("last_then_new", 1'b0);
    check_after_stream("held_telegram_waits_for_stream", 2, 0);
    check_after_stream("new_telegram_waits_for_stream", 3, 1);
  endtask

  // the accesses made while the engine loads the history must wait for it at least once, which shows as a write
  // or read-back longer than the others (responses are taken at once here); the last write follows the first
  // window's report
  task automatic test_history_race();
    longint shortest [0:1];
    longint longest [0:1];
    longint cycles;
    axi_ready_delay_max = 0;
    test_case("history_race", 1'b0);
    axi_ready_delay_max = 2;
    shortest = '{0, 0};
    longest = '{0, 0};
    for (int i = 0; i < case_writes; i++) begin
      $display("INFO history_race: write %0d to offset %h took %0d core cycles, its read-back %0d", i,
               register_writes[i][47:32], write_cycles[i], read_back_cycles[i]);
      for (int kind = 0; kind < 2; kind++) begin
        cycles = kind == 0 ? write_cycles[i] : read_back_cycles[i];
        if (!is_history(register_writes[i][47:32])) continue;
        if (shortest[kind] == 0 || cycles < shortest[kind]) shortest[kind] = cycles;
        if (cycles > longest[kind]) longest[kind] = cycles;
      end
    end
    score.check("history_port_contended", longest[0] >= shortest[0] + 2 || longest[1] >= shortest[1] + 2,
                $sformatf("history writes took %0d to %0d core cycles and read-backs %0d to %0d, none waited for %s",
                          shortest[0], longest[0], shortest[1], longest[1], "the engine"));
    score.check("history_write_after_report", case_writes > 0 && writes_made == case_writes &&
                reports_at_write[case_writes - 1] >= 1,
                $sformatf("the last history write was made with %0d reports read", reports_at_write[case_writes - 1]));
  endtask

  // the held window and the one whitened behind it are searched back to back, so their reports come less than a
  // whitening apart
  task automatic test_held_release();
    longint gap;
    test_case("held_release", 1'b0);
    check_after_stream("held_window_waits_for_stream", 1, 0);
    gap = report_cycles[2] - report_cycles[1];
    $display("INFO held_release: reports of the held window and the next %0d cycles apart", gap);
    score.check("searches_back_to_back", reports_received >= 3 && gap < 1200,
                $sformatf("reports of the held window and the next %0d cycles apart", gap));
  endtask

  // core reset over each cycle of an AXI transfer, then in a window and in an LLR stream

  int slverr_in_sweep = 0;

  task automatic core_reset_over_transfer(input bit write, input logic [15:0] offset, input int position,
                                          input bit pending_read);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    logic [31:0] status;
    logic [31:0] id_value;
    logic [1:0]  id_response;
    bit          id_completed;

    @(posedge s_axi_aclk);
    fork
      begin
        axi_transfer(write, offset, 32'h0000_4000 + 32'(position), 4'hF, value, response, completed);
        score.check("slave_completes_in_core_reset", completed && response inside {OKAY, SLVERR},
              $sformatf("transfer hit by a core reset at cycle %0d answered %b", position, response));
        if (response === SLVERR) slverr_in_sweep++;
        if (!write && response === SLVERR)
          score.check("slverr_reads_zero", value === '0, $sformatf("SLVERR read returns %h", value));
        if (pending_read && core_rst_n !== 1'b1) begin
          // a read offered in the reset waits for its end
          axi_transfer(1'b0, OFFSET_ID, '0, '0, id_value, id_response, id_completed);
          score.check("axi_phase_after_core_reset", id_completed && id_response === OKAY && id_value === ID_VALUE,
                $sformatf("ID read across the reset's end answered %b with %h", id_response, id_value));
        end
      end
      begin
        core_cycles(position);
        #(period_ns / 4.0);
        core_rst_n = 1'b0;
        #(16.0 * period_ns);
        core_rst_n = 1'b1;
        core_release_cycle = core_cycle;
      end
    join
    if (!pending_read) begin
      // the access comes in the first cycle after the reset ends
      read_register(OFFSET_STATUS, status);
      score.check("axi_phase_after_core_reset", status === 32'h0000_0001,
            $sformatf("STATUS reads %h in the first access after a core reset", status));
      push_expect(32'h0001_0000, descriptor_word(3, 5, 0, 1'b0), OKAY, "push_after_core_reset");
      read_expect(OFFSET_STATUS, 32'h0000_0008, 32'h0000_003E, "one_queue_entry_per_push");
    end
    wait_init();
    read_expect(OFFSET_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "core_reset_clears_irq_status");
  endtask

  // registers that some resets keep, written with known values before a reset and read after it

  localparam int SPARE_CHANNEL = 63;

  // IRQ_ENABLE, DESC_START, a weight, a history word and ERASE_THRESHOLD, the last only under the erasure revision
  logic [15:0] kept_offset [0:4];
  logic [31:0] kept_value [0:4];
  bit          kept_by_core [0:4];
  int          kept_count;

  // every push writes DESC_START, so this comes after the last push before the reset
  task automatic write_kept_values(input logic [7:0] salt);
    kept_offset = '{OFFSET_IRQ_ENABLE, OFFSET_DESC_START, WEIGHTS_FIRST + 16'(16 * SPARE_CHANNEL + 4 * (salt % 4)),
                    HISTORY_FIRST + 16'(64 * SPARE_CHANNEL + 4 * (salt % 16)), OFFSET_ERASE_THRESHOLD};
    kept_value = '{{24'd0, 8'h5A ^ salt}, 32'hD5C0_0000 | 32'(salt), 32'h1357_0000 | 32'(salt),
                   32'hA5C3_0000 | 32'(salt), 32'h1};
    kept_by_core = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
    kept_count = revision == "erasure" ? 5 : 4;
    for (int i = 0; i < kept_count; i++) write_register(kept_offset[i], kept_value[i]);
  endtask

  // the AXI reset clears the AXI-domain registers, and the core reset's initialization the memories
  task automatic check_kept_values(input string name, input bit core_reset, input bit axi_reset);
    for (int i = 0; i < kept_count; i++)
      read_expect(kept_offset[i], (kept_by_core[i] ? axi_reset : core_reset) ? 32'h0 : kept_value[i], 32'hFFFF_FFFF,
                  name);
    if (kept_count < 5) read_expect(OFFSET_ERASE_THRESHOLD, 32'h0, 32'hFFFF_FFFF, name);
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #(16.0 * period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  // nothing of the work before a core reset comes out after it
  task automatic expect_quiet_after_core_reset(input string name, input int watch_cycles);
    int beats_before;
    bit output_seen;
    beats_before = llr_beats;
    output_seen = 1'b0;
    clear_report_tallies();
    for (int i = 0; i < watch_cycles; i++) begin
      @(posedge core_clk);
      if (irq !== 1'b0 || llr_valid !== 1'b0) output_seen = 1'b1;
    end
    poll_once();
    score.check(name, !output_seen && reports_received == 0 && llr_beats == beats_before && irq_seen == 8'h0,
          $sformatf("irq or llr_valid %0s, %0d reports, %0d LLR beats and IRQ_STATUS %b after the reset",
                    output_seen ? "rose" : "stayed low", reports_received, llr_beats - beats_before, irq_seen));
    read_expect(OFFSET_REPORT, 32'h0, 32'hFFFF_FFFF, name);
    read_expect(OFFSET_STATUS, 32'h0, 32'hFFFF_FFFF, name);
    read_expect(OFFSET_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "core_reset_clears_counters");
    read_expect(OFFSET_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "core_reset_clears_counters");
    read_expect(OFFSET_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "core_reset_clears_counters");
    read_expect(OFFSET_SATURATION_COUNT, 32'h0, 32'hFFFF_FFFF, "core_reset_clears_counters");
  endtask

  // after a retime between beats exactly the beats that follow are counted, so the FIFO holds nothing from before
  // the reset
  task automatic expect_fresh_samples(input string name, input logic [31:0] base);
    bit was_on;
    was_on = noise_on;
    stop_noise();
    radio_cycles(8);
    write_register(OFFSET_SAMPLE_COUNT, base);
    radio_cycles(8);
    read_expect(OFFSET_SAMPLE_COUNT, base, 32'hFFFF_FFFF, name);
    noise_on = 1'b1;
    wait_noise_beats(20);
    stop_noise();
    radio_cycles(8);
    read_expect(OFFSET_SAMPLE_COUNT, base + 32'd40, 32'hFFFF_FFFF, name);
    noise_on = was_on;
  endtask

  task automatic test_reset_core();
    logic [63:0] metrics_before [0:7];
    int          words = 8;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    longint      start;
    int          write_cycles;
    int          read_cycles;
    int          beats_before;

    watchdog_ns = 2.0e6;
    reset_block();
    wait_init();

    // length of the transfers, then a reset started in each core cycle of them
    axi_ready_delay_max = 0;
    start = core_cycle;
    axi_transfer(1'b1, WEIGHTS_FIRST + 16'h0010, 32'h1234_5678, 4'hF, value, response, completed);
    write_cycles = int'(core_cycle - start);
    start = core_cycle;
    axi_transfer(1'b0, OFFSET_STATUS, '0, '0, value, response, completed);
    read_cycles = int'(core_cycle - start);
    $display("INFO transfers take %0d core cycles (WEIGHTS write) and %0d (STATUS read)", write_cycles, read_cycles);
    // some position falls between acceptance and the core's answer, and that transfer ends with SLVERR
    slverr_in_sweep = 0;
    for (int position = 0; position <= write_cycles + 2; position++)
      core_reset_over_transfer(1'b1, WEIGHTS_FIRST + 16'h0010, position, position % 2 == 1);
    score.check("slverr_in_core_reset", slverr_in_sweep > 0, "no write hit by a core reset ended with SLVERR");
    slverr_in_sweep = 0;
    for (int position = 0; position <= read_cycles + 2; position++)
      core_reset_over_transfer(1'b0, OFFSET_STATUS, position, position % 2 == 0);
    score.check("slverr_in_core_reset", slverr_in_sweep > 0, "no read hit by a core reset ended with SLVERR");
    axi_ready_delay_max = 2;
    off_edge();
    core_rst_n = 1'b0;
    #(16.0 * period_ns);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    read_expect(OFFSET_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "core_reset_clears_queue");
    wait_init();

    // a core reset while a window is captured
    noise_on = 1'b1;
    retime(32'h0000_0000);
    beats_before = noise_beats;
    push_expect(32'd400, descriptor_word(5, 0, 0, 1'b1), OKAY, "axi_okay");
    write_kept_values(8'd1);
    while (noise_beats < beats_before + 200 + 64) @(posedge radio_clk);
    off_edge();
    core_reset_pulse();
    read_expect(OFFSET_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "core_reset_in_window");
    wait_init();
    expect_quiet_after_core_reset("core_reset_in_window", 3000);
    check_kept_values("core_reset_registers", 1'b1, 1'b0);
    expect_fresh_samples("core_reset_in_window", 32'h0100_0000);

    // a core reset in the middle of an LLR stream, with a beat waiting for llr_ready
    clear_llr_tallies();
    clear_report_tallies();
    retime(32'h0000_0000);
    beats_before = noise_beats;
    push_expect(32'd400, descriptor_word(6, 0, 1, 1'b1), OKAY, "axi_okay");
    write_kept_values(8'd3);
    llr_throttle_percent = 50;
    start = core_cycle;
    while (llr_beats < 100 && core_cycle - start < 20000) begin
      if (reports_received == 0) poll_once();
      core_cycles(8);
    end
    score.check("core_reset_in_stream", llr_beats >= 100 && reports_received == 1,
          $sformatf("%0d LLR beats and %0d reports before the reset", llr_beats, reports_received));
    llr_paused = 1'b1;
    core_cycles(8);
    score.check("core_reset_with_llr_held", llr_valid === 1'b1, "no LLR beat waits for llr_ready at the reset");
    off_edge();
    core_reset_pulse();
    llr_paused = 1'b0;
    beats_before = llr_beats;
    read_expect(OFFSET_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, "core_reset_in_stream");
    wait_init();
    expect_quiet_after_core_reset("core_reset_in_stream", 1000);
    score.check("core_reset_in_stream", llr_beats == beats_before, "LLR beats came after the core reset");
    read_expect(OFFSET_STATUS, 32'h0, 32'hFFFF_0F3F, "core_reset_frees_slots");
    check_kept_values("core_reset_registers", 1'b1, 1'b0);
    llr_throttle_percent = 0;
    expect_fresh_samples("core_reset_in_stream", 32'h0300_0000);

    // a core reset in the search of a window, after its last sample and before its report. Its metrics words
    // hold the last window's values, so that none reads unknown
    clear_report_tallies();
    retime(32'h0000_0000);
    beats_before = noise_beats;
    push_expect(32'd400, descriptor_word(11, 0, 1, 1'b0), OKAY, "axi_okay");
    write_kept_values(8'd2);
    while (noise_beats < beats_before + 200 + 128 + 250) @(posedge radio_clk);
    poll_once();
    score.check("core_reset_in_search", reports_received == 0, "the window reported before the reset");
    off_edge();
    core_reset_pulse();
    wait_init();
    for (int k = 0; k < words; k++) read_wide_word(METRICS_FIRST + 16'(8 * (8 * 24 + k)), metrics_before[k]);
    expect_quiet_after_core_reset("core_reset_in_search", 3000);
    for (int k = 0; k < words; k++) begin
      logic [63:0] word;
      read_wide_word(METRICS_FIRST + 16'(8 * (8 * 24 + k)), word);
      score.check("core_reset_in_search", word === metrics_before[k],
                  $sformatf("METRICS word %0d of the cut window changed after the reset, %h to %h", k,
                            metrics_before[k], word));
    end
    check_kept_values("core_reset_registers", 1'b1, 1'b0);
    expect_fresh_samples("core_reset_in_search", 32'h0200_0000);
    stop_noise();

    // a case straight after the core reset
    load_case(short_case);
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.5 + 6.0e5;
    run_case(1'b0);
  endtask

  // radio reset over each cycle of a FIFO transfer, then in a window and in an LLR stream

  task automatic radio_reset_pulse();
    radio_rst_n = 1'b0;
    #(8.0 * radio_period_ns);
    radio_rst_n = 1'b1;
  endtask

  task automatic test_reset_radio();
    logic [31:0] value;
    logic [31:0] status;
    int          late_expected;
    int          beats_before;
    longint      start;
    logic [31:0] base;

    watchdog_ns = 2.0e6;
    reset_block();
    wait_init();
    write_register(OFFSET_SAMPLE_COUNT, 32'h0);
    noise_on = 1'b1;
    late_expected = 0;
    clear_report_tallies();

    for (int position = 0; position < 15; position++) begin
      // the reset falls in core cycle `position` after a radio beat, at one of five points of that cycle, while
      // beats and AXI reads go on
      @(posedge radio_clk);
      core_cycles(position);
      #(period_ns * (0.1 + 0.2 * real'(position % 5)));
      fork
        radio_reset_pulse();
        begin
          read_expect(OFFSET_ID, ID_VALUE, 32'hFFFF_FFFF, "axi_during_radio_reset");
          read_register(OFFSET_STATUS, value);
        end
      join
      read_register(OFFSET_STATUS, status);
      score.check("radio_reset_invalidates_count", status[1] === 1'b0, $sformatf("STATUS %h after a radio reset", status));
      base = 32'h1000_0000 * 32'(position + 1);
      push_expect(base - 32'd1000, descriptor_word(1, position, 0, 1'b0), OKAY, "push_after_radio_reset");
      read_register(OFFSET_IRQ_STATUS, value);
      score.check("radio_reset_irq", value[IRQ_RADIO_RESET] === 1'b1, $sformatf("IRQ_STATUS %h after a radio reset", value));
      write_register(OFFSET_IRQ_STATUS, 32'hFF);

      // the FIFO holds nothing from before the reset, so exactly the samples that follow are counted
      stop_noise();
      radio_cycles(8);
      write_register(OFFSET_SAMPLE_COUNT, base);
      beats_before = noise_beats;
      noise_on = 1'b1;
      wait_noise_beats(20);
      stop_noise();
      radio_cycles(8);
      read_expect(OFFSET_SAMPLE_COUNT, base + 32'd40, 32'hFFFF_FFFF, "fifo_cleared_by_radio_reset");
      late_expected++;
      wait_reports(late_expected, 4000);
      if (reports_received >= late_expected) begin
        value = reports_seen[late_expected - 1];
        score.check("late_after_radio_reset", value[REPORT_LATE] && !value[REPORT_DROPPED] && value[26:22] == 5'(position) &&
              !value[REPORT_SLOT], $sformatf("report %h for the late descriptor %0d", value, position));
      end
      read_expect(OFFSET_LATE_COUNT, 32'(late_expected), 32'hFFFF_FFFF, "every_event_counted");
      noise_on = 1'b1;
    end

    // a radio reset while a window is captured drops it
    write_register(OFFSET_LATE_COUNT, 32'h0);
    write_register(OFFSET_IRQ_STATUS, 32'hFF);
    clear_report_tallies();
    retime(32'h0000_0000);
    beats_before = noise_beats;
    push_expect(32'd400, descriptor_word(7, 3, 1, 1'b0), OKAY, "axi_okay");
    write_kept_values(8'd4);
    while (noise_beats < beats_before + 200 + 60) @(posedge radio_clk);
    off_edge();
    radio_reset_pulse();
    read_expect(OFFSET_STATUS, 32'h0, 32'h0000_0002, "radio_reset_invalidates_count");
    check_kept_values("radio_reset_registers", 1'b0, 1'b0);
    wait_reports(1, 6000);
    if (reports_received >= 1)
      score.check("radio_reset_drops_window", reports_seen[0] === {1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 5'd3, 22'd0},
            $sformatf("report %h for the window cut by a radio reset", reports_seen[0]));
    read_expect(OFFSET_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "radio_reset_drops_window");
    read_register(OFFSET_IRQ_STATUS, value);
    score.check("radio_reset_drops_window", value[IRQ_DROPPED] === 1'b1 && value[IRQ_RADIO_RESET] === 1'b1,
          $sformatf("IRQ_STATUS %h after a radio reset in a window", value));
    write_register(OFFSET_IRQ_STATUS, 32'hFF);
    expect_fresh_samples("radio_reset_in_window", 32'h0300_0000);

    // the telegram goes on after the reset, and a radio reset leaves the search and the LLR stream alone
    clear_llr_tallies();
    retime(32'h0000_0000);
    beats_before = noise_beats;
    push_expect(32'd400, descriptor_word(7, 4, 1, 1'b1), OKAY, "axi_okay");
    write_kept_values(8'd5);
    while (noise_beats < beats_before + 200 + 128 + 250) @(posedge radio_clk);
    poll_once();
    score.check("radio_reset_in_search", reports_received == 1, "the window reported before the reset");
    off_edge();
    radio_reset_pulse();
    check_kept_values("radio_reset_registers", 1'b0, 1'b0);
    write_kept_values(8'd6);
    llr_throttle_percent = 50;
    start = core_cycle;
    while (llr_beats < 60 && core_cycle - start < 20000) begin
      if (reports_received < 2) poll_once();
      core_cycles(8);
    end
    score.check("window_after_radio_reset", reports_received == 2 && reports_seen[1][31:27] == 5'b10001 &&
          reports_seen[1][26:22] == 5'd4, $sformatf("report %h after the radio reset", reports_seen[1]));
    off_edge();
    radio_reset_pulse();
    start = core_cycle;
    while (telegrams == 0 && core_cycle - start < 20000) @(posedge core_clk);
    score.check("radio_reset_spares_stream", telegrams == 1 && llr_beats == TELEGRAM_BEATS,
          $sformatf("%0d LLR beats and %0d telegrams after a radio reset in the stream", llr_beats, telegrams));
    llr_throttle_percent = 0;
    read_register(OFFSET_IRQ_STATUS, value);
    score.check("radio_reset_irq", value[IRQ_RADIO_RESET] === 1'b1 && value[IRQ_TELEGRAM_DONE] === 1'b1,
          $sformatf("IRQ_STATUS %h after the telegram", value));
    read_expect(OFFSET_DROP_COUNT, 32'h1, 32'hFFFF_FFFF, "radio_reset_registers");
    check_kept_values("radio_reset_registers", 1'b0, 1'b0);

    // a radio reset in the capture of another window, so that the short case below starts straight after the
    // spectrum has dropped an open window
    clear_report_tallies();
    retime(32'h0000_0000);
    beats_before = noise_beats;
    push_expect(32'd400, descriptor_word(9, 2, 0, 1'b0), OKAY, "axi_okay");
    while (noise_beats < beats_before + 200 + 90) @(posedge radio_clk);
    off_edge();
    radio_reset_pulse();
    wait_reports(1, 6000);
    if (reports_received >= 1)
      score.check("radio_reset_drops_window", reports_seen[0] === {1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 5'd2, 22'd0},
            $sformatf("report %h for the second window cut by a radio reset", reports_seen[0]));
    stop_noise();

    // the short case from here, with radio resets in its first window's search and in its LLR stream
    load_case(short_case);
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.5 + 6.0e5;
    write_register(OFFSET_DROP_COUNT, 32'h0);
    write_register(OFFSET_IRQ_STATUS, 32'hFF);
    case_radio_reset = 1'b1;
    case_finished = 1'b0;
    fork
      begin
        wait (case_streaming);
        wait (!case_streaming);
        radio_cycles(4);
        score.check("radio_reset_in_search", reports_received == 0 && !case_finished,
                    $sformatf("%0d reports before the reset after the last beat", reports_received));
        off_edge();
        radio_reset_pulse();
        while (llr_beats < 60 && !case_finished) @(posedge core_clk);
        if (!case_finished) begin
          off_edge();
          radio_reset_pulse();
        end
        $display("INFO radio resets made in the case");
      end
    join_none
    run_case(1'b0);
    case_radio_reset = 1'b0;
  endtask

  // AXI reset over each cycle of a transfer, then twice in a case, which must pass unchanged

  task automatic axi_reset_pulse();
    s_axi_aresetn = 1'b0;
    #(16.0 * period_ns);
    s_axi_aresetn = 1'b1;
  endtask

  int late_pushes = 0;

  task automatic axi_reset_over_transfer(input bit write, input logic [15:0] offset, input int position);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [1:0]  response;
    bit          completed;
    logic [31:0] written;

    write_register(OFFSET_IRQ_ENABLE, 32'h40);
    write_register(OFFSET_DESC_START, 32'h0BAD_F00D);
    if (write) read_register(offset, old_value);
    written = 32'h0000_2000 + 32'(position);
    @(posedge s_axi_aclk);
    fork
      axi_transfer(write, offset, written, 4'hF, value, response, completed);
      begin
        axi_cycles(position);
        #(period_ns / 4.0);
        axi_reset_pulse();
      end
    join
    if (completed) score.check("axi_okay", response === OKAY, $sformatf("transfer before an AXI reset answered %b", response));

    // the first access after the reset
    read_expect(OFFSET_ID, ID_VALUE, 32'hFFFF_FFFF, "axi_phase_after_axi_reset");
    read_expect(OFFSET_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "axi_reset_clears_registers");
    read_expect(OFFSET_DESC_START, 32'h0, 32'hFFFF_FFFF, "axi_reset_clears_registers");
    push_expect(32'h0000_0000, descriptor_word(2, position % 24, 0, 1'b0), OKAY, "push_after_axi_reset");
    late_pushes++;
    wait_reports(late_pushes, 4000);
    read_register(OFFSET_STATUS, value);
    score.check("axi_reset_spares_engine", value[1] === 1'b1 && value[0] === 1'b0,
          $sformatf("STATUS %h after an AXI reset", value));
    if (write) begin
      read_register(offset, value);
      score.check("axi_reset_spares_engine", value === old_value || value === written,
            $sformatf("offset %h reads %h after a write cut by an AXI reset (old %h, written %h)", offset, value,
                      old_value, written));
    end
  endtask

  // a transfer offered from the first s_axi_aclk edge after an AXI reset ends. The release reaches the slave
  // through a synchronizer of at least two flops, so no ready may rise before the third edge
  task automatic access_after_axi_reset(input bit write, input bit between_axi_edges);
    logic [31:0] value;
    logic [1:0]  response;
    int          taken_edge;
    int          edge_count;
    bit          answered;
    string       kind;

    kind = write ? "write" : "read";
    axi_acquire();
    @(posedge s_axi_aclk);
    if (between_axi_edges) @(posedge core_clk);
    #(period_ns / 4.0);
    axi_reset_pulse();

    @(posedge s_axi_aclk);
    edge_count = 1;
    leave_edge();
    if (write) begin
      s_axi_awaddr = OFFSET_IRQ_ENABLE;
      s_axi_wdata = 32'h0000_005A;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = OFFSET_ID;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
    taken_edge = 0;
    answered = 1'b0;
    value = '0;
    response = NO_RESPONSE;
    while (!answered && edge_count < 64) begin
      @(posedge s_axi_aclk);
      edge_count++;
      if (taken_edge == 0 && (write ? s_axi_awvalid && s_axi_awready : s_axi_arvalid && s_axi_arready))
        taken_edge = edge_count;
      if (write && s_axi_bvalid && s_axi_bready) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end
      if (!write && s_axi_rvalid && s_axi_rready) begin
        answered = 1'b1;
        response = s_axi_rresp;
        value = s_axi_rdata;
      end
      leave_edge();
      if (taken_edge != 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    axi_drop_signals();
    axi_release();
    score.check("axi_reset_release", taken_edge >= 4,
          $sformatf("the %s offered after the first edge out of an AXI reset was accepted at edge %0d", kind,
                    taken_edge));
    if (write) begin
      score.check("axi_reset_release", answered && response === OKAY,
            $sformatf("the first write after an AXI reset answered %b", response));
      read_expect(OFFSET_IRQ_ENABLE, 32'h0000_005A, 32'hFFFF_FFFF, "axi_reset_release");
    end else begin
      score.check("axi_reset_release", answered && response === OKAY && value === ID_VALUE,
            $sformatf("the first read after an AXI reset answered %b with %h", response, value));
    end
  endtask

  // pushes wait because the reset clears DESC_START, and the master's queue is held through the reset
  // with a salt, known values go into the registers first and are read back after the reset
  task automatic inject_axi_reset(input logic [7:0] salt = 8'd0);
    axi_paused = 1'b1;
    while (push_in_progress) @(posedge s_axi_aclk);
    if (salt != 8'd0) write_kept_values(salt);
    axi_acquire();
    off_edge();
    axi_reset_pulse();
    axi_release();
    if (salt != 8'd0)
      check_kept_values("axi_reset_registers", 1'b0, 1'b1);
    else
      read_expect(OFFSET_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "axi_reset_clears_registers");
    write_register(OFFSET_IRQ_ENABLE, 32'h1 << IRQ_REPORT_READY);
    axi_paused = 1'b0;
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    longint      start;
    int          write_cycles;
    int          read_cycles;
    int          first_window_beat;

    watchdog_ns = 2.0e6;
    reset_block();
    wait_init();
    noise_on = 1'b1;
    write_register(OFFSET_SAMPLE_COUNT, 32'h0);

    axi_ready_delay_max = 0;
    start = core_cycle;
    axi_transfer(1'b1, WEIGHTS_LAST, 32'h0, 4'hF, value, response, completed);
    write_cycles = int'(core_cycle - start) / 2;
    start = core_cycle;
    axi_transfer(1'b0, OFFSET_STATUS, '0, '0, value, response, completed);
    read_cycles = int'(core_cycle - start) / 2;
    $display("INFO transfers take %0d AXI cycles (WEIGHTS write) and %0d (STATUS read)", write_cycles, read_cycles);
    clear_report_tallies();
    late_pushes = 0;
    for (int position = 0; position <= write_cycles + 1; position++)
      axi_reset_over_transfer(1'b1, WEIGHTS_LAST, position);
    for (int position = 0; position <= read_cycles + 1; position++)
      axi_reset_over_transfer(1'b0, OFFSET_STATUS, position);
    axi_ready_delay_max = 2;

    // every push above was late, and each is counted and reported
    read_expect(OFFSET_LATE_COUNT, 32'(late_pushes), 32'hFFFF_FFFF, "every_event_counted");
    score.check("axi_reset_spares_engine", reports_late == late_pushes,
          $sformatf("%0d late reports of %0d", reports_late, late_pushes));
    stop_noise();

    // the first access after an AXI reset, with the release on either phase of s_axi_aclk
    for (int phase = 0; phase < 2; phase++) begin
      access_after_axi_reset(1'b0, phase[0]);
      access_after_axi_reset(1'b1, phase[0]);
    end

    // the engine runs a case through AXI resets in a capture, a search and an LLR stream
    load_case(short_case);
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.5 + 6.0e5;
    reset_block();
    first_window_beat = case_descriptors > 0 ? int'((descriptors[0][63:32] - case_count) / 2) : 0;
    case_finished = 1'b0;
    fork
      begin
        while (beat_index < first_window_beat + 64 && !case_finished) @(posedge radio_clk);
        if (!case_finished) inject_axi_reset(8'd7);
        wait (!case_streaming || case_finished);
        radio_cycles(4);
        if (!case_finished) begin
          score.check("axi_reset_in_search", reports_received == 0,
                      $sformatf("%0d reports before the reset after the last beat", reports_received));
          inject_axi_reset(8'd8);
        end
        while (llr_beats < 60 && !case_finished) @(posedge core_clk);
        if (!case_finished) inject_axi_reset(8'd9);
        $display("INFO AXI resets made in the case");
      end
    join_none
    run_case(1'b0);
  endtask

  // test mode with scan_en low, where every reset port acts without its synchronizer: nothing may look like a
  // radio reset until the port asserts one, and then the core sees it as it does in the functional mode
  task automatic test_test_mode();
    logic [31:0] value;
    watchdog_ns = $realtime + 2.0e5;
    reset_block();
    wait_init();
    off_edge();
    test_mode = 1'b1;
    core_cycles(16);
    write_register(OFFSET_IRQ_STATUS, 32'hFF);
    write_register(OFFSET_SAMPLE_COUNT, 32'h0000_1000);
    core_cycles(64);
    read_register(OFFSET_IRQ_STATUS, value);
    score.check("test_mode_no_radio_reset", value[IRQ_RADIO_RESET] === 1'b0,
                $sformatf("IRQ_STATUS %h in test mode without a radio reset", value));
    read_register(OFFSET_STATUS, value);
    score.check("test_mode_no_radio_reset", value[1] === 1'b1,
                $sformatf("STATUS %h in test mode after SAMPLE_COUNT is written", value));

    radio_reset_pulse();
    core_cycles(16);
    read_register(OFFSET_IRQ_STATUS, value);
    score.check("test_mode_radio_reset", value[IRQ_RADIO_RESET] === 1'b1,
                $sformatf("IRQ_STATUS %h after a radio reset in test mode", value));
    read_register(OFFSET_STATUS, value);
    score.check("test_mode_radio_reset", value[1] === 1'b0,
                $sformatf("STATUS %h after a radio reset in test mode", value));

    // every reset again once test mode ends
    off_edge();
    test_mode = 1'b0;
    reset_block();
    wait_init();
  endtask

  // SAMPLE_COUNT written while radio_rst_n is held low, or in the first core_clk cycles after it rises, takes effect:
  // the count is valid after the release, and the first sample taken gets the written index
  task automatic test_retime_in_radio_reset();
    logic [31:0] value;
    logic [31:0] base;
    longint      rise_cycle;
    int          accepted;
    logic [4:0]  edges_hit;
    string       edges_seen;

    watchdog_ns = $realtime + 2.0e5;
    reset_block();
    wait_init();
    write_register(OFFSET_SAMPLE_COUNT, 32'h0000_5000);
    read_expect(OFFSET_STATUS, 32'h2, 32'h2, "retime_in_radio_reset");

    // a write in the held reset, read back with no sample taken
    base = 32'h5EED_0000;
    retime_in_held_radio_reset(base, "retime_in_radio_reset");
    core_cycles(40);
    read_register(OFFSET_STATUS, value);
    score.check("retime_in_radio_reset", value[1] === 1'b1,
                $sformatf("STATUS %h after a SAMPLE_COUNT write in a radio reset", value));
    read_expect(OFFSET_SAMPLE_COUNT, base, 32'hFFFF_FFFF, "retime_in_radio_reset");
    write_register(OFFSET_IRQ_STATUS, 32'hFF);

    // writes accepted 1 to 4 core_clk edges after the release, which the synchronized reset outlasts. A write
    // started 2 or 0 cycles ahead of the rise, with the rise on either phase of s_axi_aclk, is accepted on the 1st,
    // 3rd, 2nd and 4th edge after it, and the edges are checked below
    edges_hit = '0;
    edges_seen = "";
    for (int phase = 0; phase < 2; phase++)
      for (int lead = 2; lead >= 0; lead -= 2) begin
        base = 32'h6000_0000 + 32'h0100_0000 * 32'(4 * phase + lead);
        @(posedge s_axi_aclk);
        if (phase == 1) @(posedge core_clk);
        #(period_ns / 4.0);
        fork
          begin
            radio_reset_pulse();
            rise_cycle = core_cycle;
          end
          begin
            #(8.0 * radio_period_ns - real'(lead) * period_ns);
            write_register(OFFSET_SAMPLE_COUNT, base);
          end
        join
        accepted = int'(write_accept_cycle + 1 - rise_cycle);
        if (accepted >= 1 && accepted <= 4) edges_hit[accepted] = 1'b1;
        edges_seen = {edges_seen, $sformatf(" %0d", accepted)};
        radio_cycles(8);
        read_expect(OFFSET_SAMPLE_COUNT, base, 32'hFFFF_FFFF, "retime_after_radio_reset");
        noise_on = 1'b1;
        wait_noise_beats(20);
        stop_noise();
        radio_cycles(8);
        read_register(OFFSET_STATUS, value);
        score.check("retime_after_radio_reset", value[1] === 1'b1,
                    $sformatf("STATUS %h after a SAMPLE_COUNT write accepted at core_clk edge %0d after the release",
                              value, accepted));
        read_register(OFFSET_SAMPLE_COUNT, value);
        score.check("retime_after_radio_reset", value === base + 32'd40,
                    $sformatf("SAMPLE_COUNT reads %h after 20 beats, written %h at core_clk edge %0d after the release",
                              value, base, accepted));
      end
    $display("INFO SAMPLE_COUNT writes accepted at core_clk edges%s after the release", edges_seen);
    score.check("retime_after_radio_reset", edges_hit[4:1] == 4'hF,
                $sformatf("writes accepted at core_clk edges %b (4 down to 1) after the release", edges_hit[4:1]));
    write_register(OFFSET_IRQ_STATUS, 32'hFF);

    // the short case, re-timed in a held radio reset
    load_case(short_case);
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.5 + 6.0e5;
    case_retime_held = 1'b1;
    run_case(1'b0);
    case_retime_held = 1'b0;
  endtask

  // all resets together from any state

  task automatic check_idle_in_reset();
    score.check("idle_in_reset", s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0 && s_axi_awready === 1'b0 &&
          s_axi_wready === 1'b0 && s_axi_arready === 1'b0 && irq === 1'b0 && llr_valid !== 1'bx,
          $sformatf("outputs in AXI reset: bvalid %b rvalid %b awready %b wready %b arready %b irq %b",
                    s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready, irq));
  endtask

  task automatic random_resets();
    real core_at;
    real radio_at;
    real axi_at;
    real core_hold;
    real radio_hold;
    real axi_hold;
    logic [31:0] status;

    // offsets fall between core_clk edges
    core_at = real'(random_below(8)) * period_ns + period_ns / 4.0 + real'(random_below(1000)) / 1000.0;
    radio_at = real'(random_below(8)) * period_ns + period_ns / 4.0 + real'(random_below(1000)) / 1000.0;
    axi_at = real'(random_below(8)) * period_ns + period_ns / 4.0 + real'(random_below(1000)) / 1000.0;
    @(posedge core_clk);
    core_hold = real'(16 + random_below(24)) * period_ns;
    radio_hold = 8.0 * radio_period_ns + real'(random_below(24)) * period_ns;
    axi_hold = real'(16 + random_below(24)) * period_ns;
    // the outputs of each domain are known and idle once its reset has lasted its minimum
    fork
      begin
        #(core_at);
        core_rst_n = 1'b0;
        #(16.0 * period_ns);
        score.check("idle_in_reset", llr_valid === 1'b0 && irq === 1'b0 && s_axi_bvalid !== 1'bx &&
              s_axi_rvalid !== 1'bx, $sformatf("llr_valid %b irq %b after the minimum core reset", llr_valid, irq));
        #(core_hold - 16.0 * period_ns);
        core_rst_n = 1'b1;
        core_release_cycle = core_cycle;
      end
      begin
        #(radio_at);
        radio_rst_n = 1'b0;
        #(radio_hold);
        radio_rst_n = 1'b1;
      end
      begin
        #(axi_at);
        s_axi_aresetn = 1'b0;
        #(16.0 * period_ns);
        check_idle_in_reset();
        #(axi_hold - 16.0 * period_ns);
        s_axi_aresetn = 1'b1;
      end
    join
    axi_checks_on = 1'b1;
    llr_checks_on = 1'b1;
    $display("INFO resets at %0.3f, %0.3f, %0.3f ns for %0.3f, %0.3f, %0.3f ns (core, radio, AXI)", core_at, radio_at,
             axi_at, core_hold, radio_hold, axi_hold);
    core_cycles(4);
    score.check("known_after_reset", !$isunknown({llr_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                            s_axi_rvalid, irq}) && llr_valid === 1'b0 && s_axi_bvalid === 1'b0 &&
          s_axi_rvalid === 1'b0 && irq === 1'b0, "a control output is unknown or busy after the resets");
    wait_init();
    read_register(OFFSET_STATUS, status);
    score.check("clean_after_reset_all", status[11:1] === 11'd0, $sformatf("STATUS %h after the resets", status));
    read_register(OFFSET_IRQ_STATUS, status);
    score.check("clean_after_reset_all", (status & ~(32'h1 << IRQ_RADIO_RESET)) === 32'h0,
          $sformatf("IRQ_STATUS %h after the resets", status));
    read_expect(OFFSET_REPORT, 32'h0, 32'hFFFF_FFFF, "clean_after_reset_all");
    read_expect(OFFSET_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "clean_after_reset_all");
    read_expect(OFFSET_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "clean_after_reset_all");
    read_expect(OFFSET_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "clean_after_reset_all");
  endtask

  task automatic test_reset_all();
    logic [31:0] value;
    logic [1:0]  response;

    // the first round releases the resets that hold from time zero, the others come in the middle of traffic
    watchdog_ns = 2.0e6;
    noise_on = 1'b1;
    llr_throttle_percent = 30;
    for (int round = 0; round < 3; round++) begin
      random_resets();
      // a window and a transfer for the next round
      write_register(OFFSET_SAMPLE_COUNT, 32'h0);
      push_expect(32'd200 + 32'(random_below(400)), descriptor_word(round, 0, round % 2, 1'b1), OKAY, "axi_okay");
      write_register(OFFSET_IRQ_ENABLE, 32'hFF);
      core_cycles(random_below(3000));
      fork
        axi_read(OFFSET_STATUS, value, response);
      join_none
      core_cycles(random_below(8));
    end
    random_resets();
    stop_noise();
    llr_throttle_percent = 0;
    write_register(OFFSET_IRQ_STATUS, 32'hFF);

    load_case(short_case);
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 1.5 + 6.0e5;
    run_case(1'b0);
  endtask

  // software access to the memory windows and registers

  task automatic memory_word_check(input logic [15:0] offset, input logic [31:0] first, input logic [31:0] second);
    write_expect(offset, first, 4'hF, OKAY, "window_first_last_word");
    read_expect(offset, first, 32'hFFFF_FFFF, "window_first_last_word");
    write_expect(offset, second, 4'b0101, OKAY, "window_byte_strobes");
    read_expect(offset, {first[31:24], second[23:16], first[15:8], second[7:0]}, 32'hFFFF_FFFF, "window_byte_strobes");
  endtask

  // back-to-back reads of the first window's metrics words from before its search to after it, with the pushes
  // done and the report poller held. Metrics are written one hypothesis at a time, so each 16-bit field must read
  // its old or its new value, and never the old one again once the new one has shown
  logic [63:0] old_metrics [0:MAX_METRICS-1];
  bit          metrics_single [0:MAX_METRICS-1];
  bit          metrics_burst = 1'b0;

  task automatic read_metrics_through_search();
    int          entries [$];
    logic [15:0] window_word;
    int          first_window_beat;
    bit          new_seen [0:MAX_METRICS-1][0:3];
    bit          old_seen [0:MAX_METRICS-1][0:3];
    int          spans;
    int          reads;
    longint      stop;
    logic [31:0] value;

    if (case_descriptors == 0 || case_metrics == 0) return;
    window_word = 16'(24 * descriptors[0][16] + descriptors[0][12:8]);
    for (int m = 0; m < case_metrics; m++)
      if ((metrics_offset(m) - METRICS_FIRST) / 64 == window_word && metrics_single[m]) entries.push_back(m);
    first_window_beat = int'((descriptors[0][63:32] - case_count) / 2);
    wait (case_running);
    while (beat_index < first_window_beat + 128 + 200) @(posedge radio_clk);
    axi_paused = 1'b1;
    while (!pusher_done || push_in_progress) @(posedge s_axi_aclk);
    metrics_burst = 1'b1;
    foreach (entries[e])
      for (int q = 0; q < 4; q++) begin
        new_seen[entries[e]][q] = 1'b0;
        old_seen[entries[e]][q] = 1'b0;
      end
    reads = 0;
    stop = core_cycle + 1100;
    while (core_cycle < stop) begin
      foreach (entries[e])
        for (int half = 0; half < 2; half++) begin
          int m;
          m = entries[e];
          read_register(metrics_offset(m) + 16'(4 * half), value);
          reads++;
          for (int part = 0; part < 2; part++) begin
            int          q;
            logic [15:0] field;
            logic [15:0] old_field;
            logic [15:0] new_field;
            q = 2 * half + part;
            field = value[16 * part +: 16];
            old_field = old_metrics[m][16 * q +: 16];
            new_field = metrics_expected[m][16 * q +: 16];
            score.check("metrics_field_whole", field === new_field || field === old_field,
                        $sformatf("METRICS offset %h field %0d reads %h, neither old %h nor new %h", metrics_offset(m), q,
                                  field, old_field, new_field));
            if (field === new_field) begin
              new_seen[m][q] = 1'b1;
            end else if (field === old_field) begin
              old_seen[m][q] = 1'b1;
              score.check("metrics_field_order", !new_seen[m][q],
                          $sformatf("METRICS offset %h field %0d reads its old value %h after its new one %h",
                                    metrics_offset(m), q, old_field, new_field));
            end
          end
        end
    end
    metrics_burst = 1'b0;
    axi_paused = 1'b0;
    spans = 0;
    foreach (entries[e])
      for (int q = 0; q < 4; q++)
        if (old_seen[entries[e]][q] && new_seen[entries[e]][q]) spans++;
    $display("INFO sram_windows: %0d back-to-back METRICS reads, %0d fields seen to change", reads, spans);
    score.check("metrics_read_spans_pass", spans > 0, "no METRICS field was seen to change during the reads");
  endtask

  task automatic test_sram_windows();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    logic [1:0]  read_response;
    int          beats_before;
    int          free_channel;
    bit          channel_used [0:63];
    logic [15:0] unmapped [0:11];

    watchdog_ns = 4.0e6;
    reset_block();
    wait_init();

    // registers from reset
    read_expect(OFFSET_ID, ID_VALUE, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_STATUS, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_SAMPLE_COUNT, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_DESC_START, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_DESC_PUSH, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_SATURATION_COUNT, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_REPORT, 32'h0, 32'hFFFF_FFFF, "register_reset_values");
    read_expect(OFFSET_ERASE_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "register_reset_values");

    // read-only registers ignore writes, and registers ignore strobes
    axi_data_skew = 1'b1;
    write_expect(OFFSET_ID, 32'hFFFF_FFFF, 4'hF, OKAY, "read_only_ignored");
    read_expect(OFFSET_ID, ID_VALUE, 32'hFFFF_FFFF, "read_only_ignored");
    write_expect(OFFSET_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "read_only_ignored");
    read_expect(OFFSET_STATUS, 32'h0, 32'hFFFF_FFFF, "read_only_ignored");
    if (revision == "erasure") begin
      // ERASE_THRESHOLD holds 8 bits and returns to zero with the AXI reset
      write_expect(OFFSET_ERASE_THRESHOLD, 32'hFFFF_FFFF, 4'hF, OKAY, "erase_threshold_write");
      read_expect(OFFSET_ERASE_THRESHOLD, 32'h0000_00FF, 32'hFFFF_FFFF, "erase_threshold_write");
      inject_axi_reset();
      read_expect(OFFSET_ERASE_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "axi_reset_clears_registers");
    end else begin
      write_expect(OFFSET_ERASE_THRESHOLD, 32'h0000_00FF, 4'hF, OKAY, "read_only_ignored");
      read_expect(OFFSET_ERASE_THRESHOLD, 32'h0, 32'hFFFF_FFFF, "read_only_ignored");
    end
    write_expect(OFFSET_REPORT, 32'hFFFF_FFFF, 4'hF, OKAY, "read_only_ignored");
    read_expect(OFFSET_REPORT, 32'h0, 32'hFFFF_FFFF, "read_only_ignored");
    write_expect(OFFSET_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY, "register_write");
    read_expect(OFFSET_IRQ_ENABLE, 32'h0000_00FF, 32'hFFFF_FFFF, "register_write");
    score.check("irq_level", irq === 1'b0, "irq high with IRQ_STATUS clear");
    write_expect(OFFSET_DESC_START, 32'hA5A5_5A5A, 4'b0001, OKAY, "register_strobes_ignored");
    read_expect(OFFSET_DESC_START, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "register_strobes_ignored");

    // first and last word of each window
    memory_word_check(WEIGHTS_FIRST, 32'h1357_9BDF, 32'h2468_ACE0);
    memory_word_check(WEIGHTS_LAST, 32'h0F1E_2D3C, 32'h4B5A_6978);
    memory_word_check(HISTORY_FIRST, 32'h8899_AABB, 32'h1122_3344);
    memory_word_check(HISTORY_FIRST + 16'd4, 32'hCCDD_EEFF, 32'h5566_7788);
    memory_word_check(HISTORY_LAST, 32'hFEDC_BA98, 32'h0123_4567);
    memory_word_check(HISTORY_LAST + 16'd4, 32'h7654_3210, 32'h89AB_CDEF);
    write_expect(WEIGHTS_FIRST + 16'd4, 32'h5555_5555, 4'hF, OKAY, "window_first_last_word");
    write_expect(WEIGHTS_LAST - 16'd4, 32'h6666_6666, 4'hF, OKAY, "window_first_last_word");
    write_expect(HISTORY_FIRST + 16'd8, 32'h7777_7777, 4'hF, OKAY, "window_first_last_word");
    write_expect(HISTORY_LAST - 16'd4, 32'h9999_9999, 4'hF, OKAY, "window_first_last_word");
    read_expect(WEIGHTS_FIRST, 32'h1368_9BE0, 32'hFFFF_FFFF, "window_first_last_word");
    read_expect(WEIGHTS_LAST, 32'h0F5A_2D78, 32'hFFFF_FFFF, "window_first_last_word");
    read_expect(HISTORY_FIRST, 32'h8822_AA44, 32'hFFFF_FFFF, "window_first_last_word");
    read_expect(HISTORY_FIRST + 16'd4, 32'hCC66_EE88, 32'hFFFF_FFFF, "window_first_last_word");
    read_expect(HISTORY_LAST, 32'hFE23_BA67, 32'hFFFF_FFFF, "window_first_last_word");
    read_expect(HISTORY_LAST + 16'd4, 32'h76AB_32EF, 32'hFFFF_FFFF, "window_first_last_word");

    // METRICS writes and unmapped offsets
    write_expect(METRICS_FIRST, 32'h0, 4'hF, SLVERR, "metrics_write_slverr");
    write_expect(METRICS_LAST + 16'd4, 32'h0, 4'hF, SLVERR, "metrics_write_slverr");
    unmapped = '{16'h0034, 16'h0040, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h3000, 16'h3FFC, 16'h4C00, 16'h4FFC, 16'h5000,
                 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped_slverr");
      axi_read(unmapped[i], value, response);
      score.check("unmapped_slverr", response === SLVERR, $sformatf("read of offset %h answered %b", unmapped[i], response));
    end
    read_expect(WEIGHTS_FIRST, 32'h1368_9BE0, 32'hFFFF_FFFF, "window_first_last_word");
    read_expect(HISTORY_LAST + 16'd4, 32'h76AB_32EF, 32'hFFFF_FFFF, "window_first_last_word");

    // a write and a read offered together: the write goes first
    write_and_read_together(OFFSET_DESC_START, 32'h3C3C_C3C3, response, value, read_response);
    score.check("write_first", response === OKAY && read_response === OKAY && value === 32'h3C3C_C3C3,
          $sformatf("read beside a write returned %h (%b, %b)", value, response, read_response));
    axi_data_skew = 1'b0;

    // the next transfer offered while a response is held back, on a register and on a memory word
    overlapped_transfers(1'b1, OFFSET_DESC_START, 32'h5A5A_0F0F, 6, value, response, read_response);
    score.check("overlapped_transfers", response === OKAY && read_response === OKAY && value === 32'h5A5A_0F0F,
          $sformatf("read after a held write response returned %h (%b, %b)", value, response, read_response));
    overlapped_transfers(1'b0, OFFSET_DESC_START, 32'h0F0F_A5A5, 6, value, response, read_response);
    score.check("overlapped_transfers", response === OKAY && read_response === OKAY && value === 32'h5A5A_0F0F,
          $sformatf("read before a held write returned %h (%b, %b)", value, response, read_response));
    read_expect(OFFSET_DESC_START, 32'h0F0F_A5A5, 32'hFFFF_FFFF, "overlapped_transfers");
    overlapped_transfers(1'b1, WEIGHTS_FIRST + 16'h0020, 32'h2222_D00D, 5, value, response, read_response);
    score.check("overlapped_transfers", response === OKAY && read_response === OKAY && value === 32'h2222_D00D,
          $sformatf("read after a held write response returned %h (%b, %b)", value, response, read_response));
    overlapped_transfers(1'b0, WEIGHTS_FIRST + 16'h0020, 32'h3333_E00E, 5, value, response, read_response);
    score.check("overlapped_transfers", response === OKAY && read_response === OKAY && value === 32'h2222_D00D,
          $sformatf("read before a held write returned %h (%b, %b)", value, response, read_response));
    read_expect(WEIGHTS_FIRST + 16'h0020, 32'h3333_E00E, 32'hFFFF_FFFF, "overlapped_transfers");

    // one queue entry a push, refusals counted
    for (int i = 0; i < 3; i++) begin
      push_expect(32'h0000_1000 + 32'(i), descriptor_word(i, i, 0, 1'b0), OKAY, "one_queue_entry_per_push");
      read_expect(OFFSET_STATUS, {26'd0, 3'(i + 1), 1'b0, 2'b00}, 32'h0000_003F, "one_queue_entry_per_push");
    end
    push_expect(32'h0000_2000, descriptor_word(9, 24, 0, 1'b0), SLVERR, "bad_burst_rejected");
    read_expect(OFFSET_STATUS, 32'h0000_0018, 32'h0000_003F, "bad_burst_rejected");
    read_expect(OFFSET_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "bad_burst_rejected");
    push_expect(32'h0000_1003, descriptor_word(3, 3, 0, 1'b0), OKAY, "one_queue_entry_per_push");
    read_expect(OFFSET_STATUS, 32'h0000_0024, 32'h0000_003F, "queue_full");
    push_expect(32'h0000_1004, descriptor_word(4, 4, 0, 1'b0), SLVERR, "push_into_full_queue");
    read_expect(OFFSET_STATUS, 32'h0000_0024, 32'h0000_003F, "push_into_full_queue");
    read_expect(OFFSET_OVERFLOW_COUNT, 32'h1, 32'hFFFF_FFFF, "push_into_full_queue");
    read_expect(OFFSET_IRQ_STATUS, 32'h1 << IRQ_QUEUE_OVERFLOW, 32'hFFFF_FFFF, "push_into_full_queue");
    axi_cycles(4);
    score.check("irq_level", irq === 1'b1, "irq low with QUEUE_OVERFLOW set and enabled");
    write_register(OFFSET_IRQ_STATUS, 32'h1 << IRQ_QUEUE_OVERFLOW);
    read_expect(OFFSET_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "irq_status_w1c");
    axi_cycles(4);
    score.check("irq_level", irq === 1'b0, "irq high after IRQ_STATUS was cleared");
    write_register(OFFSET_OVERFLOW_COUNT, 32'h0);
    read_expect(OFFSET_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "counter_write_clears");

    // the queued starts all lie behind a retimed count, which gives four late tokens
    write_register(OFFSET_IRQ_ENABLE, 32'h0);
    clear_report_tallies();
    noise_on = 1'b1;
    retime(32'h0010_0000);
    wait_reports(4, 4000);
    for (int i = 0; i < 4 && i < reports_received; i++)
      score.check("every_event_counted", reports_seen[i][31:29] == 3'b110 && reports_seen[i][26:22] == 5'(i),
            $sformatf("report %h for queued descriptor %0d", reports_seen[i], i));
    read_expect(OFFSET_LATE_COUNT, 32'h4, 32'hFFFF_FFFF, "every_event_counted");
    read_register(OFFSET_IRQ_STATUS, value);
    score.check("every_event_counted", (value[7:0] | irq_seen) === 8'h41,
          $sformatf("IRQ_STATUS %h, bits seen %b after four late tokens", value, irq_seen));
    write_register(OFFSET_LATE_COUNT, 32'h0);
    write_register(OFFSET_IRQ_STATUS, 32'hFF);

    // a weight write in a window of its channel is replaced by the write-back
    noise_amplitude = 64;
    clear_report_tallies();
    retime(32'h0000_0000);
    beats_before = noise_beats;
    push_expect(32'd400, descriptor_word(9, 0, 0, 1'b0), OKAY, "axi_okay");
    while (noise_beats < beats_before + 200 + 128 + 10) @(posedge radio_clk);
    write_expect(WEIGHTS_FIRST + 16'd144, 32'h1234_5678, 4'hF, OKAY, "weight_write_in_window");
    wait_reports(1, 8000);
    read_register(WEIGHTS_FIRST + 16'd144, value);
    if (reports_received >= 1 && !reports_seen[0][REPORT_SATURATED])
      score.check("weight_write_in_window", value !== 32'h1234_5678, "a weight written in its channel's window survived");
    write_expect(WEIGHTS_FIRST + 16'd144, 32'h0000_4000, 4'hF, OKAY, "weight_write_between_windows");
    read_expect(WEIGHTS_FIRST + 16'd144, 32'h0000_4000, 32'hFFFF_FFFF, "weight_write_between_windows");

    // a window open across a SAMPLE_COUNT write goes on, numbered from the new count
    clear_report_tallies();
    retime(32'h7000_0000);
    beats_before = noise_beats;
    push_expect(32'h7000_0190, descriptor_word(10, 0, 1, 1'b0), OKAY, "axi_okay");
    while (noise_beats < beats_before + 200 + 60) @(posedge radio_clk);
    write_register(OFFSET_SAMPLE_COUNT, 32'h8000_0000);
    push_expect(32'h8000_0258, descriptor_word(10, 1, 1, 1'b0), OKAY, "axi_okay");
    push_expect(32'h8000_04B0, descriptor_word(10, 23, 1, 1'b0), OKAY, "axi_okay");
    push_expect(32'h7000_03E8, descriptor_word(10, 2, 1, 1'b0), OKAY, "axi_okay");
    wait_reports(4, 16000);
    score.check("retime_in_window", reports_received == 4 && reports_seen[0][31:29] == 3'b100 &&
          reports_seen[0][26:22] == 5'd0 && reports_seen[1][31:29] == 3'b100 && reports_seen[1][26:22] == 5'd1 &&
          reports_seen[2][31:29] == 3'b100 && reports_seen[2][26:22] == 5'd23 &&
          reports_seen[3][31:29] == 3'b110 && reports_seen[3][26:22] == 5'd2,
          $sformatf("reports %h %h %h %h", reports_seen[0], reports_seen[1], reports_seen[2], reports_seen[3]));
    stop_noise();

    // the first and last METRICS words, now written by windows of slot 0 burst 0 and slot 1 burst 23
    for (int i = 0; i < 4; i++) begin
      axi_read(i < 2 ? METRICS_FIRST + 16'(4 * i) : METRICS_LAST + 16'(4 * (i - 2)), value, response);
      score.check("window_first_last_word", response === OKAY && !$isunknown(value),
                  $sformatf("METRICS read %0d answered %b with %h", i, response, value));
    end
    noise_amplitude = 1024;
    write_register(OFFSET_LATE_COUNT, 32'h0);
    write_register(OFFSET_SATURATION_COUNT, 32'h0);
    write_register(OFFSET_IRQ_STATUS, 32'hFF);

    // a case runs while software writes and reads the memories of other channels
    load_case(short_case);
    watchdog_ns = $realtime + 2.0e4 + real'(case_beats + case_tail) * radio_period_ns * 2.0 + 8.0e5;
    reset_block();
    if (!case_loaded) return;
    wait_init();
    for (int c = 0; c < 64; c++) channel_used[c] = 1'b0;
    for (int i = 0; i < case_descriptors; i++) channel_used[descriptors[i][5:0]] = 1'b1;
    free_channel = -1;
    for (int c = 63; c >= 0 && free_channel < 0; c--) if (!channel_used[c]) free_channel = c;
    for (int i = 0; i < case_metrics; i++) begin
      read_wide_word(metrics_offset(i), old_metrics[i]);
      metrics_single[i] = 1'b1;
    end
    for (int i = 0; i < case_descriptors; i++)
      for (int j = i + 1; j < case_descriptors; j++)
        if (descriptors[i][16] == descriptors[j][16] && descriptors[i][12:8] == descriptors[j][12:8])
          for (int m = 0; m < case_metrics; m++)
            if ((metrics_offset(m) - METRICS_FIRST) / 64 == 16'(24 * descriptors[i][16] + descriptors[i][12:8]))
              metrics_single[m] = 1'b0;
    metrics_burst = 1'b0;
    fork
      begin
        int round;
        round = 0;
        while (!beats_done || !pusher_done || case_running) begin
          logic [15:0] weights_offset;
          logic [15:0] history_offset;
          int          pick;
          if (metrics_burst) begin
            axi_cycles(1);
            continue;
          end
          if (free_channel >= 0 && !push_due_soon()) begin
            weights_offset = WEIGHTS_FIRST + 16'(16 * free_channel + 4 * (round % 4));
            history_offset = HISTORY_FIRST + 16'(64 * free_channel + 4 * (round % 16));
            write_expect(weights_offset, 32'hC0DE_0000 + 32'(round), 4'hF, OKAY, "software_beside_engine");
            read_expect(weights_offset, 32'hC0DE_0000 + 32'(round), 32'hFFFF_FFFF, "software_beside_engine");
            write_expect(history_offset, 32'hBEEF_0000 + 32'(round), 4'hF, OKAY, "software_beside_engine");
            read_expect(history_offset, 32'hBEEF_0000 + 32'(round), 32'hFFFF_FFFF, "software_beside_engine");
          end
          if (case_metrics > 0 && !push_due_soon()) begin
            pick = random_below(case_metrics);
            read_register(metrics_offset(pick), low);
            read_register(metrics_offset(pick) + 16'd4, high);
            if (metrics_single[pick])
              score.check("metrics_read_whole", (low === old_metrics[pick][31:0] || low === metrics_expected[pick][31:0]) &&
                    (high === old_metrics[pick][63:32] || high === metrics_expected[pick][63:32]),
                    $sformatf("METRICS offset %h reads %h %h, neither old %h nor new %h", metrics_offset(pick), high,
                              low, old_metrics[pick], metrics_expected[pick][63:0]));
          end
          round++;
          axi_cycles(8 + random_below(24));
        end
      end
      read_metrics_through_search();
    join_none
    run_case(1'b0);
  endtask

  initial begin
    real radio_phase;
    int  seed;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("short_case=%s", short_case));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("revision=%s", revision));
    void'($value$plusargs("watchdog_ns=%f", watchdog_cap_ns));
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    radio_phase = real'(random_below(38000)) / 1000.0;

    core_rst_n = 1'b0;
    radio_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;

    fork
      run_core_clock();
      run_radio_clock(radio_phase);
      run_watchdog();
      run_noise();
      run_axi_master();
      run_llr_ready();
    join_none

    $display("INFO test %s, seed %0d, core_clk %0.4f ns, radio_clk %0.2f ns", test_name, seed, period_ns,
             radio_period_ns);

    // +test takes a list, run in turn, each from its own reset
    begin
      string tests[$];
      int    first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      foreach (tests[t]) begin
        if (tests.size() > 1) $display("INFO test %s starts at %0.0f ns", tests[t], $realtime);
        case (tests[t])
          "workload":       test_workload();
          "idle":           test_idle();
          "jammers", "late", "drop_last", "backpressure", "saturation", "window_gaps", "erasure", "erasure_write",
          "late_timing":
                            test_case(tests[t], tests[t] == "jammers");
          "last_then_new":  test_last_then_new();
          "held_release":   test_held_release();
          "history_race":   test_history_race();
          "reset_core":     test_reset_core();
          "reset_radio":    test_reset_radio();
          "test_mode":      test_test_mode();
          "retime_in_radio_reset": test_retime_in_radio_reset();
          "reset_axi":      test_reset_axi();
          "reset_all":      test_reset_all();
          "sram_windows":   test_sram_windows();
          default:          score.fail("test", $sformatf("no test named %s", tests[t]));
        endcase
      end
    end
    $display("INFO %s ends at %0.0f ns, %0d core cycles, %0d AXI transfers", test_name, $realtime, core_cycle,
             axi_transfers);
    finish_bench();
  end

endmodule
