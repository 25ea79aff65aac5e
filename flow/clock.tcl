# Clock trees and post-tree repair

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 8

read_db $out/place.odb
read_constraints $sdc_func
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Trees
# The SRAM clock pins stay on the core clock net, so the builder balances
# them against the flops. Clock buffers come from the kit's clkbuf cells only,
# and the tree is built before the repair cell list is restricted, so that
# the root may take clkbuf_16.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set muxes {}
foreach name {core cfg rxa rxb tx} { lappend muxes [$block findInst u_clock_reset.u_${name}_mux.u_mux] }

# The builder moves the test muxes to the middle of their sinks, which
# leaves the port driving a millimetre of wire. They are held beside their
# clock pins.
foreach mux $muxes { $mux setPlacementStatus FIRM }

clock_tree_synthesis -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable \
    -sink_clustering_size 60 -sink_clustering_max_diameter 150 -distance_between_buffers 600 \
    -obstruction_aware -repair_clock_nets

# Root drivers
# A mux2_2 cannot drive the trunk to the root buffer in the middle of the
# die, so a clkbuf_16 goes in beside each mux. Put in before the tree, it
# hides the net from the builder.
set dbu [$block getDbUnitsPerMicron]

# The buffer that insert_buffer put on a net, whose name it numbers
proc net_buffer {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { return [$pin getInst] }
    }
    error "[$net getName] drives nothing"
}

foreach mux $muxes {
    lassign [$mux getLocation] x y
    set net [[$mux findITerm X] getNet]
    set name [regsub {^u_clock_reset\.u_(\w+)_mux\.u_mux$} [$mux getName] {\1}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]] \
        -buffer_name ${name}_clock_root -net_name ${name}_clock_root_net
    set tree_root($name) [[[net_buffer $net] findITerm X] getNet]
}
set_dont_use $dont_use

# Nets of a tree, from its root net down through the clock buffers
proc tree_nets {root} {
    set pending [list $root]
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && [$next getName] ne "clk_cfg_out"} { lappend pending $next }
        }
    }
    return $nets
}

# Divider at the core root
# The divider flops are moved from their leaf to the net of the core mux
# output, ahead of the balanced branches. Clocked at a leaf, they would add
# the whole core insertion to clk_cfg.
set core_root $tree_root(core)
foreach name {u_clock_reset.u_divider.count_q u_clock_reset.u_divider.out_q} {
    set pin [$block findITerm $name/CLK]
    $pin disconnect
    $pin connect $core_root
}

# Forwarded register clock from a leaf of the cfg tree
set cfg_root $tree_root(cfg)
set out_buffer [$block findInst u_clock_reset.u_cfg_out_buf]
lassign [$out_buffer getLocation] out_x out_y
set nearest ""
foreach net [tree_nets $cfg_root] {
    set leaf 0
    set driver ""
    foreach pin [$net getITerms] {
        set master [[[$pin getInst] getMaster] getName]
        if {[$pin isInputSignal] && [regexp {__(s?df|sdlclkp)} $master]} { set leaf 1 }
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {!$leaf || $driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $out_x) + abs($y - $out_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $net] }
}
if {$nearest eq ""} { error "the cfg tree has no leaf buffer" }
set pin [$out_buffer findITerm A]
$pin disconnect
$pin connect [lindex $nearest 1]
puts "clk_cfg_out tapped from [[lindex $nearest 1] getName]"

# Constraints after the tree
# The port budgets count from the mean arrival of the built tree, so the
# SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Latency at every flop and SRAM clock pin of one clock, in ns. Clock gates
# and lockup latches are left out, and so is the divider at the root.
proc sink_latencies {clock} {
    set latencies {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match u_clock_reset.u_divider.* [get_full_name $pin]]} continue
        if {[regexp {dlclkp|dlxtn} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend latencies [get_property $pin arrival_max_rise]
    }
    return $latencies
}

proc latency_summary {clock} {
    set values [sink_latencies $clock]
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}] [llength $values]]
}

# cfg tree padding
# The cfg tree is small, so its leaves land well before the core leaves.
# Clock buffers go in at its root until the mean arrivals agree within
# 0.1 ns, which keeps core-to-cfg paths at a plain cycle both ways.
lassign [[[$cfg_root getFirstOutput] getInst] getLocation] mux_x mux_y
for {set pad 0} {$pad < 12} {incr pad} {
    set core_mean [lindex [latency_summary clk_core] 2]
    set cfg_mean [lindex [latency_summary clk_cfg] 2]
    puts [format "cfg pad %d: core mean %.3f ns, cfg mean %.3f ns" $pad $core_mean $cfg_mean]
    set gap [expr {$core_mean - $cfg_mean}]
    if {$gap < 0.1} break
    set cell [expr {$gap > 0.3 ? "sky130_fd_sc_hd__clkdlybuf4s25_1" : "sky130_fd_sc_hd__clkbuf_2"}]
    insert_buffer -net [get_nets [$cfg_root getName]] -buffer_cell $cell \
        -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu + 2.72}]] \
        -buffer_name cfg_pad_$pad -net_name cfg_pad_net_$pad
    set cfg_root [[[net_buffer $cfg_root] findITerm X] getNet]
    estimate_parasitics -placement
}

proc clock_report {file} {
    global slow_corner
    set channel [open $file w]
    puts $channel [format "%-12s %8s %8s %8s %8s %7s" clock min_ns max_ns mean_ns spread_ns sinks]
    foreach clock {clk_core clk_cfg clk_rxa clk_rxb clk_tx} {
        lassign [latency_summary $clock] low high mean count
        puts $channel [format "%-12s %8.3f %8.3f %8.3f %8.3f %7d" $clock $low $high $mean [expr {$high - $low}] $count]
    }
    close $channel
    report_clock_skew -setup -corner $slow_corner >> $file
    report_clock_latency >> $file
    puts [exec cat $file]
}
clock_report $reports/cts_clocks_built.txt

# Legal placement of the tree
legalize
estimate_parasitics -placement

# Setup repair at the slow corner. Hold is repaired in a session of its own
# with the fast corner alone, since with both corners loaded the divided
# and forwarded clocks take slow latencies at the fast corner.
repair_timing -setup -setup_margin 0.05 -max_utilization 60
legalize
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage cts
clock_report $reports/cts_clocks.txt

write_db $out/cts.odb
stage_done cts
