module pec_protocol_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic net_in_ready,
  input  logic net_out_valid,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  import pec_tb_pkg::*;

  bit armed;
  int unsigned edges_since_assert;
  int unsigned edges_since_release;
  int unsigned pclk_edges_since_assert;
  int unsigned resets_checked;

  initial begin
    armed = 0;
    edges_since_assert = 0;
    edges_since_release = 1000;
    pclk_edges_since_assert = 0;
    resets_checked = 0;
  end

  always @(negedge rst_n)
    edges_since_assert = 0;

  always @(posedge rst_n)
    edges_since_release = 0;

  always @(negedge presetn)
    pclk_edges_since_assert = 0;

  // values seen here are the ones before the edge
  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_assert++;
      if (armed && edges_since_assert >= 2 && (net_in_ready !== 1'b0 || net_out_valid !== 1'b0))
        report_error($sformatf("rst_n asserted: net_in_ready %b net_out_valid %b at clk edge %0d after assertion",
                               net_in_ready, net_out_valid, edges_since_assert));
    end else begin
      if (edges_since_release < 1000)
        edges_since_release++;
      if (armed && edges_since_release <= 3 && (net_in_ready !== 1'b0 || net_out_valid !== 1'b0))
        report_error($sformatf("rst_n released: net_in_ready %b net_out_valid %b before clk edge %0d after release",
                               net_in_ready, net_out_valid, edges_since_release));
      if (armed && edges_since_release == 4) begin
        resets_checked++;
        if (net_in_ready !== 1'b1)
          report_error($sformatf("rst_n released: net_in_ready is %b before the fourth clk edge, expected it to rise on the third",
                                 net_in_ready));
      end
    end
    if (armed) begin
      if ($isunknown(net_in_ready))
        report_error("net_in_ready is unknown");
      if ($isunknown(net_out_valid))
        report_error("net_out_valid is unknown");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_edges_since_assert++;
      if (armed && pclk_edges_since_assert >= 2 && apb_pready !== 1'b0)
        report_error($sformatf("presetn asserted: apb_pready is %b at pclk edge %0d after assertion",
                               apb_pready, pclk_edges_since_assert));
    end
    if (armed && presetn && apb_psel && apb_penable && $isunknown(apb_pready))
      report_error("apb_pready is unknown in an access phase");
    if (armed && presetn && apb_psel && apb_penable && apb_pready && $isunknown(apb_pslverr))
      report_error("apb_pslverr is unknown while apb_pready is high");
  end

endmodule
