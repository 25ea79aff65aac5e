# Timing, area and utilization reports of a stage

proc clock_summary {clocks corner delay} {
    set lines {}
    foreach clock $clocks {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst ""
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
        if {$worst eq ""} {
            lappend lines [format "%-12s %-14s %s" $clock $corner "no paths"]
        } else {
            lappend lines [format "%-12s %-14s worst %8.3f ns  total %10.3f ns  endpoints %d" \
                $clock $corner $worst $total [llength $paths]]
        }
    }
    return [join $lines \n]
}

proc report_stage {stage} {
    global reports slow_corner fast_corner
    set clocks {}
    foreach clock [all_clocks] { lappend clocks [get_name $clock] }

    # A stage times only the corners that it loaded
    set file [open $reports/${stage}_timing.txt w]
    if {$slow_corner in $::corners} {
        puts $file "setup at $slow_corner"
        puts $file [clock_summary $clocks $slow_corner max]
        report_checks -path_delay max -corner $slow_corner -group_path_count 10 -fields {slew cap fanout} \
            -format full_clock_expanded > $reports/${stage}_setup_paths.txt
    }
    if {$fast_corner in $::corners} {
        puts $file "hold at $fast_corner"
        puts $file [clock_summary $clocks $fast_corner min]
        report_checks -path_delay min -corner $fast_corner -group_path_count 10 \
            -format full_clock_expanded > $reports/${stage}_hold_paths.txt
    }
    close $file

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area > $reports/${stage}_area.txt
    puts [exec cat $reports/${stage}_timing.txt]
}
