# ------------------------------------------------------------------
# qcab_port.toml            Sign-off of the link port partition
# ------------------------------------------------------------------

include = "signoff/qcab_port.limits.toml"
design  = "designs/qcab_port.json"

[files]
synth = "build/qcab_port/synth/synth.v"
def   = "build/qcab_port/layout/final.def"
gds   = "build/qcab_port/layout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/qcab_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qcab_port_shift.sdc"]

# ------------------------------------------------------------------
# Memories of the testbench's top level
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------
# Link ports: the top's 450 ps at its pin and 50 ps of top channel, timed
# from the lclk pin as the top times them.
[[timing.port]]
name      = "link_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
against   = "pin"

# Core-side ports: 250 ps of the core cycle inside and 30 ps of skew to the
# top's registers, which the partition's minimums carry as well.
[[timing.port]]
name      = "preq_*"
modes     = ["func"]
input_ns  = [-0.010, 0.4685]
output_ns = [-0.030, 0.4685]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "wline_*"
modes     = ["func"]
input_ns  = [-0.010, 0.4685]
output_ns = [-0.030, 0.4685]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [-0.010, 0.4685]
output_ns = [-0.030, 0.4685]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Configuration and status ports meet the top's PCLK registers, clocked
# within 50 ps of CCLK.
[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [-0.030, 0.4685]
output_ns = [-0.050, 0.4685]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------
# Chain ports: a segment's lockup latch opens half way through the tester
# cycle, and the top's scan_out pins are sampled 2.0 ns before its end.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.05]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.wr_ptr_gray*", "u_tx_fifo.wr_ptr_gray*", "u_tx_fifo.rd_ptr_gray*"]
reason = "Gray pointers of the slot FIFOs, one bit changing a cycle; the receive FIFO needs no read pointer on its write side, because credits keep it from filling"

[[crossing]]
scheme = "synchroniser"
from   = ["u_credit_*.src_gray*"]
reason = "Gray credit counts, stepped by at most one a cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready*"]
reason = "core ready flag, a level that the link side samples for link_ready"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_row*", "u_tx_fifo.g_row*"]
reason = "FIFO rows, written before the write pointer that lets the reader at them"

[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n", "lclk_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each synchronized inside the partition; the link side is held in reset before the core side leaves it, because cclk_rst_n stays low for at least 4 PCLK cycles and at least 4 cycles of every running lclkN (interface specification, section 6)"

[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n", "lclk_rst_n"]
modes  = ["shift"]
reason = "asynchronous resets, whose synchronizer outputs test_mode holds inactive"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches (DLLx1) follow every change of clock tree in a chain"
