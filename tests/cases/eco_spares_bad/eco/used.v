// Hand-written case for the ECO spare check: one spare NAND2 used by an ECO, the others tied
module spare_case (clk,
    out);
 input clk;
 output out;

 wire eco_spare_m00_hi;
 wire eco_spare_m00_lo;
 wire n_fix;
 wire n_next;
 wire q0;
 wire q1;
 wire tie_function;

 TIELOx1_ASAP7_75t_L _17_ (.L(tie_function));
 INVx1_ASAP7_75t_R eco_spare_m00_inv_0 (.A(eco_spare_m00_lo),
    .Y());
 NAND2x1_ASAP7_75t_R eco_spare_m00_nand2_0 (.A(q1),
    .B(q0),
    .Y(n_fix));
 SDFHx1_ASAP7_75t_R eco_spare_m00_sdfh_0 (.CLK(eco_spare_m00_lo),
    .D(eco_spare_m00_lo),
    .SE(eco_spare_m00_lo),
    .SI(eco_spare_m00_hi));
 TIEHIx1_ASAP7_75t_R eco_spare_m00_tiehi_0 (.H(eco_spare_m00_hi));
 TIELOx1_ASAP7_75t_R eco_spare_m00_tielo_0 (.L(eco_spare_m00_lo));
 INVx1_ASAP7_75t_R u_logic_1 (.A(n_next),
    .Y(out));
 NAND2x1_ASAP7_75t_R u_next (.A(q0),
    .B(tie_function),
    .Y(n_next));
 DFFHQNx1_ASAP7_75t_R \u_state[0]$_DFF_P_  (.CLK(clk),
    .D(q1),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_L \u_state[1]$_DFF_P_  (.CLK(clk),
    .D(n_fix),
    .QN(q1));
endmodule
