// ------------------------------------------------------------------
// top_req_arb.v      Request queues and mesh request lanes
// ------------------------------------------------------------------

module top_req_arb (
    input  wire         cclk,
    input  wire         reset,
    input  wire         credit_start,

    // Partition requests
    input  wire [3:0]   preq_valid,
    input  wire [15:0]  preq_op,
    input  wire [23:0]  preq_tag,
    input  wire [3:0]   preq_len,
    input  wire [159:0] preq_addr,
    output wire [3:0]   preq_crd,

    // Mesh read lane
    output reg          mesh_req_rd_valid,
    output wire [3:0]   mesh_req_rd_op,
    output reg  [7:0]   mesh_req_rd_tag,
    output reg          mesh_req_rd_len,
    output reg  [39:0]  mesh_req_rd_addr,
    input  wire         mesh_req_rd_crd,

    // Mesh write lane
    output reg          mesh_req_wr_valid,
    output wire [3:0]   mesh_req_wr_op,
    output reg  [7:0]   mesh_req_wr_tag,
    output reg          mesh_req_wr_len,
    output reg  [39:0]  mesh_req_wr_addr,
    input  wire         mesh_req_wr_crd,

    // Committed lines and write-data queue space
    input  wire [15:0]  line_count,
    input  wire         wdat_space,

    // Stream heads with a line still to schedule
    input  wire [3:0]   head_open,
    input  wire [23:0]  head_open_tag,

    // Issued requests
    output wire         read_issue,
    output wire [1:0]   read_issue_port,
    output wire [5:0]   read_issue_tag,
    output wire         read_issue_len,
    output wire         write_issue,
    output wire [1:0]   write_issue_port,
    output wire [5:0]   write_issue_tag,
    output wire         write_issue_len
);

    localparam [3:0] OP_READ  = 4'd1;
    localparam [3:0] OP_WRITE = 4'd2;

    reg         read_credit_in;
    reg         write_credit_in;
    reg  [5:0]  read_credits;
    reg  [5:0]  write_credits;

    wire [3:0]  head_valid;
    wire [3:0]  head_write;
    wire [3:0]  head_len;
    wire [23:0] head_tag;
    wire [159:0] head_addr;
    wire [3:0]  lines_ready;
    wire [3:0]  tag_busy;
    wire [3:0]  read_request;
    wire [3:0]  write_request;
    wire [3:0]  read_grant;
    wire [3:0]  write_grant;

    reg  [5:0]  read_pick_tag;
    reg         read_pick_len;
    reg  [39:0] read_pick_addr;
    reg  [5:0]  write_pick_tag;
    reg         write_pick_len;
    reg  [39:0] write_pick_addr;

    integer index;

    // Per-port queues of four
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg         in_valid;
            reg  [3:0]  in_op;
            reg  [5:0]  in_tag;
            reg         in_len;
            reg  [39:0] in_addr;
            reg  [47:0] entry [0:3];
            reg  [1:0]  write_ptr;
            reg  [1:0]  read_ptr;
            reg  [2:0]  count;
            reg  [47:0] head;
            wire [47:0] incoming;
            wire [47:0] after_head;
            wire        pop;
            wire [3:0]  lines;
            reg         open;
            reg  [5:0]  open_tag;

            // South-strip request register
            always @(posedge cclk) begin
                if (reset) begin
                    in_valid <= 1'b0;
                end else begin
                    in_valid <= preq_valid[port];
                end
                in_op   <= preq_op[port*4 +: 4];
                in_tag  <= preq_tag[port*6 +: 6];
                in_len  <= preq_len[port];
                in_addr <= preq_addr[port*40 +: 40];
            end

            // Queue
            assign pop        = read_grant[port] | write_grant[port];
            assign incoming   = {(in_op == OP_WRITE), in_len, in_tag, in_addr};
            assign after_head = entry[read_ptr + 2'd1];

            always @(posedge cclk) begin
                if (in_valid) begin
                    entry[write_ptr] <= incoming;
                end
            end

            // Head copy in its own register, ahead of the lane arbiters
            always @(posedge cclk) begin
                if (pop) begin
                    if (count > 3'd1) begin
                        head <= after_head;
                    end else if (in_valid) begin
                        head <= incoming;
                    end
                end else if (count == 3'd0 && in_valid) begin
                    head <= incoming;
                end
            end

            always @(posedge cclk) begin
                if (reset) begin
                    write_ptr <= 2'd0;
                    read_ptr  <= 2'd0;
                    count     <= 3'd0;
                end else begin
                    if (in_valid) begin
                        write_ptr <= write_ptr + 2'd1;
                    end
                    if (pop) begin
                        read_ptr <= read_ptr + 2'd1;
                    end
                    count <= count + {2'd0, in_valid} - {2'd0, pop};
                end
            end

            assign head_valid[port]        = (count != 3'd0);
            assign head_write[port]        = head[47];
            assign head_len[port]          = head[46];
            assign head_tag[port*6 +: 6]   = head[45:40];
            assign head_addr[port*40 +: 40] = head[39:0];

            // A write waits until all of its lines are in the MBB
            assign lines = line_count[port*4 +: 4];
            assign lines_ready[port] = head[46] ? (lines >= 4'd2) : (lines != 4'd0);

            // A request waits while an earlier one of its tag still has a
            // line to schedule, which would lose the ordering entry and ROB
            // line to it. Only the stream head can be in that state, and its
            // response word left with the first line, so the copy taken a
            // cycle late is in place long before the tag can come back.
            always @(posedge cclk) begin
                if (reset) begin
                    open <= 1'b0;
                end else begin
                    open <= head_open[port];
                end
                open_tag <= head_open_tag[port*6 +: 6];
            end

            assign tag_busy[port] = open & (open_tag == head[45:40]);

            // Request credit back to the partition
            top_credit_return #(
                .INITIAL (4),
                .WIDTH   (3)
            ) u_preq_credit (
                .clk           (cclk),
                .reset         (reset),
                .start         (credit_start),
                .release_count ({2'b00, pop}),
                .credit        (preq_crd[port])
            );
        end
    endgenerate

    // Lane arbitration, one request of a port per cycle
    assign read_request  = head_valid & ~head_write & ~tag_busy & {4{read_credits != 6'd0}};
    assign write_request = head_valid & head_write & ~tag_busy & lines_ready & {4{(write_credits != 6'd0) & wdat_space}};

    top_rr_arbiter #(
        .WIDTH (4)
    ) u_read_arbiter (
        .clk     (cclk),
        .reset   (reset),
        .request (read_request),
        .grant   (read_grant)
    );

    top_rr_arbiter #(
        .WIDTH (4)
    ) u_write_arbiter (
        .clk     (cclk),
        .reset   (reset),
        .request (write_request),
        .grant   (write_grant)
    );

    always @* begin
        read_pick_tag   = 6'd0;
        read_pick_len   = 1'b0;
        read_pick_addr  = 40'd0;
        write_pick_tag  = 6'd0;
        write_pick_len  = 1'b0;
        write_pick_addr = 40'd0;
        for (index = 0; index < 4; index = index + 1) begin
            read_pick_tag   = read_pick_tag   | (head_tag[index*6 +: 6] & {6{read_grant[index]}});
            read_pick_len   = read_pick_len   | (head_len[index] & read_grant[index]);
            read_pick_addr  = read_pick_addr  | (head_addr[index*40 +: 40] & {40{read_grant[index]}});
            write_pick_tag  = write_pick_tag  | (head_tag[index*6 +: 6] & {6{write_grant[index]}});
            write_pick_len  = write_pick_len  | (head_len[index] & write_grant[index]);
            write_pick_addr = write_pick_addr | (head_addr[index*40 +: 40] & {40{write_grant[index]}});
        end
    end

    assign read_issue       = |read_grant;
    assign read_issue_port  = {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};
    assign read_issue_tag   = read_pick_tag;
    assign read_issue_len   = read_pick_len;
    assign write_issue      = |write_grant;
    assign write_issue_port = {write_grant[3] | write_grant[2], write_grant[3] | write_grant[1]};
    assign write_issue_tag  = write_pick_tag;
    assign write_issue_len  = write_pick_len;

    // Mesh lane registers, each lane carries one opcode
    assign mesh_req_rd_op = OP_READ;
    assign mesh_req_wr_op = OP_WRITE;

    always @(posedge cclk) begin
        if (reset) begin
            mesh_req_rd_valid <= 1'b0;
            mesh_req_rd_tag   <= 8'd0;
            mesh_req_rd_len   <= 1'b0;
            mesh_req_rd_addr  <= 40'd0;
            mesh_req_wr_valid <= 1'b0;
            mesh_req_wr_tag   <= 8'd0;
            mesh_req_wr_len   <= 1'b0;
            mesh_req_wr_addr  <= 40'd0;
        end else begin
            mesh_req_rd_valid <= read_issue;
            mesh_req_wr_valid <= write_issue;
            if (read_issue) begin
                mesh_req_rd_tag  <= {read_issue_port, read_pick_tag};
                mesh_req_rd_len  <= read_pick_len;
                mesh_req_rd_addr <= read_pick_addr;
            end
            if (write_issue) begin
                mesh_req_wr_tag  <= {write_issue_port, write_pick_tag};
                mesh_req_wr_len  <= write_pick_len;
                mesh_req_wr_addr <= write_pick_addr;
            end
        end
    end

    // Mesh lane credits
    always @(posedge cclk) begin
        if (reset) begin
            read_credit_in  <= 1'b0;
            write_credit_in <= 1'b0;
            read_credits    <= 6'd0;
            write_credits   <= 6'd0;
        end else begin
            read_credit_in  <= mesh_req_rd_crd;
            write_credit_in <= mesh_req_wr_crd;
            read_credits    <= read_credits + {5'd0, read_credit_in} - {5'd0, read_issue};
            write_credits   <= write_credits + {5'd0, write_credit_in} - {5'd0, write_issue};
        end
    end

endmodule
