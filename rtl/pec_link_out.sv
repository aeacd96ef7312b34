module pec_link_out #(
  parameter int WIDTH = 92,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [WIDTH-1:0]         out_data
);

  localparam int COUNT_BITS = $clog2(DEPTH+1);

  // entry 0 is the output register
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] valid;

  logic             pop;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] load_push;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;

  assign pop = valid[0] && out_ready;

  assign valid_shifted = pop ? {1'b0, valid[DEPTH-1:1]} : valid;

  // a push lands in the first free entry after the shift
  assign load_push[0] = push && !valid_shifted[0];
  for (genvar i = 1; i < DEPTH; i++) begin : g_slot
    assign load_push[i] = push && valid_shifted[i-1] && !valid_shifted[i];
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_BITS'(valid[i]);
    end
  end

  assign out_valid = valid[0] && rst_n;
  assign out_data = entry[0];

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = load_push[i] || pop || !rst_n;

    pec_clkgate u_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] shifted;

    if (i == DEPTH - 1) begin : g_last
      assign shifted = push_data;
    end else begin : g_inner
      assign shifted = entry[i+1];
    end

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load_push[i]) begin
        value <= push_data;
      end else begin
        value <= shifted;
      end
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_shifted | load_push;
    end
  end

endmodule
