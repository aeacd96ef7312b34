package pec_pkg;

  // threads per PE, set from the trial synthesis counts
  parameter int NUM_THREADS = 5;

  parameter int THREAD_BITS = 3;
  parameter int TILE_SCAN_CHAINS = 14;
  parameter int TOP_SCAN_CHAINS = 12;
  parameter int CLUSTER_SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  parameter int BUNDLE_BITS = 90;
  parameter int SCALAR_BITS = 32;

  // broadcast beat kinds
  parameter logic [1:0] BC_NONE = 2'd0;
  parameter logic [1:0] BC_BUNDLE = 2'd1;
  parameter logic [1:0] BC_LOAD = 2'd2;
  parameter logic [1:0] BC_CONTROL = 2'd3;

  // control beat kinds, bc_scalar[31:28]
  parameter logic [3:0] CTL_ENTER_SIMD = 4'd0;
  parameter logic [3:0] CTL_LEAVE_SIMD = 4'd1;
  parameter logic [3:0] CTL_THREAD_START = 4'd2;

  // operand addresses
  parameter logic [10:0] ADDR_MBN = 11'd0;
  parameter logic [10:0] ADDR_MBE = 11'd1;
  parameter logic [10:0] ADDR_MBS = 11'd2;
  parameter logic [10:0] ADDR_MBW = 11'd3;
  parameter logic [10:0] ADDR_COL = 11'd4;
  parameter logic [10:0] ADDR_SCL = 11'd5;
  parameter logic [10:0] ADDR_ACC = 11'd6;
  parameter logic [10:0] ADDR_ID = 11'd7;
  parameter logic [10:0] ADDR_R0 = 11'd8;

  // alu slot opcodes, bit 5 selects the immediate form of source b
  parameter logic [4:0] ALU_NOP = 5'h00;
  parameter logic [4:0] ALU_ADD = 5'h01;
  parameter logic [4:0] ALU_SUB = 5'h02;
  parameter logic [4:0] ALU_AND = 5'h03;
  parameter logic [4:0] ALU_OR = 5'h04;
  parameter logic [4:0] ALU_XOR = 5'h05;
  parameter logic [4:0] ALU_SLL = 5'h06;
  parameter logic [4:0] ALU_SRL = 5'h07;
  parameter logic [4:0] ALU_SRA = 5'h08;
  parameter logic [4:0] ALU_SLT = 5'h09;
  parameter logic [4:0] ALU_SLTU = 5'h0A;
  parameter logic [4:0] ALU_MIN = 5'h0B;
  parameter logic [4:0] ALU_MAX = 5'h0C;
  parameter logic [4:0] ALU_PACKB = 5'h0D;
  parameter logic [4:0] ALU_PACKH = 5'h0E;
  parameter logic [4:0] ALU_LUI = 5'h0F;
  parameter logic [4:0] ALU_BEQ = 5'h10;
  parameter logic [4:0] ALU_BNE = 5'h11;
  parameter logic [4:0] ALU_BLT = 5'h12;
  parameter logic [4:0] ALU_BGE = 5'h13;
  parameter logic [4:0] ALU_JMP = 5'h14;
  parameter logic [4:0] ALU_HALT = 5'h15;

  // mac slot opcodes
  parameter logic [4:0] MAC_NOP = 5'h00;
  parameter logic [4:0] MAC_MUL = 5'h01;
  parameter logic [4:0] MAC_MAC = 5'h02;
  parameter logic [4:0] MAC_MSU = 5'h03;

  // link commands, header bits [127:124]
  parameter logic [3:0] CMD_KSRAM_WRITE = 4'h1;
  parameter logic [3:0] CMD_INDEX_WRITE = 4'h2;
  parameter logic [3:0] CMD_KERNEL_RUN = 4'h3;
  parameter logic [3:0] CMD_KBUF_LOAD = 4'h4;
  parameter logic [3:0] CMD_THREAD_START = 4'h5;
  parameter logic [3:0] CMD_COL_WRITE = 4'h6;
  parameter logic [3:0] CMD_COL_READ = 4'h7;
  parameter logic [3:0] CMD_COL_STREAM = 4'h8;
  parameter logic [3:0] CMD_COL_RESULT = 4'h9;
  parameter logic [3:0] CMD_STATUS = 4'hA;
  parameter logic [3:0] CMD_FENCE = 4'hB;

  // tile mailbox indices
  parameter int MB_N = 0;
  parameter int MB_E = 1;
  parameter int MB_S = 2;
  parameter int MB_W = 3;
  parameter int MB_COL = 4;
  parameter int MAILBOXES = 5;

  parameter int KBUF_ENTRIES = 16;
  parameter int COL_FIFO_DEPTH = 4;

  // one-hot mailbox of an operand address, zero for any other address
  function automatic logic [MAILBOXES-1:0] mailbox_select(logic [10:0] address);
    logic [MAILBOXES-1:0] select;
    select = '0;
    if (address[10:3] == 8'd0 && address[2:0] <= 3'd4) begin
      select[address[2:0]] = 1'b1;
    end
    return select;
  endfunction

  function automatic logic alu_uses_a(logic [4:0] code);
    return (code >= ALU_ADD && code <= ALU_PACKH) || (code >= ALU_BEQ && code <= ALU_BGE);
  endfunction

  function automatic logic alu_uses_b(logic [4:0] code);
    return code >= ALU_ADD && code <= ALU_BGE;
  endfunction

  function automatic logic alu_writes(logic [4:0] code);
    return code >= ALU_ADD && code <= ALU_LUI;
  endfunction

  function automatic logic mac_active(logic [4:0] code);
    return code >= MAC_MUL && code <= MAC_MSU;
  endfunction

  // decoded bundle held in E
  typedef struct packed {
    logic [4:0]           alu_code;
    logic                 alu_block;
    logic                 alu_register;
    logic [2:0]           alu_index;
    logic [MAILBOXES-1:0] alu_mailbox;
    logic [3:0]           alu_target;
    logic [MAILBOXES-1:0] alu_a_mailbox;
    logic [MAILBOXES-1:0] alu_b_mailbox;
    logic [4:0]           mac_code;
    logic                 mac_block;
    logic                 mac_register;
    logic [2:0]           mac_index;
    logic [MAILBOXES-1:0] mac_a_mailbox;
    logic [MAILBOXES-1:0] mac_b_mailbox;
  } tile_control_t;

endpackage
