module pec_tile_intake
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             bc_op,
  input  logic [BUNDLE_BITS-1:0] bc_bundle,
  input  logic [SCALAR_BITS-1:0] bc_scalar,
  input  logic                   stall,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [1:0]             head_op,
  output logic [BUNDLE_BITS-1:0] head_bundle,
  output logic [SCALAR_BITS-1:0] head_scalar,
  output logic                   occupied_next,
  output logic                   stall_req
);

  localparam int BEAT_BITS = 2 + BUNDLE_BITS + SCALAR_BITS;

  logic                 take;
  logic [BEAT_BITS-1:0] port_beat;
  logic                 port_valid;
  logic                 stall_req_n;
  logic [BEAT_BITS-1:0] skid_beat0;
  logic [BEAT_BITS-1:0] skid_beat1;
  logic [1:0]           skid_count;
  logic [BEAT_BITS-1:0] head_beat;

  logic                 port_pop;
  logic                 skid_pop;
  logic                 port_spill;
  logic [1:0]           spill_slot;
  logic [1:0]           skid_count_next;
  logic                 port_valid_next;
  logic [1:0]           count_next;
  logic                 port_enable;
  logic [1:0]           skid_enable;
  logic                 port_clk;
  logic [1:0]           skid_clk;

  // the stream is taken only while the group is not stalled
  assign take = (bc_op != BC_NONE) && !stall;

  // skid entries are older than the port register
  assign head_beat = (skid_count != 2'd0) ? skid_beat0 : port_beat;
  assign head_valid = (skid_count != 2'd0) || port_valid;
  assign head_op = head_beat[BEAT_BITS-1 -: 2];
  assign head_bundle = head_beat[BUNDLE_BITS+SCALAR_BITS-1 -: BUNDLE_BITS];
  assign head_scalar = head_beat[SCALAR_BITS-1:0];

  assign skid_pop = pop && (skid_count != 2'd0);
  assign port_pop = pop && (skid_count == 2'd0);

  // a new beat pushes an unconsumed port beat into the skid entries
  assign port_spill = take && port_valid && !port_pop;
  assign spill_slot = skid_count - {1'b0, skid_pop};

  always_comb begin
    skid_count_next = skid_count - {1'b0, skid_pop} + {1'b0, port_spill};
    port_valid_next = take || (port_valid && !port_pop);
    count_next = skid_count_next + {1'b0, port_valid_next};
  end

  assign occupied_next = port_valid_next || (skid_count_next != 2'd0);

  // clock gates
  assign port_enable = take || !rst_n;
  assign skid_enable[0] = skid_pop || (port_spill && spill_slot == 2'd0) || !rst_n;
  assign skid_enable[1] = (port_spill && spill_slot == 2'd1) || !rst_n;

  pec_clkgate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  pec_clkgate u_skid0_gate (
    .clk(clk),
    .enable(skid_enable[0]),
    .test_enable(scan_en),
    .gated_clk(skid_clk[0])
  );

  pec_clkgate u_skid1_gate (
    .clk(clk),
    .enable(skid_enable[1]),
    .test_enable(scan_en),
    .gated_clk(skid_clk[1])
  );

  // port register
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_beat <= '0;
    end else begin
      port_beat <= {bc_op, bc_bundle, bc_scalar};
    end
  end

  // skid entries
  always_ff @(posedge skid_clk[0]) begin
    if (!rst_n) begin
      skid_beat0 <= '0;
    end else if (port_spill && spill_slot == 2'd0) begin
      skid_beat0 <= port_beat;
    end else begin
      skid_beat0 <= skid_beat1;
    end
  end

  always_ff @(posedge skid_clk[1]) begin
    if (!rst_n) begin
      skid_beat1 <= '0;
    end else begin
      skid_beat1 <= port_beat;
    end
  end

  // occupancy and stall request, the request kept inverted for its pin budget
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_count <= 2'd0;
      stall_req_n <= 1'b1;
    end else begin
      port_valid <= port_valid_next;
      skid_count <= skid_count_next;
      stall_req_n <= count_next < 2'd2;
    end
  end

  assign stall_req = !stall_req_n;

  // the group stall stops the stream in time, so a beat never finds all three entries taken
  assert property (@(posedge clk) disable iff (!rst_n) !(port_spill && spill_slot == 2'd2));

endmodule
