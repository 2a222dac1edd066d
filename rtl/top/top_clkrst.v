// ------------------------------------------------------------------
// top_clkrst.v      PCLK divider, clock mux and reset synchronizers
// ------------------------------------------------------------------

module top_clkrst (
    input  wire cclk,
    input  wire cclk_rst_n,
    input  wire pclk_rst_n,
    input  wire test_mode,
    output wire pclk,
    output wire cclk_reset,
    output wire pclk_reset,
    output reg  credit_start,
    output reg  pclk_phase
);

    reg [5:0] reset_history;
    reg       divider;
    reg [2:0] start_count;
    wire      divider_align;
    wire      divider_next;
    wire      align_next;
    wire      pclk_reset_n_async;
    wire      pclk_reset_sync;
    wire      reset_tail;

    // CCLK reset
    qcab_reset_sync u_cclk_reset_sync (
        .clk         (cclk),
        .rst_n_async (cclk_rst_n),
        .test_mode   (test_mode),
        .rst         (cclk_reset)
    );

    // Divider
    // The divider runs through a CCLK reset so that the PCLK synchronizer and
    // the AXI registers see edges while held in reset. It is aligned to 0 in
    // the cycle after release, which also gives it a known value in a
    // four-state simulation.
    assign divider_align = reset_history[1] & ~reset_history[0];
    assign divider_next  = divider_align ? 1'b0 : ~divider;
    assign align_next    = reset_history[0] & ~cclk_reset;

    always @(posedge cclk) begin
        reset_history <= {reset_history[4:0], cclk_reset};
        divider       <= divider_next;
        pclk_phase    <= ~divider_next & ~align_next;
    end

    // PCLK select, CCLK in test mode
    qcab_clk_mux u_pclk_mux (
        .clk0    (divider),
        .clk1    (cclk),
        .select  (test_mode),
        .clk_out (pclk)
    );

    // PCLK reset, also held by a CCLK reset
    assign pclk_reset_n_async = pclk_rst_n & cclk_rst_n;

    qcab_reset_sync u_pclk_reset_sync (
        .clk         (pclk),
        .rst_n_async (pclk_reset_n_async),
        .test_mode   (test_mode),
        .rst         (pclk_reset_sync)
    );

    // PCLK block reset tail
    // The register block stays in reset for six CCLK cycles after a CCLK
    // reset ends, which covers PCLK edges after the divider is aligned. The
    // tail ends on a CCLK edge that is not a PCLK edge, so no PCLK register
    // samples it as it changes.
    assign reset_tail = cclk_reset | (|reset_history);
    assign pclk_reset = pclk_reset_sync | reset_tail;

    // Credit advertisement waits until every partition is out of reset
    always @(posedge cclk) begin
        if (cclk_reset) begin
            start_count  <= 3'd0;
            credit_start <= 1'b0;
        end else begin
            if (start_count != 3'd7) begin
                start_count <= start_count + 3'd1;
            end
            credit_start <= (start_count == 3'd7);
        end
    end

endmodule
