module pec_colctl
  import pec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // front end row access
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [7:0]                  access_addr,
  input  logic [63:0]                 access_wdata,
  output logic [63:0]                 read_data,

  // stream and result area
  input  logic                        stream_start,
  input  logic [7:0]                  stream_addr,
  input  logic [15:0]                 stream_count,
  input  logic [1:0]                  stream_lanes,
  input  logic [THREAD_BITS-1:0]      stream_thread,
  output logic                        stream_active,
  input  logic                        result_set,
  input  logic [1:0]                  result_lanes,
  input  logic [7:0]                  result_addr,
  output logic                        result_pending,

  // the column's two tiles, lane 0 in row 0
  output logic [1:0]                  col_in_valid,
  output logic [1:0][THREAD_BITS-1:0] col_in_thread,
  output logic [1:0][31:0]            col_in_data,
  input  logic [1:0]                  col_credit_valid,
  input  logic [1:0][THREAD_BITS-1:0] col_credit_thread,
  input  logic [1:0]                  col_out_valid,
  input  logic [1:0][31:0]            col_out_data,
  output logic [1:0]                  col_out_full
);

  localparam int NT = NUM_THREADS;

  logic [15:0]            left_q;
  logic [7:0]             stream_addr_q;
  logic [1:0]             lanes_q;
  logic [THREAD_BITS-1:0] thread_q;
  logic                   read_q;
  logic                   active_q;
  logic [15:0]            left_next;

  logic [1:0][2:0]        fifo_credit_q;
  logic [1:0][NT-1:1]     word_credit_q;

  logic [1:0]             buffer_valid_q;
  logic [1:0][31:0]       buffer_q;
  logic [1:0][7:0]        result_ptr_q;

  logic [1:0][NT-1:0]     credit_return;
  logic [1:0][NT-1:0]     credit_use;
  logic [1:0]             lane_ready;
  logic                   issue_read;
  logic [1:0]             result_write;

  logic                   sram_enable;
  logic                   sram_write;
  logic [7:0]             sram_addr;
  logic [63:0]            sram_wdata;
  logic [63:0]            sram_rdata;

  logic [1:0]             buffer_enable;
  logic [1:0]             buffer_clk;
  logic                   delivery_enable;
  logic                   delivery_clk;

  // credits returned and spent, by lane and thread
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < NT; t++) begin
        credit_return[lane][t] = col_credit_valid[lane] && col_credit_thread[lane] == THREAD_BITS'(t);
        credit_use[lane][t] = issue_read && lanes_q[lane] && thread_q == THREAD_BITS'(t);
      end
    end
  end

  // a credit coming back on this edge can be spent on it, which keeps the
  // refill loop of the four-word fifo at three cycles
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_ready[lane] = 1'b0;
      for (int t = 0; t < NT; t++) begin
        if (thread_q == THREAD_BITS'(t)) begin
          if (t == 0) begin
            lane_ready[lane] = fifo_credit_q[lane] != 3'd0 || credit_return[lane][0];
          end else begin
            lane_ready[lane] = word_credit_q[lane][t] || credit_return[lane][t];
          end
        end
      end
    end
  end

  // sram port: front end, then result words (lane 0 first), then the stream
  assign result_write[0] = !access_valid && buffer_valid_q[0];
  assign result_write[1] = !access_valid && !buffer_valid_q[0] && buffer_valid_q[1];
  assign issue_read = (left_q != 16'd0) && !access_valid && buffer_valid_q == 2'b00
                   && (lane_ready | ~lanes_q) == 2'b11;

  always_comb begin
    sram_write = 1'b0;
    sram_addr = stream_addr_q;
    sram_wdata = '0;
    if (access_valid) begin
      sram_write = access_write;
      sram_addr = access_addr;
      sram_wdata = access_wdata;
    end else if (result_write[0]) begin
      sram_write = 1'b1;
      sram_addr = result_ptr_q[0];
      sram_wdata = {32'd0, buffer_q[0]};
    end else if (result_write[1]) begin
      sram_write = 1'b1;
      sram_addr = result_ptr_q[1];
      sram_wdata = {buffer_q[1], 32'd0};
    end
  end

  assign sram_enable = access_valid || buffer_valid_q != 2'b00 || issue_read;

  pec_sram_256x64 u_colmem (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  assign read_data = sram_rdata;

  // stream engine
  always_comb begin
    left_next = left_q;
    if (stream_start) begin
      left_next = stream_count;
    end else if (issue_read) begin
      left_next = left_q - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_q <= '0;
      stream_addr_q <= '0;
      lanes_q <= '0;
      thread_q <= '0;
      read_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      left_q <= left_next;
      read_q <= issue_read;
      // a row left to read keeps the stream active through its delivery,
      // whether or not it is read on this edge
      active_q <= (stream_start && stream_count != 16'd0) || left_q != 16'd0 || (read_q && lanes_q != 2'b00);
      if (stream_start) begin
        stream_addr_q <= stream_addr;
        lanes_q <= stream_lanes;
        thread_q <= stream_thread;
      end else if (issue_read) begin
        stream_addr_q <= stream_addr_q + 8'd1;
      end
    end
  end

  // credits: four for the thread 0 fifo, one for every other mailbox
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        fifo_credit_q[lane] <= 3'd4;
        word_credit_q[lane] <= '1;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        fifo_credit_q[lane] <= fifo_credit_q[lane]
                             + {2'b0, credit_return[lane][0]}
                             - {2'b0, credit_use[lane][0]};
        for (int t = 1; t < NT; t++) begin
          word_credit_q[lane][t] <= (word_credit_q[lane][t] || credit_return[lane][t])
                                 && !credit_use[lane][t];
        end
      end
    end
  end

  // delivery registers toward the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_in_valid <= '0;
      col_in_thread <= '0;
    end else begin
      col_in_valid <= {2{read_q}} & lanes_q;
      col_in_thread <= {2{thread_q}};
    end
  end

  assign delivery_enable = read_q || !rst_n;

  pec_clkgate u_delivery_gate (
    .clk(clk),
    .enable(delivery_enable),
    .test_enable(scan_en),
    .gated_clk(delivery_clk)
  );

  always_ff @(posedge delivery_clk) begin
    if (!rst_n) begin
      col_in_data <= '0;
    end else begin
      col_in_data <= sram_rdata;
    end
  end

  // active until the last row has been delivered, kept in a register
  // because the front end's response path reads it
  assign stream_active = active_q;

  // result buffers, one word for each tile
  for (genvar lane = 0; lane < 2; lane++) begin : g_result
    assign buffer_enable[lane] = col_out_valid[lane] || !rst_n;

    pec_clkgate u_gate (
      .clk(clk),
      .enable(buffer_enable[lane]),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[lane])
    );

    always_ff @(posedge buffer_clk[lane]) begin
      if (!rst_n) begin
        buffer_q[lane] <= '0;
      end else begin
        buffer_q[lane] <= col_out_data[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid_q[lane] <= 1'b0;
        result_ptr_q[lane] <= '0;
      end else begin
        buffer_valid_q[lane] <= (buffer_valid_q[lane] && !result_write[lane]) || col_out_valid[lane];
        if (result_set && result_lanes[lane]) begin
          result_ptr_q[lane] <= result_addr;
        end else if (result_write[lane]) begin
          result_ptr_q[lane] <= result_ptr_q[lane] + 8'd1;
        end
      end
    end
  end

  assign col_out_full = buffer_valid_q;
  assign result_pending = buffer_valid_q != 2'b00;

endmodule
