// ------------------------------------------------------------------
// qcab_clk_mux.v      Static clock select from kit cells
// ------------------------------------------------------------------

module qcab_clk_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    wire select_n;

    // Fixed cells give the generated clock a pin that synthesis keeps
    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_select_gate (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
