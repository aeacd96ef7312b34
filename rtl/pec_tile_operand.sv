module pec_tile_operand
  import pec_pkg::*;
(
  input  logic [10:0]          address,
  input  logic                 used,
  input  logic                 immediate,
  input  logic [15:0]          immediate_value,
  input  logic [3:0]           present,
  input  logic [31:0]          register_data,
  input  logic [31:0]          scalar,
  input  logic [31:0]          accumulator,
  input  logic [31:0]          id,
  input  logic                 ahead_write,
  input  logic [2:0]           ahead_index,
  output logic [31:0]          value,
  output logic [MAILBOXES-1:0] source,
  output logic                 bypass
);

  logic is_register;
  logic [MAILBOXES-1:0] select;

  assign is_register = address[10:3] == 8'd1;
  assign select = mailbox_select(address);

  // missing neighbors read as zero and never block
  always_comb begin
    source = '0;
    if (used && !immediate) begin
      source = select & {1'b1, present};
    end
  end

  always_comb begin
    value = '0;
    if (immediate) begin
      value = {{16{immediate_value[15]}}, immediate_value};
    end else if (used) begin
      if (is_register) begin
        value = register_data;
      end else if (address == ADDR_SCL) begin
        value = scalar;
      end else if (address == ADDR_ACC) begin
        value = accumulator;
      end else if (address == ADDR_ID) begin
        value = id;
      end
    end
  end

  // the bundle now in E writes this register from W next cycle
  assign bypass = used && !immediate && is_register && ahead_write && ahead_index == address[2:0];

endmodule
