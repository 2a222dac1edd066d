// ------------------------------------------------------------------
// sram_gate_top_props.sv  Test enable of every SRAM wrapper
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gate_tie_check #(
    parameter int WRAPPERS = 16
) (
    input logic                cclk,
    input logic                scan_en,
    input logic [WRAPPERS-1:0] test_enables
);

  string path;
  int    low_edges  = 0;
  int    high_edges = 0;
  int    failures   = 0;

  initial path = $sformatf("%m");

  a_tie: assert property (@(posedge cclk) test_enables === {WRAPPERS{scan_en}})
    else begin
      failures++;
      if (failures <= 5)
        $error("SRAM GATE FAIL %s: test enables %b against scan_en %b at %0.3f ns",
               path, test_enables, scan_en, $realtime);
    end

  c_low: cover property (@(posedge cclk) scan_en === 1'b0)
    low_edges++;

  c_high: cover property (@(posedge cclk) scan_en === 1'b1)
    high_edges++;

  final $display("SRAM GATE %s wrappers %0d low %0d high %0d failed %0d",
                 path, WRAPPERS, low_edges, high_edges, failures);

endmodule

// Wrappers of the ROB, then of the MBB
bind qcab_top sram_gate_tie_check u_sram_gate_tie_check (
    .cclk         (cclk),
    .scan_en      (scan_en),
    .test_enables ({u_rob.u_rob_bank0_sram0.test_enable, u_rob.u_rob_bank0_sram1.test_enable,
                    u_rob.u_rob_bank0_sram2.test_enable, u_rob.u_rob_bank0_sram3.test_enable,
                    u_rob.u_rob_bank1_sram0.test_enable, u_rob.u_rob_bank1_sram1.test_enable,
                    u_rob.u_rob_bank1_sram2.test_enable, u_rob.u_rob_bank1_sram3.test_enable,
                    u_mbb.u_mbb_sram0.test_enable, u_mbb.u_mbb_sram1.test_enable,
                    u_mbb.u_mbb_sram2.test_enable, u_mbb.u_mbb_sram3.test_enable,
                    u_mbb.u_mbb_sram4.test_enable, u_mbb.u_mbb_sram5.test_enable,
                    u_mbb.u_mbb_sram6.test_enable, u_mbb.u_mbb_sram7.test_enable})
);
