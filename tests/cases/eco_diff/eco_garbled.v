module lane_case (clk,
    rst_n,
    hit_out,
    a,
    q);
 input clk;
 input rst_n;
 output hit_out;
 input [1:0] a;
 output [1:0] q;

 wire _01_;
 wire _02_;
 wire \u_lane.gen[0].hit ;
 wire \u_lane.gen[0].hold ;
 wire spare_0_low_0;
 wire [1:0] status;
 wire eco1_lane0_gate;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 AND2x2_ASAP7_75t_R _10_ (.A(a[0])
    .B(rst_n),
    .Y(_01_));
 NOR2x1_ASAP7_75t_R \u_lane.gen[0]._11_  (.A(_01_),
    .B(a[1]),
    .Y(\u_lane.gen[0].hit ));
 INVx1_ASAP7_75t_R _12_ (.A(eco1_lane0_gate),
    .Y(hit_out));
 DFFHQNx1_ASAP7_75t_R \u_lane.gen[0].state$_DFF_P_  (.CLK(clk),
    .D(\u_lane.gen[0].hit ),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R \u_lane.gen[0].hold$_DFF_P_  (.CLK(clk),
    .D(_02_),
    .QN(\u_lane.gen[0].hold ));
 INVx1_ASAP7_75t_R _13_ (.A(\u_lane.gen[0].hold ),
    .Y(q[1]));
 BUFx2_ASAP7_75t_R _14_ (.A(_01_),
    .Y(_02_));
 lane_status u_status (.clk(clk),
    .flags({_01_,
    \u_lane.gen[0].hold }),
    .status(status));
 TIELOx1_ASAP7_75t_R spare_0_tie_0 (.L(spare_0_low_0));
 AND2x2_ASAP7_75t_R spare_0_AND2x2_0 (.A(\u_lane.gen[0].hit ),
    .B(rst_n),
    .Y(eco1_lane0_gate));
 NOR2x1_ASAP7_75t_R spare_0_NOR2x1_0 (.A(spare_0_low_0),
    .B(spare_0_low_0));
 INVx1_ASAP7_75t_R spare_0_INVx1_0 (.A(spare_0_low_0));
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
endmodule
