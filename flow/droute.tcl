# Detailed route

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/antenna.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

utl::teeStringBegin
try {
    # A marker report after every round, so that a run that converges slowly
    # shows where its markers sit before it ends (r20 wrote none in ten
    # rounds).
    detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
} finally {
    set file [open $reports/route_detailed.txt w]
    puts $file [utl::teeStringEnd]
    close $file
}

# Antennas left after routing go to the ECO stage
utl::teeStringBegin
try { set violations [check_antennas -report_file $reports/route_antennas.txt] } finally { set text [utl::teeStringEnd] }
if {![string is integer -strict $violations]} {
    error "the antenna check returned no count: '$violations'"
}
set file [open $reports/route_antenna_summary.txt w]
puts $file "antenna violations after detailed routing: $violations nets"
puts $file $text
close $file

write_db $out/route.odb
stage_done route
