# Antenna diodes beside each sink pin over the ratio, read from a
# check_antennas report of the routed block

# The kit's metal rules allow a side-area ratio of 400 where the net reaches
# no diffusion, and 2,609 plus about 400 per um2 of diffusion above
# 0.0225 um2 where it does (the PWL table of sky130_fd_sc_hd__nom.tlef). One
# diode_2 (0.4347 um2) lifts a limit of 400 to about 2,774 and any other by
# about 174. A pin gets the fewest diodes, up to max_diodes, that bring
# every ratio over its limit below 90% of the lifted one. The repair of the
# global router instead puts in as many diodes as a long net needs (5,952
# for r23's 1,079 nets, trial ant2), and moves cells to make room. After one
# diode per pin on r24's routed block (trial eco6), 690 pins were left, 199
# of them within eight diodes.
proc diodes_needed {violations max_diodes} {
    set slope [expr {(11600.0 - 2609.0) / (22.5 - 0.0225)}]
    for {set count 1} {$count <= $max_diodes} {incr count} {
        set enough 1
        foreach violation $violations {
            lassign $violation partial required
            if {$required == 400.0} {
                set lifted [expr {2609.0 + ($count * 0.4347 - 0.0225) * $slope}]
            } elseif {$required > 2609.0} {
                set lifted [expr {$required + $count * 0.4347 * $slope}]
            } else {
                return 0
            }
            if {$partial >= 0.9 * $lifted} { set enough 0; break }
        }
        if {$enough} { return $count }
    }
    return 0
}

# Names in the report carry the escapes of the netlist; the block holds
# most names without them and the tree builder's with them.
proc db_find {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL"} { set object [$block find$kind [string map {\\ {}} $name]] }
    return $object
}

# Pins over the ratio with their violations {partial required layer}, by
# pin
proc antenna_pins {report} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set pins [dict create]
    set net ""
    set pin ""
    set partial ""
    set layer ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
            dict set pins $pin [list $net {}]
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
            set partial $value
        } elseif {[regexp {Required ratio:\s+([0-9.]+) .*VIOLATED} $line -> value]} {
            if {$pin eq "" || $partial eq "" || $layer eq ""} { error "$report: a violation outside a pin: $line" }
            lassign [dict get $pins $pin] pin_net list
            lappend list [list $partial $value $layer]
            dict set pins $pin [list $pin_net $list]
        }
    }
    return $pins
}

# Where a new cell goes for a pin: on a macro, whose origin can lie hundreds
# of microns away, just outside the 10 um keep-out across the edge nearest
# the pin; the cell's origin otherwise
proc pin_spot {inst mterm} {
    if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
    lassign [[$inst findITerm $mterm] getAvgXY] ok x y
    if {!$ok} { error "[$inst getName]/$mterm has no position" }
    set box [$inst getBBox]
    set out [expr {round(12.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
        0 { set x [expr {[$box xMin] - $out}] }
        1 { set x [expr {[$box xMax] + $out}] }
        2 { set y [expr {[$box yMin] - $out}] }
        3 { set y [expr {[$box yMax] + $out}] }
    }
    return [list $x $y]
}

# Diodes at the sink pins, named after prefix, for the legalizer
# to place
proc sink_diodes {report prefix max_diodes {skip {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set added {}
    set pins 0
    set skipped 0
    dict for {pin entry} [antenna_pins $report] {
        lassign $entry net_name violations
        if {![llength $violations] || [dict exists $skip $pin]} continue
        # A clock port net takes no more than eight, and any other clock net
        # sixteen: trial eco10 put 24 on the clk_tx port net, which then read
        # 1.65 ns of slew at ss against 1.5. In r26 a core gate 1 mm from its
        # clkbuf_16 needed nine.
        set limit $max_diodes
        set net [db_find Net $net_name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set limit [expr {min($max_diodes, [llength [$net getBTerms]] ? 8 : 16)}]
        }
        set count [diodes_needed $violations $limit]
        if {!$count} { incr skipped; continue }
        set slash [string last / $pin]
        set inst [db_find Inst [string range $pin 0 [expr {$slash - 1}]]]
        set net [db_find Net $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} { error "$report names $pin on $net_name, which the block does not hold" }
        lassign [pin_spot $inst [string range $pin [expr {$slash + 1}] end]] x y
        for {set index 0} {$index < $count} {incr index} {
            set diode [odb::dbInst_create $block $master ${prefix}_[llength $added]]
            if {$diode eq "NULL"} { error "cannot create diode ${prefix}_[llength $added]" }
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            lappend added $diode
        }
        incr pins
    }
    puts "sink diodes: [llength $added] added on $pins pins, $skipped pins need more than $max_diodes"
    return $added
}

# Sink buffers
# A pin that eight diodes do not cover sits on a long piece whose side area
# is many times what its own small gate may carry: in r24's routed block a
# scan input (sdfxtp_1 SCD) on an 1,820 um net read 5,988 on met4 against
# 3,669, eighteen diodes' worth. A buf_12 beside the pin takes the long net
# instead; its gate area (0.99 um2) is six times a flop input's, and the
# diode round after the timing steps covers what is left. Only pins with at
# least min_slack of setup slack at ss get one, since the buffer adds about
# 0.1 ns to their paths, and no clock net does. An SRAM input takes one
# too: the run-time LEF gives it 0.06 um2 of gate, and in r25b 12 SRAM input
# pins on 8 of the 34 nets left needed 11 to 118 diodes. Returns the nets
# that lost a load, whose wires must be routed again.
proc sink_buffers {report prefix max_diodes min_slack} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set nets {}
    set held 0
    set skipped 0
    dict for {pin entry} [antenna_pins $report] {
        lassign $entry net_name violations
        if {![llength $violations] || [diodes_needed $violations $max_diodes]} continue
        set slash [string last / $pin]
        set inst [db_find Inst [string range $pin 0 [expr {$slash - 1}]]]
        set net [db_find Net $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} { error "$report names $pin on $net_name, which the block does not hold" }
        if {[$net getSigType] eq "CLOCK"} { incr skipped; continue }
        set sta_pin [get_pins [$inst getName]/[string range $pin [expr {$slash + 1}] end]]
        set slack [get_property $sta_pin slack_max]
        if {![string is double -strict $slack] || $slack < $min_slack} { incr held; continue }
        lassign [pin_spot $inst [string range $pin [expr {$slash + 1}] end]] x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -net [get_nets [$net getName]] -load_pins $sta_pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
        lappend nets $net
    }
    puts "sink buffers: $count added, $held pins with less than $min_slack ns of slack, $skipped clock pins"
    return [lsort -unique $nets]
}

# Long met1 pieces that reach no diffusion
# Where the router joins the driver and every diode to a gate's met1 trunk
# through met2, the gate's met1 piece is held to a ratio of 400 however
# many diodes the pin has. Diodes in the rows above and below are always
# joined through met2 (r26b: _22481_, net12249 and clock_split_644_net kept
# 414 to 516 against 400 on met1 with four diodes each). Such pins, by
# name, with their nets:
proc met1_pins {report} {
    set found [dict create]
    dict for {pin entry} [antenna_pins $report] {
        lassign $entry net_name violations
        foreach violation $violations {
            lassign $violation partial required layer
            if {$layer eq "met1" && $required == 400.0} { dict set found $pin $net_name }
        }
    }
    return $found
}

# The nets' met1 guides longer than a gcell go to met2 and met3, where the
# driver is seen, and their wires are taken off for the detailed router.
# Pin gcells keep met1. Trial on r26b's final block: the three nets came
# to 3 to 30 against 400 on met1 and at most 426 against 3,652 on met3,
# with no router marker.
proc lift_met1_guides {net_names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set xs [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set met1 [$tech findLayer met1]
    set met2 [$tech findLayer met2]
    set met3 [$tech findLayer met3]
    set lifted 0
    foreach name [lsort -unique $net_names] {
        set net [db_find Net $name]
        if {$net eq "NULL"} { error "no net $name to lift" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$guide getLayer] eq $met1 && max([$box dx], [$box dy]) > $gcell + 10} {
                odb::dbGuide_destroy $guide
                odb::dbGuide_create $net $met2 $met3 $rect 0
                odb::dbGuide_create $net $met3 $met2 $rect 0
            } elseif {[[$guide getLayer] getName] eq "li1"} {
                odb::dbGuide_create $net $met1 $met2 $rect 0
            }
        }
        incr lifted
    }
    puts "nets with met1 guides lifted: $lifted"
}
