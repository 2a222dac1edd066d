// ------------------------------------------------------------------
// port_merge.v      Write-line merge contexts
// ------------------------------------------------------------------

module port_merge #(
    parameter MERGE_CONTEXTS = 16,
    parameter CONTEXT_BITS   = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      flush,
    input  wire                      scan_en,

    // Data slots from the unpacker, with their write's table entry
    input  wire                      slot_present,
    input  wire                      slot_known,
    input  wire                      slot_len,
    input  wire [7:0]                slot_cmask,
    input  wire [5:0]                slot_tag,
    input  wire                      slot_half,
    input  wire [1:0]                slot_chunk,
    input  wire [15:0]               slot_be,
    input  wire [127:0]              slot_data,

    // Opened and completed lines, to the request queue
    output wire [5:0]                line_tag,
    output wire                      line_half,
    output wire                      open_valid,
    output reg  [CONTEXT_BITS-1:0]   open_context,
    output wire                      done_valid,

    // Context release and line send from the request queue
    input  wire [MERGE_CONTEXTS-1:0] free_first,
    input  wire [MERGE_CONTEXTS-1:0] free_second,
    input  wire                      send_valid,
    input  wire                      send_half,
    input  wire [MERGE_CONTEXTS-1:0] send_select,

    // Core-side write-line port
    output reg                       wline_valid,
    output reg                       wline_half,
    output reg  [511:0]              wline_data,
    output reg  [63:0]               wline_mask,

    output reg  [15:0]               drop_count
);

    // ------------------------------------------------------------------
    // Slot check
    // ------------------------------------------------------------------
    // The check runs beside the tag match, so it adds no depth to the match.
    wire [3:0] line_cmask;
    wire       slot_valid;
    wire       slot_drop;
    wire [2:0] slot_needed;

    assign line_cmask  = slot_half ? slot_cmask[7:4] : slot_cmask[3:0];
    assign slot_valid  = slot_present & slot_known & (slot_len | ~slot_half) & line_cmask[slot_chunk];
    assign slot_drop   = slot_present & ~slot_valid;
    assign slot_needed = {2'b00, line_cmask[0]} + {2'b00, line_cmask[1]} + {2'b00, line_cmask[2]} + {2'b00, line_cmask[3]};

    // ------------------------------------------------------------------
    // Tag match and free context
    // ------------------------------------------------------------------
    wire [MERGE_CONTEXTS-1:0] context_valid;
    wire [MERGE_CONTEXTS-1:0] hit;
    wire [MERGE_CONTEXTS-1:0] free_select;
    wire [MERGE_CONTEXTS-1:0] allocate;
    wire [MERGE_CONTEXTS-1:0] write;
    wire [MERGE_CONTEXTS-1:0] line_done;
    wire                      any_hit;
    wire                      none_free;
    wire                      opening;
    wire                      drop_full;

    assign any_hit   = |hit;
    assign none_free = &context_valid;
    assign opening   = slot_valid & ~any_hit & ~none_free;
    assign drop_full = slot_valid & ~any_hit & none_free;

    assign free_select[0] = ~context_valid[0];

    genvar context_index;
    generate
        for (context_index = 1; context_index < MERGE_CONTEXTS; context_index = context_index + 1) begin : g_free
            assign free_select[context_index] = ~context_valid[context_index] & (&context_valid[context_index-1:0]);
        end
    endgenerate

    assign allocate = {MERGE_CONTEXTS{opening}} & free_select;
    assign write    = ({MERGE_CONTEXTS{slot_valid}} & hit) | allocate;

    // The queue entry learns its context when the context opens, from the
    // free select, which depends on registers alone. The line completes either
    // in the context that matched or in the one that opens with a single-chunk
    // line.
    assign line_tag   = slot_tag;
    assign line_half  = slot_half;
    assign open_valid = opening;
    assign done_valid = (|line_done) | (opening & (slot_needed == 3'd1));

    integer encode_index;
    always @* begin
        open_context = {CONTEXT_BITS{1'b0}};
        for (encode_index = 0; encode_index < MERGE_CONTEXTS; encode_index = encode_index + 1) begin
            open_context = open_context | ({CONTEXT_BITS{free_select[encode_index]}} & encode_index[CONTEXT_BITS-1:0]);
        end
    end

    // ------------------------------------------------------------------
    // Contexts
    // ------------------------------------------------------------------
    wire [511:0] context_data [0:MERGE_CONTEXTS-1];
    wire [63:0]  context_mask [0:MERGE_CONTEXTS-1];

    generate
        for (context_index = 0; context_index < MERGE_CONTEXTS; context_index = context_index + 1) begin : g_context
            reg        valid;
            reg  [5:0] tag;
            reg        half;
            reg  [2:0] count;
            wire [2:0] count_next;

            assign hit[context_index]           = valid & (tag == slot_tag) & (half == slot_half);
            assign context_valid[context_index] = valid;

            assign count_next               = allocate[context_index] ? 3'd1 : count + 3'd1;
            assign line_done[context_index] = slot_valid & hit[context_index] & (count + 3'd1 == slot_needed);

            always @(posedge clk) begin
                if (rst | flush) begin
                    valid <= 1'b0;
                end else if (allocate[context_index]) begin
                    valid <= 1'b1;
                end else if (free_first[context_index] | free_second[context_index]) begin
                    valid <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (allocate[context_index]) begin
                    tag  <= slot_tag;
                    half <= slot_half;
                end
            end

            always @(posedge clk) begin
                if (write[context_index]) begin
                    count <= count_next;
                end
            end

            // Chunk storage, one clock gate a chunk. Opening a context writes
            // every chunk, which clears the masks of the chunks not received.
            genvar chunk;
            for (chunk = 0; chunk < 4; chunk = chunk + 1) begin : g_chunk
                wire         chunk_clk;
                wire         chunk_hit;
                reg  [127:0] chunk_data;
                reg  [15:0]  chunk_mask;

                assign chunk_hit = slot_chunk == chunk;

                qcab_clk_gate u_gate (
                    .clk         (clk),
                    .enable      (allocate[context_index] | (slot_valid & hit[context_index] & chunk_hit)),
                    .test_enable (scan_en),
                    .gated_clk   (chunk_clk)
                );

                always @(posedge chunk_clk) begin
                    chunk_data <= slot_data;
                    chunk_mask <= {16{chunk_hit}} & slot_be;
                end

                assign context_data[context_index][128*chunk+127:128*chunk] = chunk_data;
                assign context_mask[context_index][16*chunk+15:16*chunk]    = chunk_mask;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Line output
    // ------------------------------------------------------------------
    reg  [511:0] select_data;
    reg  [63:0]  select_mask;
    wire [511:0] byte_enable;

    integer select_index;
    always @* begin
        select_data = 512'd0;
        select_mask = 64'd0;
        for (select_index = 0; select_index < MERGE_CONTEXTS; select_index = select_index + 1) begin
            select_data = select_data | ({512{send_select[select_index]}} & context_data[select_index]);
            select_mask = select_mask | ({64{send_select[select_index]}} & context_mask[select_index]);
        end
    end

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_byte
            assign byte_enable[8*byte_index+7:8*byte_index] = {8{select_mask[byte_index]}};
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            wline_valid <= 1'b0;
            wline_half  <= 1'b0;
        end else begin
            wline_valid <= send_valid;
            wline_half  <= send_valid & send_half;
        end
    end

    // Bytes without a mask bit leave as zero
    always @(posedge clk) begin
        wline_data <= select_data & byte_enable;
        wline_mask <= select_mask;
    end

    // ------------------------------------------------------------------
    // Dropped data slots
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            drop_count <= 16'd0;
        end else if ((slot_drop | drop_full) & (drop_count != 16'hffff)) begin
            drop_count <= drop_count + 16'd1;
        end
    end

endmodule
