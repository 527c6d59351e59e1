// SLVT share above the limit: 2 SLVT cells of 5, one leaf used twice

module slvt_leaf (
    input  wire a,
    output wire y
);

    BUFx2_ASAP7_75t_SL u_fast (.A(a), .Y(y));

endmodule

module slvt_top (
    input  wire clk,
    input  wire a,
    output wire y,
    output wire w,
    output wire z
);

    wire n1;
    wire n2;

    INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
    DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n1), .QN(n2));
    INVx1_ASAP7_75t_L u_out (.A(n2), .Y(z));
    slvt_leaf u_leaf0 (.a(a), .y(y));
    slvt_leaf u_leaf1 (.a(a), .y(w));

endmodule
