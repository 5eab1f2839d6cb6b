module tsr_regs_core (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 axi_rst_n,

  // request from the AXI domain
  input  logic                 core_request,
  input  logic                 core_write,
  input  logic [13:0]          core_address,
  input  logic [31:0]          core_write_data,
  input  logic [3:0]           core_write_strobe,
  output logic                 core_ack,
  output logic                 core_error,
  output logic [31:0]          core_read_data,
  input  logic [31:0]          desc_start,
  output logic [7:0]           irq_status,

  // capture
  output logic                 desc_push,
  output tsr_pkg::descriptor_t desc,
  input  logic [2:0]           queue_level,
  output logic                 retime,
  output logic [31:0]          retime_count,
  input  logic                 count_valid,
  input  logic [31:0]          sample_count,
  input  logic                 radio_reset,
  input  logic                 event_late,
  input  logic                 event_dropped,

  // engine status and events
  input  logic                 init_busy,
  input  logic [3:0]           slot_state,
  input  logic                 event_saturated,
  input  logic                 event_telegram_done,
  input  logic                 report_valid,
  input  logic [31:0]          report,

  // software port of the weights
  output logic                 weights_request,
  output logic                 weights_write,
  output logic [7:0]           weights_address,
  output logic [31:0]          weights_write_data,
  output logic [31:0]          weights_write_mask,
  input  logic                 weights_ack,
  input  logic [31:0]          weights_read_data,

  // software port of the history
  output logic                 history_request,
  output logic                 history_write,
  output logic [8:0]           history_address,
  output logic [63:0]          history_write_data,
  output logic [63:0]          history_write_mask,
  input  logic                 history_ack,
  input  logic [63:0]          history_read_data,

  // software port of the metrics
  output logic                 metrics_request,
  output logic [8:0]           metrics_address,
  input  logic                 metrics_ack,
  input  logic [63:0]          metrics_read_data
);

  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] IRQ_STATUS = 4'd2;
  localparam logic [3:0] SAMPLE_COUNT = 4'd4;
  localparam logic [3:0] DESC_PUSH = 4'd6;
  localparam logic [3:0] LATE_COUNT = 4'd7;
  localparam logic [3:0] DROP_COUNT = 4'd8;
  localparam logic [3:0] OVERFLOW_COUNT = 4'd9;
  localparam logic [3:0] SATURATION_COUNT = 4'd10;
  localparam logic [3:0] REPORT = 4'd11;

  localparam int REPORT_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY,
    DONE
  } state_t;

  state_t      state;
  logic        request_live;
  logic        abandoned;

  logic        register_target;
  logic [3:0]  register_index;
  logic        execute_read;
  logic        execute_write;
  logic        memory_target;
  logic [31:0] register_read_data;

  logic        queue_full;
  logic        bad_burst;
  logic        push_write;
  logic        push_overflow;

  logic        late_pulse;
  logic        dropped_pulse;
  logic        saturated_pulse;
  logic        telegram_done_pulse;
  logic        radio_reset_last;
  logic        radio_reset_rise;
  logic        report_pulse;
  logic [30:0] report_word;

  logic [15:0] late_count;
  logic [15:0] drop_count;
  logic [15:0] overflow_count;
  logic [15:0] saturation_count;

  logic [30:0] report_entry [REPORT_DEPTH];
  logic [31:0] report_head;
  logic [2:0]  report_write_pointer;
  logic [2:0]  report_read_pointer;
  logic [3:0]  report_level;
  logic        report_pop;
  logic        report_push;
  logic        report_lost;

  logic [7:0]  irq_set;
  logic [7:0]  irq_clear;

  logic        memory_write;
  logic [9:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_write_mask;
  logic        memory_upper;
  logic        memory_ack;
  logic [31:0] memory_read_data;

  // the AXI side holds the request and its payload until the acknowledge, and drops them early
  // only in a reset
  assign request_live = core_request && axi_rst_n;

  // decode
  assign register_target = core_address[12:10] == 3'b000;
  assign register_index = core_address[3:0];
  assign memory_target = !register_target;
  assign execute_read = state == EXECUTE && request_live && register_target && !core_write;
  assign execute_write = state == EXECUTE && request_live && register_target && core_write;

  assign queue_full = queue_level >= 3'd4;
  assign bad_burst = core_write_data[12:8] >= 5'(tsr_pkg::BURSTS);
  assign push_write = execute_write && register_index == DESC_PUSH;
  assign push_overflow = push_write && queue_full;

  always_comb begin
    case (register_index)
      STATUS: register_read_data = {20'd0, slot_state, 2'd0, queue_level, queue_full, count_valid,
                                    init_busy};
      IRQ_STATUS: register_read_data = {24'd0, irq_status};
      SAMPLE_COUNT: register_read_data = sample_count;
      LATE_COUNT: register_read_data = {16'd0, late_count};
      DROP_COUNT: register_read_data = {16'd0, drop_count};
      OVERFLOW_COUNT: register_read_data = {16'd0, overflow_count};
      SATURATION_COUNT: register_read_data = {16'd0, saturation_count};
      REPORT: register_read_data = report_head;
      default: register_read_data = 32'd0;
    endcase
  end

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_live) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!request_live) begin
            state <= IDLE;
          end else if (memory_target) begin
            state <= MEMORY;
          end else begin
            core_ack <= 1'b1;
            state <= DONE;
          end
        end
        MEMORY: begin
          if (!request_live) begin
            abandoned <= 1'b1;
          end
          // an abandoned access still runs to its acknowledge, so that no late sw_ack is taken
          // for the next request
          if (memory_ack && (abandoned || !request_live)) begin
            state <= IDLE;
          end else if (memory_ack) begin
            core_ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!request_live) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // registers that only software accesses and reports load sit behind a gate
  // of their own, because in idle they would take most of the unit's power
  logic storage_clk;
  logic storage_enable;

  assign storage_enable = state != IDLE || report_pulse;

  tsr_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (execute_read) begin
      core_read_data <= register_read_data;
      core_error <= 1'b0;
    end
    if (execute_write) begin
      core_read_data <= 32'd0;
      core_error <= push_write && (queue_full || bad_burst);
    end
    if (state == MEMORY && memory_ack) begin
      core_read_data <= memory_read_data;
      core_error <= 1'b0;
    end
  end

  // capture controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_push <= 1'b0;
      retime <= 1'b0;
    end else begin
      desc_push <= push_write && !queue_full && !bad_burst;
      retime <= execute_write && register_index == SAMPLE_COUNT;
    end
  end

  always_ff @(posedge storage_clk) begin
    if (push_write) begin
      desc.start <= desc_start;
      desc.last <= core_write_data[24];
      desc.slot <= core_write_data[16];
      desc.burst <= core_write_data[12:8];
      desc.channel <= core_write_data[5:0];
    end
    if (execute_write && register_index == SAMPLE_COUNT) begin
      retime_count <= core_write_data;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      saturated_pulse <= 1'b0;
      telegram_done_pulse <= 1'b0;
      report_pulse <= 1'b0;
      radio_reset_last <= 1'b1;
    end else begin
      late_pulse <= event_late;
      dropped_pulse <= event_dropped;
      saturated_pulse <= event_saturated;
      telegram_done_pulse <= event_telegram_done;
      report_pulse <= report_valid;
      radio_reset_last <= radio_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      report_word <= report[30:0];
    end
  end

  assign radio_reset_rise = radio_reset && !radio_reset_last;

  // counters
  tsr_regs_counter u_late_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (late_pulse),
    .clear     (execute_write && register_index == LATE_COUNT),
    .count     (late_count)
  );

  tsr_regs_counter u_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (dropped_pulse),
    .clear     (execute_write && register_index == DROP_COUNT),
    .count     (drop_count)
  );

  tsr_regs_counter u_overflow_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (push_overflow),
    .clear     (execute_write && register_index == OVERFLOW_COUNT),
    .count     (overflow_count)
  );

  tsr_regs_counter u_saturation_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (saturated_pulse),
    .clear     (execute_write && register_index == SATURATION_COUNT),
    .count     (saturation_count)
  );

  // report FIFO
  assign report_head = report_level != 4'd0 ? {1'b1, report_entry[report_read_pointer]} : 32'd0;
  assign report_pop = execute_read && register_index == REPORT && report_level != 4'd0;
  assign report_push = report_pulse && (report_level != 4'(REPORT_DEPTH) || report_pop);
  assign report_lost = report_pulse && report_level == 4'(REPORT_DEPTH) && !report_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_write_pointer <= 3'd0;
      report_read_pointer <= 3'd0;
      report_level <= 4'd0;
    end else begin
      if (report_push) begin
        report_write_pointer <= report_write_pointer + 1'b1;
      end
      if (report_pop) begin
        report_read_pointer <= report_read_pointer + 1'b1;
      end
      if (report_push && !report_pop) begin
        report_level <= report_level + 1'b1;
      end
      if (report_pop && !report_push) begin
        report_level <= report_level - 1'b1;
      end
    end
  end

  always_ff @(posedge storage_clk) begin
    if (report_push) begin
      report_entry[report_write_pointer] <= report_word;
    end
  end

  // interrupt status, where a set wins over a clear in the same cycle
  assign irq_set = {report_lost, report_push, saturated_pulse, telegram_done_pulse,
                    radio_reset_rise, push_overflow, dropped_pulse, late_pulse};
  assign irq_clear = (execute_write && register_index == IRQ_STATUS) ? core_write_data[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // software ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_request <= 1'b0;
      history_request <= 1'b0;
      metrics_request <= 1'b0;
    end else if (state == EXECUTE && request_live && memory_target) begin
      weights_request <= core_address[10];
      history_request <= core_address[11];
      metrics_request <= core_address[12];
    end else if (memory_ack) begin
      weights_request <= 1'b0;
      history_request <= 1'b0;
      metrics_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      memory_write <= core_write;
      memory_address <= core_address[9:0];
      memory_write_data <= core_write_data;
      memory_write_mask <= {{8{core_write_strobe[3]}}, {8{core_write_strobe[2]}},
                            {8{core_write_strobe[1]}}, {8{core_write_strobe[0]}}};
    end
  end

  // one set of payload registers serves the three ports
  assign memory_upper = memory_address[0];
  assign weights_write = memory_write;
  assign weights_address = memory_address[7:0];
  assign history_write = memory_write;
  assign history_address = memory_address[9:1];
  assign metrics_address = memory_address[9:1];
  assign weights_write_data = memory_write_data;
  assign weights_write_mask = memory_write_mask;
  assign history_write_data = {memory_write_data, memory_write_data};
  assign history_write_mask = memory_upper ? {memory_write_mask, 32'd0}
                                            : {32'd0, memory_write_mask};

  assign memory_ack = (weights_request && weights_ack)
                    || (history_request && history_ack)
                    || (metrics_request && metrics_ack);

  always_comb begin
    if (weights_request) begin
      memory_read_data = weights_read_data;
    end else if (history_request) begin
      memory_read_data = memory_upper ? history_read_data[63:32] : history_read_data[31:0];
    end else begin
      memory_read_data = memory_upper ? metrics_read_data[63:32] : metrics_read_data[31:0];
    end
  end

endmodule
