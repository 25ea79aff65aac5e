# Insertion delay and skew of the built clock trees

set script [file normalize [info script]]
set build [expr {[info exists ::env(EVB_BUILD)] ? $::env(EVB_BUILD) : "build/evb_slice"}]
set database [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "$build/final.odb"}]

# Folder of extracted parasitics, one CORNER.spef a corner, or none
set spef_dir [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]

set modes {func shift}
set all_corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set judged_corner ss_100C_1v60

# Limits of the specification, skew then insertion, in ns
set limits {
    func {
        clk_core {0.6 3.5}
        clk_cfg {0.5 3.5}
        clk_rxa {0.5 3.0}
        clk_rxb {0.5 3.0}
        clk_tx {0.5 3.0}
    }
    shift {
        scan_clk {0.5 3.0}
    }
}

# Each mode and corner is timed in an openroad session of its own. With
# several corners loaded, the latency of the generated clk_cfg mixes them,
# and a second SDC read in one session would add to the first.
if {![info exists ::env(SKEW_SESSION)]} {
    if {![file isfile $database]} {
        puts "clock_skew: FAIL: no database $database"
        exit 1
    }
    if {$spef_dir ne ""} {
        foreach corner $all_corners {
            if {![file isfile $spef_dir/$corner.spef]} {
                puts "clock_skew: FAIL: no parasitics $spef_dir/$corner.spef"
                exit 1
            }
        }
    }

    set results {}
    foreach mode $modes {
        foreach corner $all_corners {
            set ::env(SKEW_SESSION) "$mode $corner"
            set status 0
            if {[catch {exec timeout 1800 [info nameofexecutable] -exit -no_init -threads 4 $script 2>@1} output options]} {
                set status [lindex [dict get $options -errorcode] end]
            }
            puts $output
            set lines [regexp -all -inline -line "^clock_skew $mode $corner .*\$" $output]
            lappend results {*}$lines
            set done [regexp -line "^clock_skew $mode $corner done\$" $output]
            if {!$done || ($status ne "0" && [lsearch $lines *FAIL*] < 0)} {
                lappend results "clock_skew $mode $corner FAIL: session ended with status $status"
            }
        }
    }

    puts "\nclock_skew: summary"
    foreach line $results { puts $line }
    set misses [llength [lsearch -all $results *FAIL*]]
    if {$misses} {
        puts "clock_skew: FAIL ($misses lines with a miss)"
        exit 1
    }
    puts "clock_skew: PASS (insertion and skew within the limits at $judged_corner)"
    exit 0
}

# One session
lassign $::env(SKEW_SESSION) mode corner
set stage_corners [list $corner]
source [file join [file dirname $script] .. flow setup.tcl]
set_thread_count 4

read_db $database

# Bad cases alter the database here
if {[info exists ::env(SKEW_EDIT)]} { source $::env(SKEW_EDIT) }
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set_corner_rc
if {$spef_dir ne ""} {
    read_spef -corner $corner $spef_dir/$corner.spef
    set parasitics "extracted, $spef_dir/$corner.spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}
puts "clock_skew $mode $corner parasitics $parasitics"

set misses 0
proc report {text} {
    puts "clock_skew $::mode $::corner $text"
    if {[string match *FAIL* $text]} { incr ::misses }
}

# Arrival of the late clock edge at a pin, in ns
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        report "FAIL: no clock arrival at [get_full_name $pin]"
        return ""
    }
    return $value
}

# The divider flops are clocked at the root of the core tree, ahead of the
# balanced branches, and their clock-to-output belongs to the clk_cfg
# insertion. They are therefore reported on their own and kept out of the
# skew of the tree that clocks them.
set divider_pins [get_pins u_clock_reset.u_divider.*/CLK]
set divider_names [lmap pin $divider_pins {get_full_name $pin}]
if {[llength $divider_pins] != 2} { report "FAIL: [llength $divider_pins] divider flops found, 2 expected" }

# Sinks: every flop, latch and SRAM clock pin that the clock reaches
set reached {}
dict for {clock limit} [dict get $limits $mode] {
    lassign $limit skew_limit insertion_limit
    if {[llength [get_clocks -quiet $clock]] != 1} {
        report "$clock FAIL: clock not defined"
        continue
    }
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        dict set reached $name 1
        if {$name in $divider_names} continue
        set value [arrival $pin]
        if {$value ne ""} { lappend arrivals [list $value $name] }
    }
    if {![llength $arrivals]} {
        report "$clock FAIL: no sink"
        continue
    }

    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set sum 0.0
    foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
    set mean [expr {$sum / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set figures [format "%-9s sinks %5d insertion min %.3f max %.3f mean %.3f skew %.3f" \
        $clock [llength $arrivals] $earliest $latest $mean $skew]

    if {$corner eq $judged_corner} {
        set insertion_result [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
        set skew_result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        set verdict "insertion $insertion_result (limit $insertion_limit) skew $skew_result (limit $skew_limit)"
    } else {
        set verdict "not judged"
    }
    report "$figures $verdict earliest $earliest_pin latest $latest_pin"
}

# In func, clk_cfg counts from the clk_core pin, since OpenSTA adds the
# latency of clk_core up to the divider output to every clk_cfg arrival.
foreach pin $divider_pins {
    set value [arrival $pin]
    if {$value ne ""} { report [format "divider %s at %.3f, not in the skew" [get_full_name $pin] $value] }
}
if {$mode eq "func"} {
    set value [arrival [get_pins u_clock_reset.u_divider.u_out_buf/X]]
    if {$value ne ""} { report [format "divider output at %.3f, counted in the clk_cfg insertion" $value] }
}

# Every register clock pin must belong to a measured clock
set unmeasured 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
        incr unmeasured
        if {$unmeasured <= 5} { puts "  [get_full_name $pin] on no measured clock" }
    }
}
if {$unmeasured} { report "FAIL: $unmeasured register clock pins on no measured clock" }

report done
if {$misses} { exit 1 }
