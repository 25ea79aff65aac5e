# Global route and antenna repair

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/hold.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Placement regions end here. The antenna repair legalizes its diodes
# without regard to groups and failed inside the fences (DPL-0036).
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# Non-default rules end here. With overflow left, the router drops one
# clock net's rule after each set of rounds and starts again; in the
# reroute after antenna repair it did so until the stage's time-out (r17).
# The tree's root nets then keep the default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "non-default rules removed from $ndr_nets nets"

# Layer adjustments
# Every signal layer gives up 20% of its tracks to the detailed router. In
# r11, 0.5 on met1 and 0.3 on met2 doubled the overflow of the crossings
# between the write channel and the read strips, which go through the
# 62 um gaps between bank columns on met2 and met4.
set_global_routing_layer_adjustment met1-met4 0.2

# The router's summary per layer is kept with the congestion map. Overflow
# left after fifty rounds is written down and the stage goes on, so that the
# detailed router and sign-off can report on the whole block.
utl::teeStringBegin
try {
    global_route -congestion_iterations 50 -allow_congestion -verbose \
        -congestion_report_file $reports/route_congestion.rpt
} finally {
    set text [utl::teeStringEnd]
    set file [open $reports/route_global.txt w]
    puts $file $text
    close $file
}
if {[regexp {GRT-0115} $text]} {
    puts "global route left overflow, see $reports/route_congestion.rpt"
}

# Antennas
# Repair is left to the detailed route stage. At global route each round
# reroutes every net that it touched (23,827 nets after one round, r18), and
# with overflow left that reroute ran past an hour in r17 and r18.

check_placement -verbose

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
report_stage groute

write_db $out/groute.odb
stage_done groute
