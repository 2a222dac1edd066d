// ------------------------------------------------------------------
// port_credit.v      Credit count crossing through a Gray counter
// ------------------------------------------------------------------

module port_credit #(
    parameter WIDTH       = 6,
    parameter ADD_WIDTH   = 5,
    parameter SPLIT_COUNT = 0
) (
    // Source side, where credits are given
    input  wire                 src_clk,
    input  wire                 src_rst,
    input  wire [ADD_WIDTH-1:0] src_add,

    // Destination side, where credits are spent
    input  wire                 dst_clk,
    input  wire                 dst_rst,
    input  wire [1:0]           dst_take,
    output wire [WIDTH-1:0]     dst_avail
);

    // ------------------------------------------------------------------
    // Source count, one Gray step a cycle
    // ------------------------------------------------------------------
    // Credits can arrive several at once, so they wait in a binary count and
    // the Gray counter moves by one a cycle, so that one bit changes per edge.
    reg  [WIDTH-1:0] src_pending;
    reg  [WIDTH-1:0] src_count;
    reg  [WIDTH-1:0] src_gray;
    wire             src_step;
    wire [WIDTH-1:0] src_count_next;

    assign src_step       = (|src_pending) | (|src_add);
    assign src_count_next = src_count + {{(WIDTH-1){1'b0}}, src_step};

    always @(posedge src_clk) begin
        if (src_rst) begin
            src_pending <= {WIDTH{1'b0}};
            src_count   <= {WIDTH{1'b0}};
            src_gray    <= {WIDTH{1'b0}};
        end else begin
            src_pending <= src_pending + {{(WIDTH-ADD_WIDTH){1'b0}}, src_add} - {{(WIDTH-1){1'b0}}, src_step};
            src_count   <= src_count_next;
            src_gray    <= src_count_next ^ (src_count_next >> 1);
        end
    end

    // ------------------------------------------------------------------
    // Destination count
    // ------------------------------------------------------------------
    wire [WIDTH-1:0] dst_gray;
    wire [WIDTH-1:0] dst_count;
    wire [WIDTH-1:0] dst_new;
    reg  [WIDTH-1:0] dst_count_seen;
    reg  [WIDTH-1:0] dst_credits;

    qcab_sync #(.WIDTH(WIDTH)) u_count_sync (
        .clk (dst_clk),
        .rst (dst_rst),
        .d   (src_gray),
        .q   (dst_gray)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bin
            assign dst_count[bit_index] = ^(dst_gray >> bit_index);
        end
    endgenerate

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            dst_count_seen <= {WIDTH{1'b0}};
        end else begin
            dst_count_seen <= dst_count;
        end
    end

    // On the core clock the new credits are found in one cycle and added in
    // the next, to keep the Gray decode and the two sums apart.
    generate
        if (SPLIT_COUNT != 0) begin : g_split
            reg [WIDTH-1:0] dst_count_new;

            always @(posedge dst_clk) begin
                if (dst_rst) begin
                    dst_count_new <= {WIDTH{1'b0}};
                end else begin
                    dst_count_new <= dst_count - dst_count_seen;
                end
            end

            assign dst_new = dst_count_new;
        end else begin : g_direct
            assign dst_new = dst_count - dst_count_seen;
        end
    endgenerate

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            dst_credits <= {WIDTH{1'b0}};
        end else begin
            dst_credits <= dst_credits + dst_new - {{(WIDTH-2){1'b0}}, dst_take};
        end
    end

    assign dst_avail = dst_credits;

endmodule
