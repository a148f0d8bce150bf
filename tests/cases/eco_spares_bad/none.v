// Hand-written case for the ECO spare check: no spare cells at all
module spare_case (clk,
    out);
 input clk;
 output out;

 wire n_next;
 wire q0;
 wire q1;
 wire tie_function;

 TIELOx1_ASAP7_75t_L _17_ (.L(tie_function));
 INVx1_ASAP7_75t_R u_logic_1 (.A(n_next),
    .Y(out));
 NAND2x1_ASAP7_75t_R u_next (.A(q0),
    .B(tie_function),
    .Y(n_next));
 DFFHQNx1_ASAP7_75t_R \u_state[0]$_DFF_P_  (.CLK(clk),
    .D(q1),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_L \u_state[1]$_DFF_P_  (.CLK(clk),
    .D(n_next),
    .QN(q1));
endmodule
