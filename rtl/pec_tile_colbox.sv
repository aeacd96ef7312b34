module pec_tile_colbox
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   fill,
  input  logic [2:0]             fill_thread,
  input  logic [31:0]            fill_data,
  input  logic                   empty,
  input  logic [NUM_THREADS-1:0] thread,
  output logic [NUM_THREADS-1:0] full,
  output logic [31:0]            word,
  output logic [31:0]            words [NUM_THREADS],
  output logic                   credit_valid,
  output logic [2:0]             credit_thread
);

  logic [31:0]               fifo [COL_FIFO_DEPTH];
  logic [2:0]                count;
  logic [2:0]                count_kept;
  logic                      fifo_pop;
  logic                      fifo_push;
  logic [COL_FIFO_DEPTH-1:0] fifo_write;
  logic [COL_FIFO_DEPTH-1:0] fifo_shift;
  logic [31:0]               single [NUM_THREADS];

  assign words = single;
  logic [NUM_THREADS-1:0]    taken;
  logic [2:0]                taken_index;

  // thread 0 fifo, oldest word in entry 0
  assign fifo_pop = empty && thread[0] && count != 3'd0;
  assign count_kept = count - 3'(fifo_pop);
  assign fifo_push = fill && fill_thread == 3'd0 && count_kept != 3'(COL_FIFO_DEPTH);

  // entry 0 keeps the last word taken until a new one arrives
  always_comb begin
    for (int i = 0; i < COL_FIFO_DEPTH; i++) begin
      fifo_write[i] = fifo_push && count_kept == 3'(i);
      fifo_shift[i] = fifo_pop && 3'(i + 1) < count;
    end
  end

  for (genvar i = 0; i < COL_FIFO_DEPTH; i++) begin : g_fifo
    logic        fifo_clk;
    logic [31:0] value;

    pec_clkgate u_gate (
      .clk(clk),
      .enable(fifo_write[i] || fifo_shift[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (fifo_write[i] || i == COL_FIFO_DEPTH - 1) begin
        value <= fill_data;
      end else begin
        value <= fifo[(i + 1) % COL_FIFO_DEPTH];
      end
    end

    assign fifo[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_kept + 3'(fifo_push);
    end
  end

  assign full[0] = count != 3'd0;
  assign taken[0] = fifo_pop;
  assign single[0] = fifo[0];

  // one word for every other thread
  for (genvar t = 1; t < NUM_THREADS; t++) begin : g_single
    logic hit;
    logic single_clk;

    assign hit = fill && fill_thread == 3'(t);
    assign taken[t] = empty && thread[t] && full[t];

    pec_clkgate u_gate (
      .clk(clk),
      .enable(hit || !rst_n),
      .test_enable(scan_en),
      .gated_clk(single_clk)
    );

    logic [31:0] value;

    always_ff @(posedge single_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= fill_data;
      end
    end

    assign single[t] = value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[t] <= 1'b0;
      end else if (hit) begin
        full[t] <= 1'b1;
      end else if (taken[t]) begin
        full[t] <= 1'b0;
      end
    end
  end

  always_comb begin
    word = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      word = word | (single[t] & {32{thread[t]}});
    end
  end

  // one credit back for every word taken
  always_comb begin
    taken_index = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (taken[t]) begin
        taken_index = 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_thread <= 3'd0;
    end else begin
      credit_valid <= taken != '0;
      credit_thread <= taken_index;
    end
  end

endmodule
