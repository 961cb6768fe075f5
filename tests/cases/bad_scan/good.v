module scan_case (clk,
    hclk,
    rst_n,
    hresetn,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input scan_en;
 input data_in;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_root;
 wire gated_clk;
 wire enable_tree;
 wire gate_enable;
 wire \c0.q0 ;
 wire \c0.q1 ;
 wire \c0.q2 ;
 wire \c1.q0 ;
 wire \c1.q1 ;
 wire \c2.q0 ;
 wire \c2.q1 ;
 wire \c2.q2 ;
 wire \c2.q3 ;
 wire c2_hold;
 wire c2_invert;
 wire \c3.q0 ;
 wire \c3.q1 ;
 wire \c3.q2 ;
 wire \c4.q0 ;
 wire \c5.q0 ;
 wire \c5.q1 ;
 wire \c5.q2 ;
 wire \c6.q0 ;
 wire \c6.q1 ;
 wire \c7.q0 ;
 wire \c7.q1 ;
 wire \c7.q2 ;

 BUFx4_ASAP7_75t_R clkbuf_root (.A(clk),
    .Y(clk_root));
 BUFx4_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_tree));
 AND2x2_ASAP7_75t_R gate_logic (.A(data_in),
    .B(\c4.q0 ),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.ENA(gate_enable),
    .GCLK(gated_clk),
    .SE(enable_tree),
    .CLK(clk_root));
 SDFHx1_ASAP7_75t_R \c0.r0  (.CLK(clk_root),
    .QN(\c0.q0 ),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \c0.r1  (.CLK(clk_root),
    .QN(\c0.q1 ),
    .D(\c0.q0 ),
    .SE(scan_en),
    .SI(\c0.q0 ));
 SDFHx1_ASAP7_75t_R \c0.r2  (.CLK(clk_root),
    .QN(\c0.q2 ),
    .D(\c0.q1 ),
    .SE(scan_en),
    .SI(\c0.q1 ));
 SDFHx2_ASAP7_75t_L \c1.r0  (.CLK(clk),
    .QN(\c1.q0 ),
    .D(data_in),
    .SE(enable_tree),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \c1.r1  (.CLK(clk),
    .QN(\c1.q1 ),
    .D(\c1.q0 ),
    .SE(enable_tree),
    .SI(\c1.q0 ));
 SDFHx1_ASAP7_75t_R \c2.r0  (.CLK(clk_root),
    .QN(\c2.q0 ),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(\c2.q0 ),
    .Y(c2_hold));
 SDFHx1_ASAP7_75t_R \c2.r1  (.CLK(clk_root),
    .QN(\c2.q1 ),
    .D(\c2.q0 ),
    .SE(scan_en),
    .SI(c2_hold));
 INVx1_ASAP7_75t_R scan_inverter (.A(\c2.q1 ),
    .Y(c2_invert));
 SDFHx1_ASAP7_75t_R \c2.r2  (.CLK(clk_root),
    .QN(\c2.q2 ),
    .D(\c2.q1 ),
    .SE(scan_en),
    .SI(c2_invert));
 SDFHx1_ASAP7_75t_R \c2.r3  (.CLK(clk_root),
    .QN(\c2.q3 ),
    .D(\c2.q2 ),
    .SE(scan_en),
    .SI(\c2.q2 ));
 SDFHx1_ASAP7_75t_R \c3.r0  (.CLK(clk_root),
    .QN(\c3.q0 ),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \c3.r1  (.CLK(clk_root),
    .QN(\c3.q1 ),
    .D(\c3.q0 ),
    .SE(scan_en),
    .SI(\c3.q0 ));
 SDFHx1_ASAP7_75t_R \c3.r2  (.CLK(clk_root),
    .QN(\c3.q2 ),
    .D(\c3.q1 ),
    .SE(scan_en),
    .SI(\c3.q1 ));
 SDFHx1_ASAP7_75t_R \c4.r0  (.CLK(clk_root),
    .QN(\c4.q0 ),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \c5.r0  (.CLK(gated_clk),
    .QN(\c5.q0 ),
    .D(data_in),
    .SE(enable_tree),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \c5.r1  (.CLK(gated_clk),
    .QN(\c5.q1 ),
    .D(\c5.q0 ),
    .SE(enable_tree),
    .SI(\c5.q0 ));
 SDFHx1_ASAP7_75t_R \c5.r2  (.CLK(gated_clk),
    .QN(\c5.q2 ),
    .D(\c5.q1 ),
    .SE(enable_tree),
    .SI(\c5.q1 ));
 SDFHx1_ASAP7_75t_R \c6.r0  (.CLK(clk_root),
    .QN(\c6.q0 ),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \c6.r1  (.CLK(clk_root),
    .QN(\c6.q1 ),
    .D(\c6.q0 ),
    .SE(scan_en),
    .SI(\c6.q0 ));
 SDFHx1_ASAP7_75t_R \c7.r0  (.CLK(hclk),
    .QN(\c7.q0 ),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \c7.r1  (.CLK(hclk),
    .QN(\c7.q1 ),
    .D(\c7.q0 ),
    .SE(scan_en),
    .SI(\c7.q0 ));
 SDFHx1_ASAP7_75t_R \c7.r2  (.CLK(hclk),
    .QN(\c7.q2 ),
    .D(\c7.q1 ),
    .SE(scan_en),
    .SI(\c7.q1 ));
 assign scan_out[0] = \c0.q2 ;
 assign scan_out[1] = \c1.q1 ;
 assign scan_out[2] = \c2.q3 ;
 assign scan_out[3] = \c3.q2 ;
 assign scan_out[4] = \c4.q0 ;
 assign scan_out[5] = \c5.q2 ;
 assign scan_out[6] = \c6.q1 ;
 assign scan_out[7] = \c7.q2 ;
endmodule
