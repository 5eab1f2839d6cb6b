module tsr_radio_in (
  input  logic        radio_clk,
  input  logic        radio_rst_n,     // radio domain, after its synchronizer
  input  logic        rx_valid,
  input  logic [13:0] rx_i0, rx_q0, rx_i1, rx_q1,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        radio_reset,
  output logic        pair_valid,
  output logic [55:0] pair_data,       // {i0, q0, i1, q1}
  input  logic        pair_pop
);

  localparam int DEPTH = 8;

  logic        port_valid;
  logic [55:0] port_data;
  logic [55:0] storage [DEPTH];
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        full;
  logic        write_enable;
  logic [3:0]  write_gray_synced;
  logic        write_sync_rst_n;
  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic        empty;
  logic        load;

  // port registers
  always_ff @(posedge radio_clk or negedge radio_rst_n) begin
    if (!radio_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid;
    end
  end

  always_ff @(posedge radio_clk) begin
    port_data <= {rx_i0, rx_q0, rx_i1, rx_q1};
  end

  // write side
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = port_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge radio_clk or negedge radio_rst_n) begin
    if (!radio_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge radio_clk) begin
    if (write_enable) begin
      storage[write_binary[2:0]] <= port_data;
    end
  end

  // pointer synchronizers
  assign write_sync_rst_n = ~radio_reset;

  tsr_sync #(.WIDTH(4)) u_write_sync (
    .clk      (clk),
    .rst_n    (write_sync_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  tsr_sync #(.WIDTH(4)) u_read_sync (
    .clk      (radio_clk),
    .rst_n    (radio_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // read side
  assign empty = read_gray == write_gray_synced;
  assign load = ~empty & (~pair_valid | pair_pop);
  assign read_binary_next = read_binary + 4'd1;

  // a core reset alone drains the entries one by one, so that the read
  // pointer stays a Gray count towards the radio domain
  always_ff @(posedge clk) begin
    if (radio_reset) begin
      read_binary <= '0;
      read_gray <= '0;
      pair_valid <= 1'b0;
    end else if (!rst_n) begin
      pair_valid <= 1'b0;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
    end else if (load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      pair_valid <= 1'b1;
    end else if (pair_pop) begin
      pair_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !radio_reset && load) begin
      pair_data <= storage[read_binary[2:0]];
    end
  end

endmodule
