`timescale 1ns/1ps

module xcheck_tb;

  import pec_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic net_in_valid = 1'b0;
  logic net_in_ready;
  logic [127:0] net_in_data = '0;
  logic net_out_valid;
  logic net_out_ready = 1'b1;
  logic [127:0] net_out_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  pec_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .net_in_valid(net_in_valid),
    .net_in_ready(net_in_ready),
    .net_in_data(net_in_data),
    .net_out_valid(net_out_valid),
    .net_out_ready(net_out_ready),
    .net_out_data(net_out_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pclk a little slower than 200 MHz, so its edges walk across clk
  always #0.625 clk = ~clk;
  always #2.531 pclk = ~pclk;

  // every output, from the third edge of each reset on
  bit clk_checking = 1'b0;
  bit pclk_checking = 1'b0;
  int unsigned unknown = 0;
  int unsigned samples = 0;

  task automatic report_unknown(string name, string value);
    unknown++;
    if (unknown <= 20) begin
      $display("%t: %s is unknown (%s)", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      samples++;
      if ($isunknown(net_in_ready)) report_unknown("net_in_ready", $sformatf("%b", net_in_ready));
      if ($isunknown(net_out_valid)) report_unknown("net_out_valid", $sformatf("%b", net_out_valid));
      if ($isunknown(net_out_data)) report_unknown("net_out_data", $sformatf("%h", net_out_data));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%h", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      samples++;
      if ($isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // command header, with the fields of the interface description
  function automatic logic [127:0] header(logic [3:0] cmd, logic [7:0] tag, logic [15:0] count = 0,
                                          logic [7:0] addr = 0, logic [3:0] index0 = 0, logic [3:0] index1 = 0,
                                          logic [3:0] tiles = 0, logic [2:0] thread = 0, logic row = 0,
                                          logic [1:0] rows = 0);
    logic [127:0] beat = '0;
    beat[127:124] = cmd;
    beat[119:112] = tag;
    beat[111:96] = count;
    beat[95:88] = addr;
    beat[87:84] = index0;
    beat[83:80] = index1;
    beat[79:76] = tiles;
    beat[71:69] = thread;
    beat[68] = row;
    beat[67:66] = rows;
    return beat;
  endfunction

  function automatic logic [44:0] instruction(logic blocking, logic [5:0] op, logic [10:0] dst, logic [10:0] srca,
                                              logic [15:0] srcb);
    return {blocking, op, dst, srca, srcb};
  endfunction

  task automatic send(logic [127:0] beat);
    @(negedge clk);
    net_in_valid = 1'b1;
    net_in_data = beat;
    do @(posedge clk); while (!net_in_ready);
    @(negedge clk);
    net_in_valid = 1'b0;
    net_in_data = '0;
  endtask

  // a response header and its beats, each of them known
  task automatic receive(logic [3:0] cmd, logic [7:0] tag, output logic [127:0] head);
    int unsigned beats;
    do @(posedge clk); while (net_out_valid !== 1'b1);
    head = net_out_data;
    if ($isunknown(head) || head[127:124] !== cmd || head[119:112] !== tag) begin
      $error("response to command %h tag %h came as %h", cmd, tag, head);
    end
    beats = cmd == CMD_COL_READ ? head[111:96] : 0;
    repeat (beats) begin
      do @(posedge clk); while (net_out_valid !== 1'b1);
      if ($isunknown(net_out_data)) begin
        $error("response beat %h is unknown", net_out_data);
      end
    end
  endtask

  task automatic apb_read(logic [11:0] addr);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = addr;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    $display("%t: apb %h reads %h, pslverr %b", $realtime, addr, apb_prdata, apb_pslverr);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [127:0] head;

    $timeformat(-9, 3, " ns", 12);
    fork
      begin
        repeat (3) @(posedge clk);
        clk_checking = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        pclk_checking = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    // registers of both domains
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h100);
    apb_read(12'h180);
    apb_read(12'h184);

    // status and fence after reset
    send(header(CMD_STATUS, 8'h01));
    receive(CMD_STATUS, 8'h01, head);
    $display("%t: status %h", $realtime, head[13:0]);
    send(header(CMD_FENCE, 8'h02));
    receive(CMD_FENCE, 8'h02, head);

    // r0c0 fills its east neighbour's mailbox, which r0c1 waits for, and both halt
    send(header(CMD_KBUF_LOAD, 8'h03, .count(2), .index0(0), .tiles(4'b0001), .row(0)));
    send({38'd0, instruction(1'b1, 6'h21, ADDR_MBE, ADDR_R0, 16'd5), 45'd0});
    send({38'd0, instruction(1'b0, 6'h15, '0, '0, '0), 45'd0});
    send(header(CMD_KBUF_LOAD, 8'h04, .count(2), .index0(0), .tiles(4'b0010), .row(0)));
    send({38'd0, instruction(1'b1, 6'h04, ADDR_R0, ADDR_MBW, 16'd16), 45'd0});
    send({38'd0, instruction(1'b0, 6'h15, '0, '0, '0), 45'd0});
    send(header(CMD_THREAD_START, 8'h05, .index0(0), .tiles(4'b0011), .thread(0), .row(0)));
    send(header(CMD_FENCE, 8'h06));
    receive(CMD_FENCE, 8'h06, head);
    send(header(CMD_STATUS, 8'h07));
    receive(CMD_STATUS, 8'h07, head);
    if (head[7:0] !== 8'h00) begin
      $error("tiles %b still run threads after the fence", head[7:0]);
    end

    // one word played on both rows, so that every tile's stall request is in the group
    send(header(CMD_KSRAM_WRITE, 8'h08, .count(1), .addr(0), .row(0)));
    send('0);
    send(header(CMD_KSRAM_WRITE, 8'h09, .count(1), .addr(0), .row(1)));
    send('0);
    send(header(CMD_KERNEL_RUN, 8'h0a, .index0(0), .index1(0), .rows(2'b11)));
    receive(CMD_KERNEL_RUN, 8'h0a, head);
    $display("%t: rows played %0d and %0d cycles", $realtime, head[31:0], head[63:32]);
    send(header(CMD_STATUS, 8'h0b));
    receive(CMD_STATUS, 8'h0b, head);
    apb_read(12'h008);
    apb_read(12'h180);

    repeat (20) @(posedge clk);
    if (unknown > 0) begin
      $error("xcheck: %0d unknown outputs in %0d samples", unknown, samples);
    end else begin
      $display("xcheck: no unknown output in %0d samples, PASS", samples);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("xcheck: timed out with %0d unknown outputs seen, a response never came", unknown);
    $finish;
  end

endmodule
