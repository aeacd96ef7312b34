module pec_tile_mac
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [15:0]            multiplicand,
  input  logic [15:0]            multiplier,
  output logic [31:0]            product,
  input  logic [4:0]             accumulate_code,
  input  logic [NUM_THREADS-1:0] accumulate_thread,
  input  logic [31:0]            accumulate_product,
  output logic [31:0]            accumulator_next,
  input  logic [NUM_THREADS-1:0] read_thread,
  output logic [31:0]            read_data
);

  logic [31:0]            accumulator [NUM_THREADS];
  logic                   active;
  logic                   negate;
  logic [31:0]            base;

  // multiply in E
  assign product = 32'($signed(multiplicand) * $signed(multiplier));

  // accumulate in W
  assign active = mac_active(accumulate_code);
  assign negate = accumulate_code == MAC_MSU;

  always_comb begin
    base = '0;
    if (accumulate_code != MAC_MUL) begin
      for (int t = 0; t < NUM_THREADS; t++) begin
        base = base | (accumulator[t] & {32{accumulate_thread[t]}});
      end
    end
  end

  assign accumulator_next = base + (accumulate_product ^ {32{negate}}) + 32'(negate);

  for (genvar t = 0; t < NUM_THREADS; t++) begin : g_thread
    logic        accumulator_clk;
    logic [31:0] value;

    pec_clkgate u_gate (
      .clk(clk),
      .enable((active && accumulate_thread[t]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= accumulator_next;
      end
    end

    assign accumulator[t] = value;
  end

  // accumulator read in D, written through from W
  always_comb begin
    read_data = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      read_data = read_data | (accumulator[t] & {32{read_thread[t]}});
    end
    if (active && (read_thread & accumulate_thread) != '0) begin
      read_data = accumulator_next;
    end
  end

endmodule
