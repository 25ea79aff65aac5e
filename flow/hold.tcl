# Hold repair at the fast corner, one mode a session

# With the slow corner loaded as well, the divided and forwarded clocks take
# slow latencies up to the divider at the fast corner, and repair would
# chase hold misses that sign-off, one corner at a time, does not see. The
# shift constraints cannot replace the functional ones in one session, since
# OpenSTA keeps an input delay that has a reference pin.
set stage_corners ff_n40C_1v95
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8
if {![info exists hold_mode]} { set hold_mode func }

if {$hold_mode eq "func"} {
    read_db $out/cts.odb
    set ::clock_tree_built 1
    read_constraints $sdc_func
} else {
    read_db $out/hold_func.odb
    set ::clock_tree_built 1
    read_constraints $sdc_shift
}
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_utilization 60
legalize
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
if {$hold_mode eq "func"} {
    report_stage hold
    write_db $out/hold_func.odb
} else {
    report_stage hold_shift
    write_db $out/hold.odb
}
stage_done hold_$hold_mode
