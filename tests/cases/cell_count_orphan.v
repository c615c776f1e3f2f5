// Cell count input with one cell that reaches no unit
module venc (core_clk, pix_tvalid, pix_tready);
 input core_clk;
 input pix_tvalid;
 output pix_tready;

 wire net1;
 wire net2;
 wire net3;

 BUFx2_ASAP7_75t_R input1 (.A(pix_tvalid),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_encoder.u_pix_in.ready$_DFF_P_  (.CLK(core_clk),
    .D(net1),
    .QN(pix_tready),
    .SE(net1),
    .SI(net1));
 INVx1_ASAP7_75t_R _000001_ (.A(net1),
    .Y(net2));
 INVx1_ASAP7_75t_R _000002_ (.A(net2),
    .Y(net3));
endmodule
