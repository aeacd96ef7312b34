module pec_protocol_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic net_in_ready,
  input  logic net_out_valid,
  input  logic net_out_ready,
  input  logic [127:0] net_out_data,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  import pec_pkg::*;
  import pec_tb_pkg::*;

  bit armed;
  int unsigned edges_since_assert;
  int unsigned edges_since_release;
  int unsigned pclk_edges_since_assert;
  int unsigned resets_checked;

  // column read rows in flight
  int unsigned rows_left;
  int unsigned rows_total;
  bit rows_streaming;
  bit rows_unbroken;
  int unsigned rows_checked;
  int unsigned longest_unbroken;

  initial begin
    armed = 0;
    edges_since_assert = 0;
    edges_since_release = 1000;
    pclk_edges_since_assert = 0;
    resets_checked = 0;
    rows_left = 0;
    rows_total = 0;
    rows_streaming = 0;
    rows_unbroken = 0;
    rows_checked = 0;
    longest_unbroken = 0;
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
    check_row_rate();
    if (armed) begin
      if ($isunknown(net_in_ready))
        report_error("net_in_ready is unknown");
      if ($isunknown(net_out_valid))
        report_error("net_out_valid is unknown");
    end
  end

  // once a COL_READ row beat has left, each edge with net_out_ready high takes the next row,
  // until net_out_ready falls or the last row has left
  function automatic void check_row_rate();
    bit took;
    bit first_row;
    if (!rst_n) begin
      rows_left = 0;
      rows_streaming = 0;
      return;
    end
    took = net_out_valid === 1'b1 && net_out_ready === 1'b1;
    if (armed && rows_streaming && net_out_ready === 1'b1 && !took) begin
      report_error($sformatf("COL_READ row %0d of %0d did not leave on the edge after row %0d, with net_out_ready high since row 1",
                             rows_total - rows_left + 1, rows_total, rows_total - rows_left));
      rows_streaming = 0;
    end
    if (net_out_ready !== 1'b1) begin
      rows_streaming = 0;
      rows_unbroken = 0;
    end
    if (!took)
      return;

    // a header starts a response, a COL_READ header its rows
    if (rows_left == 0) begin
      rows_total = 0;
      if (header_cmd(net_out_data) == CMD_COL_READ)
        rows_total = header_count(net_out_data);
      rows_left = rows_total;
      rows_streaming = 0;
      rows_unbroken = 1;
      return;
    end
    first_row = rows_left == rows_total;
    if (rows_streaming)
      rows_checked++;
    rows_left--;
    rows_streaming = rows_left != 0 && (first_row || rows_streaming);
    if (rows_left == 0 && rows_unbroken && rows_total > longest_unbroken)
      longest_unbroken = rows_total;
  endfunction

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
