// ten hold buffers, one or two of each class, for the census's failure test
module census_top (apb_psel,
    clk,
    scan_en,
    net_in_data,
    net_out_data,
    scan_in);
 input apb_psel;
 input clk;
 input scan_en;
 input [1:0] net_in_data;
 output [0:0] net_out_data;
 input [0:0] scan_in;

 wire n_network;
 wire n_network_late;
 wire n_select;
 wire n_scan_in;
 wire n_q0;
 wire n_q0_late;
 wire n_q1;
 wire n_address;
 wire n_address_late;
 wire n_column;
 wire n_column_late;
 wire n_q2;
 wire n_q3;
 wire n_q2_mixed;
 wire n_q1_inside;
 wire n_gated;
 wire [1:0] n_tile_in;
 wire n_scan_late;

 BUFx2_ASAP7_75t_L hold1 (.A(net_in_data[0]),
    .Y(n_network));
 BUFx2_ASAP7_75t_L hold2 (.A(n_network),
    .Y(n_network_late));
 BUFx2_ASAP7_75t_L hold3 (.A(apb_psel),
    .Y(n_select));
 BUFx2_ASAP7_75t_L hold4 (.A(scan_in[0]),
    .Y(n_scan_in));
 BUFx2_ASAP7_75t_L hold5 (.A(n_q0),
    .Y(n_q0_late));
 BUFx2_ASAP7_75t_L hold6 (.A(n_q1),
    .Y(n_address));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(n_address),
    .Y(n_address_late));
 BUFx2_ASAP7_75t_L \hold7  (.A(n_column),
    .Y(n_column_late));
 BUFx2_ASAP7_75t_L hold8 (.A(n_q2),
    .Y(net_out_data[0]));
 BUFx2_ASAP7_75t_L hold9 (.A(n_q1),
    .Y(n_q1_inside));
 BUFx2_ASAP7_75t_L hold10 (.A(n_q2),
    .Y(n_q2_mixed));
 SDFHx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk),
    .D(n_network_late),
    .QN(n_q0),
    .SE(scan_en),
    .SI(n_scan_in));
 SDFHx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk),
    .D(n_gated),
    .QN(n_q1),
    .SE(scan_en),
    .SI(n_q0_late));
 SDFHx1_ASAP7_75t_L \r2$_DFF_P_  (.CLK(clk),
    .D(n_column_late),
    .QN(n_q2),
    .SE(scan_en),
    .SI(n_q1));
 SDFHx1_ASAP7_75t_L \r3$_DFF_P_  (.CLK(clk),
    .D(n_q1_inside),
    .QN(n_q3),
    .SE(scan_en),
    .SI(n_q2_mixed));
 AND2x2_ASAP7_75t_L _10_ (.A(n_select),
    .B(n_q2_mixed),
    .Y(n_gated));
 AND2x2_ASAP7_75t_L _11_ (.A(net_in_data[1]),
    .B(n_q3),
    .Y(n_tile_in[1]));
 AND2x2_ASAP7_75t_L _12_ (.A(n_q3),
    .B(n_q0),
    .Y(n_tile_in[0]));
 census_tile u_tile (.clk(clk),
    .col_in(n_tile_in),
    .col_out(n_column));
 fakeram_256x64 u_mem (.clk(clk),
    .ce_in(1'b1),
    .we_in(n_q3),
    .addr_in({7'b0000000,
    n_address_late}));
endmodule
