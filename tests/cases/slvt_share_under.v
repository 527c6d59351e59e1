// SLVT share below the limit: 1 SLVT cell of 4, taps and macros aside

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
    output wire z
);

    wire n1;
    wire n2;

    (* keep *)
    INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
    DFFHQNx1_ASAP7_75t_R \u_reg.q$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
    INVx1_ASAP7_75t_L u_out (.A(n2), .Y(z));
    slvt_leaf u_leaf (.a(a), .y(y));
    TAPCELL_ASAP7_75t_R u_tap ();
    fakeram7_64x256 u_macro (.clk(clk));

endmodule
