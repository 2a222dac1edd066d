// ------------------------------------------------------------------
// qcab_sram_tp128x64.v      Two-port 128x64 register file wrapper
// ------------------------------------------------------------------

module qcab_sram_tp128x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        read_enable,
    input  wire [6:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    wire read_clk;
    wire write_clk;

    // Each clock pin draws its power on every edge, enabled or not, so
    // each runs only in the cycles that use its port. Scan shift keeps
    // both running through test_enable.
    qcab_sram_clk_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    qcab_sram_clk_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    // Both ports run on the SRAM branch of CCLK
    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
