# Recovery and removal of every reset on the extracted final database

set script [file normalize [info script]]
set build [expr {[info exists ::env(EVB_BUILD)] ? $::env(EVB_BUILD) : "build/evb_slice"}]
set database [expr {[info exists ::env(RESET_DB)] ? $::env(RESET_DB) : "$build/final.odb"}]
set spef_dir [expr {[info exists ::env(RESET_SPEF)] ? $::env(RESET_SPEF) : ""}]
set sram_dir [expr {[info exists ::env(RESET_LIB)] ? $::env(RESET_LIB) : "[file dirname $database]/lib"}]
set report [expr {[info exists ::env(RESET_OUT)] ? $::env(RESET_OUT) : "build/checks/reset_timing.txt"}]
set root [file normalize [file join [file dirname $script] ..]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set modes {func shift}
set corners {ss_100C_1v60 ff_n40C_1v95}

# Each mode and corner gets a session of its own, as OpenSTA reads one
# library name once and an SDC read twice would add to the first.
if {![info exists ::env(RESET_SESSION)]} {
    set lines {}
    if {![file isfile $database]} { lappend lines "reset_timing FAIL: no database $database" }
    if {$spef_dir eq ""} { lappend lines "reset_timing FAIL: no parasitics folder given (RESET_SPEF)" }
    foreach corner $corners {
        foreach file [list $spef_dir/$corner.spef $sram_dir/${sram_master}_$corner.lib $kit/sky130_fd_sc_hd__$corner.lib] {
            if {![file isfile $file]} { lappend lines "reset_timing FAIL: missing $file" }
        }
    }

    if {![llength $lines]} {
        foreach mode $modes {
            foreach corner $corners {
                set ::env(RESET_SESSION) "$mode $corner"
                set status 0
                if {[catch {exec timeout 1800 [info nameofexecutable] -exit -no_init -threads 2 $script 2>@1} output options]} {
                    set status [lindex [dict get $options -errorcode] end]
                }
                set found [regexp -all -inline -line "^reset_timing $mode $corner .*\$" $output]
                lappend lines {*}$found
                if {![regexp -line "^reset_timing $mode $corner done\$" $output]} {
                    puts $output
                    lappend lines "reset_timing $mode $corner FAIL: session ended with status $status before its last section"
                }
            }
        }
    }

    set misses [llength [lsearch -all $lines *FAIL*]]
    set verdict [expr {$misses ? "reset_timing: FAIL ($misses lines with a miss)" : "reset_timing: PASS (no negative recovery or removal slack)"}]
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel "reset_timing database $database"
    puts $channel "reset_timing parasitics $spef_dir"
    foreach line $lines { puts $channel $line }
    puts $channel $verdict
    close $channel
    foreach line $lines { puts $line }
    puts $verdict
    exit [expr {$misses ? 1 : 0}]
}

# One session
lassign $::env(RESET_SESSION) mode corner
read_liberty $kit/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_dir/${sram_master}_$corner.lib
read_db $database
read_spef $spef_dir/$corner.spef
set ::clock_tree_built 1
read_sdc $root/constraints/evb_slice_$mode.sdc

# Bad cases alter the constraints here
if {[info exists ::env(RESET_EDIT)]} { source $::env(RESET_EDIT) }

set misses 0
proc report {text} {
    puts "reset_timing $::mode $::corner $text"
    if {[string match *FAIL* $text]} { incr ::misses }
}

set async_pins [all_registers -async_pins]
set found {}
report "asynchronous pins [llength $async_pins]"
if {![llength $async_pins]} { report "FAIL: no asynchronous reset or set pin found" }

# Worst path to every asynchronous pin from each start that reaches it. A
# query with -from a reset port takes many minutes here, so both sides are
# read once for all pins and sorted by start.
foreach side {max min} {
    set paths [find_timing_paths -to $async_pins -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 4]
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set reached($end) 1
        set key [list $side $start]
        if {![dict exists $found $key $end] || $slack < [dict get $found $key $end]} {
            dict set found $key $end $slack
        }
    }
}

proc worst {start side} {
    set key [list $side $start]
    if {![dict exists $::found $key]} { return {0 {} {} {}} }
    set worst ""
    set where ""
    set modules {}
    dict for {end slack} [dict get $::found $key] {
        dict incr modules [lindex [split $end .] 0]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where $end
        }
    }
    return [list [dict size [dict get $::found $key]] $worst $where $modules]
}

# One line per start. A port has no removal check, since the SDC gives the
# asynchronous inputs a length bound and no hold relation.
proc section {name start length is_port} {
    lassign [worst $start max] count recovery recovery_pin modules
    lassign [worst $start min] min_count removal removal_pin
    set result PASS
    if {!$count} {
        set result "FAIL: no recovery path"
    } elseif {$recovery < 0} {
        set result "FAIL: negative recovery slack"
    }
    if {$is_port} {
        set removal_text "removal none (asynchronous input, false path on hold)"
        if {$min_count} { set result "FAIL: $min_count removal paths from an asynchronous input" }
    } elseif {!$min_count} {
        set removal_text "removal none"
        if {$count} { set result "FAIL: no removal path" }
    } else {
        set removal_text [format "removal %.3f at %s" $removal $removal_pin]
        if {$removal < 0} { set result "FAIL: negative removal slack" }
    }
    set recovery_text [expr {$count ? [format "recovery %.3f at %s" $recovery $recovery_pin] : "recovery none"}]
    report "$name min_pulse ${length}ns pins $count $recovery_text $removal_text $result"
    if {[dict size $modules] && !$is_port} {
        report "$name drives [join [lmap module [lsort [dict keys $modules]] {format %s:%d $module [dict get $modules $module]}] { }]"
    }
}

# In shift every reset input is held by case analysis, so each asynchronous
# pin must be constant and no start may reach one through a timed path.
if {$mode eq "shift"} {
    set moving 0
    foreach pin $async_pins {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            incr moving
            if {$moving <= 5} { puts "  [get_full_name $pin] not constant" }
        }
    }
    if {$moving} {
        report "FAIL: $moving asynchronous pins not held constant"
    } else {
        report "every asynchronous pin held constant by case analysis, no recovery or removal check"
    }
}

# Reset inputs and their synchronizers
# Minimum pulses are from the interface document's resets table, and a
# synchronizer or tree leaf takes the length of the input behind it. The
# table is set only after read_sdc because the SDC runs at global level and
# its own variables (inputs, scan) would overwrite an earlier one.
set reset_inputs {
    rst_n 32
    rxa_lock 2
    rxb_lock 2
    tx_lock 2
}
set starts {}
dict for {port length} $reset_inputs {
    lappend starts [list $port $port $length 1]
}
# The loss synchronizers drive no reset pin. Their first stages are set by
# the lock inputs and their second stages cleared by a core tree leaf, so
# both are covered by the starts of those.
foreach {sync length} {
    u_core_rst_sync 32 u_cfg_rst_sync 32
    u_rxa_rst_sync 2
    u_rxb_rst_sync 2
    u_tx_rst_sync 2
} {
    lappend starts [list $sync u_clock_reset.$sync.stage2_q/Q $length 0]
}

# Core tree leaves, one per branch
set leaves [get_pins -quiet u_clock_reset.core_leaf_q*/Q]
if {[llength $leaves] != 11} { report "FAIL: [llength $leaves] core tree leaves found, 11 expected" }
foreach pin [lsort -dictionary [lmap pin $leaves {get_full_name $pin}]] {
    regexp {core_leaf_q\[(\d+)\]} $pin -> index
    lappend starts [list core_leaf_$index $pin 32 0]
}

foreach entry $starts {
    lassign $entry name start length is_port
    if {![llength [get_pins -quiet $start]] && ![llength [get_ports -quiet $start]]} {
        report "$name FAIL: start $start not found"
        continue
    }
    if {$mode eq "shift"} {
        lassign [worst $start max] count
        lassign [worst $start min] min_count
        set result [expr {$count + $min_count ? "FAIL: timed paths in shift" : "PASS"}]
        report "$name min_pulse ${length}ns recovery none removal none (held constant) $result"
    } else {
        section $name $start $length $is_port
    }
}

# The trunk releases the leaves through their data inputs
if {$mode eq "func"} {
    set leaf_inputs [get_pins -quiet u_clock_reset.core_leaf_q*/D]
    set slacks {max {} min {}}
    foreach side {max min} {
        foreach path [find_timing_paths -to $leaf_inputs -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
            if {![string match u_clock_reset.core_trunk_q/* [get_full_name [get_property $path startpoint]]]} continue
            dict lappend slacks $side [get_property $path slack]
        }
    }
    set setup [dict get $slacks max]
    set hold [dict get $slacks min]
    if {[llength $setup] != 11 || [llength $hold] != 11} {
        report "core_trunk FAIL: [llength $setup] setup and [llength $hold] hold paths to the leaves, 11 expected"
    } else {
        set setup_slack [tcl::mathfunc::min {*}$setup]
        set hold_slack [tcl::mathfunc::min {*}$hold]
        set result [expr {$setup_slack < 0 || $hold_slack < 0 ? "FAIL: negative slack" : "PASS"}]
        report [format "core_trunk to leaf D setup %.3f hold %.3f %s" $setup_slack $hold_slack $result]
    }

    # Every asynchronous pin must hang off one of the starts above
    set orphans 0
    foreach pin $async_pins {
        if {![info exists reached([get_full_name $pin])] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
            incr orphans
            if {$orphans <= 5} { puts "  [get_full_name $pin] reached by no listed reset" }
        }
    }
    if {$orphans} { report "FAIL: $orphans asynchronous pins reached by no listed reset" }
}

report done
if {$misses} { exit 1 }
