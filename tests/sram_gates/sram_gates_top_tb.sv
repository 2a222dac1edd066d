// ------------------------------------------------------------------
// sram_gates_top_tb.sv  Idle top with scan_en stretches
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gates_top_tb;

  localparam real CCLK_PERIOD_NS = 0.7407;
  localparam real LCLK_PERIOD_NS = 1.0;
  localparam int  RESET_CYCLES   = 24;
  localparam int  CYCLES         = 1500;
  localparam int  SCAN_START_PCT = 4;

  // ------------------------------------------------------------------
  // Clocks, resets and test controls
  // ------------------------------------------------------------------
  real        lclk_offset_ns [4] = '{0.11, 0.37, 0.59, 0.83};
  logic       cclk       = 0;
  logic [3:0] lclk       = '0;
  logic       cclk_rst_n = 0;
  logic       pclk_rst_n = 0;
  logic [3:0] lclk_rst_n = '0;
  logic       scan_en    = 0;

  initial begin : cclk_source
    longint edge_count;
    edge_count = 0;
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
      forever begin
        #(lclk_offset_ns[k] + edge_count * LCLK_PERIOD_NS / 2.0 - $realtime);
        lclk[k] = ~lclk[k];
        edge_count++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Design, with every other input held at 0
  // ------------------------------------------------------------------
`define SRAM_GATES_LINK(N) \
    .link``N``_rx_valid   (1'b0),   \
    .link``N``_rx_hdr     (1'b0),   \
    .link``N``_rx_data    (128'd0), \
    .link``N``_rx_tag     (6'd0),   \
    .link``N``_rx_half    (1'b0),   \
    .link``N``_rx_chunk   (2'd0),   \
    .link``N``_rx_be      (16'd0),  \
    .link``N``_tx_crd_hdr (2'd0),   \
    .link``N``_tx_crd_dat (2'd0),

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
    .test_mode          (1'b0),
    .scan_en            (scan_en),
    .scan_in            (16'd0),
    `SRAM_GATES_LINK(0)
    `SRAM_GATES_LINK(1)
    `SRAM_GATES_LINK(2)
    `SRAM_GATES_LINK(3)
    .mesh_req_rd_crd    (1'b0),
    .mesh_req_wr_crd    (1'b0),
    .mesh_wdat_crd      (1'b0),
    .mesh_rsp_rd_valid  (1'b0),
    .mesh_rsp_rd_tag    (8'd0),
    .mesh_rsp_rd_half   (1'b0),
    .mesh_rsp_rd_status (2'd0),
    .mesh_rsp_rd_data   (512'd0),
    .mesh_rsp_wr_valid  (1'b0),
    .mesh_rsp_wr_tag    (8'd0),
    .mesh_rsp_wr_status (2'd0),
    .axi_awvalid        (1'b0),
    .axi_awaddr         (12'd0),
    .axi_wvalid         (1'b0),
    .axi_wdata          (32'd0),
    .axi_wstrb          (4'd0),
    .axi_bready         (1'b0),
    .axi_arvalid        (1'b0),
    .axi_araddr         (12'd0),
    .axi_rready         (1'b0)
  );

`undef SRAM_GATES_LINK

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  // Pins change a quarter period after a CCLK edge. The RTL has no scan
  // chains, so scan_en reaches only the clock gates and test_mode stays 0
  // to keep every register out of reset.
  task automatic pin_step;
    @(posedge cclk);
    #(CCLK_PERIOD_NS / 4.0);
  endtask

  int scan_cycles = 0;

  initial begin : sequence_run
    repeat (RESET_CYCLES) @(posedge cclk);
    pin_step();
    cclk_rst_n = 1;
    pclk_rst_n = 1;
    lclk_rst_n = '1;

    // Stretches of 1 to 60 cycles
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pin_step();
      if (scan_cycles > 0) begin
        scan_cycles--;
      end else if ($urandom_range(99) < SCAN_START_PCT) begin
        scan_cycles = $urandom_range(60, 1);
      end
      scan_en = (scan_cycles > 0);
    end

    pin_step();
    scan_en = 0;
    repeat (2) @(posedge cclk);
    $display("end of run at %0.1f ns", $realtime);
    $finish;
  end

endmodule
