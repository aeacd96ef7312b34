module pec_link_in #(
  parameter int WIDTH = 126
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic             ready_q;

  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic [1:0]       entry_enable;
  logic [1:0]       entry_clk;

  assign push = in_valid && ready_q;
  assign pop = out_pop && (count != 2'd0);
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_slot];

  // ready falls with the synchronized reset, not an edge later
  assign in_ready = ready_q && rst_n;

  // entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_enable[i] = (push && write_slot == i[0]) || !rst_n;

    pec_clkgate u_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= in_data;
      end
    end

    assign entry[i] = value;
  end

  // pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      count <= count_next;
      ready_q <= (count_next != 2'd2);
    end
  end

endmodule
