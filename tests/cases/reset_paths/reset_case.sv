module reset_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic       rst_clk_n;
  logic       load_live;
  logic [7:0] hold_q;
  logic [7:0] count_q;

  reset_case_sync u_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(rst_clk_n)
  );

  // the reset gates the load of a register that it does not clear
  assign load_live = load && rst_clk_n;

  always_ff @(posedge clk) begin
    if (load_live) begin
      hold_q <= data_in;
    end
  end

  // cleared by the same reset, so not in the class
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= count_q + 8'd1;
    end
  end

  assign data_out = hold_q ^ count_q;

endmodule
