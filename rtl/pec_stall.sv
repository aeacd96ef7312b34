module pec_stall (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] stall_req,
  input  logic [1:0] playing,
  input  logic [1:0] playing_next,
  output logic [1:0] stall_q
);

  logic [7:0] row_mask;
  logic       any_request;

  assign row_mask = {{4{playing[1]}}, {4{playing[0]}}};
  assign any_request = |(stall_req & row_mask);

  // one copy for each row, both fed by the whole group's request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 2'b00;
    end else begin
      stall_q <= {2{any_request}} & playing_next;
    end
  end

endmodule
