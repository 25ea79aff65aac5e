# Placed or routed design against the floorplan and scan targets
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# EVB_BUILD names the build folder (build/evb_slice) and CHECK_EDIT an
# optional script that alters the database before the checks.

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(EVB_BUILD)] ? $::env(EVB_BUILD) : "build/evb_slice"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set misses 0
proc figure {name value target pass} {
    puts [format "%-28s %-24s %-26s %s" $name $value $target [expr {$pass ? "ok" : "MISS"}]]
    if {!$pass} { incr ::misses }
}
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline of the die, and the core inside it
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
figure outline_ratio [format %.4f $ratio] "1.60 +- 0.03, E-W long" [expr {abs($ratio - 1.6) <= 0.03}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $width $height [um [$core dx]] [um [$core dy]]]

# Utilization of the core by cells, taps and macros
# Fill cells (CORE SPACER in the LEF, decap included) take no part in
# utilization and have no pins, so they are left out of every check.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set cell_area 0.0
set fill_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $sram_master} { lappend macros $inst } else { lappend cells $inst }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
figure utilization_pct [format %.1f $utilization] "45 +- 3" [expr {abs($utilization - 45.0) <= 3.0}]
puts [format "  fill left out: %.0f um2, %.1f%% of the core" $fill_area [expr {100.0 * $fill_area / $core_area}]]

# Macros
set expected {
    u_bank0.u_macro {north 0 R0} u_bank1.u_macro {north 1 R0} u_bank2.u_macro {north 2 R0} u_bank3.u_macro {north 3 R0}
    u_bank4.u_macro {south 0 MX} u_bank5.u_macro {south 1 MX} u_bank6.u_macro {south 2 MX} u_bank7.u_macro {south 3 MX}
    u_link_ram.u_macro {link 1 MX} u_free_ram.u_macro {free 0 MX}
}
figure macro_count [llength $macros] 10 [expr {[llength $macros] == 10}]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set orient [$inst getOrient]
    if {![dict exists $expected $name]} { figure macro_name $name "as in the plan" 0; continue }
    set want [lindex [dict get $expected $name] 2]
    figure "orient $name" $orient $want [expr {$orient eq $want}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % 5 == 0 && $y % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    figure "legal $name" "grid $on_grid fixed $fixed in $inside" "1 1 1" [expr {$on_grid && $fixed && $inside}]
}
if {[dict size $boxes] == 10} {
    proc box {name} { return [dict get $::boxes $name] }
    set gaps {}
    foreach row {{0 1 2 3} {4 5 6 7}} {
        for {set i 0} {$i < 3} {incr i} {
            lappend gaps [expr {[lindex [box u_bank[lindex $row [expr {$i + 1}]].u_macro] 0] - [lindex [box u_bank[lindex $row $i].u_macro] 2]}]
        }
    }
    set gap_ok 1
    foreach gap $gaps { if {$gap < 55.0 || $gap > 65.0} { set gap_ok 0 } }
    figure column_gaps_um [join [lmap gap $gaps {format %.1f $gap}] ,] "60 +- 5" $gap_ok
    set channel [expr {[lindex [box u_bank0.u_macro] 1] - [lindex [box u_bank4.u_macro] 3]}]
    figure write_channel_um [format %.1f $channel] "220 +- 10" [expr {abs($channel - 220.0) <= 10.0}]
    set aligned 1
    for {set i 0} {$i < 4} {incr i} {
        if {[lindex [box u_bank$i.u_macro] 0] != [lindex [box u_bank[expr {$i + 4}].u_macro] 0]} { set aligned 0 }
    }
    figure bank_columns $aligned "north over south" $aligned
    set link [box u_link_ram.u_macro]
    set free [box u_free_ram.u_macro]
    figure link_ram_place [format "%.0f,%.0f" [lindex $link 0] [lindex $link 1]] "north row, over column 1" \
        [expr {[lindex $link 1] >= [lindex [box u_bank0.u_macro] 3] && [lindex $link 0] == [lindex [box u_bank1.u_macro] 0]}]
    figure free_list_place [format "%.0f,%.0f" [lindex $free 0] [lindex $free 1]] "north row, over column 0" \
        [expr {[lindex $free 1] >= [lindex [box u_bank0.u_macro] 3] && [lindex $free 0] == [lindex [box u_bank0.u_macro] 0]}]
    set overlaps 0
    set names [dict keys $boxes]
    foreach a $names {
        foreach b $names {
            if {$a >= $b} continue
            lassign [box $a] ax1 ay1 ax2 ay2
            lassign [box $b] bx1 by1 bx2 by2
            if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} { incr overlaps }
        }
    }
    figure macro_overlaps $overlaps 0 [expr {$overlaps == 0}]
}

# Keep-outs: no cell within 10 um of a macro, soft blockages in the six
# column gaps and under the south-west corner of bank 4
set halo 10.0
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x1 [um [$box xMin]]; set y1 [um [$box yMin]]; set x2 [um [$box xMax]]; set y2 [um [$box yMax]]
    dict for {name macro} $boxes {
        lassign $macro mx1 my1 mx2 my2
        if {$x1 < $mx2 + $halo && $mx1 - $halo < $x2 && $y1 < $my2 + $halo && $my1 - $halo < $y2} {
            incr intruders
            if {$intruders <= 5} { puts "  [$inst getName] inside the keep-out of $name" }
        }
    }
}
figure keepout_intruders $intruders 0 [expr {$intruders == 0}]
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
figure soft_blockages $soft 7 [expr {$soft == 7}]

# Pin sides and order
set sides {
    west {in0_* clk_rxa rxa_lock in1_* in2_* clk_rxb rxb_lock in3_*}
    east {out0_* clk_tx tx_lock out1_*}
    south {scan_in* scan_en test_mode rst_n scan_clk clk_core clk_cfg_out s_axi_* scan_out*}
}
set die_x1 [$die xMin]; set die_y1 [$die yMin]; set die_x2 [$die xMax]; set die_y2 [$die yMax]
set misplaced 0
set disordered 0
set signal_pin_layers {}
foreach {side patterns} $sides { set order($side) {} }
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set signal_pin_layers $layer 1
    if {[$box xMin] <= $die_x1} { set side west } elseif {[$box xMax] >= $die_x2} { set side east } \
    elseif {[$box yMin] <= $die_y1} { set side south } else { set side north }
    set group -1
    dict for {want patterns} $sides {
        set index 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set group $index; set wanted $want; break }
            incr index
        }
        if {$group >= 0} break
    }
    if {$group < 0 || $side ne $wanted} {
        incr misplaced
        puts "  $name on the $side edge"
        continue
    }
    set position [expr {$side eq "south" ? [$box xMin] : -[$box yMin]}]
    lappend order($side) [list $position $group $name]
}
figure pins_off_side $misplaced 0 [expr {$misplaced == 0}]
foreach side {west east south} {
    set last -1
    foreach entry [lsort -integer -index 0 $order($side)] {
        if {[lindex $entry 1] < $last} { incr disordered; puts "  [lindex $entry 2] out of order on the $side edge" }
        set last [lindex $entry 1]
    }
}
figure pins_out_of_order $disordered 0 [expr {$disordered == 0}]
set clock_pin [$block findBTerm clk_core]
set clock_x [um [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
set die_middle [um [expr {($die_x1 + $die_x2) / 2}]]
figure clk_core_from_middle_um [format %.1f [expr {$clock_x - $die_middle}]] "within 10" [expr {abs($clock_x - $die_middle) <= 10.0}]

# Routing layers
source $root/flow/setup.tcl
figure signal_layers [join $signal_layers -] met1-met4 [expr {$signal_layers eq {met1 met4}}]
set pin_layers [lsort [dict keys $signal_pin_layers]]
figure signal_pin_layers [join $pin_layers ,] "met1 to met4" [expr {[llength [lsearch -all -inline -not -regexp $pin_layers {^met[1-4]$}]] == 0}]
set grid_layers {}
set straps_ok 1
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    if {$net eq "NULL"} { set straps_ok 0; continue }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 10 * $dbu} continue
            set layer [[$wire getTechLayer] getName]
            dict set grid_layers $layer 1
            if {$layer eq "met4" && [$wire getDX] > [$wire getDY]} { set straps_ok 0 }
            if {$layer eq "met5" && [$wire getDY] > [$wire getDX]} { set straps_ok 0 }
        }
    }
}
figure grid_layers [join [lsort [dict keys $grid_layers]] ,] met1,met4,met5 [expr {[lsort [dict keys $grid_layers]] eq {met1 met4 met5}}]
figure strap_directions [expr {$straps_ok ? "met4 N-S, met5 E-W" : "wrong"}] "met4 N-S, met5 E-W" $straps_ok
set supply_pins 0
set supply_ok 1
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr supply_pins
            set at_edge [expr {[$box xMin] <= $die_x1 || [$box xMax] >= $die_x2}]
            if {[[$box getTechLayer] getName] ne "met5" || !$at_edge} {
                set supply_ok 0
                puts "  [$port getName] pin at [um [$box xMin]] [um [$box yMin]] on [[$box getTechLayer] getName]"
            }
        }
    }
}
figure supply_pins "$supply_pins on met5" "east and west edges" [expr {$supply_pins > 0 && $supply_ok}]

# Scan flops and chains
set plain 0
set scan 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} { incr scan } elseif {[string match sky130_fd_sc_hd__df* $master]} { incr plain }
}
figure scan_flops "$scan scan, $plain plain" "no plain flop" [expr {$scan > 0 && $plain == 0}]

# The clock tree of a pin is the test mux at its root.
proc clock_root {pin} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return none }
        set driver NULL
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {[string match *_mux.u_mux [$inst getName]]} { return [$inst getName] }
        set pin NULL
        foreach input {CLK A} { if {[$inst findITerm $input] ne "NULL"} { set pin [$inst findITerm $input]; break } }
        if {$pin eq "NULL"} { return [$inst getName] }
    }
    return deep
}

# The next scan input on a net, through any buffers that repair added
proc scan_load {net} {
    foreach term [$net getITerms] {
        set pin [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} { return $term }
        if {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal)} $master]} {
            set found [scan_load [[[$term getInst] findITerm X] getNet]]
            if {$found ne "NULL"} { return $found }
        }
    }
    return NULL
}

# The chain may reach its port through repair buffers and the output gate
# on test_mode.
proc drives_port {net port} {
    if {[$port getNet] eq $net} { return 1 }
    foreach term [$net getITerms] {
        set master [[[$term getInst] getMaster] getName]
        set gate [string match scan_out_gate_* [[$term getInst] getName]]
        if {[[$term getMTerm] getName] eq "A" && ($gate || [regexp {__(buf|clkbuf|dlygate|dlymetal)} $master])} {
            if {[drives_port [[[$term getInst] findITerm X] getNet] $port]} { return 1 }
        }
    }
    return 0
}

set lengths {}
set chain_errors 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last NULL
    set last_root ""
    while {$net ne "NULL"} {
        set term [scan_load $net]
        if {$term eq "NULL"} break
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "D"} {
            set latch_root [clock_root [$inst findITerm GATE_N]]
            if {$latch_root ne $last_root} { incr chain_errors; puts "  chain $chain: lockup [$inst getName] not on the launching tree" }
            set last_root latch
        } else {
            set root [clock_root [$inst findITerm CLK]]
            if {$last_root ne "" && $last_root ne "latch" && $root ne $last_root} {
                incr chain_errors
                puts "  chain $chain: [$inst getName] changes tree without a lockup latch"
            }
            set last_root $root
            set last $inst
            incr length
        }
        set net [[$inst findITerm Q] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$last eq "NULL" || $out eq "NULL" || ![drives_port [[$last findITerm Q] getNet] $out]} {
        incr chain_errors
        puts "  chain $chain does not reach scan_out\[$chain\]"
    } elseif {[string match *stage1_q* [$last getName]]} {
        incr chain_errors
        puts "  chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
figure chain_lengths [join $lengths ,] "8 chains" [expr {$shortest > 0}]
figure chain_spread_pct [format %.2f $spread] "at most 5" [expr {$spread <= 5.0}]
figure chain_faults $chain_errors 0 [expr {$chain_errors == 0}]
set chained [tcl::mathop::+ {*}$lengths]
figure chained_flops "$chained of $scan" "every scan flop" [expr {$chained == $scan}]

puts "misses: $misses"
if {$misses} { exit 1 }
