# Global and detailed routing

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global route
# Each signal layer gives up 20% of its tracks to the global router, which
# leaves the detailed router room at the SRAM pin edges and between the met4
# straps of the grid.
set_global_routing_layer_adjustment met1-met4 0.2

# The router's summary per layer is kept with the congestion map, which
# marks any overflow at the gaps between bank columns. An overflowing
# result stops the stage here rather than in hours of detailed routing.
utl::teeStringBegin
try {
    global_route -congestion_iterations 20 -allow_congestion -verbose \
        -congestion_report_file $reports/route_congestion.rpt
} finally {
    set text [utl::teeStringEnd]
    set file [open $reports/route_global.txt w]
    puts $file $text
    close $file
}
if {[regexp {GRT-0115} $text]} {
    error "global route overflows, see $reports/route_congestion.rpt"
}

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

utl::teeStringBegin
try { check_antennas -report_file $reports/route_antennas.txt } finally { set text [utl::teeStringEnd] }
set file [open $reports/route_antenna_summary.txt w]
puts $file $text
close $file

write_db $out/route.odb
stage_done route
