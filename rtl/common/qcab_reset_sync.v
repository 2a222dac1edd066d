// ------------------------------------------------------------------
// qcab_reset_sync.v      Reset synchronizer, asynchronous assertion
// ------------------------------------------------------------------

module qcab_reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    input  wire test_mode,
    output wire rst
);

    reg release_meta;
    reg release_sync;
    reg release_hold;
    reg release_out;

    // Asynchronous clear stages
    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            release_meta <= 1'b0;
            release_sync <= 1'b0;
        end else begin
            release_meta <= 1'b1;
            release_sync <= release_meta;
        end
    end

    // Two plain stages keep assertion on a clock edge, so it never lands
    // inside the setup window of the synchronously reset flops.
    always @(posedge clk) begin
        release_hold <= release_sync;
        release_out  <= release_hold;
    end

    assign rst = ~release_out & ~test_mode;

endmodule
