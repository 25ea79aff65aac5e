# Detailed route

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/groute.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Ten rounds bound the stage while global routing still leaves overflow;
# the markers left are in the report.
detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter 10 -verbose 1

write_db $out/route_raw.odb

# Antennas
# One round of diodes on the routed nets, then the router again, as often as
# violations are left, up to three rounds. The margin keeps repaired nets 10%
# under the ratio limit. The count before and after each round is kept.
proc count_antennas {report} {
    utl::teeStringBegin
    try { set nets [check_antennas -report_file $report] } finally { set text [utl::teeStringEnd] }
    if {![string is integer -strict $nets]} {
        error "the antenna check returned no count: '$nets'"
    }
    return [list $nets $text]
}
set summary {}
lassign [count_antennas $reports/route_antennas_0.txt] violations text
lappend summary "before repair: $violations nets"
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route -output_drc $reports/route_drc.rpt \
        -droute_end_iter 10 -verbose 1
    lassign [count_antennas $reports/route_antennas_$round.txt] violations text
    lappend summary "after round $round: $violations nets"
}
set file [open $reports/route_antenna_summary.txt w]
puts $file [join $summary \n]
puts $file $text
close $file

write_db $out/route.odb
stage_done route
