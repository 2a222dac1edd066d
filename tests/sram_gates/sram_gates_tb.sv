// ------------------------------------------------------------------
// sram_gates_tb.sv  Random enables on both SRAM wrappers
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gates_tb;

  localparam real CCLK_PERIOD_NS = 0.7407;
  localparam int  CYCLES         = 4000;

  // Percentages of cycles
  localparam int  ENABLE_PCT     = 50;
  localparam int  HIGH_PHASE_PCT = 25;
  localparam int  LOW_PHASE_PCT  = 25;
  localparam int  SCAN_START_PCT = 3;

  // ------------------------------------------------------------------
  // Clock and controls
  // ------------------------------------------------------------------
  logic clk = 0;

  initial begin : clock_source
    longint edge_count;
    edge_count = 0;
    forever begin
      edge_count++;
      #(edge_count * CCLK_PERIOD_NS / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  logic         test_enable  = 0;
  logic         rob_enable   = 0;
  logic         rob_write    = 0;
  logic [7:0]   rob_addr     = '0;
  logic [127:0] rob_data     = '0;
  logic         read_enable  = 0;
  logic [6:0]   read_addr    = '0;
  logic         write_enable = 0;
  logic [6:0]   write_addr   = '0;
  logic [63:0]  write_data   = '0;
  logic [63:0]  write_mask   = '0;

  // ------------------------------------------------------------------
  // Wrappers
  // ------------------------------------------------------------------
  wire [127:0] rob_read_data;
  wire [63:0]  mbb_read_data;

  qcab_sram_sp256x128 u_rob_sram (
    .clk          (clk),
    .test_enable  (test_enable),
    .enable       (rob_enable),
    .write_enable (rob_write),
    .addr         (rob_addr),
    .write_data   (rob_data),
    .read_data    (rob_read_data)
  );

  qcab_sram_tp128x64 u_mbb_sram (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (mbb_read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  function automatic logic draw(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic draw_enables;
    rob_enable   = draw(ENABLE_PCT);
    read_enable  = draw(ENABLE_PCT);
    write_enable = draw(ENABLE_PCT);
  endtask

  task automatic draw_accesses;
    rob_write  = draw(50);
    rob_addr   = $urandom;
    rob_data   = {4{$urandom}};
    read_addr  = $urandom;
    write_addr = $urandom;
    write_data = {2{$urandom}};
    write_mask = {2{$urandom}};
  endtask

  int scan_cycles = 0;

  // Each cycle the controls change just after the rising edge, as register
  // outputs would. The enables may then pulse while clk is high, where the
  // closed latch must ignore them, and change again while clk is low,
  // where the open latch follows them to the next edge.
  initial begin : stimulus
    repeat (4) @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(CCLK_PERIOD_NS / 20.0);
      draw_enables();
      draw_accesses();

      // Scan shift stretches of 1 to 40 cycles
      if (scan_cycles > 0) begin
        scan_cycles--;
      end else if (draw(SCAN_START_PCT)) begin
        scan_cycles = $urandom_range(40, 1);
      end
      test_enable = (scan_cycles > 0);

      if (draw(HIGH_PHASE_PCT)) begin
        logic [2:0] held;
        #(CCLK_PERIOD_NS / 10.0);
        held = {rob_enable, read_enable, write_enable};
        {rob_enable, read_enable, write_enable} = ~held;
        #(CCLK_PERIOD_NS / 10.0);
        {rob_enable, read_enable, write_enable} = held;
      end

      if (draw(LOW_PHASE_PCT)) begin
        @(negedge clk);
        #(CCLK_PERIOD_NS / 10.0);
        draw_enables();
        test_enable = draw(50);
        #(CCLK_PERIOD_NS / 10.0);
        draw_enables();
      end
    end

    @(posedge clk);
    test_enable = 0;
    repeat (2) @(posedge clk);
    $display("end of run at %0.1f ns", $realtime);
    $finish;
  end

endmodule
