// A master that is neither a kit cell nor a known macro

module slvt_top (
    input  wire a,
    output wire y
);

    MYSTERY_CELL u_odd (.A(a), .Y(y));

endmodule
