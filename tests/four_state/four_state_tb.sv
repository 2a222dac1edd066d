// ------------------------------------------------------------------
// four_state_tb.sv  Unknown control outputs after each reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  // ------------------------------------------------------------------
  // Timing of the run
  // ------------------------------------------------------------------
  localparam real CCLK_PERIOD_NS = 0.7407;
  localparam real LCLK_PERIOD_NS = 1.0;

  // Reset pulses are longer than the specification's minimum of 4 PCLK
  // cycles (8 CCLK cycles) and 4 LCLK cycles.
  localparam int POWER_UP_CYCLES = 24;
  localparam int PULSE_CYCLES    = 12;
  localparam int WINDOW_CYCLES   = 400;
  localparam int RESET_WINDOW    = 150;

  // First judged edge, counted from time 0 or from the rise of cclk_rst_n.
  // The CCLK synchronizer releases after the fourth edge, so the first
  // cycle after the release cycle ends on the sixth, and the AXI port's
  // 6 further cycles of reset end on the tenth.
  localparam int RESET_EDGES     = 5;
  localparam int PHASE_EDGES     = 6;
  localparam int AXI_EDGES       = 11;

  // ------------------------------------------------------------------
  // Clocks, resets and test controls
  // ------------------------------------------------------------------
  real         lclk_offset_ns [4] = '{0.11, 0.37, 0.59, 0.83};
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

  initial begin
    cclk       = 0;
    lclk       = '0;
    cclk_rst_n = 0;
    pclk_rst_n = 0;
    lclk_rst_n = '0;
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = '0;
  end

  // Edges are placed from the start of time, so rounding never drifts.
  initial begin : cclk_source
    longint edge_count;
    edge_count = 0;
    #0;
    forever begin
      edge_count++;
      #(edge_count * CCLK_PERIOD_NS / 2.0 - $realtime);
      cclk = ~cclk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : lclk_source
    initial begin
      longint edge_count;
      edge_count = 0;
      #0;
      forever begin
        #(lclk_offset_ns[k] + edge_count * LCLK_PERIOD_NS / 2.0 - $realtime);
        lclk[k] = ~lclk[k];
        edge_count++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Design, with every input held at 0
  // ------------------------------------------------------------------
  logic         rx_valid   [4] = '{default: '0};
  logic         rx_hdr     [4] = '{default: '0};
  logic [127:0] rx_data    [4] = '{default: '0};
  logic [5:0]   rx_tag     [4] = '{default: '0};
  logic         rx_half    [4] = '{default: '0};
  logic [1:0]   rx_chunk   [4] = '{default: '0};
  logic [15:0]  rx_be      [4] = '{default: '0};
  wire  [1:0]   rx_crd_req [4];
  wire  [1:0]   rx_crd_wd  [4];
  wire          ready      [4];
  wire          tx_valid   [4];
  wire          tx_hdr     [4];
  wire  [127:0] tx_data    [4];
  wire  [5:0]   tx_tag     [4];
  wire          tx_half    [4];
  wire  [1:0]   tx_chunk   [4];
  logic [1:0]   tx_crd_hdr [4] = '{default: '0};
  logic [1:0]   tx_crd_dat [4] = '{default: '0};

  wire          mesh_req_rd_valid;
  wire  [3:0]   mesh_req_rd_op;
  wire  [7:0]   mesh_req_rd_tag;
  wire          mesh_req_rd_len;
  wire  [39:0]  mesh_req_rd_addr;
  wire          mesh_req_wr_valid;
  wire  [3:0]   mesh_req_wr_op;
  wire  [7:0]   mesh_req_wr_tag;
  wire          mesh_req_wr_len;
  wire  [39:0]  mesh_req_wr_addr;
  wire          mesh_wdat_valid;
  wire  [7:0]   mesh_wdat_tag;
  wire          mesh_wdat_half;
  wire  [511:0] mesh_wdat_data;
  wire  [63:0]  mesh_wdat_mask;
  wire          mesh_rsp_rd_crd;
  wire          mesh_rsp_wr_crd;

  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

`define FOUR_STATE_LINK(N) \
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
    `FOUR_STATE_LINK(0)
    `FOUR_STATE_LINK(1)
    `FOUR_STATE_LINK(2)
    `FOUR_STATE_LINK(3)
    .mesh_req_rd_valid  (mesh_req_rd_valid),
    .mesh_req_rd_op     (mesh_req_rd_op),
    .mesh_req_rd_tag    (mesh_req_rd_tag),
    .mesh_req_rd_len    (mesh_req_rd_len),
    .mesh_req_rd_addr   (mesh_req_rd_addr),
    .mesh_req_rd_crd    (1'b0),
    .mesh_req_wr_valid  (mesh_req_wr_valid),
    .mesh_req_wr_op     (mesh_req_wr_op),
    .mesh_req_wr_tag    (mesh_req_wr_tag),
    .mesh_req_wr_len    (mesh_req_wr_len),
    .mesh_req_wr_addr   (mesh_req_wr_addr),
    .mesh_req_wr_crd    (1'b0),
    .mesh_wdat_valid    (mesh_wdat_valid),
    .mesh_wdat_tag      (mesh_wdat_tag),
    .mesh_wdat_half     (mesh_wdat_half),
    .mesh_wdat_data     (mesh_wdat_data),
    .mesh_wdat_mask     (mesh_wdat_mask),
    .mesh_wdat_crd      (1'b0),
    .mesh_rsp_rd_valid  (1'b0),
    .mesh_rsp_rd_tag    (8'd0),
    .mesh_rsp_rd_half   (1'b0),
    .mesh_rsp_rd_status (2'd0),
    .mesh_rsp_rd_data   (512'd0),
    .mesh_rsp_rd_crd    (mesh_rsp_rd_crd),
    .mesh_rsp_wr_valid  (1'b0),
    .mesh_rsp_wr_tag    (8'd0),
    .mesh_rsp_wr_status (2'd0),
    .mesh_rsp_wr_crd    (mesh_rsp_wr_crd),
    .axi_awvalid        (1'b0),
    .axi_awready        (axi_awready),
    .axi_awaddr         (12'd0),
    .axi_wvalid         (1'b0),
    .axi_wready         (axi_wready),
    .axi_wdata          (32'd0),
    .axi_wstrb          (4'd0),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (1'b0),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (1'b0),
    .axi_arready        (axi_arready),
    .axi_araddr         (12'd0),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (1'b0),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

`undef FOUR_STATE_LINK

  // ------------------------------------------------------------------
  // Judging
  // ------------------------------------------------------------------
  int unknown_count [string];
  int judged_count  [string];
  int reported;

  function automatic void judge(string name, logic [15:0] value);
    judged_count[name] = judged_count.exists(name) ? judged_count[name] + 1 : 1;
    if ($isunknown(value)) begin
      unknown_count[name] = unknown_count.exists(name) ? unknown_count[name] + 1 : 1;
      if (reported < 20) $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
      reported++;
    end
  endfunction

  // Each link's outputs are sampled on its own clock.
  for (genvar k = 0; k < 4; k++) begin : link_judge
    int edges = 0;

    always @(posedge lclk[k]) begin
      edges++;
      if (edges >= RESET_EDGES) begin
        judge($sformatf("link%0d_ready", k), ready[k]);
        judge($sformatf("link%0d_tx_valid", k), tx_valid[k]);
        judge($sformatf("link%0d_rx_crd_req", k), rx_crd_req[k]);
        judge($sformatf("link%0d_rx_crd_wd", k), rx_crd_wd[k]);
      end
    end
  end

  // The AXI outputs are PCLK registers and PCLK rises only on CCLK edges,
  // so they are sampled on every CCLK edge. Once the power-up reset has
  // ended they are judged through every later reset.
  int cclk_count     = 0;
  int released_edges = 0;
  bit axi_judged     = 0;

  always @(posedge cclk) begin
    cclk_count++;
    released_edges = cclk_rst_n ? released_edges + 1 : 0;
    if (released_edges >= AXI_EDGES) axi_judged = 1;

    judge("scan_out", scan_out);
    if (cclk_count >= RESET_EDGES) begin
      judge("mesh_req_rd_valid", mesh_req_rd_valid);
      judge("mesh_req_wr_valid", mesh_req_wr_valid);
      judge("mesh_wdat_valid", mesh_wdat_valid);
      judge("mesh_rsp_rd_crd", mesh_rsp_rd_crd);
      judge("mesh_rsp_wr_crd", mesh_rsp_wr_crd);
    end
    if (released_edges >= PHASE_EDGES) judge("pclk_phase", pclk_phase);
    if (axi_judged) begin
      judge("axi_awready", axi_awready);
      judge("axi_wready", axi_wready);
      judge("axi_arready", axi_arready);
      judge("axi_bvalid", axi_bvalid);
      judge("axi_bresp", axi_bresp);
      judge("axi_rvalid", axi_rvalid);
      judge("axi_rresp", axi_rresp);
    end
  end

  // ------------------------------------------------------------------
  // Reset sequence
  // ------------------------------------------------------------------
  task automatic cclk_edges(int count);
    repeat (count) @(posedge cclk);
  endtask

  // Reset pins change a quarter period after a CCLK edge, where no judging
  // block samples them.
  task automatic pin_step;
    @(posedge cclk);
    #(CCLK_PERIOD_NS / 4.0);
  endtask

  initial begin : reset_sequence

    // Power-up
    cclk_edges(POWER_UP_CYCLES);
    pin_step();
    cclk_rst_n = 1;
    pclk_rst_n = 1;
    lclk_rst_n = '1;
    cclk_edges(WINDOW_CYCLES);
    $display("power-up reset: judged");

    // CCLK reset alone
    pin_step();
    cclk_rst_n = 0;
    cclk_edges(PULSE_CYCLES);
    pin_step();
    cclk_rst_n = 1;
    cclk_edges(RESET_WINDOW);
    $display("CCLK reset: judged");

    // PCLK reset alone
    pin_step();
    pclk_rst_n = 0;
    cclk_edges(PULSE_CYCLES);
    pin_step();
    pclk_rst_n = 1;
    cclk_edges(RESET_WINDOW);
    $display("PCLK reset: judged");

    // Each LCLK reset alone
    for (int k = 0; k < 4; k++) begin
      pin_step();
      lclk_rst_n[k] = 0;
      cclk_edges(PULSE_CYCLES);
      pin_step();
      lclk_rst_n[k] = 1;
      cclk_edges(RESET_WINDOW);
      $display("LCLK%0d reset: judged", k);
    end

    finish_run();
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------
  // Every judged output must have been sampled, or the run proves nothing.
  string judged_names [$] = '{
    "scan_out", "pclk_phase",
    "mesh_req_rd_valid", "mesh_req_wr_valid", "mesh_wdat_valid", "mesh_rsp_rd_crd", "mesh_rsp_wr_crd",
    "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_bresp", "axi_rvalid", "axi_rresp",
    "link0_ready", "link0_tx_valid", "link0_rx_crd_req", "link0_rx_crd_wd",
    "link1_ready", "link1_tx_valid", "link1_rx_crd_req", "link1_rx_crd_wd",
    "link2_ready", "link2_tx_valid", "link2_rx_crd_req", "link2_rx_crd_wd",
    "link3_ready", "link3_tx_valid", "link3_rx_crd_req", "link3_rx_crd_wd"};

  task automatic finish_run;
    int failures;
    failures = 0;
    foreach (judged_names[i]) begin
      string name;
      name = judged_names[i];
      if (!judged_count.exists(name)) begin
        $display("NOT JUDGED %s", name);
        failures++;
      end else if (unknown_count.exists(name)) begin
        $display("FAIL %s unknown in %0d of %0d samples", name, unknown_count[name], judged_count[name]);
        failures++;
      end else begin
        $display("PASS %s %0d samples", name, judged_count[name]);
      end
    end
    $display("end of run at %0.1f ns", $realtime);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $error("%0d outputs failed", failures);
    end
    $finish;
  endtask

endmodule
