include = "signoff/evb_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/evb_slice/synth.v"
odb = "build/evb_slice/final.odb"
gds = "build/evb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_slice_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# In shift mode the functional ports carry no traffic. They take the scan
# port budget, so that every port is constrained in both modes.
[[timing.port]]
name = ["in*", "out*", "s_axi_*", "clk_*", "rst_n", "rxa_lock", "rxb_lock", "tx_lock", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The SRAM inputs ask for 0.04 ns of transition, which no kit cell drives at
# the slow corner; they are held to the SDC's limit instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/din0*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the macro's Liberty limits its inputs to 0.04 ns of transition, which no sky130_fd_sc_hd driver meets at ss_100C_1v60"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; the RTL ties scan_out low"

# Lockup latches between clock trees in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# AXI4-Lite fields that the register map leaves out
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access gets an OKAY response, as the interface specification's register section states"

[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
    "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
    "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
    "s_axi_wdata[31]",
    "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "registers are word aligned, and no register has a writable bit above bit 12, so the low address bits, the upper data bits and their byte strobes are not used"

# Clock-domain FIFOs between the link clocks and clk_core
[[crossing]]
scheme = "synchroniser"
from = [
    "g_in[*].u_in_port.u_fifo.wgray_q", "g_in[*].u_in_port.u_fifo.rgray_q",
    "g_out[*].u_out_port.u_tx_fifo.wgray_q", "g_out[*].u_out_port.u_tx_fifo.rgray_q",
]
reason = "Gray-coded FIFO pointers, registered on their own clock so that one bit changes per write or read, each bit with a two-stage synchronizer on the other side's clock"

# The top bit of a Gray code equals the top bit of its binary count, so
# synthesis keeps one register for both and names it after either output.
# With the RTL of r24 output 0's tx FIFO write pointer kept the binary name
# (wbin_q[4]) and needed an entry of its own; with the tracker change every
# pointer keeps its Gray name (synthesized netlist of trial tr1), and the
# entry above covers them.

[[crossing]]
scheme = "synchroniser"
from = [
    "g_in[*].u_in_port.u_fifo.wflag_q", "g_in[*].u_in_port.u_fifo.wrun_q",
    "g_in[*].u_in_port.u_fifo.rflag_q", "g_in[*].u_in_port.u_fifo.rrun_q",
    "g_out[*].u_out_port.u_tx_fifo.wflag_q", "g_out[*].u_out_port.u_tx_fifo.wrun_q",
    "g_out[*].u_out_port.u_tx_fifo.rflag_q", "g_out[*].u_out_port.u_tx_fifo.rrun_q",
]
reason = "ready and running flags of the FIFO handshake, register levels that hold for several cycles, each with its own two-stage synchronizer on the other side's clock"

[[crossing]]
scheme = "qualified"
from = [
    "g_in[*].u_in_port.u_fifo.g_row[*].row_q",
    "g_out[*].u_out_port.u_tx_fifo.g_row[*].row_q",
]
reason = "FIFO rows are read on the other clock only once the synchronized write pointer shows them written, at least three read cycles after the write"

# Reset and lock inputs
# The leaves of the core reset tree are cleared by rst_n directly, so that
# assertion reaches the far flops without waiting for the synchronizer. They
# are not synchronizer stages, so this entry comes ahead of the reset scheme.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clock_reset.core_leaf_q"]
modes = ["func"]
reason = "each leaf takes its data from the tree's trunk flop, which the core reset synchronizer holds low for two core cycles after rst_n rises, so a leaf's data and output are both low while its reset releases and it cannot go metastable"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts every domain asynchronously and is released through a reset synchronizer on each clock"

[[crossing]]
scheme = "reset"
from = ["rxa_lock", "rxb_lock", "tx_lock"]
to = [
    "u_clock_reset.u_rxa_rst_sync.stage1_q", "u_clock_reset.u_rxa_rst_sync.stage2_q",
    "u_clock_reset.u_rxb_rst_sync.stage1_q", "u_clock_reset.u_rxb_rst_sync.stage2_q",
    "u_clock_reset.u_tx_rst_sync.stage1_q", "u_clock_reset.u_tx_rst_sync.stage2_q",
    "u_clock_reset.u_rxa_loss_sync.stage1_q",
    "u_clock_reset.u_rxb_loss_sync.stage1_q",
    "u_clock_reset.u_tx_loss_sync.stage1_q",
]
modes = ["func"]
reason = "a low lock resets its link domain, which a reset synchronizer on the link clock releases, and sets only the first stage of the core's loss synchronizer, even while the PHY clock is stopped. The two later stages are cleared by the core reset alone, so core logic sees the loss as a level two core edges later"

# A scan chain that ends on a synchronizer's first stage gives that stage a
# second load, which the crossing entries above must reject.
[[fault]]
name = "chain_on_first_stage"
build = "openroad -exit -no_init tests/cases/chain_on_first_stage.tcl"
fails = "crossings"
