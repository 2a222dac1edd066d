// ------------------------------------------------------------------
// sram_gate_props.sv  Macro clock properties of the SRAM wrappers
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module sram_gate_check (
    input logic clk,
    input logic test_enable,
    input logic enable,
    input logic macro_clk
);

  string       path;
  int unsigned rises          = 0;
  int          enabled_edges  = 0;
  int          disabled_edges = 0;
  int          test_edges     = 0;
  int          failures       = 0;

  initial path = $sformatf("%m");

  // A posedge from or to an unknown level counts as a rise too, so an
  // unknown gated clock fails like a wrong one.
  always @(posedge macro_clk) rises++;

  function automatic void report(string message);
    failures++;
    if (failures <= 5) $error("SRAM GATE FAIL %s: %s at %0.3f ns", path, message, $realtime);
  endfunction

  // Properties
  // The gate's latch is open while clk is low and closes at the rising
  // edge, so the value sampled at an edge is the one that decides that
  // cycle's macro clock. Rises are counted from that edge to the next,
  // which also catches a second rise or a glitch within the cycle.
  a_enabled: assert property (@(posedge clk)
      test_enable === 1'b0 && enable === 1'b1 |=> rises == $past(rises) + 1)
    else report("enable high, but no single macro clock rise");

  a_disabled: assert property (@(posedge clk)
      test_enable === 1'b0 && enable === 1'b0 |=> rises == $past(rises))
    else report("enable low, but the macro clock rose");

  a_test: assert property (@(posedge clk)
      test_enable === 1'b1 |=> rises == $past(rises) + 1)
    else report("test_enable high, but no single macro clock rise");

  // Edges seen in each case
  c_enabled: cover property (@(posedge clk) test_enable === 1'b0 && enable === 1'b1)
    enabled_edges++;

  c_disabled: cover property (@(posedge clk) test_enable === 1'b0 && enable === 1'b0)
    disabled_edges++;

  c_test: cover property (@(posedge clk) test_enable === 1'b1)
    test_edges++;

  final $display("SRAM GATE %s enabled %0d disabled %0d test %0d failed %0d",
                 path, enabled_edges, disabled_edges, test_edges, failures);

endmodule

// ------------------------------------------------------------------
// Binds, on the macro's own clock and enable pins
// ------------------------------------------------------------------

bind qcab_sram_sp256x128 sram_gate_check u_clock_gate_check (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (u_macro.ce_in),
    .macro_clk   (u_macro.clk)
);

bind qcab_sram_tp128x64 sram_gate_check u_read_gate_check (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (u_macro.ren_in),
    .macro_clk   (u_macro.rclk)
);

bind qcab_sram_tp128x64 sram_gate_check u_write_gate_check (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (u_macro.wen_in),
    .macro_clk   (u_macro.wclk)
);
