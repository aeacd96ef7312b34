package pec_tb_pkg;

  import pec_pkg::*;

  localparam int MAX_IN_BEATS = 16384;
  localparam int MAX_OUT_BEATS = 8192;

  // apb register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IDX0 = 12'h100;
  localparam logic [11:0] REG_IDX1 = 12'h140;
  localparam logic [11:0] REG_CMDCNT = 12'h180;
  localparam logic [11:0] REG_ERR = 12'h184;
  localparam logic [31:0] ID_VALUE = 32'h5045_4302;

  int unsigned error_count = 0;
  int unsigned error_limit = 12;
  bit run_over = 0;

  function automatic logic [3:0] header_cmd(input logic [127:0] beat);
    return beat[127:124];
  endfunction

  function automatic int unsigned header_count(input logic [127:0] beat);
    return int'(beat[111:96]);
  endfunction

  function automatic bit is_known_cmd(input logic [3:0] cmd);
    return cmd >= CMD_KSRAM_WRITE && cmd <= CMD_FENCE;
  endfunction

  function automatic bit has_payload(input logic [3:0] cmd);
    return cmd == CMD_KSRAM_WRITE || cmd == CMD_KBUF_LOAD || cmd == CMD_COL_WRITE;
  endfunction

  function automatic logic [127:0] make_header(
    input logic [3:0] cmd,
    input logic [7:0] tag,
    input int unsigned count = 0,
    input logic [7:0] addr = 0,
    input logic [3:0] index0 = 0,
    input logic [3:0] index1 = 0,
    input logic [3:0] tiles = 0,
    input logic [1:0] lanes = 0,
    input logic [1:0] column = 0,
    input logic [2:0] thread = 0,
    input logic row = 0,
    input logic [1:0] rows = 0,
    input logic [23:0] entry = 0
  );
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = cmd;
    beat[119:112] = tag;
    beat[111:96] = count[15:0];
    beat[95:88] = addr;
    beat[87:84] = index0;
    beat[83:80] = index1;
    beat[79:76] = tiles;
    beat[75:74] = lanes;
    beat[73:72] = column;
    beat[71:69] = thread;
    beat[68] = row;
    beat[67:66] = rows;
    beat[23:0] = entry;
    return beat;
  endfunction

  function automatic logic [127:0] make_response(input logic [3:0] cmd, input logic [7:0] tag);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = cmd;
    beat[119:112] = tag;
    return beat;
  endfunction

  // one 45-bit slot: blk, op, dst, srca, srcb
  function automatic logic [44:0] make_slot(
    input bit blk,
    input logic [5:0] op,
    input logic [10:0] dst,
    input logic [10:0] srca,
    input logic [15:0] srcb
  );
    return {blk, op, dst, srca, srcb};
  endfunction

  function automatic logic [89:0] make_bundle(input logic [44:0] alu, input logic [44:0] mac);
    return {alu, mac};
  endfunction

  // xorshift32, kept apart from $urandom so that a run repeats under any simulator seed
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_state(input int unsigned seed, input int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0)
      state = 32'h1234_5678;
    void'(next_random(state));
    void'(next_random(state));
    return state;
  endfunction

  function automatic void report_error(input string message);
    if (run_over)
      return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

endpackage
