// ------------------------------------------------------------------
// qcab_sync.v      Two-stage data synchronizer
// ------------------------------------------------------------------

module qcab_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage_meta;
    reg [WIDTH-1:0] stage_out;

    always @(posedge clk) begin
        if (rst) begin
            stage_meta <= {WIDTH{1'b0}};
            stage_out  <= {WIDTH{1'b0}};
        end else begin
            stage_meta <= d;
            stage_out  <= stage_meta;
        end
    end

    assign q = stage_out;

endmodule
