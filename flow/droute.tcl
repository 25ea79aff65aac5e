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

# Antennas
# Counted only. One round of repair here (r18: 10,258 diodes for 2,245
# nets) left the router at 7,961 markers after seven passes, against 39
# without it, so the violations stay open until diodes go in before routing.
utl::teeStringBegin
try { set violations [check_antennas -report_file $reports/route_antennas.txt] } finally { set text [utl::teeStringEnd] }
if {![string is integer -strict $violations]} {
    error "the antenna check returned no count: '$violations'"
}
set summary [list "antenna violations after detailed routing: $violations nets"]
set file [open $reports/route_antenna_summary.txt w]
puts $file [join $summary \n]
puts $file $text
close $file

write_db $out/route.odb
stage_done route
