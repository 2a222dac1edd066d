// ------------------------------------------------------------------
// top_rob.v      Reorder buffer, bank scheduler and completion path
// ------------------------------------------------------------------

module top_rob (
    input  wire          cclk,
    input  wire          reset,
    input  wire          credit_start,
    input  wire          scan_en,

    // Mesh read data
    input  wire          mesh_rsp_rd_valid,
    input  wire [7:0]    mesh_rsp_rd_tag,
    input  wire          mesh_rsp_rd_half,
    input  wire [1:0]    mesh_rsp_rd_status,
    input  wire [511:0]  mesh_rsp_rd_data,
    output wire          mesh_rsp_rd_crd,

    // Mesh write acknowledgement
    input  wire          mesh_rsp_wr_valid,
    input  wire [7:0]    mesh_rsp_wr_tag,
    input  wire [1:0]    mesh_rsp_wr_status,
    output wire          mesh_rsp_wr_crd,

    // Ordering table
    output wire [7:0]    rd_lookup_tag,
    input  wire          rd_entry_valid,
    input  wire          rd_entry_read,
    input  wire          rd_entry_len,
    input  wire          rd_entry_got0,
    input  wire          rd_entry_got1,
    output wire          rd_accept,
    output wire [7:0]    rd_accept_tag,
    output wire          rd_accept_half,
    output wire [1:0]    rd_accept_status,
    output wire          rd_accept_bank,
    output wire [7:0]    wr_lookup_tag,
    input  wire          wr_entry_valid,
    input  wire          wr_entry_read,
    input  wire          wr_entry_got0,
    output wire          wr_accept,
    output wire [7:0]    wr_accept_tag,
    output wire [1:0]    wr_accept_status,
    output wire [3:0]    queue_valid,
    output wire [31:0]   queue_tag,
    input  wire [3:0]    head_read_ready,
    input  wire [3:0]    head_ack_ready,
    input  wire [23:0]   head_tag,
    input  wire [3:0]    head_half,
    input  wire [3:0]    head_bank,
    input  wire [3:0]    head_last,
    input  wire [3:0]    head_len,
    input  wire [7:0]    head_status,
    output wire [3:0]    head_pop,
    output wire [3:0]    head_advance,

    // Partition completions
    output wire [3:0]    cpl_valid,
    output wire [3:0]    cpl_kind,
    output wire [23:0]   cpl_tag,
    output wire [3:0]    cpl_half,
    output wire [3:0]    cpl_len,
    output wire [7:0]    cpl_status,
    output wire [2047:0] cpl_data,
    input  wire [3:0]    cpl_crd_line,
    input  wire [3:0]    cpl_crd_ack,

    // Unexpected responses
    output reg  [15:0]   rsp_drops
);

    integer index;

    // ==================================================================
    // Response registers
    // ==================================================================

    reg          rsp_valid;
    reg  [7:0]   rsp_tag;
    reg          rsp_half;
    reg  [1:0]   rsp_status;
    reg  [511:0] rsp_data;
    reg          write_ack_valid;
    reg  [7:0]   write_ack_tag;
    reg  [1:0]   write_ack_status;

    always @(posedge cclk) begin
        if (reset) begin
            rsp_valid       <= 1'b0;
            write_ack_valid <= 1'b0;
        end else begin
            rsp_valid       <= mesh_rsp_rd_valid;
            write_ack_valid <= mesh_rsp_wr_valid;
        end
        rsp_tag          <= mesh_rsp_rd_tag;
        rsp_half         <= mesh_rsp_rd_half;
        rsp_status       <= mesh_rsp_rd_status;
        rsp_data         <= mesh_rsp_rd_data;
        write_ack_tag    <= mesh_rsp_wr_tag;
        write_ack_status <= mesh_rsp_wr_status;
    end

    // ==================================================================
    // Check registers
    // ==================================================================

    // The table lookup of a response is registered with it, and the
    // response is judged in the next cycle. The lookup already sees the
    // update of the response accepted two cycles before, through the
    // table's own bypass. The one accepted in the previous cycle is
    // bypassed here.
    reg          check_valid;
    reg  [7:0]   check_tag;
    reg          check_half;
    reg  [1:0]   check_status;
    reg  [511:0] check_data;
    reg          check_entry_valid;
    reg          check_entry_read;
    reg          check_entry_len;
    reg          check_entry_got0;
    reg          check_entry_got1;
    reg          ack_check_valid;
    reg  [7:0]   ack_check_tag;
    reg  [1:0]   ack_check_status;
    reg          ack_check_entry_valid;
    reg          ack_check_entry_read;
    reg          ack_check_entry_got0;
    reg          last_rd_accept;
    reg  [7:0]   last_rd_tag;
    reg          last_rd_half;
    reg          last_wr_accept;
    reg  [7:0]   last_wr_tag;
    wire         clk_check;

    assign rd_lookup_tag = rsp_tag;
    assign wr_lookup_tag = write_ack_tag;

    always @(posedge cclk) begin
        if (reset) begin
            check_valid     <= 1'b0;
            ack_check_valid <= 1'b0;
            last_rd_accept  <= 1'b0;
            last_wr_accept  <= 1'b0;
        end else begin
            check_valid     <= rsp_valid;
            ack_check_valid <= write_ack_valid;
            last_rd_accept  <= rd_accept;
            last_wr_accept  <= wr_accept;
        end
        check_tag             <= rsp_tag;
        check_half            <= rsp_half;
        check_status          <= rsp_status;
        check_entry_valid     <= rd_entry_valid;
        check_entry_read      <= rd_entry_read;
        check_entry_len       <= rd_entry_len;
        check_entry_got0      <= rd_entry_got0;
        check_entry_got1      <= rd_entry_got1;
        ack_check_tag         <= write_ack_tag;
        ack_check_status      <= write_ack_status;
        ack_check_entry_valid <= wr_entry_valid;
        ack_check_entry_read  <= wr_entry_read;
        ack_check_entry_got0  <= wr_entry_got0;
        last_rd_tag           <= check_tag;
        last_rd_half          <= check_half;
        last_wr_tag           <= ack_check_tag;
    end

    qcab_clk_gate u_check_gate (
        .clk         (cclk),
        .enable      (rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_check)
    );

    always @(posedge clk_check) begin
        check_data <= rsp_data;
    end

    // ==================================================================
    // Response checks
    // ==================================================================

    wire rd_repeat;
    wire wr_repeat;
    wire check_got0;
    wire check_got1;
    wire ack_check_got0;
    wire rsp_ok;
    wire rsp_drop;
    wire write_ack_ok;
    wire write_ack_drop;
    reg  rsp_dropped;
    reg  write_ack_dropped;

    assign rd_repeat      = last_rd_accept & (last_rd_tag == check_tag);
    assign wr_repeat      = last_wr_accept & (last_wr_tag == ack_check_tag);
    assign check_got0     = check_entry_got0 | (rd_repeat & ~last_rd_half);
    assign check_got1     = check_entry_got1 | (rd_repeat & last_rd_half);
    assign ack_check_got0 = ack_check_entry_got0 | wr_repeat;

    assign rsp_ok         = check_valid & check_entry_valid & check_entry_read & (~check_half | check_entry_len)
                          & ~(check_half ? check_got1 : check_got0);
    assign rsp_drop       = check_valid & ~rsp_ok;
    assign write_ack_ok   = ack_check_valid & ack_check_entry_valid & ~ack_check_entry_read & ~ack_check_got0;
    assign write_ack_drop = ack_check_valid & ~write_ack_ok;

    assign wr_accept        = write_ack_ok;
    assign wr_accept_tag    = ack_check_tag;
    assign wr_accept_status = ack_check_status;

    // Drops are counted a cycle later, off the check path
    always @(posedge cclk) begin
        if (reset) begin
            rsp_dropped       <= 1'b0;
            write_ack_dropped <= 1'b0;
            rsp_drops         <= 16'd0;
        end else begin
            rsp_dropped       <= rsp_drop;
            write_ack_dropped <= write_ack_drop;
            if (rsp_drops != 16'hFFFF) begin
                if (rsp_dropped && write_ack_dropped && rsp_drops != 16'hFFFE) begin
                    rsp_drops <= rsp_drops + 16'd2;
                end else if (rsp_dropped || write_ack_dropped) begin
                    rsp_drops <= rsp_drops + 16'd1;
                end
            end
        end
    end

    // ==================================================================
    // Two-line write queue
    // ==================================================================

    reg  [3:0]    queue_entry_valid;
    wire [31:0]   queue_entry_tag;
    wire [3:0]    queue_entry_bank;
    wire [2047:0] queue_entry_data;
    reg  [1:0]    queue_write_ptr;
    reg  [1:0]    queue_read_ptr;
    reg           queue_head_valid;
    reg           queue_head_bank;
    reg  [7:0]    queue_head_tag;
    wire [511:0]  queue_head_data;
    wire          queue_go;
    wire          queue_push;
    wire [1:0]    queue_next_ptr;
    wire          stay_valid;
    wire          stay_bank;
    wire [7:0]    stay_tag;
    wire          go_valid;
    wire          go_bank;
    wire [7:0]    go_tag;

    assign queue_head_data = queue_entry_data[queue_read_ptr*512 +: 512];

    assign queue_valid = queue_entry_valid;
    assign queue_tag   = queue_entry_tag;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            reg  [511:0] data;
            reg  [7:0]   tag;
            reg          bank;
            wire         write_entry;
            wire         clk_entry;

            // Every checked response is copied into the entry at the write
            // pointer, which is always free while a response waits, so the
            // gate enable does not wait for the table lookup.
            assign write_entry = check_valid & (queue_write_ptr == entry);

            qcab_clk_gate u_queue_gate (
                .clk         (cclk),
                .enable      (write_entry),
                .test_enable (scan_en),
                .gated_clk   (clk_entry)
            );

            always @(posedge clk_entry) begin
                data <= check_data;
                tag  <= check_tag;
                bank <= check_half;
            end

            assign queue_entry_data[entry*512 +: 512] = data;
            assign queue_entry_tag[entry*8 +: 8]      = tag;
            assign queue_entry_bank[entry]            = bank;
        end
    endgenerate

    always @(posedge cclk) begin
        if (reset) begin
            queue_entry_valid <= 4'd0;
            queue_write_ptr   <= 2'd0;
            queue_read_ptr    <= 2'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (queue_push && queue_write_ptr == index[1:0]) begin
                    queue_entry_valid[index] <= 1'b1;
                end else if (queue_go && queue_read_ptr == index[1:0]) begin
                    queue_entry_valid[index] <= 1'b0;
                end
            end
            if (queue_push) begin
                queue_write_ptr <= queue_write_ptr + 2'd1;
            end
            if (queue_go) begin
                queue_read_ptr <= queue_read_ptr + 2'd1;
            end
        end
    end

    // Head copy
    // The head's valid, bank and tag are kept in registers, so the bank
    // scheduler and the bank address select start from flops. Both
    // candidates are formed ahead of the late push and go decisions.
    assign queue_next_ptr = queue_read_ptr + 2'd1;
    assign stay_valid     = queue_entry_valid[queue_read_ptr];
    assign stay_bank      = queue_entry_bank[queue_read_ptr];
    assign stay_tag       = queue_entry_tag[queue_read_ptr*8 +: 8];
    assign go_valid       = queue_entry_valid[queue_next_ptr];
    assign go_bank        = queue_entry_bank[queue_next_ptr];
    assign go_tag         = queue_entry_tag[queue_next_ptr*8 +: 8];

    always @(posedge cclk) begin
        if (reset) begin
            queue_head_valid <= 1'b0;
        end else if (queue_go) begin
            queue_head_valid <= go_valid | (queue_push & (queue_write_ptr == queue_next_ptr));
        end else begin
            queue_head_valid <= stay_valid | (queue_push & (queue_write_ptr == queue_read_ptr));
        end
        if (queue_go) begin
            queue_head_bank <= go_valid ? go_bank : check_half;
            queue_head_tag  <= go_valid ? go_tag : check_tag;
        end else begin
            queue_head_bank <= stay_valid ? stay_bank : check_half;
            queue_head_tag  <= stay_valid ? stay_tag : check_tag;
        end
    end

    // ==================================================================
    // Read scheduler
    // ==================================================================

    reg  [1:0]  line_credits [0:3];
    reg  [3:0]  ack_credits [0:3];
    reg  [3:0]  credit_line_in;
    reg  [3:0]  credit_ack_in;
    wire [3:0]  read_candidate;
    wire [3:0]  read_grant;
    wire [3:0]  ack_go;
    wire        read_go;
    wire [1:0]  read_port;
    wire        read_bank;
    reg  [5:0]  read_tag;
    reg         read_half;
    reg         read_len;
    reg  [1:0]  read_status;

    // A port whose completion buffer is empty may take the queued line's
    // bank. Any other port leaves that bank to the queue.
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_port
            wire has_line_credit;
            wire buffer_empty;
            wire bank_blocked;

            assign has_line_credit       = (line_credits[entry] != 2'd0);
            assign buffer_empty          = (line_credits[entry] == 2'd3);
            assign bank_blocked          = queue_head_valid & (queue_head_bank == head_bank[entry]) & ~buffer_empty;
            assign read_candidate[entry] = head_read_ready[entry] & has_line_credit & ~bank_blocked;
            assign ack_go[entry]         = head_ack_ready[entry] & (ack_credits[entry] != 4'd0);
        end
    endgenerate

    top_rr_arbiter #(
        .WIDTH (4)
    ) u_read_arbiter (
        .clk     (cclk),
        .reset   (reset),
        .request (read_candidate),
        .grant   (read_grant)
    );

    assign read_go   = |read_grant;
    assign read_port = {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};
    assign read_bank = |(read_grant & head_bank);

    always @* begin
        read_tag    = 6'd0;
        read_half   = 1'b0;
        read_len    = 1'b0;
        read_status = 2'd0;
        for (index = 0; index < 4; index = index + 1) begin
            read_tag    = read_tag    | (head_tag[index*6 +: 6] & {6{read_grant[index]}});
            read_half   = read_half   | (head_half[index] & read_grant[index]);
            read_len    = read_len    | (head_len[index] & read_grant[index]);
            read_status = read_status | (head_status[index*2 +: 2] & {2{read_grant[index]}});
        end
    end

    assign head_pop     = ack_go | (read_grant & head_last);
    assign head_advance = read_grant & ~head_last;

    always @(posedge cclk) begin
        if (reset) begin
            credit_line_in <= 4'd0;
            credit_ack_in  <= 4'd0;
            for (index = 0; index < 4; index = index + 1) begin
                line_credits[index] <= 2'd0;
                ack_credits[index]  <= 4'd0;
            end
        end else begin
            credit_line_in <= cpl_crd_line;
            credit_ack_in  <= cpl_crd_ack;
            for (index = 0; index < 4; index = index + 1) begin
                line_credits[index] <= line_credits[index] + {1'b0, credit_line_in[index]} - {1'b0, read_grant[index]};
                ack_credits[index]  <= ack_credits[index] + {3'd0, credit_ack_in[index]} - {3'd0, ack_go[index]};
            end
        end
    end

    // ==================================================================
    // Bank allocation
    // ==================================================================

    // The queue head is written only in a cycle with no response in the
    // check register, so the bank data select is that register's valid
    // bit. A one-line response takes the bank that is not read.
    wire       rsp_bank;
    wire       rsp_bank_free;
    wire       rsp_write;
    wire       queue_empty;
    wire       rsp_release;
    reg  [2:0] credits_held;
    wire [2:0] read_credit_release;

    assign queue_empty   = ~|queue_entry_valid;
    assign queue_go      = queue_head_valid & ~check_valid & ~(read_go & (read_bank == queue_head_bank));
    assign rsp_bank      = check_entry_len ? check_half : (read_go & ~read_bank);
    assign rsp_bank_free = ~(read_go & (read_bank == rsp_bank));
    assign rsp_write     = rsp_ok & rsp_bank_free;
    assign queue_push    = rsp_ok & ~rsp_bank_free;

    assign rd_accept        = rsp_ok;
    assign rd_accept_tag    = check_tag;
    assign rd_accept_half   = check_half;
    assign rd_accept_status = check_status;
    assign rd_accept_bank   = rsp_bank;

    // Mesh credits
    // A credit goes back once its line is in a bank or dropped. While the
    // queue holds lines, the credits of other responses are held back, so
    // the mesh soon leaves a cycle free for the queue.
    assign rsp_release = check_valid & ~queue_push;

    always @(posedge cclk) begin
        if (reset) begin
            credits_held <= 3'd0;
        end else if (!queue_empty) begin
            credits_held <= credits_held + {2'd0, rsp_release};
        end else begin
            credits_held <= 3'd0;
        end
    end

    assign read_credit_release = queue_empty ? credits_held + {2'd0, rsp_release} : {2'd0, queue_go};

    top_credit_return #(
        .INITIAL (4),
        .WIDTH   (3)
    ) u_rsp_rd_credit (
        .clk           (cclk),
        .reset         (reset),
        .start         (credit_start),
        .release_count (read_credit_release),
        .credit        (mesh_rsp_rd_crd)
    );

    top_credit_return #(
        .INITIAL (8),
        .WIDTH   (4)
    ) u_rsp_wr_credit (
        .clk           (cclk),
        .reset         (reset),
        .start         (credit_start),
        .release_count ({2'b00, write_ack_valid}),
        .credit        (mesh_rsp_wr_crd)
    );

    // ==================================================================
    // Bank command registers and ROB SRAMs
    // ==================================================================

    reg  [1:0]   bank_enable;
    reg  [1:0]   bank_write;
    reg  [7:0]   bank0_addr;
    reg  [7:0]   bank1_addr;
    reg  [511:0] bank0_write_data;
    reg  [511:0] bank1_write_data;
    wire [1:0]   bank_read_next;
    wire [1:0]   bank_queue_next;
    wire [1:0]   bank_rsp_next;
    wire [7:0]   read_addr;
    wire         clk_bank0_write;
    wire         clk_bank1_write;
    wire [511:0] bank0_read_data;
    wire [511:0] bank1_read_data;

    assign read_addr = {read_port, read_tag};

    assign bank_read_next[0]  = read_go & ~read_bank;
    assign bank_read_next[1]  = read_go & read_bank;
    assign bank_queue_next[0] = queue_go & ~queue_head_bank;
    assign bank_queue_next[1] = queue_go & queue_head_bank;
    assign bank_rsp_next[0]   = rsp_write & ~rsp_bank;
    assign bank_rsp_next[1]   = rsp_write & rsp_bank;

    always @(posedge cclk) begin
        if (reset) begin
            bank_enable <= 2'b00;
            bank_write  <= 2'b00;
        end else begin
            bank_enable <= bank_read_next | bank_queue_next | bank_rsp_next;
            bank_write  <= bank_queue_next | bank_rsp_next;
        end
        bank0_addr <= bank_read_next[0] ? read_addr : (bank_queue_next[0] ? queue_head_tag : check_tag);
        bank1_addr <= bank_read_next[1] ? read_addr : (bank_queue_next[1] ? queue_head_tag : check_tag);
    end

    qcab_clk_gate u_bank0_write_gate (
        .clk         (cclk),
        .enable      (check_valid | (queue_head_valid & ~queue_head_bank)),
        .test_enable (scan_en),
        .gated_clk   (clk_bank0_write)
    );

    qcab_clk_gate u_bank1_write_gate (
        .clk         (cclk),
        .enable      (check_valid | (queue_head_valid & queue_head_bank)),
        .test_enable (scan_en),
        .gated_clk   (clk_bank1_write)
    );

    always @(posedge clk_bank0_write) begin
        bank0_write_data <= check_valid ? check_data : queue_head_data;
    end

    always @(posedge clk_bank1_write) begin
        bank1_write_data <= check_valid ? check_data : queue_head_data;
    end

    qcab_sram_sp256x128 u_rob_bank0_sram0 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[0]),
        .write_enable (bank_write[0]),
        .addr         (bank0_addr),
        .write_data   (bank0_write_data[127:0]),
        .read_data    (bank0_read_data[127:0])
    );

    qcab_sram_sp256x128 u_rob_bank0_sram1 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[0]),
        .write_enable (bank_write[0]),
        .addr         (bank0_addr),
        .write_data   (bank0_write_data[255:128]),
        .read_data    (bank0_read_data[255:128])
    );

    qcab_sram_sp256x128 u_rob_bank0_sram2 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[0]),
        .write_enable (bank_write[0]),
        .addr         (bank0_addr),
        .write_data   (bank0_write_data[383:256]),
        .read_data    (bank0_read_data[383:256])
    );

    qcab_sram_sp256x128 u_rob_bank0_sram3 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[0]),
        .write_enable (bank_write[0]),
        .addr         (bank0_addr),
        .write_data   (bank0_write_data[511:384]),
        .read_data    (bank0_read_data[511:384])
    );

    qcab_sram_sp256x128 u_rob_bank1_sram0 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[1]),
        .write_enable (bank_write[1]),
        .addr         (bank1_addr),
        .write_data   (bank1_write_data[127:0]),
        .read_data    (bank1_read_data[127:0])
    );

    qcab_sram_sp256x128 u_rob_bank1_sram1 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[1]),
        .write_enable (bank_write[1]),
        .addr         (bank1_addr),
        .write_data   (bank1_write_data[255:128]),
        .read_data    (bank1_read_data[255:128])
    );

    qcab_sram_sp256x128 u_rob_bank1_sram2 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[1]),
        .write_enable (bank_write[1]),
        .addr         (bank1_addr),
        .write_data   (bank1_write_data[383:256]),
        .read_data    (bank1_read_data[383:256])
    );

    qcab_sram_sp256x128 u_rob_bank1_sram3 (
        .clk          (cclk),
        .test_enable  (scan_en),
        .enable       (bank_enable[1]),
        .write_enable (bank_write[1]),
        .addr         (bank1_addr),
        .write_data   (bank1_write_data[511:384]),
        .read_data    (bank1_read_data[511:384])
    );

    // ==================================================================
    // Read side pipeline
    // ==================================================================

    // Side information travels with each read: command, macro output,
    // read register, centre register, side register, completion register.
    reg        command_valid;
    reg        command_bank;
    reg  [1:0] command_port;
    reg  [5:0] command_tag;
    reg        command_half;
    reg        command_len;
    reg  [1:0] command_status;
    reg        macro_valid;
    reg        macro_bank;
    reg  [1:0] macro_port;
    reg  [5:0] macro_tag;
    reg        macro_half;
    reg        macro_len;
    reg  [1:0] macro_status;
    reg        held_valid;
    reg        held_bank;
    reg  [1:0] held_port;
    reg  [5:0] held_tag;
    reg        held_half;
    reg        held_len;
    reg  [1:0] held_status;
    reg        centre_valid;
    reg  [1:0] centre_port;
    reg  [5:0] centre_tag;
    reg        centre_half;
    reg        centre_len;
    reg  [1:0] centre_status;
    reg        side_valid;
    reg  [1:0] side_port;
    reg  [5:0] side_tag;
    reg        side_half;
    reg        side_len;
    reg  [1:0] side_status;

    always @(posedge cclk) begin
        if (reset) begin
            command_valid <= 1'b0;
            macro_valid   <= 1'b0;
            held_valid    <= 1'b0;
            centre_valid  <= 1'b0;
            side_valid    <= 1'b0;
        end else begin
            command_valid <= read_go;
            macro_valid   <= command_valid;
            held_valid    <= macro_valid;
            centre_valid  <= held_valid;
            side_valid    <= centre_valid;
        end
        command_bank   <= read_bank;
        command_port   <= read_port;
        command_tag    <= read_tag;
        command_half   <= read_half;
        command_len    <= read_len;
        command_status <= read_status;
        macro_bank     <= command_bank;
        macro_port     <= command_port;
        macro_tag      <= command_tag;
        macro_half     <= command_half;
        macro_len      <= command_len;
        macro_status   <= command_status;
        held_bank      <= macro_bank;
        held_port      <= macro_port;
        held_tag       <= macro_tag;
        held_half      <= macro_half;
        held_len       <= macro_len;
        held_status    <= macro_status;
        centre_port    <= held_port;
        centre_tag     <= held_tag;
        centre_half    <= held_half;
        centre_len     <= held_len;
        centre_status  <= held_status;
        side_port      <= centre_port;
        side_tag       <= centre_tag;
        side_half      <= centre_half;
        side_len       <= centre_len;
        side_status    <= centre_status;
    end

    // Read registers at each bank, no logic after the macro outputs
    reg  [511:0] bank0_held_data;
    reg  [511:0] bank1_held_data;
    reg  [511:0] centre_data;
    wire         clk_bank0_read;
    wire         clk_bank1_read;
    wire         clk_centre;

    qcab_clk_gate u_bank0_read_gate (
        .clk         (cclk),
        .enable      (macro_valid & ~macro_bank),
        .test_enable (scan_en),
        .gated_clk   (clk_bank0_read)
    );

    qcab_clk_gate u_bank1_read_gate (
        .clk         (cclk),
        .enable      (macro_valid & macro_bank),
        .test_enable (scan_en),
        .gated_clk   (clk_bank1_read)
    );

    always @(posedge clk_bank0_read) begin
        bank0_held_data <= bank0_read_data;
    end

    always @(posedge clk_bank1_read) begin
        bank1_held_data <= bank1_read_data;
    end

    // Centre register selects the bank
    qcab_clk_gate u_centre_gate (
        .clk         (cclk),
        .enable      (held_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_centre)
    );

    always @(posedge clk_centre) begin
        centre_data <= held_bank ? bank1_held_data : bank0_held_data;
    end

    // Side registers, one over each pair of ports
    // A line from a bank at one end to a port at the other crosses most of
    // the band, so it takes a third register stage after the bank's read
    // register to keep each stage's wire short.
    reg  [511:0] west_data;
    reg  [511:0] east_data;
    wire         clk_west;
    wire         clk_east;

    qcab_clk_gate u_west_gate (
        .clk         (cclk),
        .enable      (centre_valid & ~centre_port[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_west)
    );

    qcab_clk_gate u_east_gate (
        .clk         (cclk),
        .enable      (centre_valid & centre_port[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_east)
    );

    always @(posedge clk_west) begin
        west_data <= centre_data;
    end

    always @(posedge clk_east) begin
        east_data <= centre_data;
    end

    // ==================================================================
    // Acknowledgements, delayed to the read latency
    // ==================================================================

    // Equal latency keeps each port's completions in stream order and
    // never lets a read and an acknowledgement meet at one port.
    reg  [3:0]  ack_stage_valid [0:4];
    reg  [35:0] ack_stage_info [0:4];
    wire [35:0] ack_info_next;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_ack_info
            assign ack_info_next[entry*9 +: 9] = {head_tag[entry*6 +: 6], head_len[entry], head_status[entry*2 +: 2]};
        end
    endgenerate

    always @(posedge cclk) begin
        if (reset) begin
            for (index = 0; index < 5; index = index + 1) begin
                ack_stage_valid[index] <= 4'd0;
            end
        end else begin
            ack_stage_valid[0] <= ack_go;
            for (index = 1; index < 5; index = index + 1) begin
                ack_stage_valid[index] <= ack_stage_valid[index - 1];
            end
        end
        ack_stage_info[0] <= ack_info_next;
        for (index = 1; index < 5; index = index + 1) begin
            ack_stage_info[index] <= ack_stage_info[index - 1];
        end
    end

    // ==================================================================
    // Completion registers (south strip)
    // ==================================================================

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_cpl
            reg          out_valid;
            reg          out_kind;
            reg  [5:0]   out_tag;
            reg          out_half;
            reg          out_len;
            reg  [1:0]   out_status;
            reg  [511:0] out_data;
            wire         read_here;
            wire         ack_here;
            wire [8:0]   ack_info;
            wire         clk_out;

            assign read_here = side_valid & (side_port == entry);
            assign ack_here  = ack_stage_valid[4][entry];
            assign ack_info  = ack_stage_info[4][entry*9 +: 9];

            always @(posedge cclk) begin
                if (reset) begin
                    out_valid  <= 1'b0;
                    out_kind   <= 1'b0;
                    out_tag    <= 6'd0;
                    out_half   <= 1'b0;
                    out_len    <= 1'b0;
                    out_status <= 2'd0;
                end else begin
                    out_valid <= read_here | ack_here;
                    if (read_here) begin
                        out_kind   <= 1'b0;
                        out_tag    <= side_tag;
                        out_half   <= side_half;
                        out_len    <= side_len;
                        out_status <= side_status;
                    end else if (ack_here) begin
                        out_kind   <= 1'b1;
                        out_tag    <= ack_info[8:3];
                        out_half   <= 1'b0;
                        out_len    <= ack_info[2];
                        out_status <= ack_info[1:0];
                    end
                end
            end

            qcab_clk_gate u_cpl_gate (
                .clk         (cclk),
                .enable      (read_here),
                .test_enable (scan_en),
                .gated_clk   (clk_out)
            );

            always @(posedge clk_out) begin
                out_data <= (entry < 2) ? west_data : east_data;
            end

            assign cpl_valid[entry]            = out_valid;
            assign cpl_kind[entry]             = out_kind;
            assign cpl_tag[entry*6 +: 6]       = out_tag;
            assign cpl_half[entry]             = out_half;
            assign cpl_len[entry]              = out_len;
            assign cpl_status[entry*2 +: 2]    = out_status;
            assign cpl_data[entry*512 +: 512]  = out_data;
        end
    endgenerate

endmodule
