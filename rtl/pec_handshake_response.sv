module pec_handshake_response (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  output logic fire,
  output logic ack
);

  logic req_sync;
  logic armed_q;
  logic ack_q;

  pec_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(req_async),
    .sync_out(req_sync)
  );

  // after a reset a request is served only once it has been seen low, so a
  // request left over from before the reset is never replayed; the reset
  // also blocks the edge at which it is first seen, since the other side
  // may already be clearing the request data
  assign fire = req_sync && armed_q && !ack_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      armed_q <= armed_q || !req_sync;
      ack_q <= fire || (ack_q && req_sync);
    end
  end

  assign ack = ack_q;

endmodule
