# scan_clk trunks matched by delay to the trees behind the test muxes

set scan_trees {core cfg rxa rxb tx}

# Scan inputs of the test muxes
# The clk_cfg mux takes scan_clk through the delay cell that stands in for
# the divider, so the cfg trunk ends on that cell.
foreach name $scan_trees {
    set scan_mux($name) [$block findInst u_clock_reset.u_${name}_mux.u_mux]
    set scan_input($name) [$scan_mux($name) findITerm A1]
}
# Timing repair at placement may remove that cell as a buffer, and the cfg
# trunk then ends on the mux itself.
set cfg_delay [$block findInst u_clock_reset.u_cfg_scan_delay]
if {$cfg_delay ne "NULL"} { set scan_input(cfg) [$cfg_delay findITerm A] }
set scan_pins [lmap name $scan_trees {set scan_input($name)}]

# Repair buffers on scan_clk
# Placement repair strings buf_12 cells from the port to the muxes by way of
# the die centre, which put the rx muxes 3.4 ns behind the port. They are
# removed before the trunks go in.
set scan_port_net [$block findNet scan_clk]
set pending [list $scan_port_net]
set stale_buffers {}
set stale_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [lsearch -exact $scan_pins $pin] >= 0} continue
        set inst [$pin getInst]
        if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
            error "scan_clk reaches [$inst getName] ahead of the test muxes"
        }
        set driven [[$inst findITerm X] getNet]
        lappend stale_buffers $inst
        if {$driven ne "NULL"} {
            lappend stale_nets $driven
            lappend pending $driven
        }
    }
}
foreach pin $scan_pins { $pin disconnect }
foreach inst $stale_buffers { odb::dbInst_destroy $inst }
foreach net $stale_nets { odb::dbNet_destroy $net }
puts "scan_clk: [llength $stale_buffers] repair buffers removed"

# Sinks behind each mux: flops, latches and SRAM clock pins
# The divider flops sit on the core root, ahead of the balanced branches,
# and are left out as in the skew script.
proc scan_tree_sinks {net} {
    set pending [list $net]
    set sinks {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[[$inst getMaster] isBlock] || [regexp {__(s?df|dlx)} [[$inst getMaster] getName]]} {
                if {![string match u_clock_reset.u_divider.* [$inst getName]]} {
                    lappend sinks [get_pins [$inst getName]/[[$pin getMTerm] getName]]
                }
                continue
            }
            foreach driven [$inst getITerms] {
                if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} { lappend pending [$driven getNet] }
            }
        }
    }
    return $sinks
}

foreach name $scan_trees {
    set scan_sinks($name) [scan_tree_sinks [[$scan_mux($name) findITerm X] getNet]]
}

# Count, earliest, latest and mean sink arrival of one tree
proc scan_tree_figures {name} {
    set low ""
    set high ""
    set sum 0.0
    set count 0
    foreach pin $::scan_sinks($name) {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} continue
        if {$low eq "" || $value < $low} { set low $value }
        if {$high eq "" || $value > $high} { set high $value }
        set sum [expr {$sum + $value}]
        incr count
    }
    if {!$count} { error "no timed sink behind the $name mux" }
    return [list $count $low $high [expr {$sum / $count}]]
}

proc scan_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Trees from their mux outputs
# Measured on the functional clocks, whose arrivals at the mux outputs are
# subtracted.
estimate_parasitics -placement
set scan_report [open $reports/cts_scan_clock.txt w]
puts $scan_report "Trees from the mux output, functional clocks, $slow_corner, placement parasitics"
puts $scan_report [format "%-5s %6s %8s %8s %8s %8s" tree sinks mean_ns min_ns max_ns spread_ns]
foreach name $scan_trees {
    lassign [scan_tree_figures $name] count low high mean
    set mux_out [scan_arrival $scan_mux($name) X]
    puts $scan_report [format "%-5s %6d %8.3f %8.3f %8.3f %8.3f" $name $count [expr {$mean - $mux_out}] \
        [expr {$low - $mux_out}] [expr {$high - $mux_out}] [expr {$high - $low}]]
}

# Legal placement of the trunk cells alone
# Every other cell is locked meanwhile. A full pass flips the orientations
# that the mirroring pass chose, which cost 0.06 ns of setup slack.
proc scan_legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match scan_clock_* [$inst getName]] || [string match scan_pad_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    legalize
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Trunk cells
proc scan_cell {master name x y input} {
    lassign [clear_spot [expr {round($x)}] [expr {round($y)}]] x y
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

# Repeaters along a path of corner points, one at the start of each
# segment, at most a segment apart
set scan_segment [expr {1000 * $dbu}]
proc scan_run {name input points {to_mux 0}} {
    set legs {}
    set total 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $length]
        set total [expr {$total + $length}]
    }
    set count [expr {max(1, int(ceil($total / $::scan_segment)))}]
    set net $input
    for {set step 0} {$step < $count} {incr step} {
        set along [expr {$total * $step / $count}]
        foreach leg $legs {
            lassign $leg from to length
            if {$along <= $length} break
            set along [expr {$along - $length}]
        }
        set fraction [expr {$length > 0 ? min(1.0, $along / $length) : 0.0}]
        set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
        set net [scan_cell sky130_fd_sc_hd__clkbuf_16 ${name}_$step $x $y $net]
    }
    # A run that ends on a mux input gets a repeater beside it when its last
    # piece is long, since the mux input's small gate cannot carry that
    # wire (r26: 4,947 on met4 against 3,872 on the 500 um rxa branch).
    if {$to_mux && $total / $count > 300 * $::dbu} {
        lassign [lindex $points end] x y
        set net [scan_cell sky130_fd_sc_hd__clkbuf_16 ${name}_end $x $y $net]
    }
    return $net
}

proc scan_location {pin} {
    lassign [[$pin getInst] getLocation] x y
    return [list $x $y]
}

# Root beside the port
set scan_port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {([$scan_port_box xMin] + [$scan_port_box xMax]) / 2}]
set port_y [expr {[$scan_port_box yMax] + 8 * $dbu}]
set scan_root [scan_cell sky130_fd_sc_hd__clkbuf_16 scan_clock_root $port_x $port_y $scan_port_net]

# Trunks
# The east and west runs keep 40 um from the south edge, north of the core
# trunk's edge repeaters. The rx pair shares the west run, and each branch
# starts with a repeater where the run meets the column of the rx muxes.
set edge_y [expr {$port_y + 32 * $dbu}]
lassign [scan_location $scan_input(rxa)] rxa_x rxa_y
lassign [scan_location $scan_input(rxb)] rxb_x rxb_y
lassign [scan_location $scan_input(tx)] tx_x tx_y
set split_x [expr {($rxa_x + $rxb_x) / 2}]
set west [scan_run scan_clock_west $scan_root [list [list $port_x $port_y] [list $port_x $edge_y] [list $split_x $edge_y]]]
set scan_end(rxa) [scan_run scan_clock_rxa $west [list [list $split_x $edge_y] [list $rxa_x $rxa_y]] 1]
set scan_end(rxb) [scan_run scan_clock_rxb $west [list [list $split_x $edge_y] [list $rxb_x $rxb_y]] 1]
set scan_end(tx) [scan_run scan_clock_tx $scan_root \
    [list [list $port_x $port_y] [list $port_x $edge_y] [list $tx_x $edge_y] [list $tx_x $tx_y]] 1]
set scan_end(core) $scan_root
set scan_end(cfg) $scan_root
foreach name $scan_trees { $scan_input($name) connect $scan_end($name) }
scan_legalize

# Shift arrivals
# A probe clock on scan_clk with test_mode at 1 gives the shift arrivals in
# this session. Both are taken back at the end, since the setup repair and
# the database that follow are functional.
create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]

proc scan_means {} {
    estimate_parasitics -placement
    set means {}
    foreach name $::scan_trees { dict set means $name [lindex [scan_tree_figures $name] 3] }
    return $means
}

# Delay pads
# Each round puts one delay cell in front of the scan input of every tree
# whose mean sink is early by at least that cell, largest first, until no
# cell fits. A cell up to 0.02 ns longer than the gap is taken, so the
# latest tree moves by little. The delays are what each cell added ahead of
# an rx mux at the slow corner.
set scan_pads {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.83
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.47
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.32
    sky130_fd_sc_hd__clkbuf_4 0.23
    sky130_fd_sc_hd__clkbuf_2 0.17
    sky130_fd_sc_hd__clkbuf_1 0.13
}
set pad_count 0
foreach name $scan_trees { set pad_total($name) 0 }
for {set round 0} {$round < 12} {incr round} {
    set means [scan_means]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    foreach name $scan_trees {
        set gap [expr {$target - [dict get $means $name]}]
        foreach {master delay} $scan_pads {
            if {$delay > $gap + 0.02} continue
            $scan_input($name) disconnect
            lassign [scan_location $scan_input($name)] x y
            set scan_end($name) [scan_cell $master scan_pad_$pad_count [expr {$x - 6 * $dbu}] $y $scan_end($name)]
            $scan_input($name) connect $scan_end($name)
            incr pad_count
            incr pad_total($name)
            incr added
            break
        }
    }
    puts [format "scan pad round %d: target %.3f ns, %s, %d pads" $round $target \
        [join [lmap name $scan_trees {format "%s %.3f" $name [dict get $means $name]}] ", "] $added]
    if {!$added} break
    scan_legalize
}

# Shift arrivals after the pads
estimate_parasitics -placement
puts $scan_report "\nscan_clk arrivals from the port, $slow_corner, placement parasitics"
puts $scan_report [format "%-5s %8s %8s %8s %8s %8s %5s" tree mux_in mux_out mean_ns min_ns max_ns pads]
set scan_low ""
set scan_high ""
foreach name $scan_trees {
    lassign [scan_tree_figures $name] count low high mean
    puts $scan_report [format "%-5s %8.3f %8.3f %8.3f %8.3f %8.3f %5d" $name [scan_arrival $scan_mux($name) A1] \
        [scan_arrival $scan_mux($name) X] $mean $low $high $pad_total($name)]
    if {$scan_low eq "" || $low < $scan_low} { set scan_low $low }
    if {$scan_high eq "" || $high > $scan_high} { set scan_high $high }
}
puts $scan_report [format "all   insertion %.3f to %.3f ns, skew %.3f ns" $scan_low $scan_high [expr {$scan_high - $scan_low}]]
close $scan_report
puts [exec cat $reports/cts_scan_clock.txt]

# Functional constraints back
delete_clock [get_clocks scan_probe]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
check_placement -verbose
