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
