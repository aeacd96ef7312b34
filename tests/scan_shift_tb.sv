`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 124;
  localparam int LONGEST = 400;
  // room to find a chain of up to 500 flops and compare at least 100 bits of it
  localparam int CYCLES = LONGEST + 200;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [127:0] net_out_data;
  logic [31:0] apb_prdata;
  logic net_in_ready;
  logic net_out_valid;
  logic apb_pready;
  logic apb_pslverr;

  // shift mode: scan_en high, both clocks at 10 ns and in phase, resets released
  pec_cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .net_in_valid(1'b0),
    .net_in_ready(net_in_ready),
    .net_in_data(128'd0),
    .net_out_valid(net_out_valid),
    .net_out_ready(1'b0),
    .net_out_data(net_out_data),
    .pclk(clk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  bit stimulus [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // a different 16-bit sequence on every chain
  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ 16'(chain * 977 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stimulus[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // observed[t] is scan_out after edge t - 1, and the bit that enters on edge t
  // leaves a chain of n flops as observed[t + n]
  initial begin
    int unsigned flops;
    int unsigned total;
    int unsigned failures;
    int found;
    bit inverted;
    bit matched;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan shift: no +flops= count of scan flops given");
    end
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (int length = 1; length <= CYCLES - 100 && found == 0; length++) begin
        for (int polarity = 0; polarity < 2 && found == 0; polarity++) begin
          matched = 1'b1;
          for (int cycle = length; cycle < CYCLES && matched; cycle++) begin
            matched = observed[chain][cycle] === (stimulus[chain][cycle - length] ^ polarity[0]);
          end
          if (matched) begin
            found = length;
            inverted = polarity[0];
          end
        end
      end
      if (found == 0) begin
        $display("FAIL chain %0d: the shifted pattern never arrives at scan_out[%0d]", chain, chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, found, inverted ? "inverting" : "not inverting");
        total += found;
        if (found > LONGEST) begin
          $display("FAIL chain %0d holds %0d flops, more than %0d", chain, found, LONGEST);
          failures++;
        end
      end
    end
    if (failures == 0 && total != flops) begin
      $display("FAIL the chains hold %0d flops, the netlists %0d scan flops", total, flops);
      failures++;
    end

    if (failures) begin
      $error("scan shift: %0d failures", failures);
    end else begin
      $display("scan shift: %0d chains, %0d flops, every bit arrived, PASS", CHAINS, total);
    end
    $finish;
  end

endmodule
