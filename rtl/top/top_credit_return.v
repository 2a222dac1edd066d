// ------------------------------------------------------------------
// top_credit_return.v      Serial credit return with initial advertisement
// ------------------------------------------------------------------

module top_credit_return #(
    parameter INITIAL = 4,
    parameter WIDTH   = 4
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       start,
    input  wire [2:0] release_count,
    output reg        credit
);

    localparam [WIDTH-1:0] INITIAL_COUNT = INITIAL;
    localparam [WIDTH-1:0] ZERO          = {WIDTH{1'b0}};
    localparam [WIDTH-1:0] ONE           = {{(WIDTH-1){1'b0}}, 1'b1};

    reg              advertised;
    reg  [WIDTH-1:0] pending;
    wire [WIDTH-1:0] initial_add;
    wire [WIDTH-1:0] released;
    wire [WIDTH-1:0] total;

    // One credit leaves per cycle, the rest wait in the pending count
    assign initial_add = (start && !advertised) ? INITIAL_COUNT : ZERO;
    assign released    = {{(WIDTH-3){1'b0}}, release_count};
    assign total       = pending + released + initial_add;

    always @(posedge clk) begin
        if (reset) begin
            advertised <= 1'b0;
            pending    <= ZERO;
            credit     <= 1'b0;
        end else begin
            if (start) begin
                advertised <= 1'b1;
            end
            credit  <= (total != ZERO);
            pending <= (total != ZERO) ? total - ONE : ZERO;
        end
    end

endmodule
