// ------------------------------------------------------------------
// top_order.v      Ordering table and per-port stream queues
// ------------------------------------------------------------------

module top_order (
    input  wire        cclk,
    input  wire        reset,

    // Requests issued to the mesh
    input  wire        read_issue,
    input  wire [1:0]  read_issue_port,
    input  wire [5:0]  read_issue_tag,
    input  wire        read_issue_len,
    input  wire        write_issue,
    input  wire [1:0]  write_issue_port,
    input  wire [5:0]  write_issue_tag,
    input  wire        write_issue_len,

    // Read-data response lookup and update
    input  wire [7:0]  rd_lookup_tag,
    output wire        rd_entry_valid,
    output wire        rd_entry_read,
    output wire        rd_entry_len,
    output wire        rd_entry_got0,
    output wire        rd_entry_got1,
    input  wire        rd_accept,
    input  wire [7:0]  rd_accept_tag,
    input  wire        rd_accept_half,
    input  wire [1:0]  rd_accept_status,
    input  wire        rd_accept_bank,

    // Write acknowledgement lookup and update
    input  wire [7:0]  wr_lookup_tag,
    output wire        wr_entry_valid,
    output wire        wr_entry_read,
    output wire        wr_entry_got0,
    input  wire        wr_accept,
    input  wire [7:0]  wr_accept_tag,
    input  wire [1:0]  wr_accept_status,

    // Lines still waiting in the ROB write queue
    input  wire [3:0]  queue_valid,
    input  wire [31:0] queue_tag,

    // Stream heads
    output wire [3:0]  head_read_ready,
    output wire [3:0]  head_ack_ready,
    output wire [23:0] head_tag,
    output wire [3:0]  head_half,
    output wire [3:0]  head_bank,
    output wire [3:0]  head_last,
    output wire [3:0]  head_len,
    output wire [7:0]  head_status,
    input  wire [3:0]  head_pop,
    input  wire [3:0]  head_advance,

    // Stream heads with a line still to schedule
    output wire [3:0]  head_open,
    output wire [23:0] head_open_tag
);

    // ==================================================================
    // Ordering table, four banks of 64 tags
    // ==================================================================

    reg [255:0] entry_valid;
    reg [255:0] entry_read;
    reg [255:0] entry_len;
    reg [255:0] entry_got0;
    reg [255:0] entry_got1;
    reg [255:0] entry_bank;
    reg [255:0] entry_status0;
    reg [255:0] entry_status1;

    reg         rd_update_valid;
    reg  [7:0]  rd_update_tag;
    reg         rd_update_half;
    reg  [1:0]  rd_update_status;
    reg         rd_update_bank;
    reg         wr_update_valid;
    reg  [7:0]  wr_update_tag;
    reg  [1:0]  wr_update_status;
    wire        rd_bypass;
    wire        wr_bypass;
    reg         alloc_read;
    reg  [7:0]  alloc_read_tag;
    reg         alloc_read_len;
    reg         alloc_write;
    reg  [7:0]  alloc_write_tag;
    reg         alloc_write_len;

    integer index;

    // Accepted responses are written one cycle later, which keeps the
    // check out of the 256-entry update. The bypass lets a lookup in that
    // cycle see the update.
    always @(posedge cclk) begin
        if (reset) begin
            rd_update_valid <= 1'b0;
            wr_update_valid <= 1'b0;
        end else begin
            rd_update_valid <= rd_accept;
            wr_update_valid <= wr_accept;
        end
        rd_update_tag    <= rd_accept_tag;
        rd_update_half   <= rd_accept_half;
        rd_update_status <= rd_accept_status;
        rd_update_bank   <= rd_accept_bank;
        wr_update_tag    <= wr_accept_tag;
        wr_update_status <= wr_accept_status;
    end

    // Issued requests enter the table one cycle after the mesh lane
    // registers, still ahead of any response to them
    always @(posedge cclk) begin
        if (reset) begin
            alloc_read  <= 1'b0;
            alloc_write <= 1'b0;
        end else begin
            alloc_read  <= read_issue;
            alloc_write <= write_issue;
        end
        alloc_read_tag  <= {read_issue_port, read_issue_tag};
        alloc_read_len  <= read_issue_len;
        alloc_write_tag <= {write_issue_port, write_issue_tag};
        alloc_write_len <= write_issue_len;
    end

    assign rd_bypass = rd_update_valid & (rd_update_tag == rd_lookup_tag);
    assign wr_bypass = wr_update_valid & (wr_update_tag == wr_lookup_tag);

    // Table lookups
    assign rd_entry_valid = entry_valid[rd_lookup_tag];
    assign rd_entry_read  = entry_read[rd_lookup_tag];
    assign rd_entry_len   = entry_len[rd_lookup_tag];
    assign rd_entry_got0  = entry_got0[rd_lookup_tag] | (rd_bypass & ~rd_update_half);
    assign rd_entry_got1  = entry_got1[rd_lookup_tag] | (rd_bypass & rd_update_half);
    assign wr_entry_valid = entry_valid[wr_lookup_tag];
    assign wr_entry_read  = entry_read[wr_lookup_tag];
    assign wr_entry_got0  = entry_got0[wr_lookup_tag] | wr_bypass;

    // Predecoded tags
    // Each tag that writes the table is held as two one-hot halves, so an
    // entry's hit is one AND of two registered bits.
    reg  [15:0] alloc_read_high;
    reg  [15:0] alloc_read_low;
    reg  [15:0] alloc_write_high;
    reg  [15:0] alloc_write_low;
    reg  [15:0] rd_update_high;
    reg  [15:0] rd_update_low;
    reg  [15:0] wr_update_high;
    reg  [15:0] wr_update_low;
    reg  [15:0] clear_high;
    reg  [63:0] clear_low;
    wire [255:0] alloc_read_hit;
    wire [255:0] alloc_write_hit;
    wire [255:0] rd_update_hit;
    wire [255:0] wr_update_hit;
    wire [255:0] clear_hit;

    always @(posedge cclk) begin
        for (index = 0; index < 16; index = index + 1) begin
            alloc_read_high[index]  <= read_issue & ({read_issue_port, read_issue_tag[5:4]} == index[3:0]);
            alloc_read_low[index]   <= (read_issue_tag[3:0] == index[3:0]);
            alloc_write_high[index] <= write_issue & ({write_issue_port, write_issue_tag[5:4]} == index[3:0]);
            alloc_write_low[index]  <= (write_issue_tag[3:0] == index[3:0]);
            rd_update_high[index]   <= rd_accept & (rd_accept_tag[7:4] == index[3:0]);
            rd_update_low[index]    <= (rd_accept_tag[3:0] == index[3:0]);
            wr_update_high[index]   <= wr_accept & (wr_accept_tag[7:4] == index[3:0]);
            wr_update_low[index]    <= (wr_accept_tag[3:0] == index[3:0]);
            clear_high[index]       <= head_pop[index / 4] & (head_tag[(index / 4) * 6 + 4 +: 2] == index[1:0]);
        end
        for (index = 0; index < 64; index = index + 1) begin
            clear_low[index] <= (head_tag[(index / 16) * 6 +: 4] == index[3:0]);
        end
    end

    genvar position;
    generate
        for (position = 0; position < 256; position = position + 1) begin : g_hit
            assign alloc_read_hit[position]  = alloc_read_high[position / 16] & alloc_read_low[position % 16];
            assign alloc_write_hit[position] = alloc_write_high[position / 16] & alloc_write_low[position % 16];
            assign rd_update_hit[position]   = rd_update_high[position / 16] & rd_update_low[position % 16];
            assign wr_update_hit[position]   = wr_update_high[position / 16] & wr_update_low[position % 16];
            assign clear_hit[position]       = clear_high[position / 16] & clear_low[(position / 64) * 16 + position % 16];
        end
    endgenerate

    // Entry updates
    // A finished head is cleared one cycle after its last completion is
    // scheduled, while its stream queue entry leaves at once.
    always @(posedge cclk) begin
        for (index = 0; index < 256; index = index + 1) begin
            if (alloc_read_hit[index] || alloc_write_hit[index]) begin
                entry_read[index]    <= alloc_read_hit[index];
                entry_len[index]     <= alloc_read_hit[index] ? alloc_read_len : alloc_write_len;
                entry_got0[index]    <= 1'b0;
                entry_got1[index]    <= 1'b0;
                entry_bank[index]    <= 1'b0;
                entry_status0[index] <= 1'b0;
                entry_status1[index] <= 1'b0;
            end else if (rd_update_hit[index]) begin
                if (rd_update_half) begin
                    entry_got1[index] <= 1'b1;
                end else begin
                    entry_got0[index] <= 1'b1;
                end
                entry_bank[index]    <= rd_update_bank;
                entry_status0[index] <= entry_status0[index] | rd_update_status[0];
                entry_status1[index] <= entry_status1[index] | rd_update_status[1];
            end else if (wr_update_hit[index]) begin
                entry_got0[index]    <= 1'b1;
                entry_status0[index] <= wr_update_status[0];
                entry_status1[index] <= wr_update_status[1];
            end
        end
    end

    always @(posedge cclk) begin
        for (index = 0; index < 256; index = index + 1) begin
            if (reset) begin
                entry_valid[index] <= 1'b0;
            end else if (alloc_read_hit[index] || alloc_write_hit[index]) begin
                entry_valid[index] <= 1'b1;
            end else if (clear_hit[index]) begin
                entry_valid[index] <= 1'b0;
            end
        end
    end

    // Ready flags
    // Each entry keeps whether it is a complete read or an acknowledged
    // write, formed from the entry's next state, so a stream head needs one
    // lookup of one bit for each flag.
    reg [255:0] entry_read_done;
    reg [255:0] entry_ack_done;
    reg         got0_next;
    reg         got1_next;

    always @(posedge cclk) begin
        for (index = 0; index < 256; index = index + 1) begin
            got0_next = entry_got0[index] | (rd_update_hit[index] & ~rd_update_half) | wr_update_hit[index];
            got1_next = entry_got1[index] | (rd_update_hit[index] & rd_update_half);
            if (reset || alloc_read_hit[index] || alloc_write_hit[index] || clear_hit[index]) begin
                entry_read_done[index] <= 1'b0;
                entry_ack_done[index]  <= 1'b0;
            end else begin
                entry_read_done[index] <= entry_valid[index] & entry_read[index]
                                        & (entry_len[index] ? (got0_next & got1_next) : got0_next);
                entry_ack_done[index]  <= entry_valid[index] & ~entry_read[index] & got0_next;
            end
        end
    end

    // ==================================================================
    // Stream queues and head precompute
    // ==================================================================

    // Head state is registered. The entry behind the head is looked up as
    // well, so that a port can be scheduled again in the cycle after its
    // head leaves.
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg  [5:0] stream [0:63];
            reg  [5:0] write_ptr;
            reg  [5:0] read_ptr;
            reg  [6:0] count;
            reg        next_half;
            reg  [5:0] head_register;
            reg  [5:0] after_register;
            wire [5:0] after_next;
            wire       push_read;
            wire       push_write;
            wire       push;
            wire [5:0] push_tag;
            wire [5:0] stream_head;
            wire [7:0] entry_index;
            wire       head_valid;
            wire       head_queued;
            wire [7:0] after_index;
            wire       after_valid;
            wire       after_queued;
            wire       half_next;
            reg        read_ready;
            reg        ack_ready;
            reg  [5:0] ready_tag;
            reg        ready_half;
            reg        ready_bank;
            reg        ready_last;
            reg        ready_len;
            reg  [1:0] ready_status;

            assign push_read  = alloc_read & (alloc_read_tag[7:6] == port);
            assign push_write = alloc_write & (alloc_write_tag[7:6] == port);
            assign push       = push_read | push_write;
            assign push_tag   = push_read ? alloc_read_tag[5:0] : alloc_write_tag[5:0];

            always @(posedge cclk) begin
                if (push) begin
                    stream[write_ptr] <= push_tag;
                end
            end

            always @(posedge cclk) begin
                if (reset) begin
                    write_ptr <= 6'd0;
                    read_ptr  <= 6'd0;
                    count     <= 7'd0;
                    next_half <= 1'b0;
                end else begin
                    if (push) begin
                        write_ptr <= write_ptr + 6'd1;
                    end
                    if (head_pop[port]) begin
                        read_ptr <= read_ptr + 6'd1;
                    end
                    count <= count + {6'd0, push} - {6'd0, head_pop[port]};
                    if (head_pop[port]) begin
                        next_half <= 1'b0;
                    end else if (head_advance[port]) begin
                        next_half <= 1'b1;
                    end
                end
            end

            // The head tag and the tag behind it are kept in registers, so the
            // table lookups are the only wide muxes ahead of the ready flags
            assign after_next = stream[read_ptr + 6'd2];

            always @(posedge cclk) begin
                if (head_pop[port]) begin
                    if (count > 7'd1) begin
                        head_register <= after_register;
                    end else if (push) begin
                        head_register <= push_tag;
                    end
                end else if (count == 7'd0 && push) begin
                    head_register <= push_tag;
                end
            end

            always @(posedge cclk) begin
                if (head_pop[port]) begin
                    if (count > 7'd2) begin
                        after_register <= after_next;
                    end else if (push) begin
                        after_register <= push_tag;
                    end
                end else if (count == 7'd1 && push) begin
                    after_register <= push_tag;
                end
            end

            assign stream_head   = head_register;
            assign entry_index   = {port[1:0], stream_head};
            assign head_valid    = (count != 7'd0);
            assign head_queued   = (queue_valid[0] & (queue_tag[7:0] == entry_index))
                                 | (queue_valid[1] & (queue_tag[15:8] == entry_index))
                                 | (queue_valid[2] & (queue_tag[23:16] == entry_index))
                                 | (queue_valid[3] & (queue_tag[31:24] == entry_index));

            assign after_index    = {port[1:0], after_register};
            assign after_valid    = (count > 7'd1);
            assign after_queued   = (queue_valid[0] & (queue_tag[7:0] == after_index))
                                  | (queue_valid[1] & (queue_tag[15:8] == after_index))
                                  | (queue_valid[2] & (queue_tag[23:16] == after_index))
                                  | (queue_valid[3] & (queue_tag[31:24] == after_index));

            // Ready flags of the head in the next cycle
            assign half_next = head_advance[port] | (next_half & ~head_pop[port]);

            always @(posedge cclk) begin
                if (reset) begin
                    read_ready <= 1'b0;
                    ack_ready  <= 1'b0;
                end else if (head_pop[port]) begin
                    read_ready <= after_valid & entry_read_done[after_index] & ~after_queued;
                    ack_ready  <= after_valid & entry_ack_done[after_index];
                end else begin
                    read_ready <= head_valid & entry_read_done[entry_index] & ~head_queued;
                    ack_ready  <= head_valid & entry_ack_done[entry_index];
                end
            end

            always @(posedge cclk) begin
                if (head_pop[port]) begin
                    ready_tag    <= after_register;
                    ready_half   <= 1'b0;
                    ready_bank   <= ~entry_len[after_index] & entry_bank[after_index];
                    ready_last   <= ~entry_len[after_index];
                    ready_len    <= entry_len[after_index];
                    ready_status <= {entry_status1[after_index], entry_status0[after_index]};
                end else begin
                    ready_tag    <= stream_head;
                    ready_half   <= half_next;
                    ready_bank   <= entry_len[entry_index] ? half_next : entry_bank[entry_index];
                    ready_last   <= ~entry_len[entry_index] | half_next;
                    ready_len    <= entry_len[entry_index];
                    ready_status <= {entry_status1[entry_index], entry_status0[entry_index]};
                end
            end

            assign head_read_ready[port]    = read_ready;
            assign head_ack_ready[port]     = ack_ready;
            assign head_tag[port*6 +: 6]    = ready_tag;
            assign head_half[port]          = ready_half;
            assign head_bank[port]          = ready_bank;
            assign head_last[port]          = ready_last;
            assign head_len[port]           = ready_len;
            assign head_status[port*2 +: 2] = ready_status;

            // A two-line read whose first line is scheduled has had its
            // response word sent, so the link may already reuse its tag
            assign head_open[port]              = next_half;
            assign head_open_tag[port*6 +: 6]   = head_register;
        end
    endgenerate

endmodule
