module pec_tile_decode
  import pec_pkg::*;
(
  input  logic [BUNDLE_BITS-1:0] bundle,
  input  logic [SCALAR_BITS-1:0] scalar,
  input  logic                   simd,
  input  logic [2:0]             thread,
  input  logic                   tile_row,
  input  logic [1:0]             tile_col,
  input  logic [3:0]             present,
  output logic [2:0]             read_index [4],
  input  logic [31:0]            read_data [4],
  input  logic [31:0]            accumulator,
  input  logic                   ahead_write,
  input  logic [2:0]             ahead_index,
  output tile_control_t          control,
  output logic [31:0]            operand [4],
  output logic [3:0]             bypass
);

  logic [44:0]          alu_slot;
  logic [44:0]          mac_slot;
  logic [4:0]           alu_code;
  logic [4:0]           mac_code;
  logic                 alu_reads;
  logic [31:0]          masked_scalar;
  logic [31:0]          id;
  logic [10:0]          address [4];
  logic [3:0]           used;
  logic [3:0]           immediate;
  logic [MAILBOXES-1:0] source [4];
  logic [MAILBOXES-1:0] destination;

  assign alu_slot = bundle[89:45];
  assign mac_slot = bundle[44:0];
  assign alu_code = alu_slot[42:38];
  assign mac_code = mac_slot[42:38];

  assign masked_scalar = simd ? scalar : '0;
  assign id = {26'd0, tile_row, tile_col, thread};

  // read ports: alu a, alu b, mac a, mac b
  assign address[0] = alu_slot[26:16];
  assign address[1] = alu_slot[10:0];
  assign address[2] = mac_slot[26:16];
  assign address[3] = mac_slot[10:0];
  // branches have no effect in SIMD mode and read nothing
  assign alu_reads = !(simd && alu_code >= ALU_BEQ);
  assign used[0] = alu_reads && alu_uses_a(alu_code);
  assign used[1] = alu_reads && alu_uses_b(alu_code);
  assign used[2] = mac_active(mac_code);
  assign used[3] = mac_active(mac_code);
  assign immediate[0] = 1'b0;
  assign immediate[1] = alu_slot[43];
  assign immediate[2] = 1'b0;
  assign immediate[3] = mac_slot[43];

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign read_index[p] = address[p][2:0];

    pec_tile_operand u_operand (
      .address(address[p]),
      .used(used[p]),
      .immediate(immediate[p]),
      .immediate_value(p == 1 ? alu_slot[15:0] : mac_slot[15:0]),
      .present(present),
      .register_data(read_data[p]),
      .scalar(masked_scalar),
      .accumulator(accumulator),
      .id(id),
      .ahead_write(ahead_write),
      .ahead_index(ahead_index),
      .value(operand[p]),
      .source(source[p]),
      .bypass(bypass[p])
    );
  end

  // alu destination, missing neighbors dropped
  assign destination = mailbox_select(alu_slot[37:27]) & {1'b1, present};

  always_comb begin
    control.alu_code = alu_code;
    control.alu_block = alu_slot[44];
    control.alu_register = alu_writes(alu_code) && alu_slot[37:30] == 8'd1;
    control.alu_index = alu_slot[29:27];
    control.alu_mailbox = alu_writes(alu_code) ? destination : '0;
    control.alu_target = alu_slot[30:27];
    control.alu_a_mailbox = source[0];
    control.alu_b_mailbox = source[1];
    control.mac_code = mac_active(mac_code) ? mac_code : MAC_NOP;
    control.mac_block = mac_slot[44];
    control.mac_register = mac_active(mac_code) && mac_slot[37:30] == 8'd1;
    control.mac_index = mac_slot[29:27];
    control.mac_a_mailbox = source[2];
    control.mac_b_mailbox = source[3];
  end

endmodule
