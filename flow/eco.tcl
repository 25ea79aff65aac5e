# Timing ECO on the routed block

# Each step reads the routed block of the step before, times it on its own
# extraction, repairs, and routes what it changed incrementally, so that the
# next step reads the router's wires. Until r24b the steps left their nets
# unrouted and a full reroute followed them; that reroute moved the clock
# wires (a launch clock net went from 0.50 to 0.25 pF) and left hold at
# -0.076 ns after a repair to +0.040 ns.
#
# One corner a session. Hold is repaired at each corner alone because,
# with a slower corner loaded, the divided clocks take its latencies up to
# the divider at the faster one. Shift needs a session of its own, since its
# constraints cannot replace the functional ones once read. Hold is repaired
# at tt after ff, since r22b missed it at tt alone in shift (-0.162 ns).
# The extraction runs in a session of its own (EVB_ECO_EXTRACT=1) that
# writes no database, since the extraction drops the router's patch wires:
# r23's final block lost them and broke the met3 minimum area 1,763 times.
#
# Steps: diodes (sink diodes and buffers on the routed block), setup and
# setup_2 at ss, hold at ff and tt in both modes and once more at ff on
# the routed repairs (r29 missed hold in shift at ff by 0.014 ns where the
# first step's estimate read +0.039 ns), route (sink diodes and
# buffers for what the repairs changed), then electrical (a split of the
# nets that the last route left over the slew or capacitance limit, and
# the final extraction and reports).
set eco_step $::env(EVB_ECO_STEP)
set extract_only [expr {[info exists ::env(EVB_ECO_EXTRACT)] && $::env(EVB_ECO_EXTRACT)}]
set stage_corners [dict get {
    diodes ss_100C_1v60
    setup ss_100C_1v60
    setup_2 ss_100C_1v60
    hold_func ff_n40C_1v95
    hold_shift ff_n40C_1v95
    hold_func_tt tt_025C_1v80
    hold_shift_tt tt_025C_1v80
    hold_func_2 ff_n40C_1v95
    hold_shift_2 ff_n40C_1v95
    route ss_100C_1v60
    electrical ss_100C_1v60
} $eco_step]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stubs.tcl]
source [file join [file dirname [info script]] diodes.tcl]
set_thread_count 8

set input [dict get {diodes route setup eco_diodes setup_2 eco_setup hold_func eco_setup_2
    hold_shift eco_hold_func hold_func_tt eco_hold_shift hold_shift_tt eco_hold_func_tt
    hold_func_2 eco_hold_shift_tt hold_shift_2 eco_hold_func_2
    route eco_hold_shift_2 electrical eco_route} $eco_step]
read_db $out/$input.odb
set ::clock_tree_built 1
if {[string match hold_shift* $eco_step]} {
    read_constraints $sdc_shift
} else {
    read_constraints $sdc_func
}
# The extraction gives 1.35 times the wire capacitance of the placement
# estimate on the same nets (trial slew on r23's routed block, median 1.33),
# so the setup steps time the nets that they change on estimates with that
# much more capacitance, and space their repeaters for it.
if {[string match setup* $eco_step]} {
    dict for {corner scale} $rc_scale {
        lassign $scale r_scale c_scale
        dict set rc_scale $corner [list $r_scale [expr {$c_scale * 1.35}]]
    }
}
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]

# Extraction with the kit's rules, maximum RC at the slow corner and minimum
# at the fast one
proc write_extraction {name} {
    set rules [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $::corners]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::out/$name.spef
}

proc read_extraction {name} {
    write_extraction $name
    read_spef $::out/$name.spef
}

proc report_eco {label delay} {
    puts "eco $::eco_step $label at $::corners"
    report_worst_slack -$delay -digits 3
    report_tns -$delay -digits 3
    puts "max slew violations: [sta::max_slew_violation_count]"
    puts "max capacitance violations: [sta::max_capacitance_violation_count]"
}

# Nets that repair_design leaves over the slew limit
# The global route detours some short nets in the congested west and south
# strips many times over: in r26 an o21ai net of 171 um (half perimeter)
# had 2,243 um of guides and 0.31 pF, and read 3.3 ns of slew at ss after
# repair_design had sized its driver up, since the repair times a net that
# it changes on the estimate of its pins' tree. Each such signal net gets a
# buf_4 halfway between its driver and its loads' centroid, which halves
# the wire that each driver sees.
proc split_slow_nets {prefix {checks -max_slew}} {
    utl::teeStringBegin
    try { report_check_types {*}$checks -violators } finally { set text [utl::teeStringEnd] }
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} continue
        # The timer names a net after its hierarchical pins, so the block's
        # net is found through the pin (r26b: u_crc_word.data[5] for the
        # net of word_q[5]).
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        dict set nets [$net getName] [list $net $sta_net]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {name entry} $nets {
        lassign $entry net sta_net
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set xs 0.0
        set ys 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr loads
        }
        if {!$loads} continue
        set x [expr {($dx + $xs / $loads) / 2.0 / $dbu}]
        set y [expr {($dy + $ys / $loads) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $sta_net -location [list $x $y] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    puts "nets over the [join [lmap check $checks {string range $check 5 end}] { or }] limit, split: $count"
}

# Pins, masters and places of every signal net, to find what a repair changed
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] { lappend list [$bterm getName] }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

if {$extract_only} {
    write_extraction eco_${eco_step}_$corners
    stage_done eco_${eco_step}_extract
} else {
    # Each step reads its own extraction, the diode steps for the sink
    # buffers' slack test
    read_spef $out/eco_${eco_step}_$corners.spef

    if {[string match setup* $eco_step] || [string match hold* $eco_step] || $eco_step eq "electrical"} {
        set delay [expr {[string match hold* $eco_step] ? "min" : "max"}]
        report_eco before $delay

        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        set pins_before [net_pins]

        # Repair
        # The nets that the repair changes lose their extracted parasitics and
        # are timed on placement estimates; the others keep the extraction.
        # Without an estimate source (r23) the repair reported -0.48 ns, TNS
        # -55 ns and 400 slew pins at ss, and the reroute then measured -1.03 ns
        # and 461. With placement estimates (trial eco5 on r23's routed block)
        # the same repair reports -0.52 ns, TNS -168 ns and 313 slew pins.
        # Estimates from the incremental global route stop the repair
        # (RSZ-0074, a route that reaches one pin of two).
        global_route -start_incremental
        est::set_parasitics_src placement
        if {[string match setup* $eco_step]} {
            # The reroute makes some of the new nets much longer than their
            # estimates: on r22b a clkbuf_1 put in for a long wire drove 0.20 pF
            # after it (2.96 ns). Drive-1 buffers are kept out of this repair,
            # and its margins are wider than the flow's.
            set_dont_use [concat $dont_use {*__buf_1 *__clkbuf_1}]
            # repair_design passes over nets that the functional mode holds
            # constant, so the scan enable tree is repaired with the test
            # controls' case analysis lifted, as at placement. Trial slew on
            # r23's routed block: 313 slew pins left after the repair, 304 of
            # them on scan enable leaf nets; 12 with the case analysis lifted.
            unset_case_analysis [get_ports {scan_en test_mode}]
            repair_design -slew_margin 25 -cap_margin 25
            split_slow_nets ${eco_step}_split
            set_case_analysis 0 [get_ports {scan_en test_mode}]
            # Buffer removal merges the global routes of two nets at the
            # buffer's pins, and on routed blocks it found no segment ending
            # there (GRT-0703: trial eco6 in its second setup step, and r25's
            # ECO on the flow's own route), so the ECO keeps every buffer.
            repair_timing -setup -setup_margin 0.3 -max_utilization 60 -skip_buffer_removal
        } elseif {$eco_step eq "electrical"} {
            # The route step's sink buffers reroute whole nets, and in r26b one
            # (g_out[0].word_q[5]) came out at 0.25 pF and 1.96 ns of slew at
            # ss with no repair after it. Such nets are split once more on the
            # extraction itself.
            split_slow_nets electrical_split {-max_slew -max_capacitance}
        } else {
            # The full reroute that followed the repairs until r24b moved r23's
            # hold slack by up to 22 ps (+0.020 to -0.0017 ns at ff), so the
            # margin is twice that. A margin of 0.1 ns put 1,536 endpoints
            # under repair at ff in r29b and stopped the global route on
            # congestion (GRT-0116).
            repair_timing -hold -hold_margin 0.04 -max_utilization 60
        }
        report_eco repaired $delay

        # Legalize new and resized cells only
        # Every other placed cell is locked for the legalizer and then freed,
        # so the routes around it stay valid.
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            if {![dict exists $masters $name]} continue
            if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        legalize
        foreach inst $locked { $inst setPlacementStatus PLACED }

        # A block placed before and2_0 was padded (r19) fails the padding check
        # on cells that the ECO never moves, so the check runs without padding.
        # The legalizer has kept the padding around every cell that it moved.
        set_placement_padding -masters $padded_masters -left 0 -right 0
        check_placement -verbose

        # Reroute changed nets
        set destroyed 0
        set changed 0
        dict for {name list} [net_pins] {
            if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
            incr changed
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        puts "nets changed by the ECO: $changed, wires removed: $destroyed"
        # A congested incremental global route stopped r30's second shift
        # hold step (GRT-0116, 44 nets changed), so its overflow is left to
        # the detailed router and the sign-off routing check.
        global_route -end_incremental -allow_congestion
        # A step that changed nothing leaves the routed block as it was
        if {$changed} { route_incremental eco_$eco_step }
    }

    if {$eco_step in {diodes route electrical}} {
        # Sink diodes where up to eight are enough and sink buffers where eight
        # are not, on the routed block before the timing steps and again on what
        # they changed, then a round of diodes alone for what is left, mostly
        # the sink buffers' own inputs (136 of the 168 pins left by trial eco8's
        # round, each within one diode).
        set violations [check_antennas -report_file $reports/eco_${eco_step}_antennas_routed.txt]
        if {![string is integer -strict $violations]} { error "the antenna check returned no count: '$violations'" }
        puts "antenna violations before the $eco_step step: $violations nets"
        set max_diodes [expr {[info exists ::env(ECO_MAX_DIODES)] ? $::env(ECO_MAX_DIODES) : 8}]
        set antenna_report $reports/eco_${eco_step}_antennas_routed.txt
        # The electrical step's own route gets the second round alone.
        set rounds [expr {$eco_step eq "electrical" ? {2} : {1 2}}]
        foreach round $rounds {
            if {$violations == 0 || !([info exists ::env(ECO_SINK_DIODES)] ? $::env(ECO_SINK_DIODES) : 1)} break
            set existing [$block getInsts]
            global_route -start_incremental
            # The second round takes up to 64 diodes a pin, for pins short of
            # slack for a sink buffer; a clock net takes eight at most (r25b:
            # clk_rxa's port net needed 61 on its mux input, clk_tx's 24).
            set round_diodes [expr {$round == 1 ? $max_diodes : 64}]
            # In the second round a pin whose met1 piece reaches no
            # diffusion gets its net's met1 guides lifted instead.
            set lift {}
            if {$round == 2} { set lift [met1_pins $antenna_report] }
            set diodes [sink_diodes $antenna_report ${eco_step}_diode_$round $round_diodes $lift]
            # Pins beyond the diodes get a sink buffer in the first round. After
            # the timing steps the slack test is all that guards setup; the
            # buffer only adds delay, which hold can take.
            set buffered {}
            if {$round == 1} {
                set buffered [sink_buffers $antenna_report ${eco_step}_sink_buffer $max_diodes 0.3]
            }
            set locked {}
            foreach inst $existing {
                if {[$inst getPlacementStatus] ne "PLACED"} continue
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            legalize
            foreach inst $locked { $inst setPlacementStatus PLACED }
            set_placement_padding -masters $padded_masters -left 0 -right 0
            check_placement -verbose
            global_connect
            set destroyed 0
            # A net that gets diodes keeps its wires and the router adds the
            # diodes' pins. Rerouted whole by the incremental global router they
            # came out up to four times longer (trial eco6: input 0's
            # has_cell net from 0.069 to 0.293 pF, 3.84 ns of slew at ss). A net
            # that loses a load to a sink buffer is routed again.
            set rerouted $buffered
            if {[info exists ::env(ECO_REROUTE_DIODE_NETS)] && $::env(ECO_REROUTE_DIODE_NETS)} {
                set rerouted [concat [lmap diode $diodes {[$diode findITerm DIODE] getNet}] $buffered]
            }
            foreach net $rerouted {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr destroyed
                }
            }
            puts "round $round: wires removed for sink buffers: $destroyed"
            global_route -end_incremental -allow_congestion
            if {[dict size $lift]} { lift_met1_guides [dict values $lift] }
            route_incremental eco_${eco_step}_$round
            set antenna_report $reports/eco_${eco_step}_antennas_$round.txt
            set violations [check_antennas -report_file $antenna_report]
            puts "antenna violations after round $round ([llength $diodes] sink diodes, [llength $buffered] nets to sink buffers) and its route: $violations nets"
        }
        file copy -force $antenna_report $reports/eco_${eco_step}_antennas.txt
    }

    if {$eco_step ne "electrical"} {
        write_db $out/eco_$eco_step.odb
        stage_done eco_$eco_step
    } else {
        file copy -force $reports/eco_${eco_step}_antennas.txt $reports/eco_antennas.txt
        # The database is written before the extraction (see above)
        write_db $out/eco.odb
        read_extraction eco_$corners
        report_eco routed max
        report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
            -format full_clock_expanded > $reports/eco_setup_paths.txt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
        stage_done eco_electrical
    }
}
