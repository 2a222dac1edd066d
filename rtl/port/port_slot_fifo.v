// ------------------------------------------------------------------
// port_slot_fifo.v      Gray-pointer slot FIFO between clock domains
// ------------------------------------------------------------------

module port_slot_fifo #(
    parameter ADDR_WIDTH = 4,
    parameter WIDTH      = 154
) (
    input  wire                  scan_en,

    // Write side
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output reg  [ADDR_WIDTH:0]   wr_freed,

    // Read side
    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_en,
    output wire                  rd_empty,
    output wire [WIDTH-1:0]      rd_data
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg  [ADDR_WIDTH:0] rd_ptr;
    reg  [ADDR_WIDTH:0] rd_ptr_gray;
    wire [ADDR_WIDTH:0] rd_ptr_next;
    wire [ADDR_WIDTH:0] wr_ptr_gray_sync;

    // ------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------
    reg  [ADDR_WIDTH:0] wr_ptr;
    reg  [ADDR_WIDTH:0] wr_ptr_gray;
    wire [ADDR_WIDTH:0] wr_ptr_next;
    wire [ADDR_WIDTH:0] rd_ptr_gray_sync;
    wire [ADDR_WIDTH:0] rd_ptr_seen;

    assign wr_ptr_next = wr_ptr + {{ADDR_WIDTH{1'b0}}, wr_en};

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_ptr      <= {(ADDR_WIDTH+1){1'b0}};
            wr_ptr_gray <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            wr_ptr      <= wr_ptr_next;
            wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    qcab_sync #(.WIDTH(ADDR_WIDTH+1)) u_rd_ptr_sync (
        .clk (wr_clk),
        .rst (wr_rst),
        .d   (rd_ptr_gray),
        .q   (rd_ptr_gray_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index <= ADDR_WIDTH; bit_index = bit_index + 1) begin : g_rd_bin
            assign rd_ptr_seen[bit_index] = ^(rd_ptr_gray_sync >> bit_index);
        end
    endgenerate

    // Entries read since the last cycle, for the writer's space count
    reg [ADDR_WIDTH:0] rd_ptr_last;

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            rd_ptr_last <= {(ADDR_WIDTH+1){1'b0}};
            wr_freed    <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            rd_ptr_last <= rd_ptr_seen;
            wr_freed    <= rd_ptr_seen - rd_ptr_last;
        end
    end

    // ------------------------------------------------------------------
    // Storage rows, one clock gate a row
    // ------------------------------------------------------------------
    wire [WIDTH-1:0] row_data [0:DEPTH-1];

    genvar row;
    generate
        for (row = 0; row < DEPTH; row = row + 1) begin : g_row
            wire            row_clk;
            reg [WIDTH-1:0] row_bits;

            qcab_clk_gate u_gate (
                .clk         (wr_clk),
                .enable      (wr_en & (wr_ptr[ADDR_WIDTH-1:0] == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                row_bits <= wr_data;
            end

            assign row_data[row] = row_bits;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------
    assign rd_ptr_next = rd_ptr + {{ADDR_WIDTH{1'b0}}, rd_en};

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_ptr      <= {(ADDR_WIDTH+1){1'b0}};
            rd_ptr_gray <= {(ADDR_WIDTH+1){1'b0}};
        end else begin
            rd_ptr      <= rd_ptr_next;
            rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
        end
    end

    qcab_sync #(.WIDTH(ADDR_WIDTH+1)) u_wr_ptr_sync (
        .clk (rd_clk),
        .rst (rd_rst),
        .d   (wr_ptr_gray),
        .q   (wr_ptr_gray_sync)
    );

    assign rd_empty = (rd_ptr_gray == wr_ptr_gray_sync);
    assign rd_data  = row_data[rd_ptr[ADDR_WIDTH-1:0]];

endmodule
