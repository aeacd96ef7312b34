module pec_tile_alu
  import pec_pkg::*;
(
  input  logic [4:0]  code,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result,
  output logic        taken
);

  logic        subtract;
  logic [32:0] sum;
  logic        less_signed;
  logic        less_unsigned;
  logic        equal;
  logic [4:0]  amount;
  logic [33:0] extended;
  logic [32:0] shifted;
  logic [31:0] rounded;
  logic [7:0]  pack_a8;
  logic [7:0]  pack_b8;
  logic [15:0] pack_a16;
  logic [15:0] pack_b16;

  // one adder for add, subtract and compares
  assign subtract = code != ALU_ADD;
  assign sum = {1'b0, a} + {1'b0, b ^ {32{subtract}}} + 33'(subtract);
  assign less_signed = (a[31] != b[31]) ? a[31] : sum[31];
  assign less_unsigned = !sum[32];
  assign equal = a == b;

  // right shifts keep the last bit shifted out and add it back to round half up
  assign amount = b[4:0];
  assign extended = {code == ALU_SRA && a[31], a, 1'b0};
  assign shifted = 33'($signed(extended) >>> amount);
  assign rounded = shifted[32:1] + 32'(shifted[0]);

  // saturating packs
  function automatic logic [7:0] saturate8(logic [31:0] x);
    if (x[31:7] == '0 || x[31:7] == '1) begin
      return x[7:0];
    end
    return x[31] ? 8'h80 : 8'h7F;
  endfunction

  function automatic logic [15:0] saturate16(logic [31:0] x);
    if (x[31:15] == '0 || x[31:15] == '1) begin
      return x[15:0];
    end
    return x[31] ? 16'h8000 : 16'h7FFF;
  endfunction

  assign pack_a8 = saturate8(a);
  assign pack_b8 = saturate8(b);
  assign pack_a16 = saturate16(a);
  assign pack_b16 = saturate16(b);

  always_comb begin
    case (code)
      ALU_ADD,
      ALU_SUB:   result = sum[31:0];
      ALU_AND:   result = a & b;
      ALU_OR:    result = a | b;
      ALU_XOR:   result = a ^ b;
      ALU_SLL:   result = a << amount;
      ALU_SRL,
      ALU_SRA:   result = rounded;
      ALU_SLT:   result = {31'd0, less_signed};
      ALU_SLTU:  result = {31'd0, less_unsigned};
      ALU_MIN:   result = less_signed ? a : b;
      ALU_MAX:   result = less_signed ? b : a;
      ALU_PACKB: result = {16'd0, pack_a8, pack_b8};
      ALU_PACKH: result = {pack_a16, pack_b16};
      ALU_LUI:   result = {b[15:0], 16'd0};
      default:   result = '0;
    endcase
  end

  always_comb begin
    case (code)
      ALU_BEQ: taken = equal;
      ALU_BNE: taken = !equal;
      ALU_BLT: taken = less_signed;
      ALU_BGE: taken = !less_signed;
      ALU_JMP: taken = 1'b1;
      default: taken = 1'b0;
    endcase
  end

endmodule
