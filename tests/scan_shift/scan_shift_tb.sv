// ------------------------------------------------------------------
// scan_shift_tb.sv  Shift through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

`include "scan_shift_chains.svh"

    // Tester timing, 200 MHz
    localparam real PERIOD = 5.0;
    localparam real DRIVE  = 0.5;
    localparam real EARLY  = 1.25;
    localparam real STROBE = 4.5;

    localparam int MARGIN  = 16;
    localparam int WINDOW  = LONGEST + MARGIN;
    localparam int CYCLES  = 5 * WINDOW;

    logic                tclk = 1'b0;
    logic [CHAINS - 1:0] scan_in = '0;
    wire  [CHAINS - 1:0] scan_out;

`include "scan_shift_dut.svh"

    // ------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------

    // Each chain gets its own stream in five windows: zeros, a walking
    // one, random bits, a walking zero, zeros. The walking bit sits at a
    // different place in each chain, so swapped chains are caught.
    logic [CHAINS - 1:0] stream [CYCLES];

    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                case (cycle / WINDOW)
                    1:       stream[cycle][chain] = (cycle % WINDOW) == chain + 1;
                    2:       stream[cycle][chain] = $urandom_range(1);
                    3:       stream[cycle][chain] = (cycle % WINDOW) != chain + 1;
                    default: stream[cycle][chain] = 1'b0;
                endcase
            end
        end
    end

    // Bit expected at scan_out after a number of shift edges. Each SDFH
    // stage takes one edge. A lockup latch passes its bit in the low phase
    // of the same cycle, so it adds no edge.
    function automatic logic expected(int chain, int edges);
        int entered = edges - FLOPS[chain];
        if (entered < 0) begin
            return 1'bx;
        end
        return stream[entered][chain] ^ INVERTED[chain];
    endfunction

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    int mismatches [CHAINS];
    int latency    [CHAINS];
    int checked;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            latency[chain]    = -1;
        end
        checked = 0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            tclk = 1'b1;
            #(DRIVE);
            scan_in = stream[cycle];

            // The last lockup latch holds in the high phase, so scan_out
            // still shows the previous cycle's bit here.
            #(EARLY - DRIVE);
            for (int chain = 0; chain < CHAINS; chain++) begin
                compare(chain, cycle - 1, "high phase");
            end

            #(PERIOD / 2 - EARLY);
            tclk = 1'b0;
            #(STROBE - PERIOD / 2);
            for (int chain = 0; chain < CHAINS; chain++) begin
                compare(chain, cycle, "strobe");

                // Arrival of the walking one
                if (latency[chain] < 0 && cycle > WINDOW &&
                    (scan_out[chain] ^ INVERTED[chain]) === 1'b1) begin
                    latency[chain] = cycle - (WINDOW + chain + 1);
                end
            end

            #(PERIOD - STROBE);
        end

        report();
        $finish;
    end

    task automatic compare(int chain, int edges, string point);
        logic want = expected(chain, edges);
        if (want === 1'bx) begin
            return;
        end
        checked++;
        if (scan_out[chain] !== want) begin
            if (mismatches[chain] == 0) begin
                $display("chain %0d: scan_out %b, expected %b at %s of cycle %0d",
                         chain, scan_out[chain], want, point, edges);
            end
            mismatches[chain]++;
        end
    endtask

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------

    task automatic report();
        string failed = "";
        $display("");
        $display("%6s %6s %8s %9s %8s %10s", "chain", "flops", "latches", "scan_out", "latency", "mismatches");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%6d %6d %8d %9s %8s %10d", chain, FLOPS[chain], LATCHES[chain],
                     INVERTED[chain] ? "inverted" : "true",
                     latency[chain] < 0 ? "none" : $sformatf("%0d", latency[chain]),
                     mismatches[chain]);
            if (mismatches[chain] != 0 || latency[chain] != FLOPS[chain]) begin
                failed = {failed, failed == "" ? "" : " ", $sformatf("%0d", chain)};
            end
        end
        $display("");
        $display("%0d chains, %0d cycles, %0d bits compared", CHAINS, CYCLES, checked);
        if (failed != "" || checked == 0) begin
            $error("SCAN SHIFT FAIL: chains %s", failed == "" ? "none compared" : failed);
        end else begin
            $display("SCAN SHIFT PASS");
        end
    endtask

endmodule
