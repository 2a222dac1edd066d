// ------------------------------------------------------------------
// port_request.v      Stream-order request queue and issue
// ------------------------------------------------------------------

module port_request #(
    parameter MERGE_CONTEXTS = 16,
    parameter CONTEXT_BITS   = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      flush,
    input  wire                      scan_en,

    // Requests from the unpacker
    input  wire                      push0_valid,
    input  wire                      push0_write,
    input  wire [5:0]                push0_tag,
    input  wire                      push0_len,
    input  wire [7:0]                push0_cmask,
    input  wire [39:0]               push0_addr,
    input  wire                      push1_valid,
    input  wire                      push1_write,
    input  wire [5:0]                push1_tag,
    input  wire                      push1_len,
    input  wire [7:0]                push1_cmask,
    input  wire [39:0]               push1_addr,

    // Chunk-mask table lookup
    input  wire [5:0]                lookup_tag,
    output wire                      lookup_valid,
    output wire                      lookup_len,
    output wire [7:0]                lookup_cmask,

    // Opened and completed lines from the merge engine
    input  wire [5:0]                line_tag,
    input  wire                      line_half,
    input  wire                      open_valid,
    input  wire [CONTEXT_BITS-1:0]   open_context,
    input  wire                      done_valid,

    // Core-side request port
    output reg                       preq_valid,
    output reg  [3:0]                preq_op,
    output reg  [5:0]                preq_tag,
    output reg                       preq_len,
    output reg  [39:0]               preq_addr,
    input  wire                      preq_crd,
    input  wire                      wline_crd,

    // Issue, context release and line send
    output reg                       issued,
    output wire [MERGE_CONTEXTS-1:0] free_first,
    output wire [MERGE_CONTEXTS-1:0] free_second,
    output reg                       line_freed,
    output wire                      send_valid,
    output wire                      send_half,
    output wire [MERGE_CONTEXTS-1:0] send_select
);

    localparam DEPTH = 16;

    wire                      issue;
    wire                      head_valid;
    wire                      head_write;
    wire [5:0]                head_tag;
    wire                      head_len;
    wire [39:0]               head_addr;
    wire                      head_lines_done;
    wire                      wline_room;
    wire                      second_line_busy;
    reg  [MERGE_CONTEXTS-1:0] issued_second;

    // ------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------
    reg  [3:0] head;
    reg  [3:0] tail;
    wire [3:0] tail_second;
    wire       push_any;
    wire       push_both;

    assign push_any    = push0_valid | push1_valid;
    assign push_both   = push0_valid & push1_valid;
    assign tail_second = tail + 4'd1;

    always @(posedge clk) begin
        if (rst | flush) begin
            head <= 4'd0;
            tail <= 4'd0;
        end else begin
            head <= head + {3'b000, issue};
            tail <= tail + {3'b000, push_any} + {3'b000, push_both};
        end
    end

    // ------------------------------------------------------------------
    // Queue entries
    // ------------------------------------------------------------------
    wire        first_write;
    wire [5:0]  first_tag;
    wire        first_len;
    wire [39:0] first_addr;

    assign first_write = push0_valid ? push0_write : push1_write;
    assign first_tag   = push0_valid ? push0_tag   : push1_tag;
    assign first_len   = push0_valid ? push0_len   : push1_len;
    assign first_addr  = push0_valid ? push0_addr  : push1_addr;

    wire [DEPTH-1:0] entry_valid;
    wire [DEPTH-1:0] entry_done0;
    wire [DEPTH-1:0] entry_done1;
    wire [CONTEXT_BITS-1:0] entry_context0 [0:DEPTH-1];
    wire [CONTEXT_BITS-1:0] entry_context1 [0:DEPTH-1];
    wire [DEPTH-1:0] entry_write;
    wire [5:0]       entry_tag  [0:DEPTH-1];
    wire [DEPTH-1:0] entry_len;
    wire [39:0]      entry_addr [0:DEPTH-1];

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire        load_first;
            wire        load_second;
            wire        entry_clk;
            wire        line_hit;
            reg         fixed_write;
            reg  [5:0]  fixed_tag;
            reg         fixed_len;
            reg  [39:0] fixed_addr;
            reg         line_valid;
            reg         line_done0;
            reg         line_done1;
            reg  [CONTEXT_BITS-1:0] line_context0;
            reg  [CONTEXT_BITS-1:0] line_context1;

            assign load_first  = push_any & (tail == index);
            assign load_second = push_both & (tail_second == index);

            // Request fields
            qcab_clk_gate u_gate (
                .clk         (clk),
                .enable      (load_first | load_second),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fixed_write <= load_second ? push1_write : first_write;
                fixed_tag   <= load_second ? push1_tag   : first_tag;
                fixed_len   <= load_second ? push1_len   : first_len;
                fixed_addr  <= load_second ? push1_addr  : first_addr;
            end

            assign entry_write[index] = fixed_write;
            assign entry_tag[index]   = fixed_tag;
            assign entry_len[index]   = fixed_len;
            assign entry_addr[index]  = fixed_addr;

            // Line state
            assign line_hit = line_valid & fixed_write & (fixed_tag == line_tag);

            always @(posedge clk) begin
                if (rst | flush) begin
                    line_valid <= 1'b0;
                end else if (load_first | load_second) begin
                    line_valid <= 1'b1;
                end else if (issue & (head == index)) begin
                    line_valid <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (load_first | load_second) begin
                    line_done0 <= 1'b0;
                end else if (done_valid & line_hit & ~line_half) begin
                    line_done0 <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (load_first | load_second) begin
                    line_done1 <= 1'b0;
                end else if (done_valid & line_hit & line_half) begin
                    line_done1 <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (open_valid & line_hit & ~line_half) begin
                    line_context0 <= open_context;
                end
            end

            always @(posedge clk) begin
                if (open_valid & line_hit & line_half) begin
                    line_context1 <= open_context;
                end
            end

            assign entry_valid[index]    = line_valid;
            assign entry_done0[index]    = line_done0;
            assign entry_done1[index]    = line_done1;
            assign entry_context0[index] = line_context0;
            assign entry_context1[index] = line_context1;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Chunk-mask table, one entry a tag
    // ------------------------------------------------------------------
    wire [63:0] table_valid;
    wire [63:0] table_len;
    wire [7:0]  table_cmask [0:63];

    generate
        for (index = 0; index < 64; index = index + 1) begin : g_table
            wire      load0;
            wire      load1;
            reg       tag_valid;
            reg       tag_len;
            reg [7:0] tag_cmask;

            assign load0 = push0_valid & push0_write & (push0_tag == index);
            assign load1 = push1_valid & push1_write & (push1_tag == index);

            always @(posedge clk) begin
                if (rst | flush) begin
                    tag_valid <= 1'b0;
                end else if (load0 | load1) begin
                    tag_valid <= 1'b1;
                end else if (issue & head_write & (head_tag == index)) begin
                    tag_valid <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (load1) begin
                    tag_len   <= push1_len;
                    tag_cmask <= push1_cmask;
                end else if (load0) begin
                    tag_len   <= push0_len;
                    tag_cmask <= push0_cmask;
                end
            end

            assign table_valid[index] = tag_valid;
            assign table_len[index]   = tag_len;
            assign table_cmask[index] = tag_cmask;
        end
    endgenerate

    assign lookup_valid = table_valid[lookup_tag];
    assign lookup_len   = table_len[lookup_tag];
    assign lookup_cmask = table_cmask[lookup_tag];

    // ------------------------------------------------------------------
    // Core-side credits
    // ------------------------------------------------------------------
    reg       preq_crd_in;
    reg       wline_crd_in;
    reg [2:0] preq_credits;
    reg [2:0] wline_credits;

    always @(posedge clk) begin
        if (rst) begin
            preq_crd_in   <= 1'b0;
            wline_crd_in  <= 1'b0;
            preq_credits  <= 3'd0;
            wline_credits <= 3'd0;
        end else begin
            preq_crd_in   <= preq_crd;
            wline_crd_in  <= wline_crd;
            preq_credits  <= preq_credits + {2'b00, preq_crd_in} - {2'b00, issue};
            wline_credits <= wline_credits + {2'b00, wline_crd_in} - {2'b00, issue & head_write} - {2'b00, issue & head_write & head_len};
        end
    end

    // ------------------------------------------------------------------
    // Head issue
    // ------------------------------------------------------------------
    assign head_valid      = entry_valid[head];
    assign head_write      = entry_write[head];
    assign head_tag        = entry_tag[head];
    assign head_len        = entry_len[head];
    assign head_addr       = entry_addr[head];
    assign head_lines_done = entry_done0[head] & (entry_done1[head] | ~head_len);

    assign wline_room       = head_len ? (wline_credits > 3'd1) : (wline_credits != 3'd0);
    assign second_line_busy = |issued_second;

    // A write waits one cycle behind a two-line write, whose second line
    // holds the line port in the cycle after its first.
    assign issue = head_valid & ~flush & (preq_credits != 3'd0) &
                   (~head_write | (head_lines_done & wline_room & ~second_line_busy));

    // Context selects
    wire [MERGE_CONTEXTS-1:0] head_context0;
    wire [MERGE_CONTEXTS-1:0] head_context1;
    wire [CONTEXT_BITS-1:0]   head_index0;
    wire [CONTEXT_BITS-1:0]   head_index1;

    assign head_index0 = entry_context0[head];
    assign head_index1 = entry_context1[head];

    generate
        for (index = 0; index < MERGE_CONTEXTS; index = index + 1) begin : g_select
            assign head_context0[index] = (head_index0 == index);
            assign head_context1[index] = (head_index1 == index);
        end
    endgenerate

    assign free_first = {MERGE_CONTEXTS{issue & head_write}} & head_context0;

    // Second line of a two-line write, sent and released in the next cycle
    always @(posedge clk) begin
        if (rst) begin
            issued        <= 1'b0;
            issued_second <= {MERGE_CONTEXTS{1'b0}};
        end else begin
            issued        <= issue;
            issued_second <= {MERGE_CONTEXTS{issue & head_write & head_len}} & head_context1;
        end
    end

    assign free_second = issued_second;

    // Write-data credit return, one line a cycle
    always @(posedge clk) begin
        if (rst) begin
            line_freed <= 1'b0;
        end else begin
            line_freed <= (issue & head_write) | second_line_busy;
        end
    end

    // ------------------------------------------------------------------
    // Line send
    // ------------------------------------------------------------------
    // The line of a complete write at the head is selected before the issue
    // decision is known, so that the select comes from registers alone and
    // the line leaves in the cycle after the decision, with its request.
    wire head_line_ready;

    assign head_line_ready = head_valid & head_write & entry_done0[head];

    assign send_select = second_line_busy ? issued_second : {MERGE_CONTEXTS{head_line_ready}} & head_context0;
    assign send_valid  = (issue & head_write) | second_line_busy;
    assign send_half   = second_line_busy;

    // ------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            preq_valid <= 1'b0;
            preq_op    <= 4'd0;
            preq_tag   <= 6'd0;
            preq_len   <= 1'b0;
            preq_addr  <= 40'd0;
        end else begin
            preq_valid <= issue;
            preq_op    <= {2'b00, issue & head_write, issue & ~head_write};
            preq_tag   <= {6{issue}} & head_tag;
            preq_len   <= issue & head_len;
            preq_addr  <= {40{issue}} & head_addr;
        end
    end

endmodule
