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
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter 10 -verbose 1

utl::teeStringBegin
try { check_antennas -report_file $reports/route_antennas.txt } finally { set text [utl::teeStringEnd] }
set file [open $reports/route_antenna_summary.txt w]
puts $file $text
close $file

write_db $out/route.odb
stage_done route
