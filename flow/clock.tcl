# Clock trees with a hand-built core trunk, and post-tree repair

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

read_db $out/place.odb
read_constraints $sdc_func
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]

proc clock_buffer_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[regexp {__clk(buf|dlybuf)} [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
set placed_buffers [clock_buffer_count]
set dbu [$block getDbUnitsPerMicron]
set muxes {}
foreach name {core cfg rxa rxb tx} { lappend muxes [$block findInst u_clock_reset.u_${name}_mux.u_mux] }
foreach mux $muxes { $mux setPlacementStatus FIRM }

# Clock nets of a root, with every gated net below it
proc gated_nets_below {root} {
    set pending [list $root]
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm GCLK] getNet]
            if {$out ne "NULL"} { lappend pending $out }
        }
    }
    return $nets
}

proc net_names {nets} {
    set names {}
    foreach net $nets { lappend names [$net getName] }
    return $names
}

set tree_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Core sinks
# Every pin on the core mux output is taken off the net. The divider flops
# go back on the root net, the SRAM clock pins onto the nearest leaf net
# after the tree, and the flops and gates onto the trunk.
set core_mux [$block findInst u_clock_reset.u_core_mux.u_mux]
set core_net [[$core_mux findITerm X] getNet]
set divider_pins {}
set sram_pins {}
set tap_sinks {}
foreach pin [$core_net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match u_clock_reset.u_divider.* [$inst getName]]} {
        lappend divider_pins $pin
    } elseif {[[$inst getMaster] isBlock]} {
        lappend sram_pins $pin
    } else {
        lappend tap_sinks $pin
    }
}
foreach pin [concat $divider_pins $sram_pins $tap_sinks] { $pin disconnect }
puts "core sinks: [llength $tap_sinks] on taps, [llength $sram_pins] SRAM pins, [llength $divider_pins] divider flops"

# Link and register trees
# Leaf clusters of 20 sinks within 80 um, since r22b's clusters of 60 sinks
# spread over up to 560 um and read up to 1.03 ns of clock slew at tt
# against the sign-off limit of 150 ps. Without -clk_nets the builder takes
# the clocks from the constraints, and only then does it balance the gated
# branches of each clock. The core sinks are off their net by now, so it
# skips clk_core. Clock net repair acts on every clock net, the core gated
# nets included, so it waits for the second call.
clock_tree_synthesis -buf_list $tree_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 80 -distance_between_buffers 600 \
    -obstruction_aware

# Gates to the middle of their flops
# A gate that drives a millimetre-wide group is moved to the centre of its
# flops, so that the tree below it starts in the middle of the group.
foreach pin $tap_sinks {
    set gate [$pin getInst]
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count} { $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
}

# Trunk buffer placement
# A trunk buffer that would land on a macro or its keep-out goes to the
# nearest edge outside it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set core_box [$block getCoreArea]

proc clear_spot {x y} {
    set halo [expr {12 * $::dbu}]
    foreach box $::macro_boxes {
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    set x [expr {max([$::core_box xMin], min([$::core_box xMax] - 20 * $::dbu, $x))}]
    set y [expr {max([$::core_box yMin], min([$::core_box yMax] - 10 * $::dbu, $y))}]
    return [list [expr {int($x)}] [expr {int($y)}]]
}

set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_count 0
proc trunk_buffer {name x y input} {
    lassign [clear_spot $x $y] x y
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    incr ::trunk_count
    return $net
}

# Link clock muxes by their pins
# Placement leaves the rxa and tx muxes where their scan and select nets
# pull them, 1.27 and 2.30 mm from their pins in r26. The port wire then
# ends on a mux input alone (met4 side-area ratios of 11,763 and 6,049
# against 400), and the tx tree ran back east from the middle of the die.
# Each mux goes beside its pin, and the scan_clk trunks follow the muxes.
foreach mux [lrange $muxes 2 end] {
    set port_box [[lindex [[lindex [[[$mux findITerm A0] getNet] getBTerms] 0] getBPins] 0] getBBox]
    lassign [clear_spot [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
        [expr {([$port_box yMin] + [$port_box yMax]) / 2}]] x y
    $mux setPlacementStatus PLACED
    $mux setLocation $x $y
}
legalize
foreach mux $muxes { $mux setPlacementStatus FIRM }

# Core root buffer
lassign [$core_mux getLocation] mux_x mux_y
set root_net [trunk_buffer core_clock_root $mux_x [expr {$mux_y + 2720}] $core_net]

# Groups of at most limit points and at most span wide plus high, split at
# the median of the longer side
proc bisect {points limit {span 0}} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] <= 1} { return [list $points] }
    if {[llength $points] <= $limit && ($span == 0 || $width + $height <= $span)} { return [list $points] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [bisect [lrange $sorted $half end] $limit $span]]
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

set gate_pins {}
set flop_points {}
foreach pin $tap_sinks {
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gate_pins $pin
    } else {
        lappend flop_points [list $x $y $pin]
    }
}

# Leaf buffers
# One clkbuf_16 drives each group of flops directly. Groups are bounded in
# size as well as in count: with a count of 40 alone, the sparse flops of
# r22b's output ports made leaves up to 1.5 mm by 1.2 mm wide, with 0.93 ns
# of clock slew at tt. At 24 flops within 200 um the leaf load stays near
# 0.1 pF, well inside 150 ps at tt.
set leaf_points {}
set index 0
foreach group [bisect $flop_points 24 [expr {200 * $dbu}]] {
    lassign [centroid $group] x y
    set name core_leaf_$index
    lassign [clear_spot $x $y] x y
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach point $group { [lindex $point 2] connect $net }
    incr trunk_count
    lappend leaf_points [list $x $y [$inst findITerm A]]
    incr index
}

# Region chains
# Chains run east or west along the south edge and then north. The runs
# along the edge share their repeaters, which leaves the root buffer a few
# loads. A chain leaves the edge beside the last shared repeater that it
# passes, driven by the same net as that repeater.
set root_inst [[$root_net getFirstOutput] getInst]
lassign [$root_inst getLocation] root_x root_y
set edge_y [expr {$root_y + 5440}]
set near_net [trunk_buffer core_clock_near $root_x [expr {$root_y + 2720}] $root_net]
set segment [expr {1000 * $dbu}]
set far_length [expr {1500 * $dbu}]
array unset edge_net
set edge_net(0) $root_net

# Net that arrives at edge repeater k on the side of sign
proc edge_feed {sign k} {
    global edge_net root_x edge_y segment
    if {$k == 0} { return $edge_net(0) }
    set key [expr {$sign * $k}]
    if {![info exists edge_net($key)]} {
        set feed [edge_feed $sign [expr {$k - 1}]]
        set side [expr {$sign < 0 ? "west" : "east"}]
        set edge_net($key) [trunk_buffer core_edge_${side}_[expr {$k - 1}] \
            [expr {$root_x + $sign * ($k - 1) * $segment}] $edge_y $feed]
    }
    return $edge_net($key)
}

# Chain to one region, returning the nets from the root to its end
proc region_chain {name x y} {
    global root_x root_y edge_y segment far_length near_net root_net
    set run_x [expr {$x - $root_x}]
    set sign [expr {$run_x < 0 ? -1 : 1}]
    set length [expr {abs($run_x) + abs($y - $root_y)}]
    if {$length <= $far_length} {
        set shared 0
        set net $near_net
    } else {
        set shared [expr {int(abs($run_x) / $segment)}]
        set net [edge_feed $sign $shared]
    }
    set start_x [expr {$root_x + $sign * $shared * $segment}]
    set rest_x [expr {abs($x - $start_x)}]
    set rest [expr {$rest_x + abs($y - $edge_y)}]
    set count [expr {max(1, int(ceil(double($rest) / $segment)))}]
    set chain [list $net]
    for {set step 0} {$step < $count} {incr step} {
        set along [expr {double($rest) * $step / $count}]
        if {$along <= $rest_x} {
            set px [expr {$start_x + ($x < $start_x ? -$along : $along)}]
            set py $edge_y
        } else {
            set px $x
            set py [expr {$edge_y + ($y < $edge_y ? -1 : 1) * ($along - $rest_x)}]
        }
        set net [trunk_buffer ${name}_$step $px $py $net]
        lappend chain $net
    }
    puts [format "%s at (%.0f %.0f): %d shared, %d own repeaters over %.0f um" $name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $shared $count [expr {$length / 1000.0}]]
    return $chain
}

set regions {}
set index 0
# Eight leaves at most within 800 um to a chain end. With four (r23 trial),
# 128 chains started from the trunk nets near the root, which then carried
# over 70 repeater inputs each.
foreach group [bisect $leaf_points 8 [expr {800 * $dbu}]] {
    lassign [centroid $group] x y
    lassign [clear_spot $x $y] x y
    set chain [region_chain core_chain_$index $x $y]
    foreach point $group { [lindex $point 2] connect [lindex $chain end] }
    lappend regions [list $x $y $chain]
    incr index
}

# Gates
# Groups of gates get chains of their own, so that tens of gate pins do
# not load a leaf chain. The groups below a gate get their trees from the
# builder.
set gate_points {}
foreach pin $gate_pins {
    lassign [[$pin getInst] getLocation] x y
    lappend gate_points [list $x $y $pin]
}
set core_nets {}
set index 0
foreach group [bisect $gate_points 16 [expr {300 * $dbu}]] {
    lassign [centroid $group] x y
    lassign [clear_spot $x $y] x y
    set chain [region_chain core_gates_$index $x $y]
    set net [lindex $chain end]
    foreach point $group {
        set pin [lindex $point 2]
        $pin connect $net
        lappend core_nets {*}[gated_nets_below [[[$pin getInst] findITerm GCLK] getNet]]
    }
    incr index
}
# Fan-out at the shared trunk points
# Every chain takes its first repeater at the shared point it starts from,
# so the west edge net drove 42 of them in the r23 trial (0.66 pF, 0.98 ns
# of slew at ss). Chain starts beyond eight on one net get a clkbuf_16 for
# each eight, beside the net's driver.
set fan_count 0
foreach net [lsort -unique [concat [list $root_net $near_net] [lmap key [array names edge_net] {set edge_net($key)}]]] {
    set starts {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {[regexp {^core_(chain|gates)_} [[$pin getInst] getName]]} { lappend starts $pin }
    }
    if {[llength $starts] <= 8} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    for {set first 0} {$first < [llength $starts]} {incr first 8} {
        set fan_net [trunk_buffer core_fan_$fan_count $x [expr {$y + 2720}] $net]
        foreach pin [lrange $starts $first [expr {$first + 7}]] {
            $pin disconnect
            $pin connect $fan_net
        }
        incr fan_count
    }
}
puts "core trunk: $trunk_count clkbuf_16, [llength $regions] regions, [llength $leaf_points] leaves, $fan_count fan-out buffers"

# Trees behind the core gates
# A second call in one session stops on a LUT range error (CTS-0065)
# unless it is given a wire unit, and crashes placing dummy loads.
clock_tree_synthesis -buf_list $tree_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable \
    -sink_clustering_size 20 -sink_clustering_max_diameter 80 \
    -distance_between_buffers 600 -wire_unit 13 -dont_use_dummy_load -repair_clock_nets \
    -clk_nets [join [net_names $core_nets] " "]

# Root drivers of the other clocks
# A mux2_2 cannot drive the trunk to the root buffer in the middle of the
# die, so a clkbuf_16 goes in beside each mux. Put in before the tree, it
# hides the net from the builder.
proc net_buffer {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { return [$pin getInst] }
    }
    error "[$net getName] drives nothing"
}

set tree_root(core) $root_net
foreach mux [lrange $muxes 1 end] {
    lassign [$mux getLocation] x y
    set net [[$mux findITerm X] getNet]
    set name [regsub {^u_clock_reset\.u_(\w+)_mux\.u_mux$} [$mux getName] {\1}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]] \
        -buffer_name ${name}_clock_root -net_name ${name}_clock_root_net
    set tree_root($name) [[[net_buffer $net] findITerm X] getNet]
}
set_dont_use $dont_use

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

# Wide leaves of the builder's trees
# Flops that share a net of the builder with tree buffers, or lie beyond
# one leaf group, get a clkbuf_16 for each group. The builder's tracker
# trees had leaves of 6 to 19 flops over 400 um, and r22b's clk_tx tree hung
# an output 1 skid flop on a net of repeaters that spanned 1.6 mm (0.76 ns
# of slew at tt).
set split_count 0
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
}
foreach net $clock_nets {
    if {[string match core_leaf_* [$net getName]]} continue
    set points {}
    set others 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {__s?df} [[$inst getMaster] getName]]} {
            incr others
            continue
        }
        lassign [$inst getLocation] x y
        lappend points [list $x $y $pin]
    }
    if {![llength $points]} continue
    set groups [bisect $points 24 [expr {200 * $dbu}]]
    if {[llength $groups] == 1 && !$others} continue
    foreach group $groups {
        lassign [centroid $group] x y
        set leaf_net [trunk_buffer clock_split_$split_count $x $y $net]
        foreach point $group {
            set pin [lindex $point 2]
            $pin disconnect
            $pin connect $leaf_net
        }
        incr split_count
    }
}
puts "wide leaves split into $split_count groups"

# Distant leaf drivers
# The builder places a leaf buffer at its tree's branch point, which can lie
# far from the flops that it drives: r23 had five leaves of the tracker's
# descriptor 1 and 0 trees driven from about 400 um away (173 ps of slew at
# tt on their clock pins). A clkbuf leaf driver farther than 100 um from the
# centroid of its flops moves to that centroid; the wire moves from the leaf
# net to the branch net above it, which a larger buffer drives.
set moved_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver [$driver getInst]
    if {![string match *clkbuf* [[$driver getMaster] getName]]} continue
    set points {}
    set others 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {__s?df} [[$inst getMaster] getName]]} { incr others; continue }
        lassign [$inst getLocation] x y
        lappend points [list $x $y $pin]
    }
    if {$others || ![llength $points]} continue
    lassign [centroid $points] x y
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= 100 * $dbu} continue
    lassign [clear_spot $x $y] x y
    $driver setLocation $x $y
    incr moved_drivers
}
puts "leaf drivers moved to their flops: $moved_drivers"

# Divider at the core root
foreach pin $divider_pins { $pin connect $root_net }

# SRAM clock pins
# Each SRAM clock pin gets a clkbuf_16 of its own beside the pin, fed by the
# chain end of the nearest flop leaf, so that it is clocked with that leaf's
# flops. On the leaf nets themselves (r22b) the pins read 0.64 ns of slew at
# tt.
set index 0
foreach pin $sram_pins {
    lassign [$pin getAvgXY] ok px py
    set best ""
    foreach point $leaf_points {
        lassign $point x y leaf_input
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf_input] }
    }
    set feed [[lindex $best 1] getNet]
    set net [trunk_buffer core_sram_leaf_$index [expr {int($px)}] [expr {int($py)}] $feed]
    $pin connect $net
    incr index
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

# Constraints after the tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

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

proc clock_report {file {skew 1}} {
    global slow_corner
    set channel [open $file w]
    puts $channel [format "%-12s %8s %8s %8s %8s %7s" clock min_ns max_ns mean_ns spread_ns sinks]
    foreach clock {clk_core clk_cfg clk_rxa clk_rxb clk_tx} {
        lassign [latency_summary $clock] low high mean count
        puts $channel [format "%-12s %8.3f %8.3f %8.3f %8.3f %7d" $clock $low $high $mean [expr {$high - $low}] $count]
    }
    close $channel
    # report_clock_skew crashes (signal 11) on this database after legalization
    if {$skew} { report_clock_skew -setup -corner $slow_corner >> $file }
    report_clock_latency >> $file
    puts [exec cat $file]
}

# Arrival at a pin, or nothing where the pin is not timed
proc pin_arrival {inst pin} {
    set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}

# Earliest and latest sink below each net of the core tree, children first
proc branch_span {net} {
    upvar 1 span span children children
    set low ""
    set high ""
    set children($net) {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set out ""
        if {[regexp {clkbuf} $master]} {
            set out [[$inst findITerm X] getNet]
        } elseif {[string match *dlclkp* $master]} {
            set out [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {__s?df} $master] || [[$inst getMaster] isBlock]} {
            if {[string match u_clock_reset.u_divider.* [$inst getName]]} continue
            set value [pin_arrival $inst [[$pin getMTerm] getName]]
            if {$value eq ""} continue
            if {$low eq "" || $value < $low} { set low $value }
            if {$high eq "" || $value > $high} { set high $value }
        }
        if {$out ne "" && $out ne "NULL"} {
            lappend children($net) $out
            lassign [branch_span $out] child_low child_high
            if {$child_low ne "" && ($low eq "" || $child_low < $low)} { set low $child_low }
            if {$child_high ne "" && ($high eq "" || $child_high > $high)} { set high $child_high }
        }
    }
    set span($net) [list $low $high]
    return $span($net)
}

# Early branches
# A branch whose earliest sink is more than the window ahead of the latest
# sink of the core gets clock buffers ahead of it, as many as its own latest
# sink allows. Each round works from the top down and then measures again.
set trim_count 0
proc trim_branch {net shift} {
    upvar 1 span span children children
    global trim_floor trim_ceiling trim_step trim_count dbu
    lassign $span($net) low high
    if {$low eq ""} return
    set low [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    set count 0
    if {$low < $trim_floor - 0.05} {
        set count [expr {min(int(ceil(($trim_floor - $low) / $trim_step)), int(($trim_ceiling - $high) / $trim_step))}]
    }
    if {$count > 0} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.72}]] \
                -buffer_name core_trim_$trim_count -net_name core_trim_net_$trim_count
            incr trim_count
        }
        set shift [expr {$shift + $count * $trim_step}]
    }
    foreach child $children($net) { trim_branch $child $shift }
}

clock_report $reports/cts_clocks_built.txt

# Legal placement of the tree
# Early branches are delayed only once the tree is legal, and the buffers
# of each round are legalized before the next measures, since a stack of
# buffers at one driver spreads out by tens of microns.
legalize
estimate_parasitics -placement
set trim_window 0.55
set trim_step 0.25
for {set round 0} {$round < 3} {incr round} {
    array unset span
    array unset children
    lassign [branch_span $root_net] core_low core_high
    set trim_ceiling [expr {$core_high - 0.02}]
    set trim_floor [expr {$core_high - $trim_window}]
    set before $trim_count
    foreach child $children($root_net) { trim_branch $child 0.0 }
    puts [format "trim round %d: core %.3f to %.3f, %d buffers" $round $core_low $core_high [expr {$trim_count - $before}]]
    legalize
    estimate_parasitics -placement
    if {$trim_count == $before} break
}

# Early branches of the other trees
# The builder's trees have leaves at different depths: the clock stage
# splits flops off nets that also drive tree buffers one clkbuf_16 stage
# below that net, a level above their siblings' leaves. In r24b 20 port
# registers of input 0 on such a leaf came 0.2 ns ahead of the rest (port
# skew of clk_rxa 0.509 ns against 0.5). Each tree is trimmed as the core
# trunk is, against its own latest sink, with a window inside the port skew
# limit. Trial ck6 on the placement of 2a7b025, at the end of the stage at
# ss: the largest distance of a port register's clock arrival from its
# tree's mean went from 0.183 to 0.049 ns on clk_rxa and from 0.409 to
# 0.182 ns on clk_tx. clk_rxb kept 0.242 ns: its first round measured its
# earliest sink at 2.915 ns in the stage's own session, while the block
# read back in a new session gives 2.748 ns, so that branch was not
# delayed. Why the session's timing differs there is not known.
set other_window 0.40
foreach name [lsort [array names tree_root]] {
    if {$name eq "core"} continue
    set tree_trim_start $trim_count
    for {set round 0} {$round < 3} {incr round} {
        array unset span
        array unset children
        lassign [branch_span $tree_root($name)] tree_low tree_high
        if {$tree_low eq ""} break
        set trim_ceiling [expr {$tree_high - 0.02}]
        set trim_floor [expr {$tree_high - $other_window}]
        set before $trim_count
        foreach child $children($tree_root($name)) { trim_branch $child 0.0 }
        puts [format "trim %s round %d: %.3f to %.3f, %d buffers" $name $round $tree_low $tree_high [expr {$trim_count - $before}]]
        legalize
        estimate_parasitics -placement
        if {$trim_count == $before} break
    }
    puts "trim $name: [expr {$trim_count - $tree_trim_start}] buffers"
}

# cfg tree padding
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
puts "core trunk $trunk_count, trim $trim_count, clock buffers added [expr {[clock_buffer_count] - $placed_buffers}]"
legalize
estimate_parasitics -placement
clock_report $reports/cts_clocks_legal.txt 0
report_check_types -max_slew -max_capacitance -violators > $reports/cts_legal_electrical.txt
write_db $out/cts_legal.odb

# Setup repair at the slow corner
repair_timing -setup -setup_margin 0.05 -max_utilization 60

# Rebuffer chains
# The repair can leave chains of single-load rebuffer cells on a path that
# it then fails on. r22b carried one of 13 buf_1 cells (2 ns) on its worst
# global-route path, from the output port CRC to the tx FIFO rows. Chains of
# three or more are removed and the repair runs again.
proc rebuffer_next {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return "" }
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { lappend loads [$pin getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} { return [lindex $loads 0] }
    return ""
}
set chain_cells {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] &&
        [rebuffer_next [$driver getInst]] eq $inst} continue
    set chain [list $inst]
    while {[set next [rebuffer_next [lindex $chain end]]] ne ""} { lappend chain $next }
    if {[llength $chain] >= 3} {
        foreach cell $chain { lappend chain_cells [$cell getName] }
    }
}
puts "rebuffer cells in chains of three or more: [llength $chain_cells]"
if {[llength $chain_cells]} {
    remove_buffers {*}$chain_cells
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -max_utilization 60
}
legalize
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage cts
clock_report $reports/cts_clocks.txt 0
source [file join [file dirname [info script]] scan_clock.tcl]

write_db $out/cts.odb
stage_done cts
