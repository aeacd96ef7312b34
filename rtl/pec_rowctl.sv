module pec_rowctl
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stall,

  // kernel start
  input  logic                   go,
  input  logic [3:0]             go_index,
  output logic                   playing,
  output logic                   playing_next,
  output logic                   quiet,
  output logic [31:0]            played_cycles,

  // kernel sram and index table writes
  input  logic                   ksram_write,
  input  logic [7:0]             ksram_addr,
  input  logic [121:0]           ksram_data,
  input  logic                   index_write,
  input  logic [3:0]             index_select,
  input  logic [23:0]            index_entry,
  input  logic                   apb_index_write,
  input  logic [3:0]             apb_index_select,
  input  logic [23:0]            apb_index_entry,
  output logic [23:0]            apb_index_read,

  // load and control beats from the front end
  input  logic                   beat_valid,
  input  logic [1:0]             beat_op,
  input  logic [BUNDLE_BITS-1:0] beat_bundle,
  input  logic [SCALAR_BITS-1:0] beat_scalar,

  // tiles of the row
  input  logic [3:0]             tile_busy_simd,

  // broadcast source register
  output logic [1:0]             bc_op,
  output logic [BUNDLE_BITS-1:0] bc_bundle,
  output logic [SCALAR_BITS-1:0] bc_scalar
);

  typedef enum logic [2:0] {
    IDLE,
    PLAY,
    TAIL,
    LEAVE,
    DRAIN
  } phase_t;

  logic [23:0]  table_entry [16];
  logic [15:0]  table_enable;
  logic [15:0]  table_clk;

  phase_t       phase;
  logic         playing_q;
  logic [2:0]   flight;
  logic         busy_q;
  logic [31:0]  cycles_q;
  logic         cycles_full_q;

  logic [7:0]   start_q;
  logic [7:0]   last_q;
  logic [7:0]   addr_q;
  logic [7:0]   read_addr_q;
  logic [7:0]   left_q;
  logic [7:0]   passes_q;
  logic         read_valid_q;
  logic         enter_q;

  logic         advance;
  logic [23:0]  go_entry;
  logic         sequencer_enable;
  logic         sequencer_clk;
  logic         source_enable;
  logic         source_clk;
  logic         drained;

  logic         sram_enable;
  logic [7:0]   sram_addr;
  logic [127:0] sram_rdata;
  logic         unused_rdata;

  logic [1:0]             source_op;
  logic [BUNDLE_BITS-1:0] source_bundle;
  logic [SCALAR_BITS-1:0] source_scalar;

  // stall_q is gated with playing before it gets here
  assign advance = !stall;

  // index table, a command write wins over an apb write on one edge
  for (genvar i = 0; i < 16; i++) begin : g_table
    assign table_enable[i] = (index_write && index_select == i[3:0])
                          || (apb_index_write && apb_index_select == i[3:0])
                          || !rst_n;

    pec_clkgate u_gate (
      .clk(clk),
      .enable(table_enable[i]),
      .test_enable(scan_en),
      .gated_clk(table_clk[i])
    );

    logic [23:0] value;

    always_ff @(posedge table_clk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else if (index_write && index_select == i[3:0]) begin
        value <= index_entry;
      end else begin
        value <= apb_index_entry;
      end
    end

    assign table_entry[i] = value;
  end

  // bits 127:122 of a kernel word are not used
  assign unused_rdata = ^sram_rdata[127:122];

  assign go_entry = table_entry[go_index];
  assign apb_index_read = table_entry[apb_index_select];

  // kernel sram
  // while stalled the pins take the last read address again, because the
  // macro output register cannot be held
  assign sram_enable = playing_q || ksram_write;
  assign sram_addr = stall ? read_addr_q : (playing_q ? addr_q : ksram_addr);

  pec_sram_256x128 u_ksram (
    .clk(clk),
    .enable(sram_enable),
    .write(ksram_write),
    .addr(sram_addr),
    .wdata({6'b0, ksram_data}),
    .rdata(sram_rdata)
  );

  // sequencer, held by the stall through its clock gate
  assign sequencer_enable = advance || !rst_n;

  pec_clkgate u_sequencer_gate (
    .clk(clk),
    .enable(sequencer_enable),
    .test_enable(scan_en),
    .gated_clk(sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      start_q <= '0;
      last_q <= '0;
      addr_q <= '0;
      read_addr_q <= '0;
      left_q <= '0;
      passes_q <= '0;
      read_valid_q <= 1'b0;
      enter_q <= 1'b0;
    end else if (go) begin
      start_q <= go_entry[7:0];
      last_q <= go_entry[15:8];
      addr_q <= go_entry[7:0];
      left_q <= go_entry[15:8];
      passes_q <= go_entry[23:16];
      read_valid_q <= 1'b0;
      enter_q <= 1'b1;
    end else begin
      enter_q <= 1'b0;
      read_valid_q <= (phase == PLAY);
      if (phase == PLAY) begin
        read_addr_q <= addr_q;
        if (left_q != 8'd0) begin
          left_q <= left_q - 8'd1;
          addr_q <= addr_q + 8'd1;
        end else if (passes_q != 8'd0) begin
          passes_q <= passes_q - 8'd1;
          left_q <= last_q;
          addr_q <= start_q;
        end
      end
    end
  end

  // source register input
  always_comb begin
    source_op = BC_NONE;
    source_bundle = '0;
    source_scalar = '0;
    if (enter_q) begin
      source_op = BC_CONTROL;
      source_scalar = {CTL_ENTER_SIMD, 28'd0};
    end else if (read_valid_q) begin
      source_op = BC_BUNDLE;
      source_bundle = sram_rdata[BUNDLE_BITS-1:0];
      source_scalar = sram_rdata[BUNDLE_BITS+SCALAR_BITS-1:BUNDLE_BITS];
    end else if (phase == LEAVE) begin
      source_op = BC_CONTROL;
      source_scalar = {CTL_LEAVE_SIMD, 28'd0};
    end else if (beat_valid) begin
      source_op = beat_op;
      source_bundle = beat_bundle;
      source_scalar = beat_scalar;
    end
  end

  // broadcast source register
  assign source_enable = (advance && (source_op != BC_NONE || bc_op != BC_NONE)) || !rst_n;

  pec_clkgate u_source_gate (
    .clk(clk),
    .enable(source_enable),
    .test_enable(scan_en),
    .gated_clk(source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (!rst_n) begin
      bc_op <= BC_NONE;
      bc_bundle <= '0;
      bc_scalar <= '0;
    end else begin
      bc_op <= source_op;
      bc_bundle <= source_bundle;
      bc_scalar <= source_scalar;
    end
  end

  // played cycles: every cycle in which the sram output holds a bundle of
  // the kernel, stalled cycles included; the upper half takes its carry
  // from a flag registered beside the lower half, so the halves add side by
  // side
  always_ff @(posedge clk) begin
    if (!rst_n || go) begin
      cycles_q <= '0;
      cycles_full_q <= 1'b0;
    end else if (read_valid_q) begin
      cycles_q[15:0] <= cycles_q[15:0] + 16'd1;
      if (cycles_full_q) begin
        cycles_q[31:16] <= cycles_q[31:16] + 16'd1;
      end
      cycles_full_q <= cycles_q[15:0] == 16'hfffe;
    end
  end

  // the tiles' busy_simd follows their port register by up to one edge and
  // is registered once more here, so a beat counts as in flight until four
  // edges after it entered the source register, of which the first two
  // only advance when the row is not stalled
  assign quiet = (flight == 3'd0) && !busy_q;
  assign drained = (phase == DRAIN) && quiet;
  assign playing_next = go || (playing_q && !drained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      playing_q <= 1'b0;
      flight <= 3'd0;
      busy_q <= 1'b0;
    end else begin
      playing_q <= playing_next;
      busy_q <= |tile_busy_simd;

      if (go) begin
        phase <= PLAY;
      end else if (drained) begin
        phase <= IDLE;
      end else if (advance) begin
        case (phase)
          PLAY: begin
            if (left_q == 8'd0 && passes_q == 8'd0) begin
              phase <= TAIL;
            end
          end
          TAIL: phase <= LEAVE;
          LEAVE: phase <= DRAIN;
          default: phase <= phase;
        endcase
      end

      if (advance && source_op != BC_NONE) begin
        flight <= 3'd4;
      end else if (flight > 3'd2) begin
        flight <= flight - {2'b0, advance};
      end else if (flight != 3'd0) begin
        flight <= flight - 3'd1;
      end
    end
  end

  assign playing = playing_q;
  assign played_cycles = cycles_q;

endmodule
