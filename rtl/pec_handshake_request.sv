module pec_handshake_request (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic ack_async,
  output logic req,
  output logic done,
  output logic idle
);

  logic req_q;
  logic ack_sync;

  // the acknowledge is high while the other side is in reset, and the
  // synchronizer starts from that level
  pec_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(ack_async),
    .sync_out(ack_sync)
  );

  assign done = req_q && ack_sync;
  assign idle = !req_q && !ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (done) begin
      req_q <= 1'b0;
    end
  end

  assign req = req_q;

endmodule
