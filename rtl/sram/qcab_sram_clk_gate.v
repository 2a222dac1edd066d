// ------------------------------------------------------------------
// qcab_sram_clk_gate.v      Clock gate of one SRAM clock pin
// ------------------------------------------------------------------

module qcab_sram_clk_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // A macro clock pin loads its gate with 25 fF. The common gate
    // (ICGx1) takes about 170 ps to drive it at SS, with a slew over the
    // clock limit, so the SRAM gates are the kit's largest.
    ICGx8DC_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
