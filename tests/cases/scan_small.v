// Small stitched netlist for scripts/scan_shift.py: eight chains of 3, 2, 1,
// 2, 4, 1, 2 and 3 registers, chain 7 on ring_clk. Chain 1 passes an
// inverter pair, chain 3 a clock gate, and some cells are of other flavours.
module isernia (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input d;
 output q;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire se;
 wire data;
 wire gated_clk;
 wire c0_1;
 wire c0_2;
 wire c0_3;
 wire c1_1;
 wire c1_1_bar;
 wire c1_1_buf;
 wire c1_2;
 wire c2_1;
 wire c3_1;
 wire c3_2;
 wire c4_1;
 wire c4_2;
 wire c4_3;
 wire c4_4;
 wire c5_1;
 wire c6_1;
 wire c6_2;
 wire c7_1;
 wire c7_2;
 wire c7_3;
 wire \scan_in_0__buffered ;

 BUFx2_ASAP7_75t_R \scan_in[0]_port  (.A(scan_in[0]),
    .Y(\scan_in_0__buffered ));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(se));
 NAND2xp5_ASAP7_75t_R data_gate (.A(d),
    .B(c4_2),
    .Y(data));
 BUFx2_ASAP7_75t_R q_buffer (.A(c2_1),
    .Y(q));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(d),
    .SE(se),
    .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R \u_a.r0$_DFF_P_  (.CLK(clk),
    .QN(c0_1),
    .D(data),
    .SE(se),
    .SI(\scan_in_0__buffered ));
 SDFHx1_ASAP7_75t_L \u_a.r1$_DFF_P_  (.CLK(clk),
    .QN(c0_2),
    .D(data),
    .SE(se),
    .SI(c0_1));
 SDFHx1_ASAP7_75t_R \u_a.r2$_DFF_P_  (.CLK(clk),
    .QN(c0_3),
    .D(data),
    .SE(se),
    .SI(c0_2));
 BUFx2_ASAP7_75t_R \scan_out[0]_port  (.A(c0_3),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \u_b.r0$_DFF_P_  (.CLK(clk),
    .QN(c1_1),
    .D(data),
    .SE(se),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_SL c1_invert (.A(c1_1),
    .Y(c1_1_bar));
 INVx1_ASAP7_75t_R c1_restore (.A(c1_1_bar),
    .Y(c1_1_buf));
 SDFHx1_ASAP7_75t_R \u_b.r1$_DFF_P_  (.CLK(clk),
    .QN(c1_2),
    .D(data),
    .SE(se),
    .SI(c1_1_buf));
 BUFx2_ASAP7_75t_R \scan_out[1]_port  (.A(c1_2),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_SL \u_c.r0$_DFF_P_  (.CLK(clk),
    .QN(c2_1),
    .D(data),
    .SE(se),
    .SI(scan_in[2]));
 BUFx2_ASAP7_75t_R \scan_out[2]_port  (.A(c2_1),
    .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R \u_d.r0$_DFFE_PP_  (.CLK(gated_clk),
    .QN(c3_1),
    .D(data),
    .SE(se),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_d.r1$_DFFE_PP_  (.CLK(gated_clk),
    .QN(c3_2),
    .D(data),
    .SE(se),
    .SI(c3_1));
 BUFx2_ASAP7_75t_R \scan_out[3]_port  (.A(c3_2),
    .Y(scan_out[3]));

 SDFHx1_ASAP7_75t_R \u_e.r0$_DFF_P_  (.CLK(clk),
    .QN(c4_1),
    .D(data),
    .SE(se),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_e.r1$_DFF_P_  (.CLK(clk),
    .QN(c4_2),
    .D(data),
    .SE(se),
    .SI(c4_1));
 SDFHx1_ASAP7_75t_R \u_e.r2$_DFF_P_  (.CLK(clk),
    .QN(c4_3),
    .D(data),
    .SE(se),
    .SI(c4_2));
 SDFHx1_ASAP7_75t_R \u_e.r3$_DFF_P_  (.CLK(clk),
    .QN(c4_4),
    .D(data),
    .SE(se),
    .SI(c4_3));
 BUFx2_ASAP7_75t_R \scan_out[4]_port  (.A(c4_4),
    .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_R \u_f.r0$_DFF_P_  (.CLK(clk),
    .QN(c5_1),
    .D(data),
    .SE(se),
    .SI(scan_in[5]));
 BUFx2_ASAP7_75t_R \scan_out[5]_port  (.A(c5_1),
    .Y(scan_out[5]));

 SDFHx1_ASAP7_75t_R \u_g.r0$_DFF_P_  (.CLK(clk),
    .QN(c6_1),
    .D(data),
    .SE(se),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_g.r1$_DFF_P_  (.CLK(clk),
    .QN(c6_2),
    .D(data),
    .SE(se),
    .SI(c6_1));
 BUFx2_ASAP7_75t_R \scan_out[6]_port  (.A(c6_2),
    .Y(scan_out[6]));

 SDFHx1_ASAP7_75t_R \u_ring.r0$_DFF_P_  (.CLK(ring_clk),
    .QN(c7_1),
    .D(data),
    .SE(se),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_ring.r1$_DFF_P_  (.CLK(ring_clk),
    .QN(c7_2),
    .D(data),
    .SE(se),
    .SI(c7_1));
 SDFHx1_ASAP7_75t_R \u_ring.r2$_DFF_P_  (.CLK(ring_clk),
    .QN(c7_3),
    .D(data),
    .SE(se),
    .SI(c7_2));
 BUFx2_ASAP7_75t_R \scan_out[7]_port  (.A(c7_3),
    .Y(scan_out[7]));
endmodule
