# Global route and antenna repair

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/hold.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $padded_masters -left 1 -right 1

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
# Every signal layer gives up 20% of its tracks to the detailed router.
# Keeping back 60% of met1 and 45% of met2 instead (run fg) left 45,643
# overflow after fifty rounds, against 185 at 20% (r19).
set adjustments [expr {[info exists ::env(LAYER_ADJUST)] ? $::env(LAYER_ADJUST) : {met1 0.2 met2 0.2 met3 0.2 met4 0.2}}]
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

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
# Repair on the global route, unless ROUTE_REPAIR is 0. The stage reports
# before r23 missed the paths to clock gate enables, which set the worst
# slack: on r22b's tree the repair took it from -4.23 to -1.63 ns after the
# second route. The figures that had left it out after r20 (-2.28 ns before
# the repair, -9.73 after) came from those reports.
if {[info exists ::env(ROUTE_REPAIR)] ? $::env(ROUTE_REPAIR) : 1} {
    source [file join [file dirname [info script]] route_repair.tcl]
}
if {[regexp {GRT-0115} $text]} {
    puts "global route left overflow, see $reports/route_congestion.rpt"
}

check_placement -verbose

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
report_stage groute

write_db $out/groute.odb
stage_done groute
