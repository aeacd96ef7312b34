module pec_cluster
  import pec_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           net_in_valid,
  output logic                           net_in_ready,
  input  logic [127:0]                   net_in_data,
  output logic                           net_out_valid,
  input  logic                           net_out_ready,
  output logic [127:0]                   net_out_data,
  input  logic                           pclk,
  input  logic                           presetn,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,
  input  logic                           scan_en,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  localparam int NT = NUM_THREADS;
  localparam int TILE_CHAINS = 8 * TILE_SCAN_CHAINS;

  // mailbox sides, in the order n, e, s, w
  localparam int SIDE_N = 0;
  localparam int SIDE_E = 1;
  localparam int SIDE_S = 2;
  localparam int SIDE_W = 3;

  // resets
  logic rst_clk_n;
  logic presetn_clk_n;
  logic rst_pclk_n;
  logic presetn_pclk_n;

  // tiles, indexed 4 * row + column
  logic [7:0][TILE_SCAN_CHAINS-1:0]  tile_scan_out;
  logic [7:0][1:0]                   tile_bc_op;
  logic [7:0][BUNDLE_BITS-1:0]       tile_bc_bundle;
  logic [7:0][SCALAR_BITS-1:0]       tile_bc_scalar;
  logic [7:0]                        tile_stall;
  logic [7:0]                        tile_stall_req;
  logic [7:0]                        tile_busy_simd;
  logic [7:0]                        tile_busy_threads;
  logic [7:0][3:0]                   mb_out_valid;
  logic [7:0][3:0][THREAD_BITS-1:0]  mb_out_thread;
  logic [7:0][3:0][31:0]             mb_out_data;
  logic [7:0][3:0][NT-1:0]           mb_full;
  logic [7:0][3:0]                   mb_in_valid;
  logic [7:0][3:0][THREAD_BITS-1:0]  mb_in_thread;
  logic [7:0][3:0][31:0]             mb_in_data;
  logic [7:0][3:0][NT-1:0]           mb_in_full;
  logic [7:0]                        tile_col_in_valid;
  logic [7:0][THREAD_BITS-1:0]       tile_col_in_thread;
  logic [7:0][31:0]                  tile_col_in_data;
  logic [7:0]                        tile_credit_valid;
  logic [7:0][THREAD_BITS-1:0]       tile_credit_thread;
  logic [7:0]                        tile_col_out_valid;
  logic [7:0][31:0]                  tile_col_out_data;
  logic [7:0]                        tile_col_out_full;
  logic [7:0][3:0]                   edge_unused;
  logic                              unused_outputs;

  // row controllers
  logic [1:0]                        playing;
  logic [1:0]                        playing_next;
  logic [1:0]                        row_quiet;
  logic [1:0][31:0]                  played_cycles;
  logic [1:0]                        stall_q;
  logic [1:0][1:0]                   source_op;
  logic [1:0][BUNDLE_BITS-1:0]       source_bundle;
  logic [1:0][SCALAR_BITS-1:0]       source_scalar;
  logic [1:0][23:0]                  apb_index_read;

  // front end requests
  logic [1:0]                        go;
  logic [1:0][3:0]                   go_index;
  logic [1:0]                        ksram_write;
  logic [7:0]                        ksram_addr;
  logic [121:0]                      ksram_data;
  logic [1:0]                        index_write;
  logic [3:0]                        index_select;
  logic [23:0]                       index_entry;
  logic [1:0]                        beat_valid;
  logic [1:0]                        beat_op;
  logic [BUNDLE_BITS-1:0]            beat_bundle;
  logic [SCALAR_BITS-1:0]            beat_scalar;
  logic [3:0]                        col_access;
  logic                              col_write;
  logic [7:0]                        col_addr;
  logic [63:0]                       col_wdata;
  logic [3:0][63:0]                  col_read_data;
  logic [3:0]                        stream_start;
  logic [7:0]                        stream_addr;
  logic [15:0]                       stream_count;
  logic [1:0]                        stream_lanes;
  logic [THREAD_BITS-1:0]            stream_thread;
  logic [3:0]                        stream_active;
  logic [3:0]                        result_set;
  logic [1:0]                        result_lanes;
  logic [7:0]                        result_addr;
  logic [3:0]                        result_pending;
  logic [7:0]                        threads_running;
  logic                              command_done;
  logic                              kernel_done;
  logic                              unknown_command;

  // apb index access
  logic [1:0]                        apb_index_write;
  logic [3:0]                        apb_index_select;
  logic [23:0]                       apb_index_entry;

  // resets, each synchronized into both domains
  pec_reset_sync u_reset_clk (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(rst_clk_n)
  );

  pec_reset_sync u_preset_clk (
    .clk(clk),
    .async_rst_n(presetn),
    .sync_rst_n(presetn_clk_n)
  );

  pec_reset_sync u_reset_pclk (
    .clk(pclk),
    .async_rst_n(rst_n),
    .sync_rst_n(rst_pclk_n)
  );

  pec_reset_sync u_preset_pclk (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(presetn_pclk_n)
  );

  // front end
  pec_frontend u_frontend (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .net_in_valid(net_in_valid),
    .net_in_ready(net_in_ready),
    .net_in_data(net_in_data),
    .net_out_valid(net_out_valid),
    .net_out_ready(net_out_ready),
    .net_out_data(net_out_data),
    .row_playing(playing),
    .row_quiet(row_quiet),
    .played_cycles(played_cycles),
    .go(go),
    .go_index(go_index),
    .ksram_write(ksram_write),
    .ksram_addr(ksram_addr),
    .ksram_data(ksram_data),
    .index_write(index_write),
    .index_select(index_select),
    .index_entry(index_entry),
    .beat_valid(beat_valid),
    .beat_op(beat_op),
    .beat_bundle(beat_bundle),
    .beat_scalar(beat_scalar),
    .col_access(col_access),
    .col_write(col_write),
    .col_addr(col_addr),
    .col_wdata(col_wdata),
    .col_read_data(col_read_data),
    .stream_start(stream_start),
    .stream_addr(stream_addr),
    .stream_count(stream_count),
    .stream_lanes(stream_lanes),
    .stream_thread(stream_thread),
    .stream_active(stream_active),
    .result_set(result_set),
    .result_lanes(result_lanes),
    .result_addr(result_addr),
    .result_pending(result_pending),
    .tile_busy_threads(tile_busy_threads),
    .tile_busy_simd(tile_busy_simd),
    .tile_col_out_valid(tile_col_out_valid),
    .threads_running(threads_running),
    .command_done(command_done),
    .kernel_done(kernel_done),
    .unknown_command(unknown_command)
  );

  // apb slave
  pec_apb u_apb (
    .pclk(pclk),
    .presetn_pclk_n(presetn_pclk_n),
    .rst_pclk_n(rst_pclk_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_clk_n(rst_clk_n),
    .presetn_clk_n(presetn_clk_n),
    .threads_running(threads_running),
    .rows_playing(playing),
    .command_done(command_done),
    .kernel_done(kernel_done),
    .unknown_command(unknown_command),
    .index_write(apb_index_write),
    .index_select(apb_index_select),
    .index_entry(apb_index_entry),
    .index_read(apb_index_read)
  );

  // group stall
  pec_stall u_stall (
    .clk(clk),
    .rst_n(rst_clk_n),
    .stall_req(tile_stall_req),
    .playing(playing),
    .playing_next(playing_next),
    .stall_q(stall_q)
  );


  // row controllers
  pec_rowctl u_rowctl0 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[0]),
    .go(go[0]),
    .go_index(go_index[0]),
    .playing(playing[0]),
    .playing_next(playing_next[0]),
    .quiet(row_quiet[0]),
    .played_cycles(played_cycles[0]),
    .ksram_write(ksram_write[0]),
    .ksram_addr(ksram_addr),
    .ksram_data(ksram_data),
    .index_write(index_write[0]),
    .index_select(index_select),
    .index_entry(index_entry),
    .apb_index_write(apb_index_write[0]),
    .apb_index_select(apb_index_select),
    .apb_index_entry(apb_index_entry),
    .apb_index_read(apb_index_read[0]),
    .beat_valid(beat_valid[0]),
    .beat_op(beat_op),
    .beat_bundle(beat_bundle),
    .beat_scalar(beat_scalar),
    .tile_busy_simd(tile_busy_simd[3:0]),
    .bc_op(source_op[0]),
    .bc_bundle(source_bundle[0]),
    .bc_scalar(source_scalar[0])
  );

  pec_rowctl u_rowctl1 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[1]),
    .go(go[1]),
    .go_index(go_index[1]),
    .playing(playing[1]),
    .playing_next(playing_next[1]),
    .quiet(row_quiet[1]),
    .played_cycles(played_cycles[1]),
    .ksram_write(ksram_write[1]),
    .ksram_addr(ksram_addr),
    .ksram_data(ksram_data),
    .index_write(index_write[1]),
    .index_select(index_select),
    .index_entry(index_entry),
    .apb_index_write(apb_index_write[1]),
    .apb_index_select(apb_index_select),
    .apb_index_entry(apb_index_entry),
    .apb_index_read(apb_index_read[1]),
    .beat_valid(beat_valid[1]),
    .beat_op(beat_op),
    .beat_bundle(beat_bundle),
    .beat_scalar(beat_scalar),
    .tile_busy_simd(tile_busy_simd[7:4]),
    .bc_op(source_op[1]),
    .bc_bundle(source_bundle[1]),
    .bc_scalar(source_scalar[1])
  );

  // column controllers, lane 0 is the row 0 tile

  pec_colctl u_colctl0 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .access_valid(col_access[0]),
    .access_write(col_write),
    .access_addr(col_addr),
    .access_wdata(col_wdata),
    .read_data(col_read_data[0]),
    .stream_start(stream_start[0]),
    .stream_addr(stream_addr),
    .stream_count(stream_count),
    .stream_lanes(stream_lanes),
    .stream_thread(stream_thread),
    .stream_active(stream_active[0]),
    .result_set(result_set[0]),
    .result_lanes(result_lanes),
    .result_addr(result_addr),
    .result_pending(result_pending[0]),
    .col_in_valid({tile_col_in_valid[4], tile_col_in_valid[0]}),
    .col_in_thread({tile_col_in_thread[4], tile_col_in_thread[0]}),
    .col_in_data({tile_col_in_data[4], tile_col_in_data[0]}),
    .col_credit_valid({tile_credit_valid[4], tile_credit_valid[0]}),
    .col_credit_thread({tile_credit_thread[4], tile_credit_thread[0]}),
    .col_out_valid({tile_col_out_valid[4], tile_col_out_valid[0]}),
    .col_out_data({tile_col_out_data[4], tile_col_out_data[0]}),
    .col_out_full({tile_col_out_full[4], tile_col_out_full[0]})
  );

  pec_colctl u_colctl1 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .access_valid(col_access[1]),
    .access_write(col_write),
    .access_addr(col_addr),
    .access_wdata(col_wdata),
    .read_data(col_read_data[1]),
    .stream_start(stream_start[1]),
    .stream_addr(stream_addr),
    .stream_count(stream_count),
    .stream_lanes(stream_lanes),
    .stream_thread(stream_thread),
    .stream_active(stream_active[1]),
    .result_set(result_set[1]),
    .result_lanes(result_lanes),
    .result_addr(result_addr),
    .result_pending(result_pending[1]),
    .col_in_valid({tile_col_in_valid[5], tile_col_in_valid[1]}),
    .col_in_thread({tile_col_in_thread[5], tile_col_in_thread[1]}),
    .col_in_data({tile_col_in_data[5], tile_col_in_data[1]}),
    .col_credit_valid({tile_credit_valid[5], tile_credit_valid[1]}),
    .col_credit_thread({tile_credit_thread[5], tile_credit_thread[1]}),
    .col_out_valid({tile_col_out_valid[5], tile_col_out_valid[1]}),
    .col_out_data({tile_col_out_data[5], tile_col_out_data[1]}),
    .col_out_full({tile_col_out_full[5], tile_col_out_full[1]})
  );

  pec_colctl u_colctl2 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .access_valid(col_access[2]),
    .access_write(col_write),
    .access_addr(col_addr),
    .access_wdata(col_wdata),
    .read_data(col_read_data[2]),
    .stream_start(stream_start[2]),
    .stream_addr(stream_addr),
    .stream_count(stream_count),
    .stream_lanes(stream_lanes),
    .stream_thread(stream_thread),
    .stream_active(stream_active[2]),
    .result_set(result_set[2]),
    .result_lanes(result_lanes),
    .result_addr(result_addr),
    .result_pending(result_pending[2]),
    .col_in_valid({tile_col_in_valid[6], tile_col_in_valid[2]}),
    .col_in_thread({tile_col_in_thread[6], tile_col_in_thread[2]}),
    .col_in_data({tile_col_in_data[6], tile_col_in_data[2]}),
    .col_credit_valid({tile_credit_valid[6], tile_credit_valid[2]}),
    .col_credit_thread({tile_credit_thread[6], tile_credit_thread[2]}),
    .col_out_valid({tile_col_out_valid[6], tile_col_out_valid[2]}),
    .col_out_data({tile_col_out_data[6], tile_col_out_data[2]}),
    .col_out_full({tile_col_out_full[6], tile_col_out_full[2]})
  );

  pec_colctl u_colctl3 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .access_valid(col_access[3]),
    .access_write(col_write),
    .access_addr(col_addr),
    .access_wdata(col_wdata),
    .read_data(col_read_data[3]),
    .stream_start(stream_start[3]),
    .stream_addr(stream_addr),
    .stream_count(stream_count),
    .stream_lanes(stream_lanes),
    .stream_thread(stream_thread),
    .stream_active(stream_active[3]),
    .result_set(result_set[3]),
    .result_lanes(result_lanes),
    .result_addr(result_addr),
    .result_pending(result_pending[3]),
    .col_in_valid({tile_col_in_valid[7], tile_col_in_valid[3]}),
    .col_in_thread({tile_col_in_thread[7], tile_col_in_thread[3]}),
    .col_in_data({tile_col_in_data[7], tile_col_in_data[3]}),
    .col_credit_valid({tile_credit_valid[7], tile_credit_valid[3]}),
    .col_credit_thread({tile_credit_thread[7], tile_credit_thread[3]}),
    .col_out_valid({tile_col_out_valid[7], tile_col_out_valid[3]}),
    .col_out_data({tile_col_out_data[7], tile_col_out_data[3]}),
    .col_out_full({tile_col_out_full[7], tile_col_out_full[3]})
  );

  // broadcast repeaters, one beside each tile

  pec_bcast_rep u_rep_r0c0 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[0]),
    .in_op(source_op[0]),
    .in_bundle(source_bundle[0]),
    .in_scalar(source_scalar[0]),
    .bc_op(tile_bc_op[0]),
    .bc_bundle(tile_bc_bundle[0]),
    .bc_scalar(tile_bc_scalar[0])
  );

  pec_bcast_rep u_rep_r0c1 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[0]),
    .in_op(source_op[0]),
    .in_bundle(source_bundle[0]),
    .in_scalar(source_scalar[0]),
    .bc_op(tile_bc_op[1]),
    .bc_bundle(tile_bc_bundle[1]),
    .bc_scalar(tile_bc_scalar[1])
  );

  pec_bcast_rep u_rep_r0c2 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[0]),
    .in_op(source_op[0]),
    .in_bundle(source_bundle[0]),
    .in_scalar(source_scalar[0]),
    .bc_op(tile_bc_op[2]),
    .bc_bundle(tile_bc_bundle[2]),
    .bc_scalar(tile_bc_scalar[2])
  );

  pec_bcast_rep u_rep_r0c3 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[0]),
    .in_op(source_op[0]),
    .in_bundle(source_bundle[0]),
    .in_scalar(source_scalar[0]),
    .bc_op(tile_bc_op[3]),
    .bc_bundle(tile_bc_bundle[3]),
    .bc_scalar(tile_bc_scalar[3])
  );

  pec_bcast_rep u_rep_r1c0 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[1]),
    .in_op(source_op[1]),
    .in_bundle(source_bundle[1]),
    .in_scalar(source_scalar[1]),
    .bc_op(tile_bc_op[4]),
    .bc_bundle(tile_bc_bundle[4]),
    .bc_scalar(tile_bc_scalar[4])
  );

  pec_bcast_rep u_rep_r1c1 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[1]),
    .in_op(source_op[1]),
    .in_bundle(source_bundle[1]),
    .in_scalar(source_scalar[1]),
    .bc_op(tile_bc_op[5]),
    .bc_bundle(tile_bc_bundle[5]),
    .bc_scalar(tile_bc_scalar[5])
  );

  pec_bcast_rep u_rep_r1c2 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[1]),
    .in_op(source_op[1]),
    .in_bundle(source_bundle[1]),
    .in_scalar(source_scalar[1]),
    .bc_op(tile_bc_op[6]),
    .bc_bundle(tile_bc_bundle[6]),
    .bc_scalar(tile_bc_scalar[6])
  );

  pec_bcast_rep u_rep_r1c3 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .stall(stall_q[1]),
    .in_op(source_op[1]),
    .in_bundle(source_bundle[1]),
    .in_scalar(source_scalar[1]),
    .bc_op(tile_bc_op[7]),
    .bc_bundle(tile_bc_bundle[7]),
    .bc_scalar(tile_bc_scalar[7])
  );

  assign tile_stall = {{4{stall_q[1]}}, {4{stall_q[0]}}};

  // neighbor mailboxes: north of row 0 meets south of row 1, east meets
  // west between adjacent columns, and a missing neighbor reads as zero
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_col
      localparam int I = 4 * r + c;

      if (r == 0) begin : g_north
        assign mb_in_valid[I][SIDE_N] = mb_out_valid[I+4][SIDE_S];
        assign mb_in_thread[I][SIDE_N] = mb_out_thread[I+4][SIDE_S];
        assign mb_in_data[I][SIDE_N] = mb_out_data[I+4][SIDE_S];
        assign mb_in_full[I][SIDE_N] = mb_full[I+4][SIDE_S];
        assign mb_in_valid[I][SIDE_S] = 1'b0;
        assign mb_in_thread[I][SIDE_S] = '0;
        assign mb_in_data[I][SIDE_S] = '0;
        assign mb_in_full[I][SIDE_S] = '0;
      end else begin : g_south
        assign mb_in_valid[I][SIDE_S] = mb_out_valid[I-4][SIDE_N];
        assign mb_in_thread[I][SIDE_S] = mb_out_thread[I-4][SIDE_N];
        assign mb_in_data[I][SIDE_S] = mb_out_data[I-4][SIDE_N];
        assign mb_in_full[I][SIDE_S] = mb_full[I-4][SIDE_N];
        assign mb_in_valid[I][SIDE_N] = 1'b0;
        assign mb_in_thread[I][SIDE_N] = '0;
        assign mb_in_data[I][SIDE_N] = '0;
        assign mb_in_full[I][SIDE_N] = '0;
      end

      if (c < 3) begin : g_east
        assign mb_in_valid[I][SIDE_E] = mb_out_valid[I+1][SIDE_W];
        assign mb_in_thread[I][SIDE_E] = mb_out_thread[I+1][SIDE_W];
        assign mb_in_data[I][SIDE_E] = mb_out_data[I+1][SIDE_W];
        assign mb_in_full[I][SIDE_E] = mb_full[I+1][SIDE_W];
      end else begin : g_east_edge
        assign mb_in_valid[I][SIDE_E] = 1'b0;
        assign mb_in_thread[I][SIDE_E] = '0;
        assign mb_in_data[I][SIDE_E] = '0;
        assign mb_in_full[I][SIDE_E] = '0;
      end

      if (c > 0) begin : g_west
        assign mb_in_valid[I][SIDE_W] = mb_out_valid[I-1][SIDE_E];
        assign mb_in_thread[I][SIDE_W] = mb_out_thread[I-1][SIDE_E];
        assign mb_in_data[I][SIDE_W] = mb_out_data[I-1][SIDE_E];
        assign mb_in_full[I][SIDE_W] = mb_full[I-1][SIDE_E];
      end else begin : g_west_edge
        assign mb_in_valid[I][SIDE_W] = 1'b0;
        assign mb_in_thread[I][SIDE_W] = '0;
        assign mb_in_data[I][SIDE_W] = '0;
        assign mb_in_full[I][SIDE_W] = '0;
      end

      // fills toward a missing neighbor go nowhere
      for (genvar d = 0; d < 4; d++) begin : g_side
        if ((d == SIDE_N && r == 1) || (d == SIDE_S && r == 0)
            || (d == SIDE_E && c == 3) || (d == SIDE_W && c == 0)) begin : g_open
          assign edge_unused[I][d] = ^{mb_out_valid[I][d], mb_out_thread[I][d], mb_out_data[I][d], mb_full[I][d]};
        end else begin : g_joined
          assign edge_unused[I][d] = 1'b0;
        end
      end
    end
  end

  // the top's own chains are stitched after synthesis
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, tile_scan_out};
  assign unused_outputs = ^{edge_unused, scan_in[CLUSTER_SCAN_CHAINS-1:TILE_CHAINS]};

  // tiles

  pec_tile u_tile_r0c0 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[0]),
    .tile_row(1'b0),
    .tile_col(2'd0),
    .bc_op(tile_bc_op[0]),
    .bc_bundle(tile_bc_bundle[0]),
    .bc_scalar(tile_bc_scalar[0]),
    .stall(tile_stall[0]),
    .stall_req(tile_stall_req[0]),
    .busy_simd(tile_busy_simd[0]),
    .busy_threads(tile_busy_threads[0]),
    .mb_n_out_valid(mb_out_valid[0][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[0][SIDE_N]),
    .mb_n_out_data(mb_out_data[0][SIDE_N]),
    .mb_n_full(mb_full[0][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[0][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[0][SIDE_N]),
    .mb_n_in_data(mb_in_data[0][SIDE_N]),
    .mb_n_in_full(mb_in_full[0][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[0][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[0][SIDE_E]),
    .mb_e_out_data(mb_out_data[0][SIDE_E]),
    .mb_e_full(mb_full[0][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[0][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[0][SIDE_E]),
    .mb_e_in_data(mb_in_data[0][SIDE_E]),
    .mb_e_in_full(mb_in_full[0][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[0][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[0][SIDE_S]),
    .mb_s_out_data(mb_out_data[0][SIDE_S]),
    .mb_s_full(mb_full[0][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[0][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[0][SIDE_S]),
    .mb_s_in_data(mb_in_data[0][SIDE_S]),
    .mb_s_in_full(mb_in_full[0][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[0][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[0][SIDE_W]),
    .mb_w_out_data(mb_out_data[0][SIDE_W]),
    .mb_w_full(mb_full[0][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[0][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[0][SIDE_W]),
    .mb_w_in_data(mb_in_data[0][SIDE_W]),
    .mb_w_in_full(mb_in_full[0][SIDE_W]),
    .col_in_valid(tile_col_in_valid[0]),
    .col_in_thread(tile_col_in_thread[0]),
    .col_in_data(tile_col_in_data[0]),
    .col_credit_valid(tile_credit_valid[0]),
    .col_credit_thread(tile_credit_thread[0]),
    .col_out_valid(tile_col_out_valid[0]),
    .col_out_data(tile_col_out_data[0]),
    .col_out_full(tile_col_out_full[0])
  );

  pec_tile u_tile_r0c1 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[1]),
    .tile_row(1'b0),
    .tile_col(2'd1),
    .bc_op(tile_bc_op[1]),
    .bc_bundle(tile_bc_bundle[1]),
    .bc_scalar(tile_bc_scalar[1]),
    .stall(tile_stall[1]),
    .stall_req(tile_stall_req[1]),
    .busy_simd(tile_busy_simd[1]),
    .busy_threads(tile_busy_threads[1]),
    .mb_n_out_valid(mb_out_valid[1][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[1][SIDE_N]),
    .mb_n_out_data(mb_out_data[1][SIDE_N]),
    .mb_n_full(mb_full[1][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[1][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[1][SIDE_N]),
    .mb_n_in_data(mb_in_data[1][SIDE_N]),
    .mb_n_in_full(mb_in_full[1][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[1][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[1][SIDE_E]),
    .mb_e_out_data(mb_out_data[1][SIDE_E]),
    .mb_e_full(mb_full[1][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[1][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[1][SIDE_E]),
    .mb_e_in_data(mb_in_data[1][SIDE_E]),
    .mb_e_in_full(mb_in_full[1][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[1][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[1][SIDE_S]),
    .mb_s_out_data(mb_out_data[1][SIDE_S]),
    .mb_s_full(mb_full[1][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[1][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[1][SIDE_S]),
    .mb_s_in_data(mb_in_data[1][SIDE_S]),
    .mb_s_in_full(mb_in_full[1][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[1][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[1][SIDE_W]),
    .mb_w_out_data(mb_out_data[1][SIDE_W]),
    .mb_w_full(mb_full[1][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[1][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[1][SIDE_W]),
    .mb_w_in_data(mb_in_data[1][SIDE_W]),
    .mb_w_in_full(mb_in_full[1][SIDE_W]),
    .col_in_valid(tile_col_in_valid[1]),
    .col_in_thread(tile_col_in_thread[1]),
    .col_in_data(tile_col_in_data[1]),
    .col_credit_valid(tile_credit_valid[1]),
    .col_credit_thread(tile_credit_thread[1]),
    .col_out_valid(tile_col_out_valid[1]),
    .col_out_data(tile_col_out_data[1]),
    .col_out_full(tile_col_out_full[1])
  );

  pec_tile u_tile_r0c2 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[2]),
    .tile_row(1'b0),
    .tile_col(2'd2),
    .bc_op(tile_bc_op[2]),
    .bc_bundle(tile_bc_bundle[2]),
    .bc_scalar(tile_bc_scalar[2]),
    .stall(tile_stall[2]),
    .stall_req(tile_stall_req[2]),
    .busy_simd(tile_busy_simd[2]),
    .busy_threads(tile_busy_threads[2]),
    .mb_n_out_valid(mb_out_valid[2][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[2][SIDE_N]),
    .mb_n_out_data(mb_out_data[2][SIDE_N]),
    .mb_n_full(mb_full[2][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[2][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[2][SIDE_N]),
    .mb_n_in_data(mb_in_data[2][SIDE_N]),
    .mb_n_in_full(mb_in_full[2][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[2][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[2][SIDE_E]),
    .mb_e_out_data(mb_out_data[2][SIDE_E]),
    .mb_e_full(mb_full[2][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[2][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[2][SIDE_E]),
    .mb_e_in_data(mb_in_data[2][SIDE_E]),
    .mb_e_in_full(mb_in_full[2][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[2][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[2][SIDE_S]),
    .mb_s_out_data(mb_out_data[2][SIDE_S]),
    .mb_s_full(mb_full[2][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[2][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[2][SIDE_S]),
    .mb_s_in_data(mb_in_data[2][SIDE_S]),
    .mb_s_in_full(mb_in_full[2][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[2][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[2][SIDE_W]),
    .mb_w_out_data(mb_out_data[2][SIDE_W]),
    .mb_w_full(mb_full[2][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[2][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[2][SIDE_W]),
    .mb_w_in_data(mb_in_data[2][SIDE_W]),
    .mb_w_in_full(mb_in_full[2][SIDE_W]),
    .col_in_valid(tile_col_in_valid[2]),
    .col_in_thread(tile_col_in_thread[2]),
    .col_in_data(tile_col_in_data[2]),
    .col_credit_valid(tile_credit_valid[2]),
    .col_credit_thread(tile_credit_thread[2]),
    .col_out_valid(tile_col_out_valid[2]),
    .col_out_data(tile_col_out_data[2]),
    .col_out_full(tile_col_out_full[2])
  );

  pec_tile u_tile_r0c3 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[3]),
    .tile_row(1'b0),
    .tile_col(2'd3),
    .bc_op(tile_bc_op[3]),
    .bc_bundle(tile_bc_bundle[3]),
    .bc_scalar(tile_bc_scalar[3]),
    .stall(tile_stall[3]),
    .stall_req(tile_stall_req[3]),
    .busy_simd(tile_busy_simd[3]),
    .busy_threads(tile_busy_threads[3]),
    .mb_n_out_valid(mb_out_valid[3][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[3][SIDE_N]),
    .mb_n_out_data(mb_out_data[3][SIDE_N]),
    .mb_n_full(mb_full[3][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[3][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[3][SIDE_N]),
    .mb_n_in_data(mb_in_data[3][SIDE_N]),
    .mb_n_in_full(mb_in_full[3][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[3][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[3][SIDE_E]),
    .mb_e_out_data(mb_out_data[3][SIDE_E]),
    .mb_e_full(mb_full[3][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[3][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[3][SIDE_E]),
    .mb_e_in_data(mb_in_data[3][SIDE_E]),
    .mb_e_in_full(mb_in_full[3][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[3][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[3][SIDE_S]),
    .mb_s_out_data(mb_out_data[3][SIDE_S]),
    .mb_s_full(mb_full[3][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[3][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[3][SIDE_S]),
    .mb_s_in_data(mb_in_data[3][SIDE_S]),
    .mb_s_in_full(mb_in_full[3][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[3][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[3][SIDE_W]),
    .mb_w_out_data(mb_out_data[3][SIDE_W]),
    .mb_w_full(mb_full[3][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[3][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[3][SIDE_W]),
    .mb_w_in_data(mb_in_data[3][SIDE_W]),
    .mb_w_in_full(mb_in_full[3][SIDE_W]),
    .col_in_valid(tile_col_in_valid[3]),
    .col_in_thread(tile_col_in_thread[3]),
    .col_in_data(tile_col_in_data[3]),
    .col_credit_valid(tile_credit_valid[3]),
    .col_credit_thread(tile_credit_thread[3]),
    .col_out_valid(tile_col_out_valid[3]),
    .col_out_data(tile_col_out_data[3]),
    .col_out_full(tile_col_out_full[3])
  );

  pec_tile u_tile_r1c0 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[4]),
    .tile_row(1'b1),
    .tile_col(2'd0),
    .bc_op(tile_bc_op[4]),
    .bc_bundle(tile_bc_bundle[4]),
    .bc_scalar(tile_bc_scalar[4]),
    .stall(tile_stall[4]),
    .stall_req(tile_stall_req[4]),
    .busy_simd(tile_busy_simd[4]),
    .busy_threads(tile_busy_threads[4]),
    .mb_n_out_valid(mb_out_valid[4][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[4][SIDE_N]),
    .mb_n_out_data(mb_out_data[4][SIDE_N]),
    .mb_n_full(mb_full[4][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[4][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[4][SIDE_N]),
    .mb_n_in_data(mb_in_data[4][SIDE_N]),
    .mb_n_in_full(mb_in_full[4][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[4][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[4][SIDE_E]),
    .mb_e_out_data(mb_out_data[4][SIDE_E]),
    .mb_e_full(mb_full[4][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[4][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[4][SIDE_E]),
    .mb_e_in_data(mb_in_data[4][SIDE_E]),
    .mb_e_in_full(mb_in_full[4][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[4][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[4][SIDE_S]),
    .mb_s_out_data(mb_out_data[4][SIDE_S]),
    .mb_s_full(mb_full[4][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[4][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[4][SIDE_S]),
    .mb_s_in_data(mb_in_data[4][SIDE_S]),
    .mb_s_in_full(mb_in_full[4][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[4][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[4][SIDE_W]),
    .mb_w_out_data(mb_out_data[4][SIDE_W]),
    .mb_w_full(mb_full[4][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[4][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[4][SIDE_W]),
    .mb_w_in_data(mb_in_data[4][SIDE_W]),
    .mb_w_in_full(mb_in_full[4][SIDE_W]),
    .col_in_valid(tile_col_in_valid[4]),
    .col_in_thread(tile_col_in_thread[4]),
    .col_in_data(tile_col_in_data[4]),
    .col_credit_valid(tile_credit_valid[4]),
    .col_credit_thread(tile_credit_thread[4]),
    .col_out_valid(tile_col_out_valid[4]),
    .col_out_data(tile_col_out_data[4]),
    .col_out_full(tile_col_out_full[4])
  );

  pec_tile u_tile_r1c1 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[5]),
    .tile_row(1'b1),
    .tile_col(2'd1),
    .bc_op(tile_bc_op[5]),
    .bc_bundle(tile_bc_bundle[5]),
    .bc_scalar(tile_bc_scalar[5]),
    .stall(tile_stall[5]),
    .stall_req(tile_stall_req[5]),
    .busy_simd(tile_busy_simd[5]),
    .busy_threads(tile_busy_threads[5]),
    .mb_n_out_valid(mb_out_valid[5][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[5][SIDE_N]),
    .mb_n_out_data(mb_out_data[5][SIDE_N]),
    .mb_n_full(mb_full[5][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[5][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[5][SIDE_N]),
    .mb_n_in_data(mb_in_data[5][SIDE_N]),
    .mb_n_in_full(mb_in_full[5][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[5][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[5][SIDE_E]),
    .mb_e_out_data(mb_out_data[5][SIDE_E]),
    .mb_e_full(mb_full[5][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[5][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[5][SIDE_E]),
    .mb_e_in_data(mb_in_data[5][SIDE_E]),
    .mb_e_in_full(mb_in_full[5][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[5][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[5][SIDE_S]),
    .mb_s_out_data(mb_out_data[5][SIDE_S]),
    .mb_s_full(mb_full[5][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[5][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[5][SIDE_S]),
    .mb_s_in_data(mb_in_data[5][SIDE_S]),
    .mb_s_in_full(mb_in_full[5][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[5][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[5][SIDE_W]),
    .mb_w_out_data(mb_out_data[5][SIDE_W]),
    .mb_w_full(mb_full[5][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[5][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[5][SIDE_W]),
    .mb_w_in_data(mb_in_data[5][SIDE_W]),
    .mb_w_in_full(mb_in_full[5][SIDE_W]),
    .col_in_valid(tile_col_in_valid[5]),
    .col_in_thread(tile_col_in_thread[5]),
    .col_in_data(tile_col_in_data[5]),
    .col_credit_valid(tile_credit_valid[5]),
    .col_credit_thread(tile_credit_thread[5]),
    .col_out_valid(tile_col_out_valid[5]),
    .col_out_data(tile_col_out_data[5]),
    .col_out_full(tile_col_out_full[5])
  );

  pec_tile u_tile_r1c2 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[6]),
    .tile_row(1'b1),
    .tile_col(2'd2),
    .bc_op(tile_bc_op[6]),
    .bc_bundle(tile_bc_bundle[6]),
    .bc_scalar(tile_bc_scalar[6]),
    .stall(tile_stall[6]),
    .stall_req(tile_stall_req[6]),
    .busy_simd(tile_busy_simd[6]),
    .busy_threads(tile_busy_threads[6]),
    .mb_n_out_valid(mb_out_valid[6][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[6][SIDE_N]),
    .mb_n_out_data(mb_out_data[6][SIDE_N]),
    .mb_n_full(mb_full[6][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[6][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[6][SIDE_N]),
    .mb_n_in_data(mb_in_data[6][SIDE_N]),
    .mb_n_in_full(mb_in_full[6][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[6][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[6][SIDE_E]),
    .mb_e_out_data(mb_out_data[6][SIDE_E]),
    .mb_e_full(mb_full[6][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[6][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[6][SIDE_E]),
    .mb_e_in_data(mb_in_data[6][SIDE_E]),
    .mb_e_in_full(mb_in_full[6][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[6][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[6][SIDE_S]),
    .mb_s_out_data(mb_out_data[6][SIDE_S]),
    .mb_s_full(mb_full[6][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[6][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[6][SIDE_S]),
    .mb_s_in_data(mb_in_data[6][SIDE_S]),
    .mb_s_in_full(mb_in_full[6][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[6][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[6][SIDE_W]),
    .mb_w_out_data(mb_out_data[6][SIDE_W]),
    .mb_w_full(mb_full[6][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[6][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[6][SIDE_W]),
    .mb_w_in_data(mb_in_data[6][SIDE_W]),
    .mb_w_in_full(mb_in_full[6][SIDE_W]),
    .col_in_valid(tile_col_in_valid[6]),
    .col_in_thread(tile_col_in_thread[6]),
    .col_in_data(tile_col_in_data[6]),
    .col_credit_valid(tile_credit_valid[6]),
    .col_credit_thread(tile_credit_thread[6]),
    .col_out_valid(tile_col_out_valid[6]),
    .col_out_data(tile_col_out_data[6]),
    .col_out_full(tile_col_out_full[6])
  );

  pec_tile u_tile_r1c3 (
    .clk(clk),
    .rst_n(rst_clk_n),
    .scan_en(scan_en),
    .scan_in(scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out(tile_scan_out[7]),
    .tile_row(1'b1),
    .tile_col(2'd3),
    .bc_op(tile_bc_op[7]),
    .bc_bundle(tile_bc_bundle[7]),
    .bc_scalar(tile_bc_scalar[7]),
    .stall(tile_stall[7]),
    .stall_req(tile_stall_req[7]),
    .busy_simd(tile_busy_simd[7]),
    .busy_threads(tile_busy_threads[7]),
    .mb_n_out_valid(mb_out_valid[7][SIDE_N]),
    .mb_n_out_thread(mb_out_thread[7][SIDE_N]),
    .mb_n_out_data(mb_out_data[7][SIDE_N]),
    .mb_n_full(mb_full[7][SIDE_N]),
    .mb_n_in_valid(mb_in_valid[7][SIDE_N]),
    .mb_n_in_thread(mb_in_thread[7][SIDE_N]),
    .mb_n_in_data(mb_in_data[7][SIDE_N]),
    .mb_n_in_full(mb_in_full[7][SIDE_N]),
    .mb_e_out_valid(mb_out_valid[7][SIDE_E]),
    .mb_e_out_thread(mb_out_thread[7][SIDE_E]),
    .mb_e_out_data(mb_out_data[7][SIDE_E]),
    .mb_e_full(mb_full[7][SIDE_E]),
    .mb_e_in_valid(mb_in_valid[7][SIDE_E]),
    .mb_e_in_thread(mb_in_thread[7][SIDE_E]),
    .mb_e_in_data(mb_in_data[7][SIDE_E]),
    .mb_e_in_full(mb_in_full[7][SIDE_E]),
    .mb_s_out_valid(mb_out_valid[7][SIDE_S]),
    .mb_s_out_thread(mb_out_thread[7][SIDE_S]),
    .mb_s_out_data(mb_out_data[7][SIDE_S]),
    .mb_s_full(mb_full[7][SIDE_S]),
    .mb_s_in_valid(mb_in_valid[7][SIDE_S]),
    .mb_s_in_thread(mb_in_thread[7][SIDE_S]),
    .mb_s_in_data(mb_in_data[7][SIDE_S]),
    .mb_s_in_full(mb_in_full[7][SIDE_S]),
    .mb_w_out_valid(mb_out_valid[7][SIDE_W]),
    .mb_w_out_thread(mb_out_thread[7][SIDE_W]),
    .mb_w_out_data(mb_out_data[7][SIDE_W]),
    .mb_w_full(mb_full[7][SIDE_W]),
    .mb_w_in_valid(mb_in_valid[7][SIDE_W]),
    .mb_w_in_thread(mb_in_thread[7][SIDE_W]),
    .mb_w_in_data(mb_in_data[7][SIDE_W]),
    .mb_w_in_full(mb_in_full[7][SIDE_W]),
    .col_in_valid(tile_col_in_valid[7]),
    .col_in_thread(tile_col_in_thread[7]),
    .col_in_data(tile_col_in_data[7]),
    .col_credit_valid(tile_credit_valid[7]),
    .col_credit_thread(tile_credit_thread[7]),
    .col_out_valid(tile_col_out_valid[7]),
    .col_out_data(tile_col_out_data[7]),
    .col_out_full(tile_col_out_full[7])
  );

endmodule
