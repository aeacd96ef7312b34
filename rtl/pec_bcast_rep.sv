module pec_bcast_rep
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stall,
  input  logic [1:0]             in_op,
  input  logic [BUNDLE_BITS-1:0] in_bundle,
  input  logic [SCALAR_BITS-1:0] in_scalar,
  output logic [1:0]             bc_op,
  output logic [BUNDLE_BITS-1:0] bc_bundle,
  output logic [SCALAR_BITS-1:0] bc_scalar
);

  logic enable;
  logic stage_clk;

  // the stall reaches this stage through the gate enable alone, to keep
  // its path from stall_q to one gate
  assign enable = (!stall && (in_op != BC_NONE || bc_op != BC_NONE)) || !rst_n;

  pec_clkgate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      bc_op <= BC_NONE;
      bc_bundle <= '0;
      bc_scalar <= '0;
    end else begin
      bc_op <= in_op;
      bc_bundle <= in_bundle;
      bc_scalar <= in_scalar;
    end
  end

endmodule
