# Repair and legal placement

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]

read_db $out/global.odb
read_constraints $sdc_func
check_constraints
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Port buffers
# Each signal port gets a buffer at its pin. buffer_ports passes over inputs
# under case analysis, so scan_en and test_mode are freed for it.
# The input buffers sit beyond the west macros, about 500 um from their
# pins, and a port brings no diffusion to its net: in r24's routed block
# 113 port nets broke the antenna rule, in1_last at a met4 side-area ratio
# of 3,846 against 400 on a buf_1 input (gate area 0.1965 um2), more than
# ten diodes' worth. A buf_8 input (0.7425 um2) takes the ratio below what
# one sink diode allows.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_8
buffer_ports -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set_placement_padding -masters $padded_masters -left 1 -right 1
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_utilization 60
legalize

# Buffer chains of the repair
# repair_timing can leave runs of buf_1 rebuffers, each driving the next
# alone. On t1 one run of 20 sat on the kept-number update path and cost
# about 3.5 ns, and on h1 the second repair made a new run of 12. Runs of
# three or more are taken out after each repair, and the paths are repaired
# once more after the first.
proc single_rebuffer_load {inst} {
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend loads [$term getInst] }
    }
    if {[llength $loads] != 1 || [$net getBTermCount] > 0} { return NULL }
    set load [lindex $loads 0]
    if {![string match rebuffer* [$load getName]] || ![string match *__buf_* [[$load getMaster] getName]]} { return NULL }
    return $load
}

# remove_buffers takes names, and strips every buffer of the block, clock
# trees too, when none of them matches, so the count is checked.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    array set fed {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match *__buf_* [[$inst getMaster] getName]]} continue
        set load [single_rebuffer_load $inst]
        if {$load ne "NULL"} { set fed([$load getName]) 1 }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name] || ![string match *__buf_* [[$inst getMaster] getName]] || [info exists fed($name)]} continue
        set run [list $name]
        set next [single_rebuffer_load $inst]
        while {$next ne "NULL"} {
            lappend run [$next getName]
            set next [single_rebuffer_load $next]
        }
        if {[llength $run] >= 3} { lappend chained {*}$run }
    }
    puts "rebuffer chains: [llength $chained] buffers in runs of three or more"
    if {[llength $chained]} {
        set before [llength [$block getInsts]]
        remove_buffers {*}$chained
        set removed [expr {$before - [llength [$block getInsts]]}]
        if {$removed != [llength $chained]} {
            error "remove_buffers took $removed instances out, expected [llength $chained]"
        }
    }
    return [llength $chained]
}

if {[remove_rebuffer_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.1 -max_utilization 60
    legalize
    remove_rebuffer_chains
    legalize
}

# Timing repair and legalization move cells and leave some long nets, mostly
# on the reset trees, over the slew limit again.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# The functional mode holds scan_en and test_mode constant, and
# repair_design passes over constant nets, so the scan enable tree and the
# test-mode reset bypass nets are repaired with those cases lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize
optimize_mirroring
check_placement -verbose

# Supplies of every added cell
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $out/place.odb
write_def $out/place.def
stage_done place

