// ------------------------------------------------------------------
// port_unpack.v      Receive slot unpacker and chunk-mask lookup
// ------------------------------------------------------------------

module port_unpack (
    input  wire         clk,
    input  wire         rst,
    input  wire         flush,

    // Receive FIFO read
    input  wire         fifo_empty,
    input  wire [153:0] fifo_rd_data,
    output wire         fifo_rd_en,

    // Chunk-mask table lookup
    output wire [5:0]   lookup_tag,
    input  wire         lookup_valid,
    input  wire         lookup_len,
    input  wire [7:0]   lookup_cmask,

    // Requests to the request queue, request 0 ahead of request 1
    output reg          push0_valid,
    output reg          push0_write,
    output reg  [5:0]   push0_tag,
    output reg          push0_len,
    output reg  [7:0]   push0_cmask,
    output reg  [39:0]  push0_addr,
    output reg          push1_valid,
    output reg          push1_write,
    output reg  [5:0]   push1_tag,
    output reg          push1_len,
    output reg  [7:0]   push1_cmask,
    output reg  [39:0]  push1_addr,

    // Data slots to the merge engine
    output reg          slot_valid,
    output reg          slot_known,
    output reg          slot_len,
    output reg  [7:0]   slot_cmask,
    output reg  [5:0]   slot_tag,
    output reg          slot_half,
    output reg  [1:0]   slot_chunk,
    output reg  [15:0]  slot_be,
    output reg  [127:0] slot_data
);

    // ------------------------------------------------------------------
    // FIFO read register
    // ------------------------------------------------------------------
    reg         read_valid;
    reg         read_hdr;
    reg [5:0]   read_tag;
    reg         read_half;
    reg [1:0]   read_chunk;
    reg [15:0]  read_be;
    reg [127:0] read_data;

    assign fifo_rd_en = ~fifo_empty;

    always @(posedge clk) begin
        if (rst | flush) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= fifo_rd_en;
        end
    end

    // Capture of storage written in the link clock domain
    always @(posedge clk) begin
        read_hdr   <= fifo_rd_data[153];
        read_tag   <= fifo_rd_data[152:147];
        read_half  <= fifo_rd_data[146];
        read_chunk <= fifo_rd_data[145:144];
        read_be    <= fifo_rd_data[143:128];
        read_data  <= fifo_rd_data[127:0];
    end

    // ------------------------------------------------------------------
    // Header slot decode
    // ------------------------------------------------------------------
    wire [3:0] opcode0;
    wire [3:0] opcode1;
    wire       request0;
    wire       request1;

    assign opcode0  = read_data[3:0];
    assign opcode1  = read_data[67:64];
    assign request0 = (opcode0 == 4'd1) | (opcode0 == 4'd2);
    assign request1 = (opcode1 == 4'd1) | (opcode1 == 4'd2);

    always @(posedge clk) begin
        if (rst | flush) begin
            push0_valid <= 1'b0;
            push1_valid <= 1'b0;
        end else begin
            push0_valid <= read_valid & read_hdr & request0;
            push1_valid <= read_valid & read_hdr & request1;
        end
    end

    always @(posedge clk) begin
        push0_write <= (opcode0 == 4'd2);
        push0_tag   <= read_data[9:4];
        push0_len   <= read_data[10];
        push0_cmask <= read_data[18:11];
        push0_addr  <= read_data[63:24];
        push1_write <= (opcode1 == 4'd2);
        push1_tag   <= read_data[73:68];
        push1_len   <= read_data[74];
        push1_cmask <= read_data[82:75];
        push1_addr  <= read_data[127:88];
    end

    // ------------------------------------------------------------------
    // Chunk-mask lookup
    // ------------------------------------------------------------------
    // The header in the push registers reaches the table only at the end of
    // this cycle, so a data slot right behind it takes its entry from there.
    wire       bypass0;
    wire       bypass1;

    assign lookup_tag = read_tag;

    assign bypass0 = push0_valid & push0_write & (push0_tag == read_tag);
    assign bypass1 = push1_valid & push1_write & (push1_tag == read_tag);

    always @(posedge clk) begin
        if (rst | flush) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= read_valid & ~read_hdr;
        end
    end

    always @(posedge clk) begin
        slot_known <= bypass1 | bypass0 | lookup_valid;
        slot_len   <= bypass1 ? push1_len   : bypass0 ? push0_len   : lookup_len;
        slot_cmask <= bypass1 ? push1_cmask : bypass0 ? push0_cmask : lookup_cmask;
        slot_tag   <= read_tag;
        slot_half  <= read_half;
        slot_chunk <= read_chunk;
        slot_be    <= read_be;
        slot_data  <= read_data;
    end

endmodule
