module pec_tile_threads
  import pec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [MAILBOXES-1:0]    wait_read [KBUF_ENTRIES],
  input  logic [2:0]              wait_write [KBUF_ENTRIES],
  input  logic [NUM_THREADS-1:0]  mailbox_full [MAILBOXES],
  input  logic [NUM_THREADS-1:0]  fill_pending [4],
  input  logic                    result_pending,
  input  logic [NUM_THREADS-1:0]  neighbor_full [4],
  input  logic                    col_out_full,
  input  logic [NUM_THREADS-1:0]  thread_busy,
  input  logic [NUM_THREADS-1:0]  start_hold,
  input  logic                    issue_enable,
  input  logic                    update,
  input  logic [NUM_THREADS-1:0]  update_thread,
  input  logic                    branch_taken,
  input  logic [3:0]              branch_target,
  input  logic                    halt,
  input  logic                    start,
  input  logic [NUM_THREADS-1:0]  start_thread,
  input  logic [3:0]              start_pc,
  output logic [NUM_THREADS-1:0]  grant,
  output logic                    issue,
  output logic [KBUF_ENTRIES-1:0] fetch_select,
  output logic [NUM_THREADS-1:0]  running,
  output logic                    running_next
);

  logic [3:0]              pc [NUM_THREADS];
  logic [KBUF_ENTRIES-1:0] pc_select [NUM_THREADS];
  logic [MAILBOXES-1:0]    need_read [NUM_THREADS];
  logic [2:0]              write_code [NUM_THREADS];
  logic [MAILBOXES-1:0]    need_write [NUM_THREADS];
  logic [NUM_THREADS-1:0]  early_ready;
  logic [NUM_THREADS-1:0]  late_block;
  logic [NUM_THREADS-1:0]  ready;
  logic [NUM_THREADS-1:0]  ahead [NUM_THREADS];
  logic [2:0]              last;
  logic [2:0]              grant_index;
  logic [3:0]              pc_next [NUM_THREADS];
  logic [NUM_THREADS-1:0]  running_update;

  // next bundle of every thread
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      pc_select[t] = '0;
      pc_select[t][pc[t]] = 1'b1;
      need_read[t] = '0;
      write_code[t] = '0;
      for (int e = 0; e < KBUF_ENTRIES; e++) begin
        need_read[t] = need_read[t] | (wait_read[e] & {MAILBOXES{pc_select[t][e]}});
        write_code[t] = write_code[t] | (wait_write[e] & {3{pc_select[t][e]}});
      end
      for (int m = 0; m < MAILBOXES; m++) begin
        need_write[t][m] = write_code[t] == 3'(m + 1);
      end
    end
  end

  // readiness from this tile's own registers
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      early_ready[t] = issue_enable && running[t] && !thread_busy[t] && !start_hold[t];
      for (int m = 0; m < MAILBOXES; m++) begin
        if (need_read[t][m] && !mailbox_full[m][t]) begin
          early_ready[t] = 1'b0;
        end
      end
      for (int d = 0; d < 4; d++) begin
        if (need_write[t][d] && fill_pending[d][t]) begin
          early_ready[t] = 1'b0;
        end
      end
      if (need_write[t][MB_COL] && result_pending) begin
        early_ready[t] = 1'b0;
      end
    end
  end

  // neighbor flags and result room enter last
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      late_block[t] = need_write[t][MB_COL] && col_out_full;
      for (int d = 0; d < 4; d++) begin
        late_block[t] = late_block[t] || (need_write[t][d] && neighbor_full[d][t]);
      end
    end
  end

  assign ready = early_ready & ~late_block;

  // round robin, starting after the last thread issued
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      for (int j = 0; j < NUM_THREADS; j++) begin
        ahead[t][j] = ((j + NUM_THREADS - int'(last) - 1) % NUM_THREADS)
                    < ((t + NUM_THREADS - int'(last) - 1) % NUM_THREADS);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      grant[t] = ready[t] && ((ready & ahead[t]) == '0);
    end
  end

  assign issue = grant != '0;

  always_comb begin
    fetch_select = '0;
    grant_index = last;
    for (int t = 0; t < NUM_THREADS; t++) begin
      fetch_select = fetch_select | (pc_select[t] & {KBUF_ENTRIES{grant[t]}});
      if (grant[t]) begin
        grant_index = 3'(t);
      end
    end
  end

  // program counters and running flags
  always_comb begin
    running_next = 1'b0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      pc_next[t] = pc[t];
      running_update[t] = running[t];
      if (start && start_thread[t]) begin
        pc_next[t] = start_pc;
        running_update[t] = 1'b1;
      end else if (update && update_thread[t]) begin
        pc_next[t] = branch_taken ? branch_target : pc[t] + 4'd1;
        running_update[t] = running[t] && !halt;
      end
      running_next = running_next || running_update[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'(NUM_THREADS - 1);
      for (int t = 0; t < NUM_THREADS; t++) begin
        pc[t] <= 4'd0;
        running[t] <= 1'b0;
      end
    end else begin
      last <= grant_index;
      for (int t = 0; t < NUM_THREADS; t++) begin
        pc[t] <= pc_next[t];
        running[t] <= running_update[t];
      end
    end
  end

endmodule
