// ============================================================================
// scan_shift_fixture.v : small stitched netlist for the scan shift check
// ============================================================================

module wicker_tge (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    scan_en,
    desc_valid,
    \scan_in[0] ,
    \scan_in[1] ,
    \scan_in[2] ,
    \scan_in[3] ,
    \scan_in[4] ,
    \scan_in[5] ,
    \scan_in[6] ,
    \scan_in[7] ,
    \scan_in[8] ,
    \scan_in[9] ,
    \scan_in[10] ,
    \scan_in[11] ,
    \scan_in[12] ,
    \scan_in[13] ,
    \scan_in[14] ,
    \scan_in[15] ,
    \scan_out[0] ,
    \scan_out[1] ,
    \scan_out[2] ,
    \scan_out[3] ,
    \scan_out[4] ,
    \scan_out[5] ,
    \scan_out[6] ,
    \scan_out[7] ,
    \scan_out[8] ,
    \scan_out[9] ,
    \scan_out[10] ,
    \scan_out[11] ,
    \scan_out[12] ,
    \scan_out[13] ,
    \scan_out[14] ,
    \scan_out[15] );
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 output desc_valid;
 input \scan_in[0] ;
 input \scan_in[1] ;
 input \scan_in[2] ;
 input \scan_in[3] ;
 input \scan_in[4] ;
 input \scan_in[5] ;
 input \scan_in[6] ;
 input \scan_in[7] ;
 input \scan_in[8] ;
 input \scan_in[9] ;
 input \scan_in[10] ;
 input \scan_in[11] ;
 input \scan_in[12] ;
 input \scan_in[13] ;
 input \scan_in[14] ;
 input \scan_in[15] ;
 output \scan_out[0] ;
 output \scan_out[1] ;
 output \scan_out[2] ;
 output \scan_out[3] ;
 output \scan_out[4] ;
 output \scan_out[5] ;
 output \scan_out[6] ;
 output \scan_out[7] ;
 output \scan_out[8] ;
 output \scan_out[9] ;
 output \scan_out[10] ;
 output \scan_out[11] ;
 output \scan_out[12] ;
 output \scan_out[13] ;
 output \scan_out[14] ;
 output \scan_out[15] ;

 wire core_rst_n;
 wire sync_q1;
 wire sync_q2;
 wire gate_enable;
 wire gated_clk;
 wire clk_buffered;
 wire func_a;
 wire func_b;
 wire func_r;
 wire chain0_in;
 wire chain0_mid;
 wire chain1_mid;
 wire chain15_out;
 wire tie_high;
 wire c0_q0;
 wire c0_q1;
 wire \u_core.bits[2]_q ;
 wire c1_q0;
 wire c1_q1;
 wire c1_q2;
 wire c2_q0;
 wire c2_q1;
 wire c3_q0;
 wire c4_q0;
 wire c4_q1;
 wire c5_q0;
 wire c6_q0;
 wire c6_q1;
 wire c7_q0;
 wire c8_q0;
 wire c8_q1;
 wire c9_q0;
 wire c10_q0;
 wire c10_q1;
 wire c11_q0;
 wire c12_q0;
 wire c12_q1;
 wire c13_q0;
 wire c14_q0;
 wire c14_q1;
 wire c14_q2;
 wire c15_q0;
 wire c15_q1;

 // Reset synchronizer, off the chains
 TIEHIx1_ASAP7_75t_L tie_high_cell (.H(tie_high));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset.stage1_reg  (.CLK(clk), .D(tie_high), .QN(sync_q1), .RESETN(rst_n), .SETN(tie_high));
 DFFASRHQNx1_ASAP7_75t_L \u_core_reset.stage2_reg  (.CLK(clk), .D(sync_q1), .QN(sync_q2), .RESETN(rst_n), .SETN(tie_high));
 INVx1_ASAP7_75t_L core_reset_inv (.A(sync_q2), .Y(core_rst_n));

 // Clock gate and clock buffer
 TIELOx1_ASAP7_75t_L gate_tie (.L(gate_enable));
 ICGx2_ASAP7_75t_L \u_core.u_gate.u_cell  (.CLK(clk), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));
 BUFx4f_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_buffered));

 // Functional logic
 NAND2x1_ASAP7_75t_L func_a_cell (.A(c0_q0), .B(core_rst_n), .Y(func_a));
 NOR2x1_ASAP7_75t_R func_b_cell (.A(c4_q1), .B(func_a), .Y(func_b));
 AND2x2_ASAP7_75t_SL func_r_cell (.A(c15_q0), .B(ring_rst_n), .Y(func_r));
 INVx1_ASAP7_75t_L desc_valid_cell (.A(c6_q1), .Y(desc_valid));

 // Chain 0: buffered input, a buffer between flops, output through an assign
 BUFx2_ASAP7_75t_L scan_input0 (.A(\scan_in[0] ), .Y(chain0_in));
 SDFHx1_ASAP7_75t_L \u_core.bits[0]_reg  (.CLK(clk), .D(func_a), .QN(c0_q0), .SE(scan_en), .SI(chain0_in));
 BUFx2_ASAP7_75t_R chain0_buffer (.A(c0_q0), .Y(chain0_mid));
 SDFHx1_ASAP7_75t_L \u_core.bits[1]_reg  (.CLK(clk), .D(func_b), .QN(c0_q1), .SE(scan_en), .SI(chain0_mid));
 SDFHx2_ASAP7_75t_L \u_core.bits[2]_reg  (.CLK(clk), .D(func_a), .QN(\u_core.bits[2]_q ), .SE(scan_en), .SI(c0_q1));
 assign \scan_out[0]  = \u_core.bits[2]_q ;

 // Chain 1: an inverter between flops
 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(func_b), .QN(c1_q0), .SE(scan_en), .SI(\scan_in[1] ));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk), .D(func_a), .QN(c1_q1), .SE(scan_en), .SI(c1_q0));
 INVx1_ASAP7_75t_R chain1_inverter (.A(c1_q1), .Y(chain1_mid));
 SDFHx1_ASAP7_75t_R c1_f2 (.CLK(clk), .D(func_b), .QN(c1_q2), .SE(scan_en), .SI(chain1_mid));
 BUFx2_ASAP7_75t_L scan_output1 (.A(c1_q2), .Y(\scan_out[1] ));

 // Chain 2: gated clock with the enable tied low
 SDFHx1_ASAP7_75t_L c2_f0 (.CLK(gated_clk), .D(func_a), .QN(c2_q0), .SE(scan_en), .SI(\scan_in[2] ));
 SDFHx1_ASAP7_75t_L c2_f1 (.CLK(gated_clk), .D(func_b), .QN(c2_q1), .SE(scan_en), .SI(c2_q0));
 BUFx2_ASAP7_75t_L scan_output2 (.A(c2_q1), .Y(\scan_out[2] ));

 // Chain 3: buffered clock
 SDFHx3_ASAP7_75t_L c3_f0 (.CLK(clk_buffered), .D(func_a), .QN(c3_q0), .SE(scan_en), .SI(\scan_in[3] ));
 BUFx2_ASAP7_75t_L scan_output3 (.A(c3_q0), .Y(\scan_out[3] ));

 // Chains 4 to 14
 SDFHx1_ASAP7_75t_SL c4_f0 (.CLK(clk), .D(func_a), .QN(c4_q0), .SE(scan_en), .SI(\scan_in[4] ));
 SDFHx1_ASAP7_75t_SL c4_f1 (.CLK(clk), .D(func_b), .QN(c4_q1), .SE(scan_en), .SI(c4_q0));
 BUFx2_ASAP7_75t_L scan_output4 (.A(c4_q1), .Y(\scan_out[4] ));
 SDFHx4_ASAP7_75t_L c5_f0 (.CLK(clk), .D(func_b), .QN(c5_q0), .SE(scan_en), .SI(\scan_in[5] ));
 BUFx2_ASAP7_75t_L scan_output5 (.A(c5_q0), .Y(\scan_out[5] ));
 SDFHx1_ASAP7_75t_L c6_f0 (.CLK(clk), .D(func_a), .QN(c6_q0), .SE(scan_en), .SI(\scan_in[6] ));
 SDFHx1_ASAP7_75t_L c6_f1 (.CLK(clk), .D(func_b), .QN(c6_q1), .SE(scan_en), .SI(c6_q0));
 BUFx2_ASAP7_75t_L scan_output6 (.A(c6_q1), .Y(\scan_out[6] ));
 SDFHx1_ASAP7_75t_L c7_f0 (.CLK(clk), .D(func_a), .QN(c7_q0), .SE(scan_en), .SI(\scan_in[7] ));
 BUFx2_ASAP7_75t_L scan_output7 (.A(c7_q0), .Y(\scan_out[7] ));
 SDFHx1_ASAP7_75t_L c8_f0 (.CLK(clk), .D(func_b), .QN(c8_q0), .SE(scan_en), .SI(\scan_in[8] ));
 SDFHx1_ASAP7_75t_L c8_f1 (.CLK(clk), .D(func_a), .QN(c8_q1), .SE(scan_en), .SI(c8_q0));
 BUFx2_ASAP7_75t_L scan_output8 (.A(c8_q1), .Y(\scan_out[8] ));
 SDFHx1_ASAP7_75t_L c9_f0 (.CLK(clk), .D(func_b), .QN(c9_q0), .SE(scan_en), .SI(\scan_in[9] ));
 BUFx2_ASAP7_75t_L scan_output9 (.A(c9_q0), .Y(\scan_out[9] ));
 SDFHx1_ASAP7_75t_L c10_f0 (.CLK(clk), .D(func_a), .QN(c10_q0), .SE(scan_en), .SI(\scan_in[10] ));
 SDFHx1_ASAP7_75t_L c10_f1 (.CLK(clk), .D(func_b), .QN(c10_q1), .SE(scan_en), .SI(c10_q0));
 BUFx2_ASAP7_75t_L scan_output10 (.A(c10_q1), .Y(\scan_out[10] ));
 SDFHx1_ASAP7_75t_L c11_f0 (.CLK(clk), .D(func_a), .QN(c11_q0), .SE(scan_en), .SI(\scan_in[11] ));
 BUFx2_ASAP7_75t_L scan_output11 (.A(c11_q0), .Y(\scan_out[11] ));
 SDFHx1_ASAP7_75t_L c12_f0 (.CLK(clk), .D(func_b), .QN(c12_q0), .SE(scan_en), .SI(\scan_in[12] ));
 SDFHx1_ASAP7_75t_L c12_f1 (.CLK(clk), .D(func_a), .QN(c12_q1), .SE(scan_en), .SI(c12_q0));
 BUFx2_ASAP7_75t_L scan_output12 (.A(c12_q1), .Y(\scan_out[12] ));
 SDFHx1_ASAP7_75t_L c13_f0 (.CLK(clk), .D(func_b), .QN(c13_q0), .SE(scan_en), .SI(\scan_in[13] ));
 BUFx2_ASAP7_75t_L scan_output13 (.A(c13_q0), .Y(\scan_out[13] ));
 SDFHx1_ASAP7_75t_L c14_f0 (.CLK(clk), .D(func_a), .QN(c14_q0), .SE(scan_en), .SI(\scan_in[14] ));
 SDFHx1_ASAP7_75t_L c14_f1 (.CLK(clk), .D(func_b), .QN(c14_q1), .SE(scan_en), .SI(c14_q0));
 SDFHx1_ASAP7_75t_L c14_f2 (.CLK(clk), .D(func_a), .QN(c14_q2), .SE(scan_en), .SI(c14_q1));
 BUFx2_ASAP7_75t_L scan_output14 (.A(c14_q2), .Y(\scan_out[14] ));

 // Chain 15: ring_clk
 SDFHx1_ASAP7_75t_L \u_ring.in_data[0]_reg  (.CLK(ring_clk), .D(func_r), .QN(c15_q0), .SE(scan_en), .SI(\scan_in[15] ));
 SDFHx1_ASAP7_75t_L \u_ring.in_data[1]_reg  (.CLK(ring_clk), .D(func_r), .QN(c15_q1), .SE(scan_en), .SI(c15_q0));
 BUFx2_ASAP7_75t_L scan_output15 (.A(c15_q1), .Y(chain15_out));
 assign \scan_out[15]  = chain15_out;
endmodule
