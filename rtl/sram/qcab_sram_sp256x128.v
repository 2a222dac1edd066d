// ------------------------------------------------------------------
// qcab_sram_sp256x128.v      Single-port 256x128 SRAM wrapper
// ------------------------------------------------------------------

module qcab_sram_sp256x128 (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         enable,
    input  wire         write_enable,
    input  wire [7:0]   addr,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire macro_clk;

    // The macro's clock pin draws its power on every edge, enabled or
    // not, so the clock runs only in the cycles that access it. Scan
    // shift keeps it running through test_enable.
    qcab_sram_clk_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
