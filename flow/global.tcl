# Global placement and scan chains

# Placement and its repair look at setup alone, so the slow corner is enough
set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]

read_db $out/pdn.odb

# The scan inputs are open until the chains are stitched, so check_setup
# waits until then.
read_constraints $sdc_func
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# The block is mostly SRAM, so the free rows are at about 12%. A target
# density of 0.5 keeps the logic of each unit together near its pins.
# Timing-driven placement triples the run time. GPL_TIMING_DRIVEN=0 turns
# it off for trials.
source [file join [file dirname [info script]] fences.tcl]

set timing_driven [expr {[info exists ::env(GPL_TIMING_DRIVEN)] ? $::env(GPL_TIMING_DRIVEN) : 1}]
set placer_options [list -density 0.5 -pad_left 1 -pad_right 1]
if {$timing_driven} {
    lappend placer_options -timing_driven
}
if {[info exists ::env(GPL_MAX_PHI_COEF)]} {
    lappend placer_options -max_phi_coef $::env(GPL_MAX_PHI_COEF)
}
global_placement {*}$placer_options

source [file join [file dirname [info script]] chains.tcl]
check_constraints

# Legal placement, so that CI can judge macros, keep-outs and supplies here
set_placement_padding -masters $padded_masters -left 1 -right 1
legalize
check_placement -verbose
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $out/global.odb
stage_done global
