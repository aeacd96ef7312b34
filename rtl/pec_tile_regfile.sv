module pec_tile_regfile
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [NUM_THREADS-1:0] read_thread,
  input  logic [2:0]             read_index [4],
  output logic [31:0]            read_data [4],
  input  logic                   alu_write,
  input  logic [NUM_THREADS-1:0] alu_thread,
  input  logic [2:0]             alu_index,
  input  logic [31:0]            alu_data,
  input  logic                   mac_write,
  input  logic [NUM_THREADS-1:0] mac_thread,
  input  logic [2:0]             mac_index,
  input  logic [31:0]            mac_data
);

  localparam int WORDS = 8 * NUM_THREADS;

  logic [31:0]      word [WORDS];
  logic [WORDS-1:0] alu_hit;
  logic [WORDS-1:0] mac_hit;
  logic [WORDS-1:0] read_select [4];

  // write decode, the mac slot wins a shared destination
  always_comb begin
    for (int t = 0; t < NUM_THREADS; t++) begin
      for (int r = 0; r < 8; r++) begin
        alu_hit[8*t+r] = alu_write && alu_thread[t] && alu_index == 3'(r);
        mac_hit[8*t+r] = mac_write && mac_thread[t] && mac_index == 3'(r);
      end
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    pec_clkgate u_gate (
      .clk(clk),
      .enable(alu_hit[i] || mac_hit[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (mac_hit[i]) begin
        value <= mac_data;
      end else begin
        value <= alu_data;
      end
    end

    assign word[i] = value;
  end

  // read ports with write-through of the words being written
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < NUM_THREADS; t++) begin
        for (int r = 0; r < 8; r++) begin
          read_select[p][8*t+r] = read_thread[t] && read_index[p] == 3'(r);
        end
      end
      read_data[p] = '0;
      for (int i = 0; i < WORDS; i++) begin
        read_data[p] = read_data[p] | (word[i] & {32{read_select[p][i]}});
      end
      if ((read_select[p] & mac_hit) != '0) begin
        read_data[p] = mac_data;
      end else if ((read_select[p] & alu_hit) != '0) begin
        read_data[p] = alu_data;
      end
    end
  end

endmodule
