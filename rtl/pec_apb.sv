module pec_apb (
  // apb domain
  input  logic             pclk,
  input  logic             presetn_pclk_n,
  input  logic             rst_pclk_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // compute domain
  input  logic             clk,
  input  logic             rst_clk_n,
  input  logic             presetn_clk_n,
  input  logic [7:0]       threads_running,
  input  logic [1:0]       rows_playing,
  input  logic             command_done,
  input  logic             kernel_done,
  input  logic             unknown_command,
  output logic [1:0]       index_write,
  output logic [3:0]       index_select,
  output logic [23:0]      index_entry,
  input  logic [1:0][23:0] index_read
);

  typedef enum logic [1:0] {
    TARGET_INDEX,
    TARGET_CMDCNT,
    TARGET_ERR
  } target_t;

  localparam logic [31:0] ID_VALUE = 32'h5045_4302;

  // apb side
  logic        crossing_pclk_rst_n;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        pending_q;
  logic [31:0] scratch_q;
  logic [7:0]  threads_sync;
  logic [1:0]  playing_sync;

  logic        setup;
  logic        complete;
  logic        hit_id;
  logic        hit_scratch;
  logic        hit_status;
  logic        hit_index;
  logic        hit_cmdcnt;
  logic        hit_err;
  logic        hit_compute;
  logic        hit_read_only;
  logic [31:0] status_value;
  logic [31:0] local_value;
  logic        compute_live_q;
  logic        request_start;
  logic        request_done;
  logic        request_idle;
  logic        request_req;

  // held steady while the handshake is busy
  target_t     target_q;
  logic        write_q;
  logic        row_q;
  logic [3:0]  index_q;
  logic [23:0] wdata_q;

  // compute side
  logic        crossing_clk_rst_n;
  logic        fire;
  logic        response_ack;
  logic [31:0] rdata_q;
  logic [31:0] cmdcnt_q;
  logic        err_q;
  logic        write_err;
  logic [1:0]  completed;
  logic [15:0] cmdcnt_low_next;
  logic        cmdcnt_carry;
  logic        cmdcnt_full_q;
  logic        cmdcnt_near_q;

  // either reset clears both halves of the crossing
  assign crossing_pclk_rst_n = presetn_pclk_n && rst_pclk_n;
  assign crossing_clk_rst_n = rst_clk_n && presetn_clk_n;

  // address decode
  assign hit_id = apb_paddr == 12'h000;
  assign hit_scratch = apb_paddr == 12'h004;
  assign hit_status = apb_paddr == 12'h008;
  assign hit_index = apb_paddr[11:7] == 5'b00010 && apb_paddr[1:0] == 2'b00;
  assign hit_cmdcnt = apb_paddr == 12'h180;
  assign hit_err = apb_paddr == 12'h184;
  assign hit_compute = hit_index || hit_cmdcnt || hit_err;
  assign hit_read_only = hit_id || hit_status;

  // status bits, each synchronized alone
  for (genvar i = 0; i < 8; i++) begin : g_threads_sync
    pec_sync u_sync (
      .clk(pclk),
      .rst_n(crossing_pclk_rst_n),
      .async_in(threads_running[i]),
      .sync_out(threads_sync[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_playing_sync
    pec_sync u_sync (
      .clk(pclk),
      .rst_n(crossing_pclk_rst_n),
      .async_in(rows_playing[i]),
      .sync_out(playing_sync[i])
    );
  end

  assign status_value = {20'd0, playing_sync, threads_sync, 1'b0, !compute_live_q};

  always_comb begin
    local_value = 32'd0;
    if (hit_id) begin
      local_value = ID_VALUE;
    end else if (hit_scratch) begin
      local_value = scratch_q;
    end else if (hit_status) begin
      local_value = status_value;
    end
  end

  // the compute reset as seen here, taken on a pclk edge, because it steers
  // registers that it does not clear
  always_ff @(posedge pclk) begin
    compute_live_q <= rst_pclk_n;
  end

  // transfer control, outputs answer from registers in the access phase
  assign setup = apb_psel && !apb_penable && !pready_q && !pending_q;
  assign complete = apb_psel && apb_penable && pready_q;
  assign request_start = pending_q && compute_live_q && !request_req && request_idle;

  always_ff @(posedge pclk) begin
    if (!presetn_pclk_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      pending_q <= 1'b0;
      scratch_q <= '0;
    end else begin
      if (complete) begin
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
        prdata_q <= '0;
        if (apb_pwrite && hit_scratch) begin
          scratch_q <= apb_pwdata;
        end
      end else if (setup) begin
        if (!hit_compute) begin
          pready_q <= 1'b1;
          pslverr_q <= !(hit_id || hit_scratch || hit_status) || (apb_pwrite && hit_read_only);
          prdata_q <= apb_pwrite ? 32'd0 : local_value;
        end else if (!compute_live_q) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= '0;
        end else begin
          pending_q <= 1'b1;
        end
      end else if (pending_q && !compute_live_q) begin
        // compute reset cut the access
        pending_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else if (pending_q && request_done) begin
        pending_q <= 1'b0;
        pready_q <= 1'b1;
        // a write to the read-only CMDCNT ends with an error once its handshake is done
        pslverr_q <= write_q && target_q == TARGET_CMDCNT;
        prdata_q <= write_q ? 32'd0 : rdata_q;
      end
    end
  end

  assign apb_pready = pready_q && presetn_pclk_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // request fields, taken from the bus as the request rises, need no reset
  // since a reset must not change them while the other side may read them
  always_ff @(posedge pclk) begin
    if (request_start) begin
      target_q <= hit_index ? TARGET_INDEX : (hit_cmdcnt ? TARGET_CMDCNT : TARGET_ERR);
      write_q <= apb_pwrite;
      row_q <= apb_paddr[6];
      index_q <= apb_paddr[5:2];
      wdata_q <= apb_pwdata[23:0];
    end
  end

  pec_handshake_request u_request (
    .clk(pclk),
    .rst_n(crossing_pclk_rst_n),
    .start(request_start),
    .ack_async(response_ack),
    .req(request_req),
    .done(request_done),
    .idle(request_idle)
  );

  pec_handshake_response u_response (
    .clk(clk),
    .rst_n(crossing_clk_rst_n),
    .req_async(request_req),
    .fire(fire),
    .ack(response_ack)
  );

  // compute-domain registers
  assign write_err = fire && write_q && target_q == TARGET_ERR;

  // read data, held while the acknowledge is up, needs no reset for the same reason
  always_ff @(posedge clk) begin
    if (fire) begin
      case (target_q)
        TARGET_INDEX: rdata_q <= {8'd0, index_read[row_q]};
        TARGET_CMDCNT: rdata_q <= cmdcnt_q;
        default: rdata_q <= {31'd0, err_q};
      endcase
    end
  end

  // commands completed, up to two on one edge
  assign completed = {1'b0, command_done} + {1'b0, kernel_done};

  // the carry out of the lower half comes from flags registered with it,
  // so the two halves of the counter add side by side
  assign cmdcnt_low_next = cmdcnt_q[15:0] + {14'd0, completed};
  assign cmdcnt_carry = (completed == 2'd1 && cmdcnt_full_q) || (completed == 2'd2 && cmdcnt_near_q);

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      cmdcnt_q <= '0;
      cmdcnt_full_q <= 1'b0;
      cmdcnt_near_q <= 1'b0;
    end else begin
      cmdcnt_q[15:0] <= cmdcnt_low_next;
      if (cmdcnt_carry) begin
        cmdcnt_q[31:16] <= cmdcnt_q[31:16] + 16'd1;
      end
      cmdcnt_full_q <= cmdcnt_low_next == 16'hffff;
      cmdcnt_near_q <= cmdcnt_low_next[15:1] == 15'h7fff;
    end
  end

  // a new unknown command wins over a clear on the same edge
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      err_q <= 1'b0;
    end else begin
      err_q <= (err_q && !(write_err && wdata_q[0])) || unknown_command;
    end
  end

  assign index_write[0] = fire && write_q && target_q == TARGET_INDEX && !row_q;
  assign index_write[1] = fire && write_q && target_q == TARGET_INDEX && row_q;
  assign index_select = index_q;
  assign index_entry = wdata_q;

endmodule
