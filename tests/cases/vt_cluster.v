// small cluster netlist around eight tiles, with LVT and RVT cells of its own
module pec_cluster (clk, a, y);
  input clk;
  input a;
  output [7:0] y;
  wire root;
  wire [8:0] chain;

  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(root));
  INVx1_ASAP7_75t_R head (.A(a), .Y(chain[0]));
  pec_tile u_tile_r0c0 (.clk(root), .a(chain[0]), .y(y[0]));
  BUFx2_ASAP7_75t_R link_0 (.A(chain[0]), .Y(chain[1]));
  pec_tile u_tile_r0c1 (.clk(root), .a(chain[1]), .y(y[1]));
  BUFx2_ASAP7_75t_R link_1 (.A(chain[1]), .Y(chain[2]));
  pec_tile u_tile_r0c2 (.clk(root), .a(chain[2]), .y(y[2]));
  BUFx2_ASAP7_75t_R link_2 (.A(chain[2]), .Y(chain[3]));
  pec_tile u_tile_r0c3 (.clk(root), .a(chain[3]), .y(y[3]));
  BUFx2_ASAP7_75t_R link_3 (.A(chain[3]), .Y(chain[4]));
  pec_tile u_tile_r1c0 (.clk(root), .a(chain[4]), .y(y[4]));
  BUFx2_ASAP7_75t_R link_4 (.A(chain[4]), .Y(chain[5]));
  pec_tile u_tile_r1c1 (.clk(root), .a(chain[5]), .y(y[5]));
  BUFx2_ASAP7_75t_R link_5 (.A(chain[5]), .Y(chain[6]));
  pec_tile u_tile_r1c2 (.clk(root), .a(chain[6]), .y(y[6]));
  BUFx2_ASAP7_75t_R link_6 (.A(chain[6]), .Y(chain[7]));
  pec_tile u_tile_r1c3 (.clk(root), .a(chain[7]), .y(y[7]));
  BUFx2_ASAP7_75t_R link_7 (.A(chain[7]), .Y(chain[8]));
  fakeram_256x64 u_colctl0_memory (.clk(root), .ce_in(chain[8]));
endmodule
