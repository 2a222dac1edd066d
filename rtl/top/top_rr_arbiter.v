// ------------------------------------------------------------------
// top_rr_arbiter.v      Round-robin arbiter with one-hot grant
// ------------------------------------------------------------------

module top_rr_arbiter #(
    parameter WIDTH = 4
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    localparam [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

    reg  [WIDTH-1:0] priority_mask;
    wire [WIDTH-1:0] masked_request;
    wire [WIDTH-1:0] masked_first;
    wire [WIDTH-1:0] plain_first;

    // Lowest request at or above the pointer, else the lowest request
    assign masked_request = request & priority_mask;
    assign masked_first   = masked_request & (~masked_request + ONE);
    assign plain_first    = request & (~request + ONE);
    assign grant          = (|masked_request) ? masked_first : plain_first;

    // Search resumes above the winner
    always @(posedge clk) begin
        if (reset) begin
            priority_mask <= {WIDTH{1'b1}};
        end else if (|request) begin
            priority_mask <= ~((grant - ONE) | grant);
        end
    end

endmodule
