# Detailed route, then diodes on the routed nets that still break the
# antenna rule, each round followed by an incremental detailed route

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/antenna.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $padded_masters -left 1 -right 1

# A marker report after every round, so that a run that converges slowly
# shows where its markers sit before it ends (r20 wrote none in ten
# rounds).
proc route_round {name} {
    utl::teeStringBegin
    try {
        detailed_route -output_drc $::reports/${name}_drc.rpt -drc_report_iter_step 1 -verbose 1
    } finally {
        set file [open $::reports/${name}_detailed.txt w]
        puts $file [utl::teeStringEnd]
        close $file
    }
}

proc antenna_count {name} {
    utl::teeStringBegin
    try { set violations [check_antennas -report_file $::reports/${name}_antennas.txt] } finally { set text [utl::teeStringEnd] }
    if {![string is integer -strict $violations]} {
        error "the antenna check returned no count: '$violations'"
    }
    return $violations
}

route_round route
set violations [antenna_count route]
set summary [list "antenna violations after detailed routing: $violations nets"]

# Diodes go in after routing. Put in on the global route (run r21, about
# 9,400 of them) they left the router at 19,269 markers after four rounds;
# put in on r21n's routed block (1,635 nets, 8,466 diodes at a 10% margin)
# they were routed to 91 markers in eleven incremental rounds (14 minutes on
# 7 threads) and left 58 nets over the ratio.
# In r22 the first round's incremental route was still at 2,241 markers
# after ten rounds, with two thirds of the stage's time-out spent, so the
# rounds are off unless ROUTE_ANTENNA_ROUNDS is set, and the nets over the
# ratio stay open for the sign-off antenna check.
set rounds [expr {[info exists ::env(ROUTE_ANTENNA_ROUNDS)] ? $::env(ROUTE_ANTENNA_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
    utl::teeStringBegin
    try {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    } finally {
        set file [open $reports/route_antenna_repair_$round.txt w]
        puts $file [utl::teeStringEnd]
        close $file
    }
    global_connect
    route_round route_antenna_$round
    set violations [antenna_count route_antenna_$round]
    lappend summary "antenna violations after diode round $round and its routing: $violations nets"
}

# Antennas left go to the ECO stage
set file [open $reports/route_antenna_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

write_db $out/route.odb
stage_done route
