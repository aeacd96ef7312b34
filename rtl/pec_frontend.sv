module pec_frontend
  import pec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // network links
  input  logic                        net_in_valid,
  output logic                        net_in_ready,
  input  logic [127:0]                net_in_data,
  output logic                        net_out_valid,
  input  logic                        net_out_ready,
  output logic [127:0]                net_out_data,

  // row controllers
  input  logic [1:0]                  row_playing,
  input  logic [1:0]                  row_quiet,
  input  logic [1:0][31:0]            played_cycles,
  output logic [1:0]                  go,
  output logic [1:0][3:0]             go_index,
  output logic [1:0]                  ksram_write,
  output logic [7:0]                  ksram_addr,
  output logic [121:0]                ksram_data,
  output logic [1:0]                  index_write,
  output logic [3:0]                  index_select,
  output logic [23:0]                 index_entry,
  output logic [1:0]                  beat_valid,
  output logic [1:0]                  beat_op,
  output logic [BUNDLE_BITS-1:0]      beat_bundle,
  output logic [SCALAR_BITS-1:0]      beat_scalar,

  // column controllers
  output logic [3:0]                  col_access,
  output logic                        col_write,
  output logic [7:0]                  col_addr,
  output logic [63:0]                 col_wdata,
  input  logic [3:0][63:0]            col_read_data,
  output logic [3:0]                  stream_start,
  output logic [7:0]                  stream_addr,
  output logic [15:0]                 stream_count,
  output logic [1:0]                  stream_lanes,
  output logic [THREAD_BITS-1:0]      stream_thread,
  input  logic [3:0]                  stream_active,
  output logic [3:0]                  result_set,
  output logic [1:0]                  result_lanes,
  output logic [7:0]                  result_addr,
  input  logic [3:0]                  result_pending,

  // tiles
  input  logic [7:0]                  tile_busy_threads,
  input  logic [7:0]                  tile_busy_simd,
  input  logic [7:0]                  tile_col_out_valid,
  output logic [7:0]                  threads_running,

  // counters kept with the apb registers
  output logic                        command_done,
  output logic                        kernel_done,
  output logic                        unknown_command
);

  typedef enum logic [1:0] {
    HEADER,
    EXEC,
    READ,
    DRAIN
  } state_t;

  localparam int ENTRY_BITS = 92;

  // inbound buffer keeps the command code and bits 121:0, the only ones
  // that any header or payload uses
  logic               head_valid;
  logic [125:0]       head;
  logic               head_pop;
  logic               unused_in;

  // command registers
  state_t                 state;
  logic [3:0]             cmd_q;
  logic [7:0]             tag_q;
  logic [15:0]            count_q;
  logic [7:0]             addr_q;
  logic [3:0]             index0_q;
  logic [3:0]             index1_q;
  logic [3:0]             tiles_q;
  logic [1:0]             lanes_q;
  logic [1:0]             column_q;
  logic [THREAD_BITS-1:0] thread_q;
  logic                   row_q;
  logic [1:0]             rows_q;
  logic [23:0]            entry_q;

  // requests toward the controllers
  logic [1:0]             go_q;
  logic [1:0]             ksram_write_q;
  logic [1:0]             index_write_q;
  logic [1:0]             beat_valid_q;
  logic [1:0]             beat_op_q;
  logic [SCALAR_BITS-1:0] beat_scalar_q;
  logic [3:0]             col_access_q;
  logic                   col_write_q;
  logic [7:0]             access_addr_q;
  logic [121:0]           payload_q;
  logic [3:0]             stream_start_q;
  logic [3:0]             result_set_q;
  logic                   read_return_q;
  logic                   lock_q;
  logic [7:0]             threads_q;
  logic [7:0]             running_q;
  logic                   command_done_q;
  logic                   kernel_done_q;
  logic                   unknown_q;

  // kernel run slots, slot 1 only for a run of row 1 alone
  logic [1:0]             slot_active_q;
  logic [1:0][7:0]        slot_tag_q;
  logic [1:0][1:0]        slot_rows_q;

  // next values
  state_t                 state_next;
  logic                   finish;
  logic                   header_take;
  logic                   known_cmd;
  logic [1:0]             go_next;
  logic [1:0]             ksram_write_next;
  logic [1:0]             index_write_next;
  logic [1:0]             beat_valid_next;
  logic [1:0]             beat_op_next;
  logic [SCALAR_BITS-1:0] beat_scalar_next;
  logic [3:0]             col_access_next;
  logic                   col_write_next;
  logic [3:0]             stream_start_next;
  logic [3:0]             result_set_next;
  logic                   payload_load;
  logic                   payload_clear;
  logic                   step;
  logic                   slot_take;
  logic                   engine_push;
  logic [ENTRY_BITS-1:0]  engine_entry;
  logic                   engine_grant;
  logic                   lock_set;

  logic [1:0]             row_busy;
  logic [1:0]             run_pending;
  logic [1:0]             slot_ready;
  logic                   run_slot;
  logic                   run_ok;
  logic                   fence_ok;
  logic                   stream_useful;
  logic                   status_ok;
  logic [3:0]             column_onehot;
  logic [13:0]            status_word;

  logic                   queue_push;
  logic [ENTRY_BITS-1:0]  queue_entry;
  logic [2:0]             queue_count;
  logic                   queue_full;
  logic [ENTRY_BITS-1:0]  queue_head;
  logic                   completion_push;
  logic                   completion_slot;
  logic [63:0]            completion_data;
  logic                   read_reserve_ok;

  logic                   payload_enable;
  logic                   payload_clk;

  pec_link_in #(
    .WIDTH(126)
  ) u_link_in (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(net_in_valid),
    .in_ready(net_in_ready),
    .in_data({net_in_data[127:124], net_in_data[121:0]}),
    .out_valid(head_valid),
    .out_data(head),
    .out_pop(head_pop)
  );

  // bits 123:122 carry nothing in any packet
  assign unused_in = ^net_in_data[123:122];

  // wait conditions
  assign row_busy = row_playing | go_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      run_pending[r] = (slot_active_q[0] && slot_rows_q[0][r])
                    || (slot_active_q[1] && slot_rows_q[1][r]);
      slot_ready[r] = slot_active_q[r] && (slot_rows_q[r] & row_busy) == 2'b00;
    end
  end

  assign run_slot = (rows_q == 2'b10);
  assign run_ok = (rows_q & (row_busy | run_pending)) == 2'b00 && !slot_active_q[run_slot];

  assign fence_ok = row_busy == 2'b00
                 && row_quiet == 2'b11
                 && stream_active == 4'd0
                 && stream_start_q == 4'd0
                 && result_pending == 4'd0
                 && tile_col_out_valid == 8'd0
                 && threads_q == 8'd0
                 && slot_active_q == 2'b00
                 && beat_valid_q == 2'b00;

  // a status waits for the thread starts ahead of it to reach the tiles,
  // but not for a playing kernel
  assign status_ok = ((row_busy | (row_quiet & ~beat_valid_q)) == 2'b11);

  // a stream that can deliver nothing has no effect and does not wait
  assign stream_useful = count_q != 16'd0 && lanes_q != 2'b00 && tiles_q != 4'd0
                      && 32'(thread_q) < NUM_THREADS;

  assign column_onehot = 4'b0001 << column_q;
  assign status_word = {stream_active, row_playing, running_q};

  assign known_cmd = head[125:122] >= CMD_KSRAM_WRITE && head[125:122] <= CMD_FENCE;

  // output queue reservation for column reads in flight
  assign read_reserve_ok = ({1'b0, queue_count} + {3'b0, col_access_q != 4'd0} + {3'b0, read_return_q}) < 4'd4;

  // command engine
  always_comb begin
    state_next = state;
    finish = 1'b0;
    header_take = 1'b0;
    head_pop = 1'b0;
    go_next = 2'b00;
    ksram_write_next = 2'b00;
    index_write_next = 2'b00;
    beat_valid_next = 2'b00;
    beat_op_next = BC_NONE;
    beat_scalar_next = '0;
    col_access_next = 4'd0;
    col_write_next = 1'b0;
    stream_start_next = 4'd0;
    result_set_next = 4'd0;
    payload_load = 1'b0;
    payload_clear = 1'b0;
    step = 1'b0;
    slot_take = 1'b0;
    engine_push = 1'b0;
    engine_entry = '0;
    lock_set = 1'b0;

    case (state)
      HEADER: begin
        if (head_valid) begin
          head_pop = 1'b1;
          header_take = known_cmd;
          if (known_cmd) begin
            state_next = EXEC;
          end
        end
      end

      EXEC: begin
        case (cmd_q)
          CMD_KSRAM_WRITE: begin
            if (count_q == 16'd0) begin
              finish = 1'b1;
            end else if (!row_busy[row_q] && head_valid) begin
              head_pop = 1'b1;
              payload_load = 1'b1;
              step = 1'b1;
              ksram_write_next[row_q] = 1'b1;
              finish = (count_q == 16'd1);
            end
          end

          CMD_INDEX_WRITE: begin
            if (!row_busy[row_q]) begin
              index_write_next[row_q] = 1'b1;
              finish = 1'b1;
            end
          end

          CMD_KERNEL_RUN: begin
            if (run_ok) begin
              go_next = rows_q;
              slot_take = 1'b1;
              finish = 1'b1;
            end
          end

          CMD_KBUF_LOAD: begin
            if (count_q == 16'd0) begin
              finish = 1'b1;
            end else if (!row_busy[row_q] && head_valid) begin
              head_pop = 1'b1;
              payload_load = 1'b1;
              step = 1'b1;
              beat_valid_next[row_q] = 1'b1;
              beat_op_next = BC_LOAD;
              beat_scalar_next = {4'd0, tiles_q, 20'd0, index0_q};
              finish = (count_q == 16'd1);
            end
          end

          CMD_THREAD_START: begin
            if (!row_busy[row_q]) begin
              payload_clear = 1'b1;
              beat_valid_next[row_q] = 1'b1;
              beat_op_next = BC_CONTROL;
              beat_scalar_next = {CTL_THREAD_START, tiles_q, 1'b0, thread_q, 16'd0, index0_q};
              finish = 1'b1;
            end
          end

          CMD_COL_WRITE: begin
            if (count_q == 16'd0) begin
              finish = 1'b1;
            end else if (head_valid) begin
              head_pop = 1'b1;
              payload_load = 1'b1;
              step = 1'b1;
              col_access_next = tiles_q;
              col_write_next = 1'b1;
              finish = (count_q == 16'd1);
            end
          end

          CMD_COL_READ: begin
            engine_push = 1'b1;
            engine_entry = {CMD_COL_READ, tag_q, count_q, 64'd0};
            if (engine_grant) begin
              lock_set = 1'b1;
              state_next = READ;
            end
          end

          CMD_COL_STREAM: begin
            if (!stream_useful) begin
              finish = 1'b1;
            end else if ((tiles_q & (stream_active | stream_start_q)) == 4'd0) begin
              stream_start_next = tiles_q;
              finish = 1'b1;
            end
          end

          CMD_COL_RESULT: begin
            result_set_next = column_onehot;
            finish = 1'b1;
          end

          CMD_STATUS: begin
            engine_push = status_ok;
            engine_entry = {CMD_STATUS, tag_q, 16'd0, 50'd0, status_word};
            finish = engine_grant;
          end

          default: begin
            engine_push = fence_ok;
            engine_entry = {CMD_FENCE, tag_q, 16'd0, 64'd0};
            finish = engine_grant;
          end
        endcase

        if (finish) begin
          state_next = HEADER;
        end
      end

      READ: begin
        if (count_q == 16'd0) begin
          state_next = DRAIN;
        end else if (read_reserve_ok) begin
          step = 1'b1;
          col_access_next = column_onehot;
        end
      end

      default: begin
        if (col_access_q == 4'd0 && !read_return_q) begin
          finish = 1'b1;
          state_next = HEADER;
        end
      end
    endcase
  end

  // response queue: a column read owns it from its header to its last row,
  // and a finished kernel run goes ahead of the engine's own responses
  assign queue_full = (queue_count == 3'd4);
  assign completion_slot = !slot_ready[0];
  assign completion_push = !read_return_q && !lock_q && slot_ready != 2'b00 && !queue_full;
  assign engine_grant = engine_push && !read_return_q && !completion_push && !queue_full;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      completion_data[32*r +: 32] = slot_rows_q[completion_slot][r] ? played_cycles[r] : 32'd0;
    end
  end

  always_comb begin
    queue_push = 1'b1;
    if (read_return_q) begin
      queue_entry = {4'd0, 8'd0, 16'd0, col_read_data[column_q]};
    end else if (completion_push) begin
      queue_entry = {CMD_KERNEL_RUN, slot_tag_q[completion_slot], 16'd0, completion_data};
    end else begin
      queue_entry = engine_entry;
      queue_push = engine_grant;
    end
  end

  pec_link_out #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(4)
  ) u_link_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_data(queue_entry),
    .count(queue_count),
    .out_valid(net_out_valid),
    .out_ready(net_out_ready),
    .out_data(queue_head)
  );

  assign net_out_data = {queue_head[91:88], 4'd0, queue_head[87:80], queue_head[79:64], 32'd0, queue_head[63:0]};

  // command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      cmd_q <= '0;
      tag_q <= '0;
      count_q <= '0;
      addr_q <= '0;
      index0_q <= '0;
      index1_q <= '0;
      tiles_q <= '0;
      lanes_q <= '0;
      column_q <= '0;
      thread_q <= '0;
      row_q <= 1'b0;
      rows_q <= '0;
      entry_q <= '0;
    end else begin
      state <= state_next;
      if (header_take) begin
        cmd_q <= head[125:122];
        tag_q <= head[119:112];
        count_q <= head[111:96];
        addr_q <= head[95:88];
        index0_q <= head[87:84];
        index1_q <= head[83:80];
        tiles_q <= head[79:76];
        lanes_q <= head[75:74];
        column_q <= head[73:72];
        thread_q <= head[71:69];
        row_q <= head[68];
        rows_q <= head[67:66];
        entry_q <= head[23:0];
      end else if (step) begin
        count_q <= count_q - 16'd1;
        addr_q <= addr_q + 8'd1;
        index0_q <= index0_q + 4'd1;
      end
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_q <= '0;
      ksram_write_q <= '0;
      index_write_q <= '0;
      beat_valid_q <= '0;
      beat_op_q <= BC_NONE;
      beat_scalar_q <= '0;
      col_access_q <= '0;
      col_write_q <= 1'b0;
      access_addr_q <= '0;
      stream_start_q <= '0;
      result_set_q <= '0;
      read_return_q <= 1'b0;
      lock_q <= 1'b0;
      threads_q <= '0;
      running_q <= '0;
      command_done_q <= 1'b0;
      kernel_done_q <= 1'b0;
      unknown_q <= 1'b0;
    end else begin
      go_q <= go_next;
      ksram_write_q <= ksram_write_next;
      index_write_q <= index_write_next;
      beat_valid_q <= beat_valid_next;
      beat_op_q <= beat_op_next;
      beat_scalar_q <= beat_scalar_next;
      col_access_q <= col_access_next;
      col_write_q <= col_write_next;
      if (step) begin
        access_addr_q <= addr_q;
      end
      stream_start_q <= stream_start_next;
      result_set_q <= result_set_next;
      read_return_q <= col_access_q != 4'd0 && !col_write_q;
      if (lock_set) begin
        lock_q <= 1'b1;
      end else if (state == DRAIN && finish) begin
        lock_q <= 1'b0;
      end
      threads_q <= tile_busy_threads;
      // a tile in SIMD mode is busy with the kernel's bundles, which do not
      // count as a running thread
      running_q <= tile_busy_threads & ~tile_busy_simd;
      command_done_q <= finish && cmd_q != CMD_KERNEL_RUN;
      kernel_done_q <= completion_push;
      unknown_q <= state == HEADER && head_valid && !known_cmd;
    end
  end

  // kernel run slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active_q <= '0;
      slot_tag_q <= '0;
      slot_rows_q <= '0;
    end else begin
      if (completion_push) begin
        slot_active_q[completion_slot] <= 1'b0;
      end
      if (slot_take) begin
        slot_active_q[run_slot] <= 1'b1;
        slot_tag_q[run_slot] <= tag_q;
        slot_rows_q[run_slot] <= rows_q;
      end
    end
  end

  // payload register, shared by kernel words, kernel-buffer bundles and
  // column rows
  assign payload_enable = payload_load || payload_clear || !rst_n;

  pec_clkgate u_payload_gate (
    .clk(clk),
    .enable(payload_enable),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (!rst_n || payload_clear) begin
      payload_q <= '0;
    end else begin
      payload_q <= head[121:0];
    end
  end

  // outputs
  assign go = go_q;
  assign go_index = {index1_q, index0_q};
  assign ksram_write = ksram_write_q;
  assign ksram_addr = access_addr_q;
  assign ksram_data = payload_q;
  assign index_write = index_write_q;
  assign index_select = index0_q;
  assign index_entry = entry_q;
  assign beat_valid = beat_valid_q;
  assign beat_op = beat_op_q;
  assign beat_bundle = payload_q[BUNDLE_BITS-1:0];
  assign beat_scalar = beat_scalar_q;
  assign col_access = col_access_q;
  assign col_write = col_write_q;
  assign col_addr = access_addr_q;
  assign col_wdata = payload_q[63:0];
  assign stream_start = stream_start_q;
  assign stream_addr = addr_q;
  assign stream_count = count_q;
  assign stream_lanes = lanes_q;
  assign stream_thread = thread_q;
  assign result_set = result_set_q;
  assign result_lanes = lanes_q;
  assign result_addr = addr_q;
  assign threads_running = running_q;
  assign command_done = command_done_q;
  assign kernel_done = kernel_done_q;
  assign unknown_command = unknown_q;

endmodule
