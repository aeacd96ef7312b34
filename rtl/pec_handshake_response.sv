module pec_handshake_response (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  output logic fire,
  output logic ack
);

  logic req_sync;
  logic acked_q;
  logic ack_q;
  logic acked_next;

  // after a reset this side acts as if it had just acknowledged, and its
  // synchronizer starts high, so a request still up from before the reset is
  // served only after it has been seen low
  pec_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(req_async),
    .sync_out(req_sync)
  );

  // fire changes only on clk edges, since it enables clock gates
  assign fire = req_sync && !acked_q;
  assign acked_next = fire || (acked_q && req_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_q <= 1'b1;
    end else begin
      acked_q <= acked_next;
    end
  end

  // the copy that crosses is set as soon as the reset asserts, so the other
  // side cannot take a low acknowledge from before the reset as a sign of idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b1;
    end else begin
      ack_q <= acked_next;
    end
  end

  assign ack = ack_q;

endmodule
