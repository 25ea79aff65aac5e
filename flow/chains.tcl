# Scan chains by location, sourced after global placement

set chain_count 8
set clock_order {clk_rxa clk_rxb clk_tx clk_cfg clk_core}
set band 50.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set out_gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set test_mode_net [[$block findBTerm test_mode] getNet]

proc first_stage {inst} {
    return [string match {*stage1_q*} [$inst getName]]
}

# Flops of each clock tree, in rows of 50 um that run east and west in turn
set listed {}
set domains {}
foreach clock $clock_order {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[dict exists $listed $inst]} { error "[$inst getName] is on two clocks" }
        dict set listed $inst $clock
        lassign [$inst getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
        lappend ordered [lindex $entry 2]
    }
    dict set domains $clock $ordered
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $listed $inst]} {
        error "scan flop [$inst getName] is on none of $clock_order"
    }
}

# Chain ends
# Each chain ends on the clk_core flop nearest its scan_out pin, so the hop
# to the pin is short. It is timed only in shift, at the scan clock's period.
set core_flops [dict get $domains clk_core]
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMin]
    set nearest -1
    set index 0
    foreach inst $core_flops {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![first_stage $inst] && ($nearest < 0 || $distance < $nearest_distance)} {
            set nearest $index
            set nearest_distance $distance
        }
        incr index
    }
    lappend ends [lindex $core_flops $nearest]
    set core_flops [lreplace $core_flops $nearest $nearest]
}
dict set domains clk_core $core_flops

# Each chain takes an equal share of every tree, in clock order, so that
# chain lengths differ by at most one flop per tree and every chain starts
# on clk_rxa and ends on clk_core registers.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segments {}
    dict for {clock flops} $domains {
        set count [llength $flops]
        set first [expr {$chain * $count / $chain_count}]
        set last [expr {($chain + 1) * $count / $chain_count - 1}]
        set segment [lrange $flops $first $last]
        if {![llength $segment]} continue

        # A segment that ends on a synchronizer's first stage would have that
        # stage drive a lockup latch or a scan output, so a later stage takes
        # its place at the end.
        if {[first_stage [lindex $segment end]]} {
            set index [expr {[llength $segment] - 2}]
            while {$index >= 0 && [first_stage [lindex $segment $index]]} { incr index -1 }
            if {$index < 0} { error "$clock segment of chain $chain holds only first stages" }
            set moved [lindex $segment $index]
            set segment [linsert [lreplace $segment $index $index] end $moved]
        }
        if {$clock eq "clk_core"} { lappend segment [lindex $ends $chain] }
        lappend segments $clock $segment
    }
    lappend chains $segments
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# A constant net and the buffers and tie cell that drive it, once it has no load
proc remove_tie {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_tie $input }
}

# Stitching
# Where a chain passes from one clock tree to the next, a latch that is open
# while the launching clock is low holds the data for half a cycle, so that
# skew between the trees in shift cannot cause a hold failure.
set report [open $reports/scan_chains.txt w]
set lockups 0
set chain 0
foreach segments $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    set length 0
    set previous_inst NULL
    foreach {clock segment} $segments {
        if {$previous_inst ne "NULL"} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set previous [output_net $latch Q]
            incr lockups
        }
        foreach inst $segment {
            set scan_input [$inst findITerm SCD]
            if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
            $scan_input connect $previous
            set previous [output_net $inst Q]
            set previous_inst $inst
            incr length
        }
    }

    # The scan output leaves its tie cell for the last flop of the chain. The
    # tie's net keeps the port's name, so it goes with its buffer and tie
    # cell, or the netlist would show it as a second driver of the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        remove_tie $tied
    }

    # Output gate
    # The RTL ties scan_out low, so the chain end is ANDed with test_mode
    # beside the pin, and the output stays low in functional operation.
    set box [[lindex [$port getBPins] 0] getBBox]
    set gate [odb::dbInst_create $block $out_gate_master scan_out_gate_$chain]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 3 * $dbu}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm X] connect $gated
    $port connect $gated

    puts $report [format "chain %d: %d flops, from %s to %s" $chain $length \
        [[lindex $segments 1 0] getName] [$previous_inst getName]]
    incr chain
}
puts $report "lockup latches: $lockups"
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set used 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}
