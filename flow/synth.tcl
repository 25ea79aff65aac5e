# Synthesis of evb_slice to sky130_fd_sc_hd

yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(EVB_BUILD)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $out/lib/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib
file mkdir $out/reports

# Kit cells and SRAMs as black boxes
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib

# Sources, package first
if {[info exists ::env(EVB_RTL)]} {
    set sources $::env(EVB_RTL)
} else {
    set sources [list $root/rtl/evb_pkg.sv]
    foreach file [lsort [glob $root/rtl/*.sv]] {
        if {[file tail $file] ne "evb_pkg.sv"} { lappend sources $file }
    }
}
# EVENTS keeps its RTL default unless the environment sets it
set parameters {}
if {[info exists ::env(EVENTS)] && $::env(EVENTS) ne ""} { lappend parameters -G EVENTS=$::env(EVENTS) }
read_slang --top evb_slice {*}$parameters {*}$sources
hierarchy -check -top evb_slice

# The clock muxes, gates, buffers, the delay cell and the SRAMs are placed by
# hand in the RTL and must reach the layout unchanged.
setattr -set keep 1 t:sky130_fd_sc_hd__* t:sky130_sram_*
select -assert-min 10 t:sky130_sram_2kbyte_1rw1r_32x512_8

# Generic synthesis
synth -top evb_slice -flatten -run begin:fine
opt -full
techmap
opt -fast

# Registers take the names of their outputs, so that sign-off and the scan
# script can find them (the synchronizer first stages are named stage1_q).
yosys rename -wire -move-to-cell t:\$_*DFF*

# Mapping
set dont_use {*lpflow* *probe* *clkbuf_16 *dlygate* *clkdlybuf* *dfbbn* *dfsbp* *dfrbp* *dfxbp* *dlx* *dlr* *sdlclkp* *dlclkp* *buf_16 *inv_16}
set exclude {}
foreach pattern $dont_use { lappend exclude -dont_use $pattern }
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFF_N_} 01 -cell {$_DFF_NN0_} 01
dfflibmap -liberty $slow_lib {*}$exclude
opt_clean
# ABC buffers, sizes and times the mapped logic against a drive and a load
# that it is given. Without them it sees the unbuffered fanouts of hundreds
# as its critical paths and recovers area everywhere else, and the tracker's
# 32-bit serial compares came out about twenty cells deep (trials t1 and u1:
# -1.5 and -1.4 ns at placement, -2.6 ns at global route). The target leaves
# 4.8 ns of the 12.8 ns period for clock-to-output, setup, uncertainty and
# wires.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__inv_2"
puts $constraints "set_load 0.005"
close $constraints
abc -liberty $slow_lib -constr $out/abc.constr -D 8000 {*}$exclude
opt_clean -purge

# Constants and netlist clean-up
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge
check -assert -mapped
select -assert-count 10 t:sky130_sram_2kbyte_1rw1r_32x512_8

tee -o $out/reports/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
