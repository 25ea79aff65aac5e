# Antenna repair on the global route

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/groute.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $padded_masters -left 1 -right 1

# Jumpers go in before detailed routing, with a margin of 30% on the ratio,
# since the routed wires run longer than their guides. Diodes are left out
# unless ANTENNA_DIODES is set: with about 9,400 of them (two rounds on r21's
# global route) the detailed router still had 19,269 markers after four
# rounds, most where the west strip meets the south strip, while the same
# block without them had 6,506 after four and 23 after nine (run r21n). The
# nets that jumpers cannot mend (met3 and met4, about 1,060) stay open for
# the sign-off antenna check. A round of diodes on the global route can
# also stop the router's reroute with GRT-0183 (heap underflow), as in r21's
# first attempt on this tree and in run fg.
set iterations [expr {[info exists ::env(ANTENNA_ITERATIONS)] ? $::env(ANTENNA_ITERATIONS) : 2}]
set diodes [expr {[info exists ::env(ANTENNA_DIODES)] ? $::env(ANTENNA_DIODES) : 0}]
utl::teeStringBegin
try {
    if {$iterations > 0} {
        repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations $iterations -ratio_margin 30
        if {$diodes} {
            repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations $iterations -ratio_margin 30
        }
    } else {
        puts "antenna repair left out: it failed twice on this global route"
    }
} finally {
    set text [utl::teeStringEnd]
    set file [open $reports/antenna_repair.txt w]
    puts $file $text
    close $file
}
# What is left for the sign-off antenna check
utl::teeStringBegin
try { set violations [check_antennas -report_file $reports/antenna_left.txt] } finally { set text [utl::teeStringEnd] }
if {![string is integer -strict $violations]} {
    error "the antenna check returned no count: '$violations'"
}
set file [open $reports/antenna_summary.txt w]
puts $file "antenna violations on the global route after repair: $violations nets"
puts $file $text
close $file
# The repair's own legalization leaves a few diodes against padded cells
# (DPL-0011 in run fg), so the diodes are legalized once more.
detailed_placement
check_placement -verbose
global_connect

write_db $out/antenna.odb
stage_done antenna
