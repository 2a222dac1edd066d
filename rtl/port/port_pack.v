// ------------------------------------------------------------------
// port_pack.v      Response word and read data slot packer
// ------------------------------------------------------------------

module port_pack #(
    parameter CREDIT_WIDTH = 8
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    flush,
    input  wire                    scan_en,

    // Oldest response words
    input  wire [3:0]              word_ready,
    input  wire [3:0]              word_ack,
    input  wire [23:0]             word_tag,
    input  wire [3:0]              word_len,
    input  wire [7:0]              word_status,
    output wire [2:0]              word_pop,

    // Oldest read line
    input  wire [511:0]            line_data,
    input  wire                    line_ready,
    output wire                    line_release,

    // Link transmit credits
    input  wire [CREDIT_WIDTH-1:0] hdr_avail,
    input  wire [CREDIT_WIDTH-1:0] dat_avail,
    output wire [1:0]              hdr_take,
    output wire [1:0]              dat_take,

    // Transmit FIFO write
    input  wire [3:0]              fifo_freed,
    output reg                     out_valid,
    output reg  [137:0]            out_data
);

    // ------------------------------------------------------------------
    // Slot choice
    // ------------------------------------------------------------------
    reg  [3:0]  pending;
    reg  [23:0] pending_tag;
    reg  [3:0]  pending_len;
    reg         current_half;
    reg  [1:0]  current_chunk;
    wire [2:0]  ready_words;
    wire        fifo_room;
    wire        send_data;
    wire        send_header;

    assign ready_words = ~word_ready[0] ? 3'd0 :
                         ~word_ready[1] ? 3'd1 :
                         ~word_ready[2] ? 3'd2 :
                         ~word_ready[3] ? 3'd3 :
                                          3'd4;

    // Free FIFO entries, counted down when a slot is chosen and up when the
    // link side has read one
    reg [3:0] fifo_space;

    always @(posedge clk) begin
        if (rst | flush) begin
            fifo_space <= 4'd8;
        end else begin
            fifo_space <= fifo_space + fifo_freed - {3'b000, send_data | send_header};
        end
    end

    assign fifo_room = fifo_space != 4'd0;

    // A header slot is formed only between reads, so that its reads' data
    // slots follow it and come ahead of any later read's. The second line of
    // a two-line read can still be on its way when its first chunk is due.
    assign send_data   = ~flush & (|pending) & (dat_avail != {CREDIT_WIDTH{1'b0}}) & fifo_room
                       & ((current_chunk != 2'd0) | line_ready);
    assign send_header = ~flush & ~(|pending) & (ready_words != 3'd0) & (hdr_avail != {CREDIT_WIDTH{1'b0}}) & fifo_room;

    assign hdr_take = {1'b0, send_header};
    assign dat_take = {1'b0, send_data};
    assign word_pop = send_header ? ready_words : 3'd0;

    // ------------------------------------------------------------------
    // Current read
    // ------------------------------------------------------------------
    wire [1:0]   current_word;
    wire [5:0]   current_tag;
    wire         current_len;
    wire         last_chunk;
    wire         last_line;
    wire [3:0]   header_reads;
    wire [127:0] chunk_data;
    wire         hold_clk;
    reg  [383:0] line_hold;

    assign current_word = pending[0] ? 2'd0 :
                          pending[1] ? 2'd1 :
                          pending[2] ? 2'd2 :
                                       2'd3;

    assign current_tag  = pending_tag[6*current_word +: 6];
    assign current_len  = pending_len[current_word];
    assign last_chunk   = current_chunk == 2'd3;
    assign last_line    = current_half == current_len;
    assign line_release = send_data & (current_chunk == 2'd0);
    assign chunk_data   = (current_chunk == 2'd0) ? line_data[127:0] :
                          (current_chunk == 2'd1) ? line_hold[127:0] :
                          (current_chunk == 2'd2) ? line_hold[255:128] :
                                                    line_hold[383:256];

    assign header_reads[0] = ~word_ack[0] & (ready_words > 3'd0);
    assign header_reads[1] = ~word_ack[1] & (ready_words > 3'd1);
    assign header_reads[2] = ~word_ack[2] & (ready_words > 3'd2);
    assign header_reads[3] = ~word_ack[3] & (ready_words > 3'd3);

    always @(posedge clk) begin
        if (rst | flush) begin
            pending       <= 4'd0;
            current_half  <= 1'b0;
            current_chunk <= 2'd0;
        end else if (send_header) begin
            pending <= header_reads;
        end else if (send_data) begin
            current_chunk <= current_chunk + 2'd1;
            if (last_chunk & last_line) begin
                pending[current_word] <= 1'b0;
                current_half          <= 1'b0;
            end else if (last_chunk) begin
                current_half <= 1'b1;
            end
        end
    end

    // Chunks 1 to 3 are sent from a copy taken with chunk 0, so the buffer
    // entry and its credit return to the top three slots earlier. The read
    // bandwidth of the port depends on that credit loop.
    qcab_clk_gate u_hold_gate (
        .clk         (clk),
        .enable      (line_release),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        line_hold <= line_data[511:128];
    end

    always @(posedge clk) begin
        if (send_header) begin
            pending_tag <= word_tag;
            pending_len <= word_len;
        end
    end

    // ------------------------------------------------------------------
    // Header slot words
    // ------------------------------------------------------------------
    wire [127:0] header_data;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_word
            wire present;

            assign present = ready_words > word;
            assign header_data[32*word +: 32] = {32{present}} &
                                                {19'd0, word_status[2*word +: 2], word_len[word], word_tag[6*word +: 6],
                                                 2'b00, word_ack[word], ~word_ack[word]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Slot register
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst | flush) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= send_data | send_header;
        end
    end

    always @(posedge clk) begin
        if (send_data) begin
            out_data <= {1'b0, current_tag, current_half, current_chunk, chunk_data};
        end else begin
            out_data <= {1'b1, 6'd0, 1'b0, 2'b00, header_data};
        end
    end

endmodule
