# evb_slice, functional mode

# Core clock and the register clock divided from it
create_clock -name clk_core -period 12.8 [get_ports clk_core]
set_clock_uncertainty -setup 0.384 [get_clocks clk_core]

create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clock_reset.u_divider.u_out_buf/X]
set_clock_uncertainty -setup 0.768 [get_clocks clk_cfg]

create_generated_clock -name clk_cfg_out -source [get_pins u_clock_reset.u_divider.u_out_buf/X] -divide_by 1 \
    [get_ports clk_cfg_out]
set_clock_uncertainty -setup 0.768 [get_clocks clk_cfg_out]

# Link clocks
create_clock -name clk_rxa -period 16.0 [get_ports clk_rxa]
create_clock -name clk_rxb -period 16.0 [get_ports clk_rxb]
create_clock -name clk_tx -period 16.0 [get_ports clk_tx]
set_clock_uncertainty -setup 0.48 [get_clocks {clk_rxa clk_rxb clk_tx}]

set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls held off, which selects the functional clock at every test
# mux and the functional data input at every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] evb_slice_common.sdc]
source /opt/signoff/sdc.tcl

# Input links on the west
set rxa_inputs [get_ports {in0_data* in0_valid in0_last in1_data* in1_valid in1_last}]
set rxb_inputs [get_ports {in2_data* in2_valid in2_last in3_data* in3_valid in3_last}]
set rxa [at_mean_arrival clk_rxa]
set rxb [at_mean_arrival clk_rxb]
set_input_delay {*}$rxa -max 6.4 $rxa_inputs
set_input_delay {*}$rxa -min 0.0 $rxa_inputs
set_input_delay {*}$rxb -max 6.4 $rxb_inputs
set_input_delay {*}$rxb -min 0.0 $rxb_inputs
set_output_delay {*}$rxa -max 6.4 [get_ports {in0_ready in1_ready}]
set_output_delay {*}$rxa -min 0.0 [get_ports {in0_ready in1_ready}]
set_output_delay {*}$rxb -max 6.4 [get_ports {in2_ready in3_ready}]
set_output_delay {*}$rxb -min 0.0 [get_ports {in2_ready in3_ready}]

# Output links on the east
set tx [at_mean_arrival clk_tx]
set tx_outputs [get_ports {out0_data* out0_valid out0_last out1_data* out1_valid out1_last}]
set_input_delay {*}$tx -max 7.2 [get_ports {out0_ready out1_ready}]
set_input_delay {*}$tx -min 0.0 [get_ports {out0_ready out1_ready}]
set_output_delay {*}$tx -max 7.2 $tx_outputs
set_output_delay {*}$tx -min 0.0 $tx_outputs

# Register port on the south, timed against the forwarded clock at its pin
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay -clock clk_cfg_out -max 14.0 $axi_inputs
set_input_delay -clock clk_cfg_out -min 0.0 $axi_inputs
set_output_delay -clock clk_cfg_out -max 14.0 $axi_outputs
set_output_delay -clock clk_cfg_out -min 0.0 $axi_outputs

# Scan ports. Every chain starts on clk_rxa registers and ends on clk_core
# registers, as the chain script orders them.
set rxa_scan [at_mean_arrival clk_rxa]
set core_scan [at_mean_arrival clk_core]

# Clock ports without a data role in this mode. scan_clk stops at the test
# muxes and takes the scan port budget, and clk_cfg_out carries the clock
# that the AXI delays count from. The delays below mark both as
# constrained and time no path.
set_input_delay {*}$core_scan -max 10.0 [get_ports scan_clk]
set_input_delay {*}$core_scan -min 0.0 [get_ports scan_clk]
set_output_delay -clock clk_cfg 0.0 [get_ports clk_cfg_out]

set_input_delay {*}$rxa_scan -max 10.0 [get_ports scan_in*]
set_input_delay {*}$rxa_scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_scan -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_scan -min 0.0 [get_ports scan_out*]

# Asynchronous inputs, each given the clock of the domain that it resets
set async_inputs [get_ports {rst_n rxa_lock rxb_lock tx_lock}]
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock clk_rxa 0.0 [get_ports rxa_lock]
set_input_delay -clock clk_rxb 0.0 [get_ports rxb_lock]
set_input_delay -clock clk_tx 0.0 [get_ports tx_lock]
# The reset and the lock inputs are asynchronous to every clock and reach
# only synchronizers and asynchronous set and reset pins, so they are
# bounded in length only.
set_max_delay 12.8 -ignore_clock_latency -from $async_inputs
# No hold relation exists for an asynchronous input.
set_false_path -hold -from $async_inputs

# Crossings between the link clocks and the core clock
foreach {launch capture} {
    clk_rxa clk_core  clk_core clk_rxa
    clk_rxb clk_core  clk_core clk_rxb
    clk_tx clk_core   clk_core clk_tx
} {
    # The link and core clocks are asynchronous. Every crossing is a
    # synchronizer, a Gray pointer or FIFO data qualified by one, so only
    # its length is bounded, to one core period.
    set_max_delay 12.8 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Asynchronous clocks have no hold relation.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Scan lockup latches, once the chains are stitched
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # A lockup latch passes only scan data from one clock tree to the next
    # tree's scan inputs, and every scan flop takes its scan input only while
    # scan_en is high, which the case analysis above rules out in this mode.
    # These paths are therefore bounded in length only, like a crossing.
    set_max_delay 12.8 -ignore_clock_latency -from $lockups
    # Scan data is never captured in this mode, so there is no hold relation.
    set_false_path -hold -from $lockups
}
