// ------------------------------------------------------------------
// qcab_top.v      Quetzal-CAB bridge top level
// ------------------------------------------------------------------

module qcab_top (
    // Clocks, resets and test
    input  wire           cclk,
    input  wire           cclk_rst_n,
    input  wire           pclk_rst_n,
    input  wire           lclk0,
    input  wire           lclk1,
    input  wire           lclk2,
    input  wire           lclk3,
    input  wire           lclk0_rst_n,
    input  wire           lclk1_rst_n,
    input  wire           lclk2_rst_n,
    input  wire           lclk3_rst_n,
    input  wire           test_mode,
    input  wire           scan_en,
    input  wire [15:0]    scan_in,
    output wire [15:0]    scan_out,
    output wire           pclk_phase,

    // Link port 0
    input  wire           link0_rx_valid,
    input  wire           link0_rx_hdr,
    input  wire [127:0]   link0_rx_data,
    input  wire [5:0]     link0_rx_tag,
    input  wire           link0_rx_half,
    input  wire [1:0]     link0_rx_chunk,
    input  wire [15:0]    link0_rx_be,
    output wire [1:0]     link0_rx_crd_req,
    output wire [1:0]     link0_rx_crd_wd,
    output wire           link0_ready,
    output wire           link0_tx_valid,
    output wire           link0_tx_hdr,
    output wire [127:0]   link0_tx_data,
    output wire [5:0]     link0_tx_tag,
    output wire           link0_tx_half,
    output wire [1:0]     link0_tx_chunk,
    input  wire [1:0]     link0_tx_crd_hdr,
    input  wire [1:0]     link0_tx_crd_dat,

    // Link port 1
    input  wire           link1_rx_valid,
    input  wire           link1_rx_hdr,
    input  wire [127:0]   link1_rx_data,
    input  wire [5:0]     link1_rx_tag,
    input  wire           link1_rx_half,
    input  wire [1:0]     link1_rx_chunk,
    input  wire [15:0]    link1_rx_be,
    output wire [1:0]     link1_rx_crd_req,
    output wire [1:0]     link1_rx_crd_wd,
    output wire           link1_ready,
    output wire           link1_tx_valid,
    output wire           link1_tx_hdr,
    output wire [127:0]   link1_tx_data,
    output wire [5:0]     link1_tx_tag,
    output wire           link1_tx_half,
    output wire [1:0]     link1_tx_chunk,
    input  wire [1:0]     link1_tx_crd_hdr,
    input  wire [1:0]     link1_tx_crd_dat,

    // Link port 2
    input  wire           link2_rx_valid,
    input  wire           link2_rx_hdr,
    input  wire [127:0]   link2_rx_data,
    input  wire [5:0]     link2_rx_tag,
    input  wire           link2_rx_half,
    input  wire [1:0]     link2_rx_chunk,
    input  wire [15:0]    link2_rx_be,
    output wire [1:0]     link2_rx_crd_req,
    output wire [1:0]     link2_rx_crd_wd,
    output wire           link2_ready,
    output wire           link2_tx_valid,
    output wire           link2_tx_hdr,
    output wire [127:0]   link2_tx_data,
    output wire [5:0]     link2_tx_tag,
    output wire           link2_tx_half,
    output wire [1:0]     link2_tx_chunk,
    input  wire [1:0]     link2_tx_crd_hdr,
    input  wire [1:0]     link2_tx_crd_dat,

    // Link port 3
    input  wire           link3_rx_valid,
    input  wire           link3_rx_hdr,
    input  wire [127:0]   link3_rx_data,
    input  wire [5:0]     link3_rx_tag,
    input  wire           link3_rx_half,
    input  wire [1:0]     link3_rx_chunk,
    input  wire [15:0]    link3_rx_be,
    output wire [1:0]     link3_rx_crd_req,
    output wire [1:0]     link3_rx_crd_wd,
    output wire           link3_ready,
    output wire           link3_tx_valid,
    output wire           link3_tx_hdr,
    output wire [127:0]   link3_tx_data,
    output wire [5:0]     link3_tx_tag,
    output wire           link3_tx_half,
    output wire [1:0]     link3_tx_chunk,
    input  wire [1:0]     link3_tx_crd_hdr,
    input  wire [1:0]     link3_tx_crd_dat,

    // Mesh
    output wire           mesh_req_rd_valid,
    output wire [3:0]     mesh_req_rd_op,
    output wire [7:0]     mesh_req_rd_tag,
    output wire           mesh_req_rd_len,
    output wire [39:0]    mesh_req_rd_addr,
    input  wire           mesh_req_rd_crd,
    output wire           mesh_req_wr_valid,
    output wire [3:0]     mesh_req_wr_op,
    output wire [7:0]     mesh_req_wr_tag,
    output wire           mesh_req_wr_len,
    output wire [39:0]    mesh_req_wr_addr,
    input  wire           mesh_req_wr_crd,
    output wire           mesh_wdat_valid,
    output wire [7:0]     mesh_wdat_tag,
    output wire           mesh_wdat_half,
    output wire [511:0]   mesh_wdat_data,
    output wire [63:0]    mesh_wdat_mask,
    input  wire           mesh_wdat_crd,
    input  wire           mesh_rsp_rd_valid,
    input  wire [7:0]     mesh_rsp_rd_tag,
    input  wire           mesh_rsp_rd_half,
    input  wire [1:0]     mesh_rsp_rd_status,
    input  wire [511:0]   mesh_rsp_rd_data,
    output wire           mesh_rsp_rd_crd,
    input  wire           mesh_rsp_wr_valid,
    input  wire [7:0]     mesh_rsp_wr_tag,
    input  wire [1:0]     mesh_rsp_wr_status,
    output wire           mesh_rsp_wr_crd,

    // AXI4-Lite register port
    input  wire           axi_awvalid,
    output wire           axi_awready,
    input  wire [11:0]    axi_awaddr,
    input  wire           axi_wvalid,
    output wire           axi_wready,
    input  wire [31:0]    axi_wdata,
    input  wire [3:0]     axi_wstrb,
    output wire           axi_bvalid,
    input  wire           axi_bready,
    output wire [1:0]     axi_bresp,
    input  wire           axi_arvalid,
    output wire           axi_arready,
    input  wire [11:0]    axi_araddr,
    output wire           axi_rvalid,
    input  wire           axi_rready,
    output wire [31:0]    axi_rdata,
    output wire [1:0]     axi_rresp
);

    // Partition core-side buses, port k in slice k
    wire [3:0]       port_preq_valid;
    wire [15:0]      port_preq_op;
    wire [23:0]      port_preq_tag;
    wire [3:0]       port_preq_len;
    wire [159:0]     port_preq_addr;
    wire [3:0]       port_preq_crd;
    wire [3:0]       port_wline_valid;
    wire [3:0]       port_wline_half;
    wire [2047:0]    port_wline_data;
    wire [255:0]     port_wline_mask;
    wire [3:0]       port_wline_crd;
    wire [3:0]       port_cpl_valid;
    wire [3:0]       port_cpl_kind;
    wire [23:0]      port_cpl_tag;
    wire [3:0]       port_cpl_half;
    wire [3:0]       port_cpl_len;
    wire [7:0]       port_cpl_status;
    wire [2047:0]    port_cpl_data;
    wire [3:0]       port_cpl_crd_line;
    wire [3:0]       port_cpl_crd_ack;
    wire [19:0]      port_csr_req_credits;
    wire [19:0]      port_csr_wd_credits;
    wire [63:0]      port_csr_drop_count;
    wire [3:0]       port_csr_flushing;
    wire [27:0]      port_csr_outstanding;
    wire [15:0]      scan_chain_0;
    wire [15:0]      scan_chain_1;
    wire [15:0]      scan_chain_2;
    wire [15:0]      scan_chain_3;

    // Clocks and resets
    wire             pclk;
    wire             cclk_reset;
    wire             pclk_reset;
    wire             credit_start;

    // Request issue
    wire             read_issue;
    wire [1:0]       read_issue_port;
    wire [5:0]       read_issue_tag;
    wire             read_issue_len;
    wire             write_issue;
    wire [1:0]       write_issue_port;
    wire [5:0]       write_issue_tag;
    wire             write_issue_len;
    wire [15:0]      line_count;
    wire             wdat_space;

    // Ordering table and ROB
    wire [7:0]       rd_lookup_tag;
    wire             rd_entry_valid;
    wire             rd_entry_read;
    wire             rd_entry_len;
    wire             rd_entry_got0;
    wire             rd_entry_got1;
    wire             rd_accept;
    wire [7:0]       rd_accept_tag;
    wire             rd_accept_half;
    wire [1:0]       rd_accept_status;
    wire             rd_accept_bank;
    wire [7:0]       wr_lookup_tag;
    wire             wr_entry_valid;
    wire             wr_entry_read;
    wire             wr_entry_got0;
    wire             wr_accept;
    wire [7:0]       wr_accept_tag;
    wire [1:0]       wr_accept_status;
    wire [3:0]       queue_valid;
    wire [31:0]      queue_tag;
    wire [3:0]       head_read_ready;
    wire [3:0]       head_ack_ready;
    wire [23:0]      head_tag;
    wire [3:0]       head_half;
    wire [3:0]       head_bank;
    wire [3:0]       head_last;
    wire [3:0]       head_len;
    wire [7:0]       head_status;
    wire [3:0]       head_pop;
    wire [3:0]       head_advance;
    wire [3:0]       head_open;
    wire [23:0]      head_open_tag;
    wire [15:0]      rsp_drops;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    top_clkrst u_clkrst (
        .cclk         (cclk),
        .cclk_rst_n   (cclk_rst_n),
        .pclk_rst_n   (pclk_rst_n),
        .test_mode    (test_mode),
        .pclk         (pclk),
        .cclk_reset   (cclk_reset),
        .pclk_reset   (pclk_reset),
        .credit_start (credit_start),
        .pclk_phase   (pclk_phase)
    );

    // ==================================================================
    // Partitions, west to east
    // ==================================================================

    // Scan runs west to east through the partitions. The top's own segment
    // is inserted ahead of u_port0 when the chains are stitched.
    assign scan_out = scan_chain_3;

    qcab_port u_port0 (
        .cclk            (cclk),
        .cclk_rst_n      (cclk_rst_n),
        .lclk            (lclk0),
        .lclk_rst_n      (lclk0_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_chain_0),
        .link_rx_valid   (link0_rx_valid),
        .link_rx_hdr     (link0_rx_hdr),
        .link_rx_data    (link0_rx_data),
        .link_rx_tag     (link0_rx_tag),
        .link_rx_half    (link0_rx_half),
        .link_rx_chunk   (link0_rx_chunk),
        .link_rx_be      (link0_rx_be),
        .link_rx_crd_req (link0_rx_crd_req),
        .link_rx_crd_wd  (link0_rx_crd_wd),
        .link_ready      (link0_ready),
        .link_tx_valid   (link0_tx_valid),
        .link_tx_hdr     (link0_tx_hdr),
        .link_tx_data    (link0_tx_data),
        .link_tx_tag     (link0_tx_tag),
        .link_tx_half    (link0_tx_half),
        .link_tx_chunk   (link0_tx_chunk),
        .link_tx_crd_hdr (link0_tx_crd_hdr),
        .link_tx_crd_dat (link0_tx_crd_dat),
        .preq_valid      (port_preq_valid[0]),
        .preq_op         (port_preq_op[3:0]),
        .preq_tag        (port_preq_tag[5:0]),
        .preq_len        (port_preq_len[0]),
        .preq_addr       (port_preq_addr[39:0]),
        .preq_crd        (port_preq_crd[0]),
        .wline_valid     (port_wline_valid[0]),
        .wline_half      (port_wline_half[0]),
        .wline_data      (port_wline_data[511:0]),
        .wline_mask      (port_wline_mask[63:0]),
        .wline_crd       (port_wline_crd[0]),
        .cpl_valid       (port_cpl_valid[0]),
        .cpl_kind        (port_cpl_kind[0]),
        .cpl_tag         (port_cpl_tag[5:0]),
        .cpl_half        (port_cpl_half[0]),
        .cpl_len         (port_cpl_len[0]),
        .cpl_status      (port_cpl_status[1:0]),
        .cpl_data        (port_cpl_data[511:0]),
        .cpl_crd_line    (port_cpl_crd_line[0]),
        .cpl_crd_ack     (port_cpl_crd_ack[0]),
        .csr_req_credits (port_csr_req_credits[4:0]),
        .csr_wd_credits  (port_csr_wd_credits[4:0]),
        .csr_drop_count  (port_csr_drop_count[15:0]),
        .csr_flushing    (port_csr_flushing[0]),
        .csr_outstanding (port_csr_outstanding[6:0])
    );

    qcab_port u_port1 (
        .cclk            (cclk),
        .cclk_rst_n      (cclk_rst_n),
        .lclk            (lclk1),
        .lclk_rst_n      (lclk1_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_chain_0),
        .scan_out        (scan_chain_1),
        .link_rx_valid   (link1_rx_valid),
        .link_rx_hdr     (link1_rx_hdr),
        .link_rx_data    (link1_rx_data),
        .link_rx_tag     (link1_rx_tag),
        .link_rx_half    (link1_rx_half),
        .link_rx_chunk   (link1_rx_chunk),
        .link_rx_be      (link1_rx_be),
        .link_rx_crd_req (link1_rx_crd_req),
        .link_rx_crd_wd  (link1_rx_crd_wd),
        .link_ready      (link1_ready),
        .link_tx_valid   (link1_tx_valid),
        .link_tx_hdr     (link1_tx_hdr),
        .link_tx_data    (link1_tx_data),
        .link_tx_tag     (link1_tx_tag),
        .link_tx_half    (link1_tx_half),
        .link_tx_chunk   (link1_tx_chunk),
        .link_tx_crd_hdr (link1_tx_crd_hdr),
        .link_tx_crd_dat (link1_tx_crd_dat),
        .preq_valid      (port_preq_valid[1]),
        .preq_op         (port_preq_op[7:4]),
        .preq_tag        (port_preq_tag[11:6]),
        .preq_len        (port_preq_len[1]),
        .preq_addr       (port_preq_addr[79:40]),
        .preq_crd        (port_preq_crd[1]),
        .wline_valid     (port_wline_valid[1]),
        .wline_half      (port_wline_half[1]),
        .wline_data      (port_wline_data[1023:512]),
        .wline_mask      (port_wline_mask[127:64]),
        .wline_crd       (port_wline_crd[1]),
        .cpl_valid       (port_cpl_valid[1]),
        .cpl_kind        (port_cpl_kind[1]),
        .cpl_tag         (port_cpl_tag[11:6]),
        .cpl_half        (port_cpl_half[1]),
        .cpl_len         (port_cpl_len[1]),
        .cpl_status      (port_cpl_status[3:2]),
        .cpl_data        (port_cpl_data[1023:512]),
        .cpl_crd_line    (port_cpl_crd_line[1]),
        .cpl_crd_ack     (port_cpl_crd_ack[1]),
        .csr_req_credits (port_csr_req_credits[9:5]),
        .csr_wd_credits  (port_csr_wd_credits[9:5]),
        .csr_drop_count  (port_csr_drop_count[31:16]),
        .csr_flushing    (port_csr_flushing[1]),
        .csr_outstanding (port_csr_outstanding[13:7])
    );

    qcab_port u_port2 (
        .cclk            (cclk),
        .cclk_rst_n      (cclk_rst_n),
        .lclk            (lclk2),
        .lclk_rst_n      (lclk2_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_chain_1),
        .scan_out        (scan_chain_2),
        .link_rx_valid   (link2_rx_valid),
        .link_rx_hdr     (link2_rx_hdr),
        .link_rx_data    (link2_rx_data),
        .link_rx_tag     (link2_rx_tag),
        .link_rx_half    (link2_rx_half),
        .link_rx_chunk   (link2_rx_chunk),
        .link_rx_be      (link2_rx_be),
        .link_rx_crd_req (link2_rx_crd_req),
        .link_rx_crd_wd  (link2_rx_crd_wd),
        .link_ready      (link2_ready),
        .link_tx_valid   (link2_tx_valid),
        .link_tx_hdr     (link2_tx_hdr),
        .link_tx_data    (link2_tx_data),
        .link_tx_tag     (link2_tx_tag),
        .link_tx_half    (link2_tx_half),
        .link_tx_chunk   (link2_tx_chunk),
        .link_tx_crd_hdr (link2_tx_crd_hdr),
        .link_tx_crd_dat (link2_tx_crd_dat),
        .preq_valid      (port_preq_valid[2]),
        .preq_op         (port_preq_op[11:8]),
        .preq_tag        (port_preq_tag[17:12]),
        .preq_len        (port_preq_len[2]),
        .preq_addr       (port_preq_addr[119:80]),
        .preq_crd        (port_preq_crd[2]),
        .wline_valid     (port_wline_valid[2]),
        .wline_half      (port_wline_half[2]),
        .wline_data      (port_wline_data[1535:1024]),
        .wline_mask      (port_wline_mask[191:128]),
        .wline_crd       (port_wline_crd[2]),
        .cpl_valid       (port_cpl_valid[2]),
        .cpl_kind        (port_cpl_kind[2]),
        .cpl_tag         (port_cpl_tag[17:12]),
        .cpl_half        (port_cpl_half[2]),
        .cpl_len         (port_cpl_len[2]),
        .cpl_status      (port_cpl_status[5:4]),
        .cpl_data        (port_cpl_data[1535:1024]),
        .cpl_crd_line    (port_cpl_crd_line[2]),
        .cpl_crd_ack     (port_cpl_crd_ack[2]),
        .csr_req_credits (port_csr_req_credits[14:10]),
        .csr_wd_credits  (port_csr_wd_credits[14:10]),
        .csr_drop_count  (port_csr_drop_count[47:32]),
        .csr_flushing    (port_csr_flushing[2]),
        .csr_outstanding (port_csr_outstanding[20:14])
    );

    qcab_port u_port3 (
        .cclk            (cclk),
        .cclk_rst_n      (cclk_rst_n),
        .lclk            (lclk3),
        .lclk_rst_n      (lclk3_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_chain_2),
        .scan_out        (scan_chain_3),
        .link_rx_valid   (link3_rx_valid),
        .link_rx_hdr     (link3_rx_hdr),
        .link_rx_data    (link3_rx_data),
        .link_rx_tag     (link3_rx_tag),
        .link_rx_half    (link3_rx_half),
        .link_rx_chunk   (link3_rx_chunk),
        .link_rx_be      (link3_rx_be),
        .link_rx_crd_req (link3_rx_crd_req),
        .link_rx_crd_wd  (link3_rx_crd_wd),
        .link_ready      (link3_ready),
        .link_tx_valid   (link3_tx_valid),
        .link_tx_hdr     (link3_tx_hdr),
        .link_tx_data    (link3_tx_data),
        .link_tx_tag     (link3_tx_tag),
        .link_tx_half    (link3_tx_half),
        .link_tx_chunk   (link3_tx_chunk),
        .link_tx_crd_hdr (link3_tx_crd_hdr),
        .link_tx_crd_dat (link3_tx_crd_dat),
        .preq_valid      (port_preq_valid[3]),
        .preq_op         (port_preq_op[15:12]),
        .preq_tag        (port_preq_tag[23:18]),
        .preq_len        (port_preq_len[3]),
        .preq_addr       (port_preq_addr[159:120]),
        .preq_crd        (port_preq_crd[3]),
        .wline_valid     (port_wline_valid[3]),
        .wline_half      (port_wline_half[3]),
        .wline_data      (port_wline_data[2047:1536]),
        .wline_mask      (port_wline_mask[255:192]),
        .wline_crd       (port_wline_crd[3]),
        .cpl_valid       (port_cpl_valid[3]),
        .cpl_kind        (port_cpl_kind[3]),
        .cpl_tag         (port_cpl_tag[23:18]),
        .cpl_half        (port_cpl_half[3]),
        .cpl_len         (port_cpl_len[3]),
        .cpl_status      (port_cpl_status[7:6]),
        .cpl_data        (port_cpl_data[2047:1536]),
        .cpl_crd_line    (port_cpl_crd_line[3]),
        .cpl_crd_ack     (port_cpl_crd_ack[3]),
        .csr_req_credits (port_csr_req_credits[19:15]),
        .csr_wd_credits  (port_csr_wd_credits[19:15]),
        .csr_drop_count  (port_csr_drop_count[63:48]),
        .csr_flushing    (port_csr_flushing[3]),
        .csr_outstanding (port_csr_outstanding[27:21])
    );

    // ==================================================================
    // Request arbiter
    // ==================================================================

    top_req_arb u_req_arb (
        .cclk              (cclk),
        .reset             (cclk_reset),
        .credit_start      (credit_start),
        .preq_valid        (port_preq_valid),
        .preq_op           (port_preq_op),
        .preq_tag          (port_preq_tag),
        .preq_len          (port_preq_len),
        .preq_addr         (port_preq_addr),
        .preq_crd          (port_preq_crd),
        .mesh_req_rd_valid (mesh_req_rd_valid),
        .mesh_req_rd_op    (mesh_req_rd_op),
        .mesh_req_rd_tag   (mesh_req_rd_tag),
        .mesh_req_rd_len   (mesh_req_rd_len),
        .mesh_req_rd_addr  (mesh_req_rd_addr),
        .mesh_req_rd_crd   (mesh_req_rd_crd),
        .mesh_req_wr_valid (mesh_req_wr_valid),
        .mesh_req_wr_op    (mesh_req_wr_op),
        .mesh_req_wr_tag   (mesh_req_wr_tag),
        .mesh_req_wr_len   (mesh_req_wr_len),
        .mesh_req_wr_addr  (mesh_req_wr_addr),
        .mesh_req_wr_crd   (mesh_req_wr_crd),
        .line_count        (line_count),
        .wdat_space        (wdat_space),
        .head_open         (head_open),
        .head_open_tag     (head_open_tag),
        .read_issue        (read_issue),
        .read_issue_port   (read_issue_port),
        .read_issue_tag    (read_issue_tag),
        .read_issue_len    (read_issue_len),
        .write_issue       (write_issue),
        .write_issue_port  (write_issue_port),
        .write_issue_tag   (write_issue_tag),
        .write_issue_len   (write_issue_len)
    );

    // ==================================================================
    // Mesh-bound buffer
    // ==================================================================

    top_mbb u_mbb (
        .cclk             (cclk),
        .reset            (cclk_reset),
        .credit_start     (credit_start),
        .scan_en          (scan_en),
        .wline_valid      (port_wline_valid),
        .wline_half       (port_wline_half),
        .wline_data       (port_wline_data),
        .wline_mask       (port_wline_mask),
        .wline_crd        (port_wline_crd),
        .line_count       (line_count),
        .wdat_space       (wdat_space),
        .write_issue      (write_issue),
        .write_issue_port (write_issue_port),
        .write_issue_tag  (write_issue_tag),
        .write_issue_len  (write_issue_len),
        .mesh_wdat_valid  (mesh_wdat_valid),
        .mesh_wdat_tag    (mesh_wdat_tag),
        .mesh_wdat_half   (mesh_wdat_half),
        .mesh_wdat_data   (mesh_wdat_data),
        .mesh_wdat_mask   (mesh_wdat_mask),
        .mesh_wdat_crd    (mesh_wdat_crd)
    );

    // ==================================================================
    // Ordering table
    // ==================================================================

    top_order u_order (
        .cclk             (cclk),
        .reset            (cclk_reset),
        .read_issue       (read_issue),
        .read_issue_port  (read_issue_port),
        .read_issue_tag   (read_issue_tag),
        .read_issue_len   (read_issue_len),
        .write_issue      (write_issue),
        .write_issue_port (write_issue_port),
        .write_issue_tag  (write_issue_tag),
        .write_issue_len  (write_issue_len),
        .rd_lookup_tag    (rd_lookup_tag),
        .rd_entry_valid   (rd_entry_valid),
        .rd_entry_read    (rd_entry_read),
        .rd_entry_len     (rd_entry_len),
        .rd_entry_got0    (rd_entry_got0),
        .rd_entry_got1    (rd_entry_got1),
        .rd_accept        (rd_accept),
        .rd_accept_tag    (rd_accept_tag),
        .rd_accept_half   (rd_accept_half),
        .rd_accept_status (rd_accept_status),
        .rd_accept_bank   (rd_accept_bank),
        .wr_lookup_tag    (wr_lookup_tag),
        .wr_entry_valid   (wr_entry_valid),
        .wr_entry_read    (wr_entry_read),
        .wr_entry_got0    (wr_entry_got0),
        .wr_accept        (wr_accept),
        .wr_accept_tag    (wr_accept_tag),
        .wr_accept_status (wr_accept_status),
        .queue_valid      (queue_valid),
        .queue_tag        (queue_tag),
        .head_read_ready  (head_read_ready),
        .head_ack_ready   (head_ack_ready),
        .head_tag         (head_tag),
        .head_half        (head_half),
        .head_bank        (head_bank),
        .head_last        (head_last),
        .head_len         (head_len),
        .head_status      (head_status),
        .head_pop         (head_pop),
        .head_advance     (head_advance),
        .head_open        (head_open),
        .head_open_tag    (head_open_tag)
    );

    // ==================================================================
    // Reorder buffer and completions
    // ==================================================================

    top_rob u_rob (
        .cclk               (cclk),
        .reset              (cclk_reset),
        .credit_start       (credit_start),
        .scan_en            (scan_en),
        .mesh_rsp_rd_valid  (mesh_rsp_rd_valid),
        .mesh_rsp_rd_tag    (mesh_rsp_rd_tag),
        .mesh_rsp_rd_half   (mesh_rsp_rd_half),
        .mesh_rsp_rd_status (mesh_rsp_rd_status),
        .mesh_rsp_rd_data   (mesh_rsp_rd_data),
        .mesh_rsp_rd_crd    (mesh_rsp_rd_crd),
        .mesh_rsp_wr_valid  (mesh_rsp_wr_valid),
        .mesh_rsp_wr_tag    (mesh_rsp_wr_tag),
        .mesh_rsp_wr_status (mesh_rsp_wr_status),
        .mesh_rsp_wr_crd    (mesh_rsp_wr_crd),
        .rd_lookup_tag      (rd_lookup_tag),
        .rd_entry_valid     (rd_entry_valid),
        .rd_entry_read      (rd_entry_read),
        .rd_entry_len       (rd_entry_len),
        .rd_entry_got0      (rd_entry_got0),
        .rd_entry_got1      (rd_entry_got1),
        .rd_accept          (rd_accept),
        .rd_accept_tag      (rd_accept_tag),
        .rd_accept_half     (rd_accept_half),
        .rd_accept_status   (rd_accept_status),
        .rd_accept_bank     (rd_accept_bank),
        .wr_lookup_tag      (wr_lookup_tag),
        .wr_entry_valid     (wr_entry_valid),
        .wr_entry_read      (wr_entry_read),
        .wr_entry_got0      (wr_entry_got0),
        .wr_accept          (wr_accept),
        .wr_accept_tag      (wr_accept_tag),
        .wr_accept_status   (wr_accept_status),
        .queue_valid        (queue_valid),
        .queue_tag          (queue_tag),
        .head_read_ready    (head_read_ready),
        .head_ack_ready     (head_ack_ready),
        .head_tag           (head_tag),
        .head_half          (head_half),
        .head_bank          (head_bank),
        .head_last          (head_last),
        .head_len           (head_len),
        .head_status        (head_status),
        .head_pop           (head_pop),
        .head_advance       (head_advance),
        .cpl_valid          (port_cpl_valid),
        .cpl_kind           (port_cpl_kind),
        .cpl_tag            (port_cpl_tag),
        .cpl_half           (port_cpl_half),
        .cpl_len            (port_cpl_len),
        .cpl_status         (port_cpl_status),
        .cpl_data           (port_cpl_data),
        .cpl_crd_line       (port_cpl_crd_line),
        .cpl_crd_ack        (port_cpl_crd_ack),
        .rsp_drops          (rsp_drops)
    );

    // ==================================================================
    // Register block
    // ==================================================================

    top_csr u_csr (
        .pclk             (pclk),
        .pclk_reset       (pclk_reset),
        .cclk             (cclk),
        .cclk_reset       (cclk_reset),
        .pclk_phase       (pclk_phase),
        .scan_en          (scan_en),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .port_req_credits (port_csr_req_credits),
        .port_wd_credits  (port_csr_wd_credits),
        .port_drop_count  (port_csr_drop_count),
        .port_flushing    (port_csr_flushing),
        .port_outstanding (port_csr_outstanding),
        .rsp_drops        (rsp_drops)
    );

endmodule
