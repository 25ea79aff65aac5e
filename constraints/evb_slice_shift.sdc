# evb_slice, scan shift mode

# scan_clk reaches every flop through the five test muxes
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode selects scan_clk at every test mux, and the scan enable selects
# the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] evb_slice_common.sdc]
source /opt/signoff/sdc.tcl

# Ports
# Every port but scan_clk gets the scan port budget, so that all are
# constrained. The functional clock ports stop at the test muxes, and
# clk_cfg_out carries scan_clk, so their delays time no path.
set scan [at_mean_arrival scan_clk]
set inputs [get_ports * -filter "direction == input && name != scan_clk"]
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# Static inputs
# The chains shift with rst_n high and the lock inputs low, as the scan shift
# test runs them. A 12.8 ns bound on rst_n could not hold on top of the
# 10 ns port budget and the tree (r18: recovery -24.2 ns).
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports {rxa_lock rxb_lock tx_lock}]
