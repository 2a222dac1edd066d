// ------------------------------------------------------------------
// top_mbb.v      Mesh-bound buffer and mesh write-data channel
// ------------------------------------------------------------------

module top_mbb (
    input  wire          cclk,
    input  wire          reset,
    input  wire          credit_start,
    input  wire          scan_en,

    // Partition write lines
    input  wire [3:0]    wline_valid,
    input  wire [3:0]    wline_half,
    input  wire [2047:0] wline_data,
    input  wire [255:0]  wline_mask,
    output wire [3:0]    wline_crd,

    // Request arbiter
    output wire [15:0]   line_count,
    output wire          wdat_space,
    input  wire          write_issue,
    input  wire [1:0]    write_issue_port,
    input  wire [5:0]    write_issue_tag,
    input  wire          write_issue_len,

    // Mesh write data
    output reg           mesh_wdat_valid,
    output reg  [7:0]    mesh_wdat_tag,
    output reg           mesh_wdat_half,
    output reg  [511:0]  mesh_wdat_data,
    output reg  [63:0]   mesh_wdat_mask,
    input  wire          mesh_wdat_crd
);

    // Line tag: {half, line, partial, mask entry}
    localparam TAG_BITS = 13;

    integer index;

    // ==================================================================
    // Write-line input registers and commit
    // ==================================================================

    wire [3:0]    head_valid;
    wire [3:0]    head_full;
    wire [3:0]    head_half;
    wire [2047:0] head_data;
    wire [255:0]  head_mask;
    wire [3:0]    commit_request;
    wire [3:0]    commit_grant;
    wire          commit;
    wire          commit_partial;
    wire          commit_half;
    reg  [511:0]  commit_data;
    reg  [63:0]   commit_mask;

    reg  [127:0]  line_free;
    reg  [15:0]   mask_free;
    wire [127:0]  line_lowest;
    wire [15:0]   mask_lowest;
    reg  [6:0]    line_alloc;
    reg  [3:0]    mask_alloc;
    reg  [7:0]    line_free_count;
    reg  [4:0]    mask_free_count;
    reg           line_available;
    reg           mask_available;
    wire [7:0]    line_free_next;
    wire [4:0]    mask_free_next;
    wire [TAG_BITS-1:0] commit_tag;
    wire [4*TAG_BITS-1:0] oldest_line_0;
    wire [4*TAG_BITS-1:0] oldest_line_1;

    // Lowest free line and mask entry
    assign line_lowest    = line_free & (~line_free + 128'd1);
    assign mask_lowest    = mask_free & (~mask_free + 16'd1);

    always @* begin
        line_alloc = 7'd0;
        for (index = 0; index < 128; index = index + 1) begin
            line_alloc = line_alloc | (index[6:0] & {7{line_lowest[index]}});
        end
        mask_alloc = 4'd0;
        for (index = 0; index < 16; index = index + 1) begin
            mask_alloc = mask_alloc | (index[3:0] & {4{mask_lowest[index]}});
        end
    end

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg                 in_valid;
            reg                 in_half;
            reg  [511:0]        in_data;
            reg  [63:0]         in_mask;
            reg                 in_full;
            reg                 line_valid;
            reg                 line_half;
            reg  [511:0]        line_data;
            reg  [63:0]         line_mask;
            reg                 line_full;
            wire                line_move;
            wire                clk_in;
            wire                clk_line;

            reg  [TAG_BITS-1:0] committed [0:7];
            reg  [2:0]          committed_write_ptr;
            reg  [2:0]          committed_read_ptr;
            reg  [3:0]          committed_count;
            wire                issue_here;
            wire [3:0]          pop_count;

            // Write-line register at the partition pins, then the line
            // register near the MBB
            // The two registers hold the port's two write-line credits. Only
            // one line of the port crosses the band at a time, so a port sends
            // 576 wires to the centre.
            assign line_move = in_valid & (~line_valid | commit_grant[port]);

            qcab_clk_gate u_in_gate (
                .clk         (cclk),
                .enable      (wline_valid[port]),
                .test_enable (scan_en),
                .gated_clk   (clk_in)
            );

            qcab_clk_gate u_line_gate (
                .clk         (cclk),
                .enable      (line_move),
                .test_enable (scan_en),
                .gated_clk   (clk_line)
            );

            // The full-mask flag is formed on the way in, to keep it off
            // the commit path
            always @(posedge clk_in) begin
                in_data <= wline_data[port*512 +: 512];
                in_mask <= wline_mask[port*64 +: 64];
                in_full <= &wline_mask[port*64 +: 64];
                in_half <= wline_half[port];
            end

            always @(posedge clk_line) begin
                line_data <= in_data;
                line_mask <= in_mask;
                line_full <= in_full;
                line_half <= in_half;
            end

            always @(posedge cclk) begin
                if (reset) begin
                    in_valid   <= 1'b0;
                    line_valid <= 1'b0;
                end else begin
                    in_valid   <= wline_valid[port] | (in_valid & ~line_move);
                    line_valid <= line_move | (line_valid & ~commit_grant[port]);
                end
            end

            assign head_valid[port]           = line_valid;
            assign head_half[port]            = line_half;
            assign head_data[port*512 +: 512] = line_data;
            assign head_mask[port*64 +: 64]   = line_mask;
            assign head_full[port]            = line_full;

            // A line needs a free MBB line, and a mask entry unless full
            assign commit_request[port] = head_valid[port] & line_available & (head_full[port] | mask_available);

            // Committed line tags in write order
            assign issue_here = write_issue & (write_issue_port == port);
            assign pop_count  = issue_here ? (write_issue_len ? 4'd2 : 4'd1) : 4'd0;

            always @(posedge cclk) begin
                if (commit_grant[port]) begin
                    committed[committed_write_ptr] <= commit_tag;
                end
            end

            always @(posedge cclk) begin
                if (reset) begin
                    committed_write_ptr <= 3'd0;
                    committed_read_ptr  <= 3'd0;
                    committed_count     <= 4'd0;
                end else begin
                    if (commit_grant[port]) begin
                        committed_write_ptr <= committed_write_ptr + 3'd1;
                    end
                    committed_read_ptr <= committed_read_ptr + pop_count[2:0];
                    committed_count    <= committed_count + {3'd0, commit_grant[port]} - pop_count;
                end
            end

            assign line_count[port*4 +: 4]               = committed_count;
            assign oldest_line_0[port*TAG_BITS +: TAG_BITS] = committed[committed_read_ptr];
            assign oldest_line_1[port*TAG_BITS +: TAG_BITS] = committed[committed_read_ptr + 3'd1];

            // Write-line credit back to the partition
            top_credit_return #(
                .INITIAL (2),
                .WIDTH   (3)
            ) u_wline_credit (
                .clk           (cclk),
                .reset         (reset),
                .start         (credit_start),
                .release_count ({2'b00, commit_grant[port]}),
                .credit        (wline_crd[port])
            );
        end
    endgenerate

    top_rr_arbiter #(
        .WIDTH (4)
    ) u_commit_arbiter (
        .clk     (cclk),
        .reset   (reset),
        .request (commit_request),
        .grant   (commit_grant)
    );

    always @* begin
        commit_data = 512'd0;
        commit_mask = 64'd0;
        for (index = 0; index < 4; index = index + 1) begin
            commit_data = commit_data | (head_data[index*512 +: 512] & {512{commit_grant[index]}});
            commit_mask = commit_mask | (head_mask[index*64 +: 64] & {64{commit_grant[index]}});
        end
    end

    assign commit         = |commit_grant;
    assign commit_partial = |(commit_grant & ~head_full);
    assign commit_half    = |(commit_grant & head_half);
    assign commit_tag     = {commit_half, line_alloc, commit_partial, mask_alloc};

    // ==================================================================
    // Partial-mask table
    // ==================================================================

    wire [1023:0] mask_table;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_mask
            reg  [63:0] mask_value;
            wire        write_entry;
            wire        clk_mask;

            assign write_entry = commit & commit_partial & mask_lowest[entry];

            qcab_clk_gate u_mask_gate (
                .clk         (cclk),
                .enable      (write_entry),
                .test_enable (scan_en),
                .gated_clk   (clk_mask)
            );

            always @(posedge clk_mask) begin
                mask_value <= commit_mask;
            end

            assign mask_table[entry*64 +: 64] = mask_value;
        end
    endgenerate

    // ==================================================================
    // MBB regfiles, a line is one address of all eight
    // ==================================================================

    // Write registers next to the regfile pins
    // A line is written one cycle after its commit. Its write request
    // issues at the earliest in the cycle after the commit, and its read
    // follows the issue by a cycle, so the read always finds it written.
    reg          mbb_write_enable;
    reg  [6:0]   mbb_write_addr;
    reg  [511:0] mbb_write_data;
    wire         clk_mbb_write;

    always @(posedge cclk) begin
        if (reset) begin
            mbb_write_enable <= 1'b0;
        end else begin
            mbb_write_enable <= commit;
        end
        mbb_write_addr <= line_alloc;
    end

    qcab_clk_gate u_mbb_write_gate (
        .clk         (cclk),
        .enable      (commit),
        .test_enable (scan_en),
        .gated_clk   (clk_mbb_write)
    );

    always @(posedge clk_mbb_write) begin
        mbb_write_data <= commit_data;
    end

    wire         mbb_read_enable;
    wire [6:0]   mbb_read_addr;
    wire [511:0] mbb_read_data;

    qcab_sram_tp128x64 u_mbb_sram0 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[63:0]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[63:0]),
        .write_mask   ({64{1'b1}})
    );

    qcab_sram_tp128x64 u_mbb_sram1 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[127:64]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[127:64]),
        .write_mask   ({64{1'b1}})
    );

    qcab_sram_tp128x64 u_mbb_sram2 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[191:128]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[191:128]),
        .write_mask   ({64{1'b1}})
    );

    qcab_sram_tp128x64 u_mbb_sram3 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[255:192]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[255:192]),
        .write_mask   ({64{1'b1}})
    );

    qcab_sram_tp128x64 u_mbb_sram4 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[319:256]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[319:256]),
        .write_mask   ({64{1'b1}})
    );

    qcab_sram_tp128x64 u_mbb_sram5 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[383:320]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[383:320]),
        .write_mask   ({64{1'b1}})
    );

    qcab_sram_tp128x64 u_mbb_sram6 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[447:384]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[447:384]),
        .write_mask   ({64{1'b1}})
    );

    qcab_sram_tp128x64 u_mbb_sram7 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .read_enable  (mbb_read_enable),
        .read_addr    (mbb_read_addr),
        .read_data    (mbb_read_data[511:448]),
        .write_enable (mbb_write_enable),
        .write_addr   (mbb_write_addr),
        .write_data   (mbb_write_data[511:448]),
        .write_mask   ({64{1'b1}})
    );

    // ==================================================================
    // Write-data queue in mesh write-request order
    // ==================================================================

    localparam QUEUE_BITS = 9 + 2 * TAG_BITS;

    reg  [QUEUE_BITS-1:0] wdat_queue [0:7];
    reg  [2:0]            queue_write_ptr;
    reg  [2:0]            queue_read_ptr;
    reg  [3:0]            queue_count;
    reg  [TAG_BITS-1:0]   issue_line_0;
    reg  [TAG_BITS-1:0]   issue_line_1;
    wire [QUEUE_BITS-1:0] queue_head;
    wire [TAG_BITS-1:0]   send_line;
    wire                  head_len;
    wire                  send_go;
    wire                  send_last;
    reg                   send_half;
    reg                   credit_in;
    reg  [5:0]            wdat_credits;

    // Oldest two line tags of the issuing port
    always @* begin
        issue_line_0 = {TAG_BITS{1'b0}};
        issue_line_1 = {TAG_BITS{1'b0}};
        for (index = 0; index < 4; index = index + 1) begin
            if (write_issue_port == index[1:0]) begin
                issue_line_0 = oldest_line_0[index*TAG_BITS +: TAG_BITS];
                issue_line_1 = oldest_line_1[index*TAG_BITS +: TAG_BITS];
            end
        end
    end

    always @(posedge cclk) begin
        if (write_issue) begin
            wdat_queue[queue_write_ptr] <= {write_issue_port, write_issue_tag, write_issue_len, issue_line_0, issue_line_1};
        end
    end

    assign queue_head = wdat_queue[queue_read_ptr];
    assign head_len   = queue_head[2*TAG_BITS];
    assign send_line  = send_half ? queue_head[TAG_BITS-1:0] : queue_head[2*TAG_BITS-1:TAG_BITS];
    assign send_go    = (queue_count != 4'd0) & (wdat_credits != 6'd0);
    assign send_last  = send_half | ~head_len;
    assign wdat_space = (queue_count != 4'd8);

    always @(posedge cclk) begin
        if (reset) begin
            queue_write_ptr <= 3'd0;
            queue_read_ptr  <= 3'd0;
            queue_count     <= 4'd0;
            send_half       <= 1'b0;
        end else begin
            if (write_issue) begin
                queue_write_ptr <= queue_write_ptr + 3'd1;
            end
            if (send_go && send_last) begin
                queue_read_ptr <= queue_read_ptr + 3'd1;
            end
            if (send_go) begin
                send_half <= ~send_last;
            end
            queue_count <= queue_count + {3'd0, write_issue} - {3'd0, send_go & send_last};
        end
    end

    // Mesh write-data credits
    always @(posedge cclk) begin
        if (reset) begin
            credit_in    <= 1'b0;
            wdat_credits <= 6'd0;
        end else begin
            credit_in    <= mesh_wdat_crd;
            wdat_credits <= wdat_credits + {5'd0, credit_in} - {5'd0, send_go};
        end
    end

    // ==================================================================
    // MBB read and mesh write-data registers
    // ==================================================================

    reg        read_valid;
    reg  [7:0] read_tag;
    reg        read_half;
    reg        read_partial;
    reg  [3:0] read_mask_entry;
    reg  [6:0] read_line;
    wire       clk_wdat;

    assign mbb_read_enable = send_go;
    assign mbb_read_addr   = send_line[TAG_BITS-2:5];

    always @(posedge cclk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= send_go;
        end
        read_tag        <= queue_head[QUEUE_BITS-1:2*TAG_BITS+1];
        read_half       <= send_line[TAG_BITS-1];
        read_partial    <= send_line[4];
        read_mask_entry <= send_line[3:0];
        read_line       <= send_line[TAG_BITS-2:5];
    end

    // Regfile output goes straight into the pin register
    qcab_clk_gate u_wdat_gate (
        .clk         (cclk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_wdat)
    );

    always @(posedge clk_wdat) begin
        mesh_wdat_data <= mbb_read_data;
    end

    always @(posedge cclk) begin
        if (reset) begin
            mesh_wdat_valid <= 1'b0;
            mesh_wdat_tag   <= 8'd0;
            mesh_wdat_half  <= 1'b0;
            mesh_wdat_mask  <= 64'd0;
        end else begin
            mesh_wdat_valid <= read_valid;
            if (read_valid) begin
                mesh_wdat_tag  <= read_tag;
                mesh_wdat_half <= read_half;
                mesh_wdat_mask <= read_partial ? mask_table[read_mask_entry*64 +: 64] : {64{1'b1}};
            end
        end
    end

    // ==================================================================
    // Free lines and mask entries
    // ==================================================================

    // A line is freed once its data is in the pin register, so a new write
    // to it always follows the read.
    assign line_free_next = line_free_count - {7'd0, commit} + {7'd0, read_valid};
    assign mask_free_next = mask_free_count - {4'd0, commit & commit_partial} + {4'd0, read_valid & read_partial};

    always @(posedge cclk) begin
        if (reset) begin
            line_free_count <= 8'd128;
            mask_free_count <= 5'd16;
            line_available  <= 1'b1;
            mask_available  <= 1'b1;
        end else begin
            line_free_count <= line_free_next;
            mask_free_count <= mask_free_next;
            line_available  <= (line_free_next != 8'd0);
            mask_available  <= (mask_free_next != 5'd0);
        end
    end

    always @(posedge cclk) begin
        if (reset) begin
            line_free <= {128{1'b1}};
            mask_free <= {16{1'b1}};
        end else begin
            for (index = 0; index < 128; index = index + 1) begin
                if (commit && line_lowest[index]) begin
                    line_free[index] <= 1'b0;
                end else if (read_valid && read_line == index[6:0]) begin
                    line_free[index] <= 1'b1;
                end
            end
            for (index = 0; index < 16; index = index + 1) begin
                if (commit && commit_partial && mask_lowest[index]) begin
                    mask_free[index] <= 1'b0;
                end else if (read_valid && read_partial && read_mask_entry == index[3:0]) begin
                    mask_free[index] <= 1'b1;
                end
            end
        end
    end

endmodule
