module tsr_regs_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // request to the core domain
  output logic        core_request,
  output logic        core_write,
  output logic [13:0] core_address,
  output logic [31:0] core_write_data,
  output logic [3:0]  core_write_strobe,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_read_data,

  // registers shared with the core domain
  output logic [31:0] desc_start,
  output logic [7:0]  erase_threshold,
  input  logic [7:0]  irq_status
);

  localparam logic [31:0] ID_VALUE = 32'h5453_0100;

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] IRQ_ENABLE = 4'd3;
  localparam logic [3:0] DESC_START = 4'd5;
  localparam logic [3:0] ERASE_THRESHOLD = 4'd12;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        write_error;
  logic        read_error;
  logic [7:0]  irq_enable;

  logic        accept_write;
  logic        accept_read;
  logic        register_space;
  logic        local_target;
  logic        core_target;
  logic [31:0] local_read_data;
  logic        core_answer;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  // a write goes first when a read arrives with it
  assign accept_write = state == IDLE && core_rst_n && s_axi_awvalid && s_axi_wvalid;
  assign accept_read = state == IDLE && core_rst_n && s_axi_arvalid && !accept_write;

  // address decode
  assign register_space = core_address[13:4] == 10'd0 && core_address[3:0] <= 4'd12;

  always_comb begin
    local_target = 1'b0;
    core_target = 1'b0;
    if (register_space) begin
      case (core_address[3:0])
        ID, IRQ_ENABLE, DESC_START, ERASE_THRESHOLD: local_target = 1'b1;
        default: core_target = 1'b1;
      endcase
    end
    if (core_address[13:8] == 6'b00_0100) begin
      core_target = 1'b1;
    end
    if (core_address[13:10] == 4'b0010) begin
      core_target = 1'b1;
    end
    if (core_address[13:10] == 4'b0100 && core_address[9:8] != 2'b11 && !core_write) begin
      core_target = 1'b1;
    end
  end

  always_comb begin
    case (core_address[3:0])
      ID: local_read_data = ID_VALUE;
      IRQ_ENABLE: local_read_data = {24'd0, irq_enable};
      DESC_START: local_read_data = desc_start;
      ERASE_THRESHOLD: local_read_data = {24'd0, erase_threshold};
      default: local_read_data = 32'd0;
    endcase
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
      core_request <= 1'b0;
      core_write <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
      case (state)
        IDLE: begin
          if (accept_write) begin
            write_ready <= 1'b1;
            core_write <= 1'b1;
            state <= ACCEPT;
          end
          if (accept_read) begin
            s_axi_arready <= 1'b1;
            core_write <= 1'b0;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          if (core_target) begin
            state <= CORE;
          end else begin
            state <= RESPOND;
          end
        end
        // a new request waits for the acknowledge of the last one to fall
        CORE: begin
          if (respond) begin
            core_request <= 1'b0;
            state <= RESPOND;
          end else if (!core_ack) begin
            core_request <= 1'b1;
          end
        end
        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // one register drives both ready outputs, which rise together
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // address and data are stable from valid to the handshake, so they are taken when ready is raised
  always_ff @(posedge clk) begin
    if (accept_write) begin
      core_address <= s_axi_awaddr[15:2];
      core_write_data <= s_axi_wdata;
      core_write_strobe <= s_axi_wstrb;
    end
    if (accept_read) begin
      core_address <= s_axi_araddr[15:2];
    end
  end

  // response, where an answer that arrives with the core reset is still taken
  assign core_answer = core_request && core_ack;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    case (state)
      ACCEPT: begin
        respond = !core_target;
        respond_error = !local_target;
        respond_data = local_target ? local_read_data : 32'd0;
      end
      CORE: begin
        respond = core_answer || !core_rst_n;
        respond_error = !core_answer || core_error;
        respond_data = core_answer ? core_read_data : 32'd0;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= 32'd0;
    end else begin
      if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (respond && core_write) begin
        s_axi_bvalid <= 1'b1;
        write_error <= respond_error;
      end
      if (respond && !core_write) begin
        s_axi_rvalid <= 1'b1;
        read_error <= respond_error;
        s_axi_rdata <= respond_data;
      end
    end
  end

  // SLVERR or OKAY
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  // AXI-domain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 8'd0;
      desc_start <= 32'd0;
      erase_threshold <= 8'd0;
    end else if (state == ACCEPT && core_write && local_target) begin
      if (core_address[3:0] == IRQ_ENABLE) begin
        irq_enable <= core_write_data[7:0];
      end
      if (core_address[3:0] == DESC_START) begin
        desc_start <= core_write_data;
      end
      if (core_address[3:0] == ERASE_THRESHOLD) begin
        erase_threshold <= core_write_data[7:0];
      end
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
