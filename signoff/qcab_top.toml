# ------------------------------------------------------------------
# qcab_top.toml             Sign-off of the top level
# ------------------------------------------------------------------

include = "signoff/qcab_top.limits.toml"
design  = "design.json"

# The top's clock and timing audits take over an hour on this machine.
patience = 3

# The partition's views at the typical and fast corners. Before they are
# written, an early run can name the slow view for both with -D. Its sdc
# check then takes the partitions for macros with a typical view only and
# fails their 5% derates.
[vars]
port_typical = "build/qcab_port/views/qcab_port_tt.lib"
port_fast    = "build/qcab_port/views/qcab_port_ff.lib"

[files]
synth = "build/qcab_top/synth/synth.v"
def   = "build/qcab_top/layout/final.def"
gds   = "build/qcab_top/layout/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/qcab_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/qcab_top_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# The kit's LEF and Liberty serve the SRAMs, with models of our own.
[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.v"]

# The link port partition, hardened and placed four times.
[[macro]]
name = "qcab_port"
lef  = "build/qcab_port/views/qcab_port.lef"
gds  = "build/qcab_port/views/qcab_port.gds"
lib  = { slow = "build/qcab_port/views/qcab_port_ss.lib", typical = "$port_typical", fast = "$port_fast" }

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["cclk_rst_n", "lclk0_rst_n", "lclk1_rst_n", "lclk2_rst_n", "lclk3_rst_n"]
to     = ["u_port*.cclk_rst_n", "u_port*.lclk_rst_n"]
reason = "raw resets into the partitions, which synchronize them inside; the partition's own crossings check passes its reset chains, and its link side is held in reset before its core side leaves it, because cclk_rst_n stays low for at least 4 PCLK cycles and at least 4 cycles of every running lclkN (interface specification, section 6)"

[[crossing]]
scheme = "static"
from   = ["u_port*.scan_out"]
to     = ["u_port*.scan_in"]
modes  = ["func"]
reason = "scan hops between partitions, which change only in scan shift; with scan_en at 0 the partition's scan_in reaches no register"

[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n", "pclk_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, synchronized at the top"

[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n", "pclk_rst_n", "lclk0_rst_n", "lclk1_rst_n", "lclk2_rst_n", "lclk3_rst_n"]
modes  = ["shift"]
reason = "asynchronous resets, whose synchronizer outputs test_mode holds inactive"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_port0/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the top's segments end at u_port0's scan_in, which the RTL joins to scan_in, and with scan_en at 0 the partition's scan_in reaches no register"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp", "mesh_req_rd_op", "mesh_req_wr_op"]
reason = "the register port always answers OKAY, and each mesh request lane carries one fixed opcode"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latches (DLLx1) follow every change of clock tree in a chain"

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------
# Link tags reused in the cycle after their response word, with the
# data-slot credits returned late, so that the second line of a
# two-line read still waits at the top
[[extra_bench]]
top      = "qcab_tb_reuse"
files    = ["model/qcab_ref_pkg.sv", "tb/qcab_tb_pkg.sv", "tb/qcab_tb_axi.sv", "tb/qcab_tb_link.sv",
            "tb/qcab_tb_mesh.sv", "tb/qcab_tb_reuse.sv"]
plusargs = ["+test=reuse_one_port", "+test=reuse_all_ports +seed=1", "+test=reuse_all_ports +seed=6"]

# ------------------------------------------------------------------
# Area and power of release 1.1
# ------------------------------------------------------------------
# Release 1.0 gave 16,986 um2 of standard cells and 279.7 mW.
[[goal]]
figure = "cell_area_um2"
max    = 15900

[[goal]]
figure = "power_mw"
max    = 262
