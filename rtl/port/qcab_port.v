// ------------------------------------------------------------------
// qcab_port.v      Link port partition
// ------------------------------------------------------------------

module qcab_port #(
    parameter MERGE_CONTEXTS = 18
) (
    input  wire         cclk,
    input  wire         cclk_rst_n,
    input  wire         lclk,
    input  wire         lclk_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // Link receive channel
    input  wire         link_rx_valid,
    input  wire         link_rx_hdr,
    input  wire [127:0] link_rx_data,
    input  wire [5:0]   link_rx_tag,
    input  wire         link_rx_half,
    input  wire [1:0]   link_rx_chunk,
    input  wire [15:0]  link_rx_be,
    output wire [1:0]   link_rx_crd_req,
    output wire [1:0]   link_rx_crd_wd,
    output wire         link_ready,

    // Link transmit channel
    output wire         link_tx_valid,
    output wire         link_tx_hdr,
    output wire [127:0] link_tx_data,
    output wire [5:0]   link_tx_tag,
    output wire         link_tx_half,
    output wire [1:0]   link_tx_chunk,
    input  wire [1:0]   link_tx_crd_hdr,
    input  wire [1:0]   link_tx_crd_dat,

    // Requests to the top
    output wire         preq_valid,
    output wire [3:0]   preq_op,
    output wire [5:0]   preq_tag,
    output wire         preq_len,
    output wire [39:0]  preq_addr,
    input  wire         preq_crd,

    // Write lines to the top
    output wire         wline_valid,
    output wire         wline_half,
    output wire [511:0] wline_data,
    output wire [63:0]  wline_mask,
    input  wire         wline_crd,

    // Completions from the top
    input  wire         cpl_valid,
    input  wire         cpl_kind,
    input  wire [5:0]   cpl_tag,
    input  wire         cpl_half,
    input  wire         cpl_len,
    input  wire [1:0]   cpl_status,
    input  wire [511:0] cpl_data,
    output wire         cpl_crd_line,
    output wire         cpl_crd_ack,

    // Configuration and status
    input  wire [4:0]   csr_req_credits,
    input  wire [4:0]   csr_wd_credits,
    output wire [15:0]  csr_drop_count,
    output reg          csr_flushing,
    output reg  [6:0]   csr_outstanding
);

    localparam       CONTEXT_BITS  = (MERGE_CONTEXTS > 16) ? 5 : (MERGE_CONTEXTS > 8) ? 4 : 3;
    localparam [4:0] CONTEXT_COUNT = MERGE_CONTEXTS[4:0];

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    wire port_rst_n;
    wire core_rst;
    wire port_rst;
    wire link_rst;

    assign port_rst_n = cclk_rst_n & lclk_rst_n;

    qcab_reset_sync u_core_reset (
        .clk         (cclk),
        .rst_n_async (cclk_rst_n),
        .test_mode   (test_mode),
        .rst         (core_rst)
    );

    qcab_reset_sync u_port_reset (
        .clk         (cclk),
        .rst_n_async (port_rst_n),
        .test_mode   (test_mode),
        .rst         (port_rst)
    );

    qcab_reset_sync u_link_reset (
        .clk         (lclk),
        .rst_n_async (port_rst_n),
        .test_mode   (test_mode),
        .rst         (link_rst)
    );

    // ------------------------------------------------------------------
    // Flush and ready
    // ------------------------------------------------------------------
    // A port reset while the core runs starts a flush, which ends once the
    // reset is released and every issued request has completed.
    wire issued;
    wire completed;
    wire flush;
    reg  flush_hold;
    reg  core_ready;
    reg  advertise;

    assign flush = port_rst | flush_hold;

    always @(posedge cclk) begin
        if (core_rst) begin
            flush_hold      <= 1'b0;
            core_ready      <= 1'b0;
            advertise       <= 1'b0;
            csr_flushing    <= 1'b1;
            csr_outstanding <= 7'd0;
        end else begin
            flush_hold      <= port_rst | (flush_hold & (csr_outstanding != 7'd0));
            core_ready      <= ~flush;
            advertise       <= ~flush & ~core_ready;
            csr_flushing    <= flush;
            csr_outstanding <= csr_outstanding + {6'd0, issued} - {6'd0, completed};
        end
    end

    // ------------------------------------------------------------------
    // Initial link credits
    // ------------------------------------------------------------------
    reg  [4:0] req_config;
    reg  [4:0] wd_config;
    wire [4:0] req_initial;
    wire [4:0] wd_initial;

    always @(posedge cclk) begin
        req_config <= csr_req_credits;
        wd_config  <= csr_wd_credits;
    end

    assign req_initial = ((req_config == 5'd0) | (req_config > 5'd16)) ? 5'd16 : req_config;
    // One write-data credit would deadlock a two-line write, so 1 reads as 2
    assign wd_initial  = ((wd_config == 5'd0) | (wd_config > CONTEXT_COUNT)) ? CONTEXT_COUNT :
                         (wd_config == 5'd1)                                 ? 5'd2          :
                                                                               wd_config;

    // ------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------
    wire [5:0]   req_avail;
    wire [5:0]   wd_avail;
    wire [1:0]   req_take;
    wire [1:0]   wd_take;
    wire         rx_write;
    wire [153:0] rx_write_data;
    wire         tx_empty;
    wire [137:0] tx_read_data;
    wire         tx_read;
    wire [1:0]   hdr_add;
    wire [1:0]   dat_add;

    port_link_rx #(.CREDIT_WIDTH(6)) u_link_rx (
        .clk             (lclk),
        .rst             (link_rst),
        .link_rx_valid   (link_rx_valid),
        .link_rx_hdr     (link_rx_hdr),
        .link_rx_data    (link_rx_data),
        .link_rx_tag     (link_rx_tag),
        .link_rx_half    (link_rx_half),
        .link_rx_chunk   (link_rx_chunk),
        .link_rx_be      (link_rx_be),
        .link_rx_crd_req (link_rx_crd_req),
        .link_rx_crd_wd  (link_rx_crd_wd),
        .link_ready      (link_ready),
        .core_ready      (core_ready),
        .req_avail       (req_avail),
        .wd_avail        (wd_avail),
        .req_take        (req_take),
        .wd_take         (wd_take),
        .fifo_wr_en      (rx_write),
        .fifo_wr_data    (rx_write_data)
    );

    port_link_tx u_link_tx (
        .clk             (lclk),
        .rst             (link_rst),
        .link_ready      (link_ready),
        .link_tx_valid   (link_tx_valid),
        .link_tx_hdr     (link_tx_hdr),
        .link_tx_data    (link_tx_data),
        .link_tx_tag     (link_tx_tag),
        .link_tx_half    (link_tx_half),
        .link_tx_chunk   (link_tx_chunk),
        .link_tx_crd_hdr (link_tx_crd_hdr),
        .link_tx_crd_dat (link_tx_crd_dat),
        .fifo_empty      (tx_empty),
        .fifo_rd_data    (tx_read_data),
        .fifo_rd_en      (tx_read),
        .hdr_add         (hdr_add),
        .dat_add         (dat_add)
    );

    // ------------------------------------------------------------------
    // Slot FIFOs
    // ------------------------------------------------------------------
    wire         rx_empty;
    wire [153:0] rx_read_data;
    wire         rx_read;
    wire         tx_write;
    wire [137:0] tx_write_data;
    wire [3:0]   tx_freed;

    port_slot_fifo #(.ADDR_WIDTH(4), .WIDTH(154)) u_rx_fifo (
        .scan_en  (scan_en),
        .wr_clk   (lclk),
        .wr_rst   (link_rst),
        .wr_en    (rx_write),
        .wr_data  (rx_write_data),
        .wr_freed (),
        .rd_clk   (cclk),
        .rd_rst   (port_rst),
        .rd_en    (rx_read),
        .rd_empty (rx_empty),
        .rd_data  (rx_read_data)
    );

    port_slot_fifo #(.ADDR_WIDTH(3), .WIDTH(138)) u_tx_fifo (
        .scan_en  (scan_en),
        .wr_clk   (cclk),
        .wr_rst   (port_rst),
        .wr_en    (tx_write),
        .wr_data  (tx_write_data),
        .wr_freed (tx_freed),
        .rd_clk   (lclk),
        .rd_rst   (link_rst),
        .rd_en    (tx_read),
        .rd_empty (tx_empty),
        .rd_data  (tx_read_data)
    );

    // ------------------------------------------------------------------
    // Credit converters
    // ------------------------------------------------------------------
    wire       line_freed;
    wire [4:0] req_add;
    wire [4:0] wd_add;
    wire [7:0] hdr_avail;
    wire [7:0] dat_avail;
    wire [1:0] hdr_take;
    wire [1:0] dat_take;

    assign req_add = ({5{advertise}} & req_initial) + {4'd0, issued & ~flush};
    assign wd_add  = ({5{advertise}} & wd_initial) + {4'd0, line_freed & ~flush};

    port_credit #(.WIDTH(6), .ADD_WIDTH(5), .SPLIT_COUNT(0)) u_credit_req (
        .src_clk   (cclk),
        .src_rst   (port_rst),
        .src_add   (req_add),
        .dst_clk   (lclk),
        .dst_rst   (link_rst),
        .dst_take  (req_take),
        .dst_avail (req_avail)
    );

    port_credit #(.WIDTH(6), .ADD_WIDTH(5), .SPLIT_COUNT(0)) u_credit_wd (
        .src_clk   (cclk),
        .src_rst   (port_rst),
        .src_add   (wd_add),
        .dst_clk   (lclk),
        .dst_rst   (link_rst),
        .dst_take  (wd_take),
        .dst_avail (wd_avail)
    );

    port_credit #(.WIDTH(8), .ADD_WIDTH(2), .SPLIT_COUNT(1)) u_credit_hdr (
        .src_clk   (lclk),
        .src_rst   (link_rst),
        .src_add   (hdr_add),
        .dst_clk   (cclk),
        .dst_rst   (port_rst),
        .dst_take  (hdr_take),
        .dst_avail (hdr_avail)
    );

    port_credit #(.WIDTH(8), .ADD_WIDTH(2), .SPLIT_COUNT(1)) u_credit_dat (
        .src_clk   (lclk),
        .src_rst   (link_rst),
        .src_add   (dat_add),
        .dst_clk   (cclk),
        .dst_rst   (port_rst),
        .dst_take  (dat_take),
        .dst_avail (dat_avail)
    );

    // ------------------------------------------------------------------
    // Inbound pipeline
    // ------------------------------------------------------------------
    wire [5:0]   lookup_tag;
    wire         lookup_valid;
    wire         lookup_len;
    wire [7:0]   lookup_cmask;
    wire         push0_valid;
    wire         push0_write;
    wire [5:0]   push0_tag;
    wire         push0_len;
    wire [7:0]   push0_cmask;
    wire [39:0]  push0_addr;
    wire         push1_valid;
    wire         push1_write;
    wire [5:0]   push1_tag;
    wire         push1_len;
    wire [7:0]   push1_cmask;
    wire [39:0]  push1_addr;
    wire         slot_present;
    wire         slot_known;
    wire         slot_len;
    wire [7:0]   slot_cmask;
    wire [5:0]   slot_tag;
    wire         slot_half;
    wire [1:0]   slot_chunk;
    wire [15:0]  slot_be;
    wire [127:0] slot_data;

    port_unpack u_unpack (
        .clk          (cclk),
        .rst          (core_rst),
        .flush        (flush),
        .fifo_empty   (rx_empty),
        .fifo_rd_data (rx_read_data),
        .fifo_rd_en   (rx_read),
        .lookup_tag   (lookup_tag),
        .lookup_valid (lookup_valid),
        .lookup_len   (lookup_len),
        .lookup_cmask (lookup_cmask),
        .push0_valid  (push0_valid),
        .push0_write  (push0_write),
        .push0_tag    (push0_tag),
        .push0_len    (push0_len),
        .push0_cmask  (push0_cmask),
        .push0_addr   (push0_addr),
        .push1_valid  (push1_valid),
        .push1_write  (push1_write),
        .push1_tag    (push1_tag),
        .push1_len    (push1_len),
        .push1_cmask  (push1_cmask),
        .push1_addr   (push1_addr),
        .slot_valid   (slot_present),
        .slot_known   (slot_known),
        .slot_len     (slot_len),
        .slot_cmask   (slot_cmask),
        .slot_tag     (slot_tag),
        .slot_half    (slot_half),
        .slot_chunk   (slot_chunk),
        .slot_be      (slot_be),
        .slot_data    (slot_data)
    );

    wire [5:0]                line_tag;
    wire                      line_half;
    wire                      open_valid;
    wire [CONTEXT_BITS-1:0]   open_context;
    wire                      done_valid;
    wire [MERGE_CONTEXTS-1:0] free_first;
    wire [MERGE_CONTEXTS-1:0] free_second;
    wire                      send_valid;
    wire                      send_half;
    wire [MERGE_CONTEXTS-1:0] send_select;

    port_request #(.MERGE_CONTEXTS(MERGE_CONTEXTS), .CONTEXT_BITS(CONTEXT_BITS)) u_request (
        .clk          (cclk),
        .rst          (core_rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .push0_valid  (push0_valid),
        .push0_write  (push0_write),
        .push0_tag    (push0_tag),
        .push0_len    (push0_len),
        .push0_cmask  (push0_cmask),
        .push0_addr   (push0_addr),
        .push1_valid  (push1_valid),
        .push1_write  (push1_write),
        .push1_tag    (push1_tag),
        .push1_len    (push1_len),
        .push1_cmask  (push1_cmask),
        .push1_addr   (push1_addr),
        .lookup_tag   (lookup_tag),
        .lookup_valid (lookup_valid),
        .lookup_len   (lookup_len),
        .lookup_cmask (lookup_cmask),
        .line_tag     (line_tag),
        .line_half    (line_half),
        .open_valid   (open_valid),
        .open_context (open_context),
        .done_valid   (done_valid),
        .preq_valid   (preq_valid),
        .preq_op      (preq_op),
        .preq_tag     (preq_tag),
        .preq_len     (preq_len),
        .preq_addr    (preq_addr),
        .preq_crd     (preq_crd),
        .wline_crd    (wline_crd),
        .issued       (issued),
        .free_first   (free_first),
        .free_second  (free_second),
        .line_freed   (line_freed),
        .send_valid   (send_valid),
        .send_half    (send_half),
        .send_select  (send_select)
    );

    port_merge #(.MERGE_CONTEXTS(MERGE_CONTEXTS), .CONTEXT_BITS(CONTEXT_BITS)) u_merge (
        .clk          (cclk),
        .rst          (core_rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .slot_present (slot_present),
        .slot_known   (slot_known),
        .slot_len     (slot_len),
        .slot_cmask   (slot_cmask),
        .slot_tag     (slot_tag),
        .slot_half    (slot_half),
        .slot_chunk   (slot_chunk),
        .slot_be      (slot_be),
        .slot_data    (slot_data),
        .line_tag     (line_tag),
        .line_half    (line_half),
        .open_valid   (open_valid),
        .open_context (open_context),
        .done_valid   (done_valid),
        .free_first   (free_first),
        .free_second  (free_second),
        .send_valid   (send_valid),
        .send_half    (send_half),
        .send_select  (send_select),
        .wline_valid  (wline_valid),
        .wline_half   (wline_half),
        .wline_data   (wline_data),
        .wline_mask   (wline_mask),
        .drop_count   (csr_drop_count)
    );

    // ------------------------------------------------------------------
    // Outbound pipeline
    // ------------------------------------------------------------------
    wire [3:0]   word_ready;
    wire [3:0]   word_ack;
    wire [23:0]  word_tag;
    wire [3:0]   word_len;
    wire [7:0]   word_status;
    wire [2:0]   word_pop;
    wire [511:0] line_data;
    wire         line_ready;
    wire         line_release;

    port_complete u_complete (
        .clk          (cclk),
        .rst          (core_rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .cpl_valid    (cpl_valid),
        .cpl_kind     (cpl_kind),
        .cpl_tag      (cpl_tag),
        .cpl_half     (cpl_half),
        .cpl_len      (cpl_len),
        .cpl_status   (cpl_status),
        .cpl_data     (cpl_data),
        .cpl_crd_line (cpl_crd_line),
        .cpl_crd_ack  (cpl_crd_ack),
        .word_ready   (word_ready),
        .word_ack     (word_ack),
        .word_tag     (word_tag),
        .word_len     (word_len),
        .word_status  (word_status),
        .word_pop     (word_pop),
        .line_data    (line_data),
        .line_ready   (line_ready),
        .line_release (line_release),
        .completed    (completed)
    );

    port_pack #(.CREDIT_WIDTH(8)) u_pack (
        .clk          (cclk),
        .rst          (core_rst),
        .flush        (flush),
        .scan_en      (scan_en),
        .word_ready   (word_ready),
        .word_ack     (word_ack),
        .word_tag     (word_tag),
        .word_len     (word_len),
        .word_status  (word_status),
        .word_pop     (word_pop),
        .line_data    (line_data),
        .line_ready   (line_ready),
        .line_release (line_release),
        .hdr_avail    (hdr_avail),
        .dat_avail    (dat_avail),
        .hdr_take     (hdr_take),
        .dat_take     (dat_take),
        .fifo_freed   (tx_freed),
        .out_valid    (tx_write),
        .out_data     (tx_write_data)
    );

endmodule
