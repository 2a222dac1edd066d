// ------------------------------------------------------------------
// port_complete.v      Completion buffer and response order queue
// ------------------------------------------------------------------

module port_complete (
    input  wire         clk,
    input  wire         rst,
    input  wire         flush,
    input  wire         scan_en,

    // Core-side completion port
    input  wire         cpl_valid,
    input  wire         cpl_kind,
    input  wire [5:0]   cpl_tag,
    input  wire         cpl_half,
    input  wire         cpl_len,
    input  wire [1:0]   cpl_status,
    input  wire [511:0] cpl_data,
    output reg          cpl_crd_line,
    output reg          cpl_crd_ack,

    // Oldest response words, to the packer
    output wire [3:0]   word_ready,
    output wire [3:0]   word_ack,
    output wire [23:0]  word_tag,
    output wire [3:0]   word_len,
    output wire [7:0]   word_status,
    input  wire [2:0]   word_pop,

    // Oldest read line, to the packer
    output wire [511:0] line_data,
    output wire         line_ready,
    input  wire         line_release,

    // A request finished at the top
    output wire         completed
);

    // Three read words and eight acknowledgements at most
    localparam WORDS = 11;

    // ------------------------------------------------------------------
    // Completion input registers
    // ------------------------------------------------------------------
    reg          in_valid;
    reg          in_kind;
    reg  [5:0]   in_tag;
    reg          in_half;
    reg          in_len;
    reg  [1:0]   in_status;
    reg  [511:0] in_data;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= cpl_valid;
        end
    end

    always @(posedge clk) begin
        in_kind   <= cpl_kind;
        in_tag    <= cpl_tag;
        in_half   <= cpl_half;
        in_len    <= cpl_len;
        in_status <= cpl_status;
        in_data   <= cpl_data;
    end

    wire in_ack;
    wire in_read_first;
    wire in_read;

    assign in_ack        = in_valid & in_kind;
    assign in_read       = in_valid & ~in_kind;
    assign in_read_first = in_read & ~in_half;

    assign completed = in_ack | (in_read & (in_half | ~in_len));

    // ------------------------------------------------------------------
    // Response order queue, shifted as words leave
    // ------------------------------------------------------------------
    // A two-line read's word is pushed with its first line. The top sends
    // that line only once both have reached the ROB, with the status of
    // both, so the header can leave while the second line is on its way.
    reg  [3:0]         word_count;
    reg  [WORDS-1:0]   queue_ack;
    reg  [WORDS-1:0]   queue_len;
    reg  [6*WORDS-1:0] queue_tag;
    reg  [2*WORDS-1:0] queue_status;
    reg  [WORDS-1:0]   next_ack;
    reg  [WORDS-1:0]   next_len;
    reg  [6*WORDS-1:0] next_tag;
    reg  [2*WORDS-1:0] next_status;
    wire [3:0]         push_slot;
    wire               push_word;

    assign push_word = in_ack | in_read_first;
    assign push_slot = word_count - {1'b0, word_pop};

    integer slot;
    always @* begin
        // Shift out the words taken by the packer
        next_ack    = queue_ack >> word_pop;
        next_len    = queue_len >> word_pop;
        next_tag    = queue_tag >> (6 * word_pop);
        next_status = queue_status >> (2 * word_pop);

        // Push the new word behind the others
        for (slot = 0; slot < WORDS; slot = slot + 1) begin
            if (push_word & ({28'd0, push_slot} == slot)) begin
                next_ack[slot]           = in_ack;
                next_len[slot]           = in_len;
                next_tag[6*slot +: 6]    = in_tag;
                next_status[2*slot +: 2] = in_status;
            end
        end
    end

    always @(posedge clk) begin
        if (rst | flush) begin
            word_count <= 4'd0;
        end else begin
            word_count <= push_slot + {3'b000, push_word};
        end
    end

    always @(posedge clk) begin
        queue_ack    <= next_ack;
        queue_len    <= next_len;
        queue_tag    <= next_tag;
        queue_status <= next_status;
    end

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_word
            assign word_ready[word] = (word_count > word);
        end
    endgenerate

    assign word_ack    = queue_ack[3:0];
    assign word_tag    = queue_tag[23:0];
    assign word_len    = queue_len[3:0];
    assign word_status = queue_status[7:0];

    // ------------------------------------------------------------------
    // Line entries
    // ------------------------------------------------------------------
    reg  [1:0]   line_write;
    reg  [1:0]   line_read;
    reg  [1:0]   line_count;
    wire [511:0] entry_data [0:2];
    wire         line_store;

    assign line_store = in_read & ~flush;

    always @(posedge clk) begin
        if (rst | flush) begin
            line_write <= 2'd0;
            line_read  <= 2'd0;
            line_count <= 2'd0;
        end else begin
            if (line_store) begin
                line_write <= (line_write == 2'd2) ? 2'd0 : line_write + 2'd1;
            end
            if (line_release) begin
                line_read <= (line_read == 2'd2) ? 2'd0 : line_read + 2'd1;
            end
            line_count <= line_count + {1'b0, line_store} - {1'b0, line_release};
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_line
            wire         entry_clk;
            reg  [511:0] entry_bits;

            qcab_clk_gate u_gate (
                .clk         (clk),
                .enable      (line_store & (line_write == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_bits <= in_data;
            end

            assign entry_data[entry] = entry_bits;
        end
    endgenerate

    assign line_ready = (line_count != 2'd0);

    assign line_data = (line_read == 2'd2) ? entry_data[2] :
                       (line_read == 2'd1) ? entry_data[1] :
                                             entry_data[0];

    // ------------------------------------------------------------------
    // Credit return to the top
    // ------------------------------------------------------------------
    // The counts start at the buffer sizes, which advertises them after reset.
    // The first credit waits two cycles, so that it cannot reach a top whose
    // own reset synchronizer resolved one cycle later than this one.
    // A flush empties the buffer and returns every entry, and completions
    // that arrive while flushing are dropped with their credit returned.
    reg  [2:0] line_credits;
    reg  [3:0] ack_credits;
    reg  [1:0] start_delay;
    wire       line_return;
    wire       ack_return;
    reg  [3:0] acks_popped;
    reg  [3:0] acks_held;
    wire [2:0] line_add;
    reg  [3:0] ack_add;

    integer count_index;
    always @* begin
        acks_popped = 4'd0;
        acks_held   = 4'd0;
        for (count_index = 0; count_index < WORDS; count_index = count_index + 1) begin
            if (count_index < word_pop) begin
                acks_popped = acks_popped + {3'b000, queue_ack[count_index]};
            end
            if (count_index < word_count) begin
                acks_held = acks_held + {3'b000, queue_ack[count_index]};
            end
        end
    end

    // A freed line entry is returned in the next cycle, because the line
    // credit loop through the top sets the read bandwidth of the port.
    assign line_add = flush ? {1'b0, line_count} + {2'b00, in_read} : {2'b00, line_release};

    always @(posedge clk) begin
        if (rst) begin
            ack_add <= 4'd0;
        end else begin
            ack_add <= flush ? acks_held + {3'b000, in_ack} : acks_popped;
        end
    end

    assign line_return = start_delay[1] & ((line_credits != 3'd0) | (line_add != 3'd0));
    assign ack_return  = start_delay[1] & (ack_credits != 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            start_delay  <= 2'b00;
            line_credits <= 3'd3;
            ack_credits  <= 4'd8;
            cpl_crd_line <= 1'b0;
            cpl_crd_ack  <= 1'b0;
        end else begin
            start_delay  <= {start_delay[0], 1'b1};
            line_credits <= line_credits + line_add - {2'b00, line_return};
            ack_credits  <= ack_credits + ack_add - {3'b000, ack_return};
            cpl_crd_line <= line_return;
            cpl_crd_ack  <= ack_return;
        end
    end

endmodule
