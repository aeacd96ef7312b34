module pec_tile_kbuf
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [3:0]             present,
  input  logic                   load,
  input  logic [3:0]             load_entry,
  input  logic [BUNDLE_BITS-1:0] load_bundle,
  input  logic [KBUF_ENTRIES-1:0] fetch_select,
  output logic [BUNDLE_BITS-1:0] fetch_bundle,
  output logic [MAILBOXES-1:0]   wait_read [KBUF_ENTRIES],
  output logic [2:0]             wait_write [KBUF_ENTRIES]
);

  logic [BUNDLE_BITS-1:0] entry [KBUF_ENTRIES];

  logic [4:0]           alu_code;
  logic [4:0]           mac_code;
  logic [MAILBOXES-1:0] load_read;
  logic [MAILBOXES-1:0] load_write;
  logic [2:0]           load_write_code;

  // blocking accesses of the loaded bundle, kept beside it for thread select,
  // without those toward a missing neighbor
  assign alu_code = load_bundle[87:83];
  assign mac_code = load_bundle[42:38];

  always_comb begin
    load_read = '0;
    load_write = '0;
    if (load_bundle[89]) begin
      if (alu_uses_a(alu_code)) begin
        load_read = load_read | mailbox_select(load_bundle[71:61]);
      end
      if (alu_uses_b(alu_code) && !load_bundle[88]) begin
        load_read = load_read | mailbox_select(load_bundle[55:45]);
      end
      if (alu_writes(alu_code)) begin
        load_write = mailbox_select(load_bundle[82:72]);
      end
    end
    if (load_bundle[44] && mac_active(mac_code)) begin
      load_read = load_read | mailbox_select(load_bundle[26:16]);
      if (!load_bundle[43]) begin
        load_read = load_read | mailbox_select(load_bundle[10:0]);
      end
    end
    load_read = load_read & {1'b1, present};
    load_write = load_write & {1'b1, present};
  end

  // a bundle writes at most one mailbox, kept as its number plus one
  always_comb begin
    load_write_code = 3'd0;
    for (int m = 0; m < MAILBOXES; m++) begin
      if (load_write[m]) begin
        load_write_code = 3'(m + 1);
      end
    end
  end

  // entries
  for (genvar e = 0; e < KBUF_ENTRIES; e++) begin : g_entry
    logic                   write;
    logic                   entry_clk;
    logic [BUNDLE_BITS-1:0] bundle;
    logic [MAILBOXES-1:0]   reads;
    logic [2:0]             writes;

    assign write = load && load_entry == 4'(e);

    pec_clkgate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // entries are not reset, a thread only fetches what was loaded
    always_ff @(posedge entry_clk) begin
      bundle <= load_bundle;
      reads <= load_read;
      writes <= load_write_code;
    end

    assign entry[e] = bundle;
    assign wait_read[e] = reads;
    assign wait_write[e] = writes;
  end

  // fetch by one-hot entry
  always_comb begin
    fetch_bundle = '0;
    for (int e = 0; e < KBUF_ENTRIES; e++) begin
      fetch_bundle = fetch_bundle | (entry[e] & {BUNDLE_BITS{fetch_select[e]}});
    end
  end

endmodule
