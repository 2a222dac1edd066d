// ------------------------------------------------------------------
// qcab_tb_reuse.sv  Link tags reused right after their response word
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module qcab_tb_reuse;

  import qcab_ref_pkg::*;
  import qcab_tb_pkg::*;

  // ------------------------------------------------------------------
  // Register map and limits
  // ------------------------------------------------------------------
  localparam bit [11:0] REG_PORT_STATUS = 12'h008;
  localparam bit [11:0] REG_DROPS       = 12'h010;
  localparam bit [11:0] REG_OUTSTANDING = 12'h020;
  localparam bit [11:0] REG_RSP_DROPS   = 12'h030;

  localparam bit [31:0] CREDIT_CFG_RESET = 32'h0000_1F10;

  // Data-slot credits the link layer holds back, so that each slot is counted off here
  localparam int HELD_BACK = 100000;

  // A port that owes the link a slot and sends none for this long has stalled
  localparam int STALL_CYCLES = 800;

  // The longest run ends after about 5 us
  localparam int WATCHDOG_US = 12;

  // ------------------------------------------------------------------
  // Clocks, resets and test controls
  // ------------------------------------------------------------------
  real         cclk_period_ns;
  real         lclk_offset_ns [4];
  logic        cclk;
  logic [3:0]  lclk;
  logic        cclk_rst_n;
  logic        pclk_rst_n;
  logic [3:0]  lclk_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire         pclk_phase;

  string       test;
  int          seed;

  initial begin
    cclk_period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", cclk_period_ns));
    lclk_offset_ns = '{0.11, 0.37, 0.59, 0.83};
    cclk       = 0;
    lclk       = '0;
    cclk_rst_n = 0;
    pclk_rst_n = 0;
    lclk_rst_n = '0;
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = '0;
  end

  // Each edge is placed from the start of time, so that rounding to the time precision never drifts.
  initial begin : cclk_source
    longint edge_count;
    edge_count = 0;
    #0;
    forever begin
      edge_count++;
      #(edge_count * cclk_period_ns / 2.0 - $realtime);
      cclk = ~cclk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : lclk_source
    initial begin
      longint edge_count;
      edge_count = 0;
      #0;
      forever begin
        #(lclk_offset_ns[k] + edge_count * 0.5 - $realtime);
        lclk[k] = ~lclk[k];
        edge_count++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------
  logic         rx_valid   [4];
  logic         rx_hdr     [4];
  logic [127:0] rx_data    [4];
  logic [5:0]   rx_tag     [4];
  logic         rx_half    [4];
  logic [1:0]   rx_chunk   [4];
  logic [15:0]  rx_be      [4];
  wire  [1:0]   rx_crd_req [4];
  wire  [1:0]   rx_crd_wd  [4];
  wire          ready      [4];
  wire          tx_valid   [4];
  wire          tx_hdr     [4];
  wire  [127:0] tx_data    [4];
  wire  [5:0]   tx_tag     [4];
  wire          tx_half    [4];
  wire  [1:0]   tx_chunk   [4];
  logic [1:0]   tx_crd_hdr [4];
  logic [1:0]   tx_crd_dat [4];

  wire          mesh_req_rd_valid;
  wire  [3:0]   mesh_req_rd_op;
  wire  [7:0]   mesh_req_rd_tag;
  wire          mesh_req_rd_len;
  wire  [39:0]  mesh_req_rd_addr;
  logic         mesh_req_rd_crd;
  wire          mesh_req_wr_valid;
  wire  [3:0]   mesh_req_wr_op;
  wire  [7:0]   mesh_req_wr_tag;
  wire          mesh_req_wr_len;
  wire  [39:0]  mesh_req_wr_addr;
  logic         mesh_req_wr_crd;
  wire          mesh_wdat_valid;
  wire  [7:0]   mesh_wdat_tag;
  wire          mesh_wdat_half;
  wire  [511:0] mesh_wdat_data;
  wire  [63:0]  mesh_wdat_mask;
  logic         mesh_wdat_crd;
  logic         mesh_rsp_rd_valid;
  logic [7:0]   mesh_rsp_rd_tag;
  logic         mesh_rsp_rd_half;
  logic [1:0]   mesh_rsp_rd_status;
  logic [511:0] mesh_rsp_rd_data;
  wire          mesh_rsp_rd_crd;
  logic         mesh_rsp_wr_valid;
  logic [7:0]   mesh_rsp_wr_tag;
  logic [1:0]   mesh_rsp_wr_status;
  wire          mesh_rsp_wr_crd;

  logic         axi_awvalid;
  wire          axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  wire          axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  wire          axi_bvalid;
  logic         axi_bready;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid;
  wire          axi_arready;
  logic [11:0]  axi_araddr;
  wire          axi_rvalid;
  logic         axi_rready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

`define QCAB_TB_REUSE_LINK(N) \
    .link``N``_rx_valid   (rx_valid[N]),   \
    .link``N``_rx_hdr     (rx_hdr[N]),     \
    .link``N``_rx_data    (rx_data[N]),    \
    .link``N``_rx_tag     (rx_tag[N]),     \
    .link``N``_rx_half    (rx_half[N]),    \
    .link``N``_rx_chunk   (rx_chunk[N]),   \
    .link``N``_rx_be      (rx_be[N]),      \
    .link``N``_rx_crd_req (rx_crd_req[N]), \
    .link``N``_rx_crd_wd  (rx_crd_wd[N]),  \
    .link``N``_ready      (ready[N]),      \
    .link``N``_tx_valid   (tx_valid[N]),   \
    .link``N``_tx_hdr     (tx_hdr[N]),     \
    .link``N``_tx_data    (tx_data[N]),    \
    .link``N``_tx_tag     (tx_tag[N]),     \
    .link``N``_tx_half    (tx_half[N]),    \
    .link``N``_tx_chunk   (tx_chunk[N]),   \
    .link``N``_tx_crd_hdr (tx_crd_hdr[N]), \
    .link``N``_tx_crd_dat (tx_crd_dat[N]),

  qcab_top dut (
    .cclk               (cclk),
    .cclk_rst_n         (cclk_rst_n),
    .pclk_rst_n         (pclk_rst_n),
    .lclk0              (lclk[0]),
    .lclk1              (lclk[1]),
    .lclk2              (lclk[2]),
    .lclk3              (lclk[3]),
    .lclk0_rst_n        (lclk_rst_n[0]),
    .lclk1_rst_n        (lclk_rst_n[1]),
    .lclk2_rst_n        (lclk_rst_n[2]),
    .lclk3_rst_n        (lclk_rst_n[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .pclk_phase         (pclk_phase),
    `QCAB_TB_REUSE_LINK(0)
    `QCAB_TB_REUSE_LINK(1)
    `QCAB_TB_REUSE_LINK(2)
    `QCAB_TB_REUSE_LINK(3)
    .mesh_req_rd_valid  (mesh_req_rd_valid),
    .mesh_req_rd_op     (mesh_req_rd_op),
    .mesh_req_rd_tag    (mesh_req_rd_tag),
    .mesh_req_rd_len    (mesh_req_rd_len),
    .mesh_req_rd_addr   (mesh_req_rd_addr),
    .mesh_req_rd_crd    (mesh_req_rd_crd),
    .mesh_req_wr_valid  (mesh_req_wr_valid),
    .mesh_req_wr_op     (mesh_req_wr_op),
    .mesh_req_wr_tag    (mesh_req_wr_tag),
    .mesh_req_wr_len    (mesh_req_wr_len),
    .mesh_req_wr_addr   (mesh_req_wr_addr),
    .mesh_req_wr_crd    (mesh_req_wr_crd),
    .mesh_wdat_valid    (mesh_wdat_valid),
    .mesh_wdat_tag      (mesh_wdat_tag),
    .mesh_wdat_half     (mesh_wdat_half),
    .mesh_wdat_data     (mesh_wdat_data),
    .mesh_wdat_mask     (mesh_wdat_mask),
    .mesh_wdat_crd      (mesh_wdat_crd),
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
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

`undef QCAB_TB_REUSE_LINK

  // ------------------------------------------------------------------
  // Bench agents
  // ------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : link
    qcab_tb_link agent (
      .index      (k),
      .lclk       (lclk[k]),
      .lclk_rst_n (lclk_rst_n[k]),
      .cclk_rst_n (cclk_rst_n),
      .rx_valid   (rx_valid[k]),
      .rx_hdr     (rx_hdr[k]),
      .rx_data    (rx_data[k]),
      .rx_tag     (rx_tag[k]),
      .rx_half    (rx_half[k]),
      .rx_chunk   (rx_chunk[k]),
      .rx_be      (rx_be[k]),
      .rx_crd_req (rx_crd_req[k]),
      .rx_crd_wd  (rx_crd_wd[k]),
      .ready      (ready[k]),
      .tx_valid   (tx_valid[k]),
      .tx_hdr     (tx_hdr[k]),
      .tx_data    (tx_data[k]),
      .tx_tag     (tx_tag[k]),
      .tx_half    (tx_half[k]),
      .tx_chunk   (tx_chunk[k]),
      .tx_crd_hdr (tx_crd_hdr[k]),
      .tx_crd_dat (tx_crd_dat[k])
    );
  end

  qcab_tb_mesh mesh_stop (
    .cclk               (cclk),
    .cclk_rst_n         (cclk_rst_n),
    .mesh_req_rd_valid  (mesh_req_rd_valid),
    .mesh_req_rd_op     (mesh_req_rd_op),
    .mesh_req_rd_tag    (mesh_req_rd_tag),
    .mesh_req_rd_len    (mesh_req_rd_len),
    .mesh_req_rd_addr   (mesh_req_rd_addr),
    .mesh_req_rd_crd    (mesh_req_rd_crd),
    .mesh_req_wr_valid  (mesh_req_wr_valid),
    .mesh_req_wr_op     (mesh_req_wr_op),
    .mesh_req_wr_tag    (mesh_req_wr_tag),
    .mesh_req_wr_len    (mesh_req_wr_len),
    .mesh_req_wr_addr   (mesh_req_wr_addr),
    .mesh_req_wr_crd    (mesh_req_wr_crd),
    .mesh_wdat_valid    (mesh_wdat_valid),
    .mesh_wdat_tag      (mesh_wdat_tag),
    .mesh_wdat_half     (mesh_wdat_half),
    .mesh_wdat_data     (mesh_wdat_data),
    .mesh_wdat_mask     (mesh_wdat_mask),
    .mesh_wdat_crd      (mesh_wdat_crd),
    .mesh_rsp_rd_valid  (mesh_rsp_rd_valid),
    .mesh_rsp_rd_tag    (mesh_rsp_rd_tag),
    .mesh_rsp_rd_half   (mesh_rsp_rd_half),
    .mesh_rsp_rd_status (mesh_rsp_rd_status),
    .mesh_rsp_rd_data   (mesh_rsp_rd_data),
    .mesh_rsp_rd_crd    (mesh_rsp_rd_crd),
    .mesh_rsp_wr_valid  (mesh_rsp_wr_valid),
    .mesh_rsp_wr_tag    (mesh_rsp_wr_tag),
    .mesh_rsp_wr_status (mesh_rsp_wr_status),
    .mesh_rsp_wr_crd    (mesh_rsp_wr_crd)
  );

  qcab_tb_axi axi (
    .cclk        (cclk),
    .cclk_rst_n  (cclk_rst_n),
    .pclk_rst_n  (pclk_rst_n),
    .pclk_phase  (pclk_phase),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // ------------------------------------------------------------------
  // Late data-slot credits and the reuse monitor, one set a port
  // ------------------------------------------------------------------
  qcab_random random;
  qcab_random credit_random [4];
  bit         late_credits  [4];
  int         write_share   [4];
  int         latest_credit;
  longint     reused        [4];
  longint     reused_write  [4];
  longint     reused_early  [4];
  longint     silent        [4];
  int         stalled = -1;

  for (genvar k = 0; k < 4; k++) begin : per_port
    longint     due              [$];
    longint     cycle;
    longint     word_cycle       [TAGS];
    int         second_line_owed [TAGS];

    initial begin
      cycle = 0;
      foreach (word_cycle[t]) begin
        word_cycle[t] = -10;
        second_line_owed[t] = 0;
      end
    end

    // The link layer keeps every data-slot credit back and frees its receive buffers in slot order,
    // each 2 to latest_credit link cycles after its slot, so one slow buffer holds back the credits
    // behind it. At most three go back a cycle, which keeps every credit within latest_credit
    // because data slots come at most one a cycle. Work is done on the falling edge, between the
    // link agent's rising-edge steps.
    always @(negedge lclk[k]) begin
      int     taken;
      longint at;
      if (late_credits[k]) begin
        taken = HELD_BACK - links[k].tx_dat_kept;
        links[k].tx_dat_kept = HELD_BACK;
        repeat (taken) begin
          at = links[k].link_cycle + credit_random[k].range(0, latest_credit - 2);
          if (due.size() > 0 && due[due.size() - 1] > at)
            at = due[due.size() - 1];
          due.push_back(at);
        end
        for (int n = 0; n < 3 && due.size() > 0 && due[0] <= links[k].link_cycle; n++) begin
          links[k].tx_dat_return++;
          void'(due.pop_front());
        end
      end

      // A freed tag goes to a WRITE or a READ, whichever the link layer wants in that cycle
      if (write_share[k] > 0)
        links[k].read_target = credit_random[k].chance(write_share[k]) ? 0 : 2 * TAGS;
    end

    // Pins only: a request whose tag had its response word at the previous edge, and whether a
    // two-line READ of that tag still has its half 1 to send
    always @(posedge lclk[k]) begin
      bit [63:0] request;
      bit [31:0] word;
      bit [5:0]  tag;
      cycle++;
      if (ready[k] === 1'b1 && rx_valid[k] === 1'b1 && rx_hdr[k] === 1'b1)
        for (int i = 0; i < 2; i++) begin
          request = rx_data[k][64*i +: 64];
          if (request[3:0] != OP_READ && request[3:0] != OP_WRITE)
            continue;
          tag = request[9:4];
          if (word_cycle[tag] == cycle - 1) begin
            reused[k]++;
            if (request[3:0] == OP_WRITE)
              reused_write[k]++;
            if (second_line_owed[tag] > 0)
              reused_early[k]++;
          end
        end
      if (ready[k] === 1'b1 && tx_valid[k] === 1'b1) begin
        silent[k] = 0;
        if (tx_hdr[k] === 1'b1)
          for (int w = 0; w < 4; w++) begin
            word = tx_data[k][32*w +: 32];
            if (word[3:0] == 0)
              continue;
            word_cycle[word[9:4]] = cycle;
            if (word[3:0] == OP_READ && word[10])
              second_line_owed[word[9:4]]++;
          end
        else if (tx_half[k] === 1'b1 && tx_chunk[k] === 2'd3 && second_line_owed[tx_tag[k]] > 0)
          second_line_owed[tx_tag[k]]--;
      end else if (!model.ports[k].idle())
        silent[k]++;
      if (silent[k] == STALL_CYCLES && stalled < 0)
        stalled = k;
    end
  end

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------
  task automatic lclk_cycles(int count);
    repeat (count)
      @(posedge lclk[0]);
  endtask

  task automatic cclk_cycles(int count);
    repeat (count)
      @(posedge cclk);
  endtask

  task automatic step(string text);
    $display("[%.3f ns] %s", $realtime, text);
  endtask

  function automatic bit all_idle();
    foreach (links[k])
      if (!links[k].idle())
        return 0;
    return model.idle() && mesh.idle();
  endfunction

  task automatic power_up();
    cclk_cycles(40);
    #0.1;
    cclk_rst_n = 1;
    pclk_rst_n = 1;
    lclk_rst_n = '1;
    for (int k = 0; k < 4; k++)
      while (ready[k] !== 1'b1)
        @(posedge lclk[k]);
    lclk_cycles(30);
    foreach (links[k])
      if (links[k].req_advertised != REQUEST_QUEUE || links[k].wd_advertised != MERGE_CONTEXTS)
        model.report.fail($sformatf("port %0d advertised %0d request and %0d write-data credits, expected %0d and %0d",
                                    k, links[k].req_advertised, links[k].wd_advertised, REQUEST_QUEUE,
                                    MERGE_CONTEXTS));
  endtask

  // Every tag of the port is taken but the given ones, so that a freed tag is the only one to take
  // and the link layer sends it again in the cycle after its response word.
  function automatic void keep_tags(int port, int tags[$]);
    foreach (links[port].tag_busy[t])
      links[port].tag_busy[t] = 1;
    foreach (tags[i])
      links[port].tag_busy[tags[i]] = 0;
  endfunction

  function automatic void release_tags(int port);
    foreach (links[port].tag_busy[t])
      links[port].tag_busy[t] = 0;
  endfunction

  task automatic slow_data_credits(int port, int latest);
    latest_credit           = latest;
    late_credits[port]      = 1;
    links[port].tx_dat_kept = HELD_BACK;
  endtask

  task automatic drain();
    step("drain");
    foreach (links[k])
      links[k].traffic = 0;
    while (!all_idle())
      cclk_cycles(16);
    cclk_cycles(40);
    foreach (links[k]) begin
      late_credits[k] = 0;
      write_share[k]  = 0;
      release_tags(k);
      if (links[k].req_credits != links[k].req_limit || links[k].wd_credits != links[k].wd_limit)
        model.report.fail($sformatf("port %0d holds %0d request and %0d write-data credits after the drain, expected %0d and %0d",
                                    k, links[k].req_credits, links[k].wd_credits, links[k].req_limit,
                                    links[k].wd_limit));
    end
  endtask

  task automatic check_registers(string when);
    for (int k = 0; k < 4; k++) begin
      axi.expect_read(REG_DROPS + 12'(4 * k), 32'(model.ports[k].drops), $sformatf("%s DROPS_%0d", when, k));
      axi.expect_read(REG_OUTSTANDING + 12'(4 * k), 32'd0, $sformatf("%s OUTSTANDING_%0d", when, k));
    end
    axi.expect_read(REG_RSP_DROPS, 32'(model.rsp_drops), $sformatf("%s RSP_DROPS", when));
    axi.expect_read(REG_PORT_STATUS, 32'd0, $sformatf("%s PORT_STATUS", when));
  endtask

  // The bench must have reached the case it is for
  task automatic expect_reuse(int port, bit early, bit write);
    $display("port %0d: %0d requests on a tag whose response word left the cycle before, %0d of them WRITEs, %0d while a two-line READ of the tag still had half 1 to send",
             port, reused[port], reused_write[port], reused_early[port]);
    if (reused[port] == 0)
      model.report.fail($sformatf("bench: port %0d never reused a tag in the cycle after its response word", port));
    if (early && reused_early[port] == 0)
      model.report.fail($sformatf("bench: port %0d never reused a tag ahead of the half 1 of its two-line READ", port));
    if (write && reused_write[port] == 0)
      model.report.fail($sformatf("bench: port %0d never reused a tag for a WRITE", port));
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------
  // Port 0 alone keeps three READs open on tags 18, 5 and 33, four in five of them of two lines, with
  // 2 data-slot credits that come back late. The completion buffer stays full of lines that wait
  // for credits, so a response word often leaves while the second line of its read is still in
  // the ROB, and the link layer sends the tag again in the next cycle.
  task automatic run_reuse_one_port();
    int tags[$];
    links[0].set_tx_credits(TX_HEADER_CREDITS, 2);
    power_up();
    mesh.apply_delay_max    = 5;
    mesh.response_delay_max = 5;
    mesh.status_pct         = 20;
    tags = '{18, 5, 33};
    keep_tags(0, tags);
    links[0].read_target  = 2 * TAGS;
    links[0].write_target = 0;
    links[0].two_line_pct = 80;
    links[0].addr_base    = 40'h7000;
    links[0].addr_lines   = 64;
    slow_data_credits(0, 30);
    links[0].traffic = 1;
    lclk_cycles(2000);
    drain();
    expect_reuse(0, 1, 0);
  endtask

  // Every port keeps three requests open on three tags, with 16 header and 16 data-slot credits
  // and the data-slot credits up to 30 cycles late. Nine in ten requests are of two lines. A freed
  // tag comes back in the next cycle as a READ for the first 3000 link cycles, which keeps the
  // completion buffers full, then as a WRITE one time in four.
  task automatic run_reuse_all_ports();
    int tags[4][$];
    foreach (links[k])
      links[k].set_tx_credits(TX_HEADER_CREDITS, 16);
    power_up();
    mesh.apply_delay_max    = 5;
    mesh.response_delay_max = 5;
    mesh.status_pct         = 20;
    tags = '{'{18, 19, 40}, '{18, 2, 61}, '{7, 18, 30}, '{18, 44, 45}};
    foreach (links[k]) begin
      keep_tags(k, tags[k]);
      links[k].read_target  = 2 * TAGS;
      links[k].write_target = 2 * TAGS;
      links[k].two_line_pct = 90;
      links[k].partial_pct  = 30;
      links[k].shuffle      = 1;
      links[k].addr_base    = 40'h7400 + 40'(64 * k);
      links[k].addr_lines   = 48;
      slow_data_credits(k, 30);
    end
    foreach (links[k])
      links[k].traffic = 1;
    lclk_cycles(3000);
    step("writes among the reads");
    foreach (links[k])
      write_share[k] = 25;
    lclk_cycles(1500);
    drain();
    foreach (links[k])
      expect_reuse(k, 1, 1);
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------
  task automatic finish_bench();
    if (!all_idle()) begin
      model.report.fail("traffic left over at the end of the run");
      model.report_state();
    end
    $display("FIGURE cycles %0d", cclk_cycle);
    if (model.report.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches, the first: %s", model.report.errors, model.report.first);
      $display("BENCH FAIL");
      $error("%0d mismatches", model.report.errors);
    end
    $finish;
  endtask

  // A stalled port is read out over AXI before the run ends. The AXI port is free then, because the
  // run uses it only after the drain.
  task automatic report_stall(string why);
    bit [31:0] count;
    model.report.fail(why);
    foreach (links[k])
      $display("  %s", links[k].state());
    model.report_state();
    $display("  mesh: %0d requests to apply, %0d lines awaited, %0d responses waiting", mesh.ops.size(),
             mesh.wdat_wait.size(), mesh.responses_waiting());
    for (int k = 0; k < 4; k++) begin
      axi.read(REG_OUTSTANDING + 12'(4 * k), count);
      $display("  OUTSTANDING_%0d reads %0d", k, count);
    end
    finish_bench();
  endtask

  initial begin : main
    test = "reuse_one_port";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random     = new(64'(seed) * 64'd1000003 + 64'(test.len()));
    model      = new();
    mesh       = new(model, random.next());
    foreach (links[k]) begin
      links[k] = new(k, model.report, random.next());
      late_credits[k] = 0;
      write_share[k]  = 0;
      reused[k]       = 0;
      reused_write[k] = 0;
      reused_early[k] = 0;
      silent[k]       = 0;
    end
    foreach (credit_random[k])
      credit_random[k] = new(random.next());
    latest_credit = 30;
    cclk_cycle    = 0;
    window        = 0;
    credit_cfg    = CREDIT_CFG_RESET[12:0];
    $display("qcab_tb_reuse: test %s, seed %0d, cclk period %.4f ns", test, seed, cclk_period_ns);

    case (test)
      "reuse_one_port":  run_reuse_one_port();
      "reuse_all_ports": run_reuse_all_ports();
      default:           model.report.fail($sformatf("no test named %s", test));
    endcase
    check_registers("at the end");
    finish_bench();
  end

  initial begin : stall_watch
    wait (stalled >= 0);
    report_stall($sformatf("stall: port %0d owed the link a slot and sent none for %0d link cycles", stalled,
                           STALL_CYCLES));
  end

  initial begin : watchdog
    #(WATCHDOG_US * 1000.0);
    model.report.fail($sformatf("watchdog: the run did not end within %0d us", WATCHDOG_US));
    foreach (links[k])
      $display("  %s", links[k].state());
    model.report_state();
    finish_bench();
  end

endmodule
