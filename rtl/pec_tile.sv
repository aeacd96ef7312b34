module pec_tile
  import pec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out,
  input  logic                          tile_row,
  input  logic [1:0]                    tile_col,
  input  logic [1:0]                    bc_op,
  input  logic [BUNDLE_BITS-1:0]        bc_bundle,
  input  logic [SCALAR_BITS-1:0]        bc_scalar,
  input  logic                          stall,
  output logic                          stall_req,
  output logic                          busy_simd,
  output logic                          busy_threads,
  output logic                          mb_n_out_valid,
  output logic [THREAD_BITS-1:0]        mb_n_out_thread,
  output logic [31:0]                   mb_n_out_data,
  output logic [NUM_THREADS-1:0]        mb_n_full,
  input  logic                          mb_n_in_valid,
  input  logic [THREAD_BITS-1:0]        mb_n_in_thread,
  input  logic [31:0]                   mb_n_in_data,
  input  logic [NUM_THREADS-1:0]        mb_n_in_full,
  output logic                          mb_e_out_valid,
  output logic [THREAD_BITS-1:0]        mb_e_out_thread,
  output logic [31:0]                   mb_e_out_data,
  output logic [NUM_THREADS-1:0]        mb_e_full,
  input  logic                          mb_e_in_valid,
  input  logic [THREAD_BITS-1:0]        mb_e_in_thread,
  input  logic [31:0]                   mb_e_in_data,
  input  logic [NUM_THREADS-1:0]        mb_e_in_full,
  output logic                          mb_s_out_valid,
  output logic [THREAD_BITS-1:0]        mb_s_out_thread,
  output logic [31:0]                   mb_s_out_data,
  output logic [NUM_THREADS-1:0]        mb_s_full,
  input  logic                          mb_s_in_valid,
  input  logic [THREAD_BITS-1:0]        mb_s_in_thread,
  input  logic [31:0]                   mb_s_in_data,
  input  logic [NUM_THREADS-1:0]        mb_s_in_full,
  output logic                          mb_w_out_valid,
  output logic [THREAD_BITS-1:0]        mb_w_out_thread,
  output logic [31:0]                   mb_w_out_data,
  output logic [NUM_THREADS-1:0]        mb_w_full,
  input  logic                          mb_w_in_valid,
  input  logic [THREAD_BITS-1:0]        mb_w_in_thread,
  input  logic [31:0]                   mb_w_in_data,
  input  logic [NUM_THREADS-1:0]        mb_w_in_full,
  input  logic                          col_in_valid,
  input  logic [THREAD_BITS-1:0]        col_in_thread,
  input  logic [31:0]                   col_in_data,
  output logic                          col_credit_valid,
  output logic [THREAD_BITS-1:0]        col_credit_thread,
  output logic                          col_out_valid,
  output logic [31:0]                   col_out_data,
  input  logic                          col_out_full
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic [3:0] present;

  assign present[MB_N] = !tile_row;
  assign present[MB_E] = tile_col != 2'd3;
  assign present[MB_S] = tile_row;
  assign present[MB_W] = tile_col != 2'd0;

  logic                   simd_mode;
  logic                   simd_mode_next;

  logic                   intake_pop;
  logic                   head_valid;
  logic [1:0]             head_op;
  logic [BUNDLE_BITS-1:0] head_bundle;
  logic [SCALAR_BITS-1:0] head_scalar;
  logic                   intake_occupied_next;
  logic                   head_to_decode;
  logic                   head_leave;
  logic                   head_enter;
  logic                   head_load;
  logic                   head_start;
  logic                   head_start_any;
  logic [NUM_THREADS-1:0] head_start_thread;
  logic [NUM_THREADS-1:0] start_hold;
  logic                   start_wait;
  logic                   start_apply;

  logic                   d_valid;
  logic                   d_simd;
  logic                   d_leave;
  logic [2:0]             d_thread;
  logic [NUM_THREADS-1:0] d_thread_select;
  logic [BUNDLE_BITS-1:0] d_bundle;
  logic [SCALAR_BITS-1:0] d_scalar;
  logic                   d_valid_next;
  logic                   d_hold;
  logic                   d_free;
  logic                   d_clk;

  logic                   e_valid;
  logic                   e_simd;
  logic                   e_leave;
  logic [2:0]             e_thread;
  logic [NUM_THREADS-1:0] e_thread_select;
  tile_control_t          e_control;
  logic [31:0]            e_operand [2];
  logic [15:0]            e_mac_operand [2];
  logic [MAILBOXES*NUM_THREADS-1:0] e_mac_source [2];
  logic [3:0]             e_bypass;
  logic                   e_valid_next;
  logic                   e_block;
  logic                   e_hold;
  logic                   e_fire;
  logic                   e_clk;

  logic                   w_valid;
  logic [NUM_THREADS-1:0] w_thread_select;
  logic                   w_alu_register;
  logic [2:0]             w_alu_index;
  logic [31:0]            w_alu_result;
  logic [4:0]             w_mac_code;
  logic                   w_mac_register;
  logic [2:0]             w_mac_index;
  logic [31:0]            w_product;
  logic [31:0]            product;
  logic [31:0]            accumulator_next;
  logic                   w_valid_next;
  logic                   thread_bundles_next;
  logic                   w_clk;

  // broadcast intake
  pec_tile_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bc_op(bc_op),
    .bc_bundle(bc_bundle),
    .bc_scalar(bc_scalar),
    .stall(stall),
    .pop(intake_pop),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_bundle(head_bundle),
    .head_scalar(head_scalar),
    .occupied_next(intake_occupied_next),
    .stall_req(stall_req)
  );

  logic [NUM_THREADS-1:0] thread_busy;

  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      thread_busy[t] = (d_valid && d_thread_select[t]) || (e_valid && e_thread_select[t]);
    end
  end

  // head beat
  assign head_leave = head_op == BC_CONTROL && head_scalar[31:28] == CTL_LEAVE_SIMD;
  assign head_to_decode = head_valid && (head_op == BC_BUNDLE || head_leave);
  assign head_load = head_valid && head_op == BC_LOAD && head_scalar[5'd24 + 5'(tile_col)];
  assign head_start_any = head_valid && head_op == BC_CONTROL && head_scalar[31:28] == CTL_THREAD_START;
  assign head_start = head_start_any && head_scalar[5'd24 + 5'(tile_col)] && head_scalar[22:20] < 3'(NUM_THREADS);

  // the thread of a pending start does not issue, whatever the mask, to keep
  // the straps out of the issue loop
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      start_hold[t] = head_start_any && head_scalar[22:20] == 3'(t);
      head_start_thread[t] = head_start && head_scalar[22:20] == 3'(t);
    end
  end

  // a start waits until its thread has no bundle in D or E
  assign start_wait = (start_hold & thread_busy) != '0;
  assign start_apply = head_start && !start_wait;
  assign intake_pop = head_to_decode ? d_free : head_valid && !start_wait;

  // mode, from the enter beat leaving the intake to the leave beat leaving E
  assign head_enter = head_valid && head_op == BC_CONTROL && head_scalar[31:28] == CTL_ENTER_SIMD;
  assign simd_mode_next = head_enter || (simd_mode && !(e_fire && e_leave));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      simd_mode <= 1'b0;
    end else begin
      simd_mode <= simd_mode_next;
    end
  end

  // kernel buffer
  logic [KBUF_ENTRIES-1:0] fetch_select;
  logic [BUNDLE_BITS-1:0]  fetch_bundle;
  logic [MAILBOXES-1:0]    wait_read [KBUF_ENTRIES];
  logic [2:0]              wait_write [KBUF_ENTRIES];

  pec_tile_kbuf u_kbuf (
    .clk(clk),
    .scan_en(scan_en),
    .present(present),
    .load(head_load),
    .load_entry(head_scalar[3:0]),
    .load_bundle(head_bundle),
    .fetch_select(fetch_select),
    .fetch_bundle(fetch_bundle),
    .wait_read(wait_read),
    .wait_write(wait_write)
  );

  // mailboxes
  logic [NUM_THREADS-1:0] mailbox_full [MAILBOXES];
  logic [31:0]            mailbox_word [MAILBOXES];
  logic [31:0]            mailbox_words [MAILBOXES][NUM_THREADS];
  logic [MAILBOXES-1:0]   mailbox_empty;
  logic                   fill_in_valid [4];
  logic [2:0]             fill_in_thread [4];
  logic [31:0]            fill_in_data [4];
  logic [NUM_THREADS-1:0] neighbor_full [4];
  logic                   fill_out_valid [4];
  logic [2:0]             fill_out_thread [4];
  logic [31:0]            fill_out_data [4];
  logic [NUM_THREADS-1:0] fill_pending [4];

  assign fill_in_valid[MB_N] = mb_n_in_valid;
  assign fill_in_valid[MB_E] = mb_e_in_valid;
  assign fill_in_valid[MB_S] = mb_s_in_valid;
  assign fill_in_valid[MB_W] = mb_w_in_valid;
  assign fill_in_thread[MB_N] = mb_n_in_thread;
  assign fill_in_thread[MB_E] = mb_e_in_thread;
  assign fill_in_thread[MB_S] = mb_s_in_thread;
  assign fill_in_thread[MB_W] = mb_w_in_thread;
  assign fill_in_data[MB_N] = mb_n_in_data;
  assign fill_in_data[MB_E] = mb_e_in_data;
  assign fill_in_data[MB_S] = mb_s_in_data;
  assign fill_in_data[MB_W] = mb_w_in_data;
  assign neighbor_full[MB_N] = mb_n_in_full;
  assign neighbor_full[MB_E] = mb_e_in_full;
  assign neighbor_full[MB_S] = mb_s_in_full;
  assign neighbor_full[MB_W] = mb_w_in_full;

  for (genvar d = 0; d < 4; d++) begin : g_mailbox
    pec_tile_mailbox u_mailbox (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .fill(fill_in_valid[d]),
      .fill_thread(fill_in_thread[d]),
      .fill_data(fill_in_data[d]),
      .empty(mailbox_empty[d]),
      .thread(e_thread_select),
      .full(mailbox_full[d]),
      .word(mailbox_word[d]),
      .words(mailbox_words[d])
    );
  end

  assign mb_n_full = mailbox_full[MB_N];
  assign mb_e_full = mailbox_full[MB_E];
  assign mb_s_full = mailbox_full[MB_S];
  assign mb_w_full = mailbox_full[MB_W];

  pec_tile_colbox u_colbox (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill(col_in_valid),
    .fill_thread(col_in_thread),
    .fill_data(col_in_data),
    .empty(mailbox_empty[MB_COL]),
    .thread(e_thread_select),
    .full(mailbox_full[MB_COL]),
    .word(mailbox_word[MB_COL]),
    .words(mailbox_words[MB_COL]),
    .credit_valid(col_credit_valid),
    .credit_thread(col_credit_thread)
  );

  // decode
  tile_control_t d_control;
  logic [2:0]    read_index [4];
  logic [31:0]   read_data [4];
  logic [31:0]   accumulator;
  logic [31:0]   d_operand [4];
  logic [3:0]    d_bypass;
  logic          ahead_write;

  assign ahead_write = e_valid && e_control.alu_register && e_thread == d_thread;

  pec_tile_decode u_decode (
    .bundle(d_bundle),
    .scalar(d_scalar),
    .simd(d_simd),
    .thread(d_thread),
    .tile_row(tile_row),
    .tile_col(tile_col),
    .present(present),
    .read_index(read_index),
    .read_data(read_data),
    .accumulator(accumulator),
    .ahead_write(ahead_write),
    .ahead_index(e_control.alu_index),
    .control(d_control),
    .operand(d_operand),
    .bypass(d_bypass)
  );

  pec_tile_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_thread(d_thread_select),
    .read_index(read_index),
    .read_data(read_data),
    .alu_write(w_valid && w_alu_register),
    .alu_thread(w_thread_select),
    .alu_index(w_alu_index),
    .alu_data(w_alu_result),
    .mac_write(w_valid && w_mac_register),
    .mac_thread(w_thread_select),
    .mac_index(w_mac_index),
    .mac_data(accumulator_next)
  );

  // execute operands: mailbox words, then the W result, then the value from D
  logic [31:0]                      held_operand [2];
  logic [31:0]                      operand [2];
  logic [MAILBOXES-1:0]             operand_mailbox [2];
  logic [MAILBOXES*NUM_THREADS-1:0] d_mac_source [2];
  logic [15:0]                      held_mac_operand [2];
  logic [15:0]                      mac_operand [2];

  assign operand_mailbox[0] = e_control.alu_a_mailbox;
  assign operand_mailbox[1] = e_control.alu_b_mailbox;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      held_operand[p] = e_bypass[p] ? w_alu_result : e_operand[p];
      operand[p] = '0;
      for (int m = 0; m < MAILBOXES; m++) begin
        operand[p] = operand[p] | (mailbox_word[m] & {32{operand_mailbox[p][m]}});
      end
      if (operand_mailbox[p] == '0) begin
        operand[p] = held_operand[p];
      end
    end
  end

  // the multiplier path is the longest in E, so its mailbox and thread select
  // are combined in D into one-hot bits that each pick a single word
  always_comb begin
    for (int m = 0; m < MAILBOXES; m++) begin
      for (int t = 0; t < NUM_THREADS; t++) begin
        d_mac_source[0][m*NUM_THREADS+t] = d_control.mac_a_mailbox[m] && d_thread_select[t];
        d_mac_source[1][m*NUM_THREADS+t] = d_control.mac_b_mailbox[m] && d_thread_select[t];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      held_mac_operand[q] = e_bypass[q+2] ? w_alu_result[15:0] : e_mac_operand[q];
      mac_operand[q] = '0;
      for (int m = 0; m < MAILBOXES; m++) begin
        for (int t = 0; t < NUM_THREADS; t++) begin
          mac_operand[q] = mac_operand[q] | (mailbox_words[m][t][15:0] & {16{e_mac_source[q][m*NUM_THREADS+t]}});
        end
      end
      if (e_mac_source[q] == '0) begin
        mac_operand[q] = held_mac_operand[q];
      end
    end
  end

  logic [31:0] alu_result;
  logic        alu_taken;

  pec_tile_alu u_alu (
    .code(e_control.alu_code),
    .a(operand[0]),
    .b(operand[1]),
    .result(alu_result),
    .taken(alu_taken)
  );

  pec_tile_mac u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .multiplicand(mac_operand[0]),
    .multiplier(mac_operand[1]),
    .product(product),
    .accumulate_code(w_mac_code),
    .accumulate_thread(w_thread_select),
    .accumulate_product(w_product),
    .accumulator_next(accumulator_next),
    .read_thread(d_thread_select),
    .read_data(accumulator)
  );

  // blocking decision, taken only for broadcast bundles
  logic [MAILBOXES-1:0]   reads;
  logic [MAILBOXES-1:0]   block_reads;
  logic [MAILBOXES-1:0]   block_writes;
  logic                   result_room;
  logic                   can_complete;
  logic [NUM_THREADS-1:0] thread_full [MAILBOXES];

  assign reads = e_control.alu_a_mailbox | e_control.alu_b_mailbox
              | e_control.mac_a_mailbox | e_control.mac_b_mailbox;
  assign block_reads = ({MAILBOXES{e_control.alu_block}} & (e_control.alu_a_mailbox | e_control.alu_b_mailbox))
                    | ({MAILBOXES{e_control.mac_block}} & (e_control.mac_a_mailbox | e_control.mac_b_mailbox));
  assign block_writes = {MAILBOXES{e_control.alu_block}} & e_control.alu_mailbox;
  assign result_room = !col_out_full && !col_out_valid;

  always_comb begin
    can_complete = 1'b1;
    for (int m = 0; m < MAILBOXES; m++) begin
      thread_full[m] = mailbox_full[m] & e_thread_select;
      if (block_reads[m] && thread_full[m] == '0) begin
        can_complete = 1'b0;
      end
    end
    for (int d = 0; d < 4; d++) begin
      if (block_writes[d] && ((neighbor_full[d] | fill_pending[d]) & e_thread_select) != '0) begin
        can_complete = 1'b0;
      end
    end
    if (block_writes[MB_COL] && !result_room) begin
      can_complete = 1'b0;
    end
  end

  assign e_block = e_simd && !can_complete;
  assign e_hold = e_valid && e_block;
  assign e_fire = e_valid && !e_block;
  assign mailbox_empty = {MAILBOXES{e_fire}} & reads;

  // threads
  logic [NUM_THREADS-1:0] grant;
  logic                   issue;
  logic                   issue_enable;
  logic [NUM_THREADS-1:0] running;
  logic                   running_next;
  logic                   result_pending;
  logic                   thread_update;
  logic [2:0]             grant_thread;

  assign issue_enable = !simd_mode && !head_to_decode && !(d_valid && d_simd) && !(e_valid && e_simd);
  assign result_pending = col_out_valid || (d_valid && d_control.alu_mailbox[MB_COL])
                       || (e_valid && e_control.alu_mailbox[MB_COL]);
  assign thread_update = e_fire && !e_simd;

  pec_tile_threads u_threads (
    .clk(clk),
    .rst_n(rst_n),
    .wait_read(wait_read),
    .wait_write(wait_write),
    .mailbox_full(mailbox_full),
    .fill_pending(fill_pending),
    .result_pending(result_pending),
    .neighbor_full(neighbor_full),
    .col_out_full(col_out_full),
    .thread_busy(thread_busy),
    .start_hold(start_hold),
    .issue_enable(issue_enable),
    .update(thread_update),
    .update_thread(e_thread_select),
    .branch_taken(alu_taken),
    .branch_target(e_control.alu_target),
    .halt(e_control.alu_code == ALU_HALT),
    .start(start_apply),
    .start_thread(head_start_thread),
    .start_pc(head_scalar[3:0]),
    .grant(grant),
    .issue(issue),
    .fetch_select(fetch_select),
    .running(running),
    .running_next(running_next)
  );

  always_comb begin
    grant_thread = '0;
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (grant[t]) begin
        grant_thread = 3'(t);
      end
    end
  end

  // D register
  assign d_hold = d_valid && e_hold;
  assign d_free = !d_hold;
  assign d_valid_next = d_hold || (head_to_decode && d_free) || issue;

  pec_clkgate u_decode_gate (
    .clk(clk),
    .enable(d_valid || head_valid || running != '0 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(d_clk)
  );

  always_ff @(posedge d_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_simd <= 1'b0;
      d_leave <= 1'b0;
      d_thread <= '0;
      d_thread_select <= '0;
      d_bundle <= '0;
      d_scalar <= '0;
    end else if (!d_hold) begin
      d_valid <= d_valid_next;
      if (head_to_decode) begin
        d_simd <= 1'b1;
        d_leave <= head_leave;
        d_thread <= '0;
        d_thread_select <= NUM_THREADS'(1);
        d_bundle <= head_leave ? '0 : head_bundle;
        d_scalar <= head_scalar;
      end else begin
        d_simd <= 1'b0;
        d_leave <= 1'b0;
        d_thread <= grant_thread;
        d_thread_select <= grant;
        d_bundle <= fetch_bundle;
        d_scalar <= '0;
      end
    end
  end

  // E register, held operands take the W result while blocked
  assign e_valid_next = e_hold || d_valid;

  pec_clkgate u_execute_gate (
    .clk(clk),
    .enable(d_valid || e_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(e_clk)
  );

  always_ff @(posedge e_clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_simd <= 1'b0;
      e_leave <= 1'b0;
      e_thread <= '0;
      e_thread_select <= '0;
      e_control <= '0;
      e_bypass <= '0;
      for (int p = 0; p < 2; p++) begin
        e_operand[p] <= '0;
        e_mac_operand[p] <= '0;
        e_mac_source[p] <= '0;
      end
    end else if (e_hold) begin
      e_bypass <= '0;
      for (int p = 0; p < 2; p++) begin
        e_operand[p] <= held_operand[p];
        e_mac_operand[p] <= held_mac_operand[p];
      end
    end else begin
      e_valid <= e_valid_next;
      e_simd <= d_simd;
      e_leave <= d_leave;
      e_thread <= d_thread;
      e_thread_select <= d_thread_select;
      e_control <= d_control;
      e_bypass <= d_bypass;
      for (int p = 0; p < 2; p++) begin
        e_operand[p] <= d_operand[p];
        e_mac_operand[p] <= d_operand[p+2][15:0];
        e_mac_source[p] <= d_mac_source[p];
      end
    end
  end

  // W register
  assign w_valid_next = e_fire;

  pec_clkgate u_write_gate (
    .clk(clk),
    .enable(e_valid || w_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_thread_select <= '0;
      w_alu_register <= 1'b0;
      w_alu_index <= '0;
      w_alu_result <= '0;
      w_mac_code <= MAC_NOP;
      w_mac_register <= 1'b0;
      w_mac_index <= '0;
      w_product <= '0;
    end else begin
      w_valid <= w_valid_next;
      w_thread_select <= e_thread_select;
      w_alu_register <= e_fire && e_control.alu_register;
      w_alu_index <= e_control.alu_index;
      w_alu_result <= alu_result;
      w_mac_code <= e_fire ? e_control.mac_code : MAC_NOP;
      w_mac_register <= e_fire && e_control.mac_register;
      w_mac_index <= e_control.mac_index;
      w_product <= product;
    end
  end

  // outgoing fills, one boundary register per direction, kept inverted like
  // the mailbox flags for the same pin budget
  for (genvar d = 0; d < 4; d++) begin : g_fill_out
    logic        send;
    logic        data_clk;
    logic        valid_n;
    logic [2:0]  thread_n;
    logic [31:0] data_n;

    assign send = e_fire && e_control.alu_mailbox[d];

    pec_clkgate u_gate (
      .clk(clk),
      .enable(send || !rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_n <= 1'b1;
      end else begin
        valid_n <= !send;
      end
    end

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        thread_n <= '1;
        data_n <= '1;
      end else begin
        thread_n <= ~e_thread;
        data_n <= ~alu_result;
      end
    end

    assign fill_out_valid[d] = !valid_n;
    assign fill_out_thread[d] = ~thread_n;
    assign fill_out_data[d] = ~data_n;

    always_comb begin
      for (int t = 0; t < NUM_THREADS; t++) begin
        fill_pending[d][t] = !valid_n && thread_n == ~3'(t);
      end
    end
  end

  assign mb_n_out_valid = fill_out_valid[MB_N];
  assign mb_n_out_thread = fill_out_thread[MB_N];
  assign mb_n_out_data = fill_out_data[MB_N];
  assign mb_e_out_valid = fill_out_valid[MB_E];
  assign mb_e_out_thread = fill_out_thread[MB_E];
  assign mb_e_out_data = fill_out_data[MB_E];
  assign mb_s_out_valid = fill_out_valid[MB_S];
  assign mb_s_out_thread = fill_out_thread[MB_S];
  assign mb_s_out_data = fill_out_data[MB_S];
  assign mb_w_out_valid = fill_out_valid[MB_W];
  assign mb_w_out_thread = fill_out_thread[MB_W];
  assign mb_w_out_data = fill_out_data[MB_W];

  // result words, dropped without room unless blocking
  logic result_send;
  logic result_clk;

  assign result_send = e_fire && e_control.alu_mailbox[MB_COL] && result_room;

  pec_clkgate u_result_gate (
    .clk(clk),
    .enable(result_send || !rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_out_valid <= 1'b0;
    end else begin
      col_out_valid <= result_send;
    end
  end

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      col_out_data <= '0;
    end else begin
      col_out_data <= alu_result;
    end
  end

  // status, where broadcast bundles do not count as thread work
  assign thread_bundles_next = issue || (d_hold && !d_simd) || (e_hold && !e_simd)
                            || (!e_hold && d_valid && !d_simd) || (e_fire && !e_simd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_simd <= 1'b0;
      busy_threads <= 1'b0;
    end else begin
      busy_simd <= simd_mode_next || intake_occupied_next;
      busy_threads <= running_next || thread_bundles_next;
    end
  end

endmodule
