# Antenna repair on the global route

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/groute.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $padded_masters -left 1 -right 1

# Jumpers and diodes go in before detailed routing, with a margin of 30% on
# the ratio, since the routed wires run longer than their guides. One round
# after detailed routing (r18) left the router at 7,961 markers. In run fg
# two rounds took the violations from 3,158 to 104, and a third stopped in
# the router's reroute with GRT-0183.
set iterations [expr {[info exists ::env(ANTENNA_ITERATIONS)] ? $::env(ANTENNA_ITERATIONS) : 2}]
utl::teeStringBegin
try {
    if {$iterations > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin 30
    } else {
        puts "antenna repair left out: it failed twice on this global route"
    }
} finally {
    set text [utl::teeStringEnd]
    set file [open $reports/antenna_repair.txt w]
    puts $file $text
    close $file
}
# The repair's own legalization leaves a few diodes against padded cells
# (DPL-0011 in run fg), so the diodes are legalized once more.
detailed_placement
check_placement -verbose
global_connect

write_db $out/antenna.odb
stage_done antenna
