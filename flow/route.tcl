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

# Layer adjustments
# Every signal layer gives up 20% of its tracks to the detailed router. In
# r11, 0.5 on met1 and 0.3 on met2 doubled the overflow of the crossings
# between the write channel and the read strips, which go through the
# 62 um gaps between bank columns on met2 and met4.
set_global_routing_layer_adjustment met1-met4 0.2

# The router's summary per layer is kept with the congestion map. Overflow
# left after ten rounds is written down and the stage goes on, so that the
# detailed router and sign-off can report on the whole block. The router
# otherwise drops one clock net's spacing rule after each thirty rounds and
# starts again, for as long as overflow remains (r11, r17).
utl::teeStringBegin
try {
    global_route -congestion_iterations 10 -allow_congestion -verbose \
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
# The margin keeps repaired nets 30% under the ratio limit, since detailed
# routing lengthens some of them again.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
report_stage groute

write_db $out/groute.odb
stage_done groute
