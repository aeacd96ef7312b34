module pec_tile_mailbox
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
  output logic [31:0]            words [NUM_THREADS]
);

  logic [31:0]            data [NUM_THREADS];

  assign words = data;
  logic [NUM_THREADS-1:0] hit;
  logic [NUM_THREADS-1:0] vacant;

  // the flags drive pins with a tight budget, so they are kept inverted and
  // the flop's inverting output reaches the pin without a gate
  assign full = ~vacant;

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    assign hit[t] = fill && fill_thread == 3'(t);

    logic        data_clk;
    logic [31:0] value;

    pec_clkgate u_gate (
      .clk(clk),
      .enable(hit[t] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= fill_data;
      end
    end

    assign data[t] = value;

    // a fill on the edge of an empty leaves the new word
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vacant[t] <= 1'b1;
      end else if (hit[t]) begin
        vacant[t] <= 1'b0;
      end else if (empty && thread[t]) begin
        vacant[t] <= 1'b1;
      end
    end
  end

  // word of the thread in E, or the last word held when empty
  always_comb begin
    word = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      word = word | (data[t] & {32{thread[t]}});
    end
  end

endmodule
