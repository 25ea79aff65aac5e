# Placement regions for the write crossbar and the event tracker

# The SRAMs block met1 to met4 completely, so a net between the central
# channel and a read strip must go round the whole bank field. Global
# placement sees only wire length and spreads such logic over both sides.
# The channel is therefore fenced for the write crossbar alone, and the
# tracker is held in the middle of the north strip.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bank field
foreach inst [$block getInsts] {
    if {[regexp {^u_bank(\d)\.u_macro$} [$inst getName] -> bank]} { set banks_by_number($bank) $inst }
}
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [macro_box $banks_by_number(0)] field_west north_bottom
lassign [macro_box $banks_by_number(3)] - - field_east north_top
lassign [macro_box $banks_by_number(4)] - south_bottom - south_top
lassign [macro_box $banks_by_number(1)] tracker_west
lassign [macro_box $banks_by_number(2)] - - tracker_east
set core [$block getCoreArea]

# Unit of every instance
# Flops keep their hierarchical names through synthesis, gates do not. A
# gate takes the unit that most of its neighbours have, over nets of
# moderate fanout, in rounds outward from the named cells. The input ports'
# message registers count as the tracker's, so that the tracker's compare
# logic behind them stays with the tracker.
proc unit_of_name {name} {
    if {[regexp {^g_in\\\[\d+\\\]\.u_in_port\.msg} $name]} { return u_event_tracker }
    if {[regexp {^(u_[a-z_]+|g_[a-z]+\\\[\d+\\\])\.} $name -> unit]} { return $unit }
    return ""
}
set unlabelled {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        set unit_of($inst) $unit
    } else {
        lappend unlabelled $inst
    }
}
for {set round 0} {$round < 30 && [llength $unlabelled]} {incr round} {
    set decided {}
    set remaining {}
    foreach inst $unlabelled {
        array unset score
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getITermCount] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[info exists unit_of($neighbour)]} { incr score($unit_of($neighbour)) }
            }
        }
        set best ""
        set best_score 0
        foreach {unit value} [array get score] {
            if {$value > $best_score} { set best $unit; set best_score $value }
        }
        if {$best eq ""} {
            lappend remaining $inst
        } else {
            lappend decided $inst $best
        }
    }
    foreach {inst unit} $decided { set unit_of($inst) $unit }
    set unlabelled $remaining
    if {![llength $decided]} break
}
puts "fences: [llength $unlabelled] instances without a unit after $round rounds"

# Regions
# The channel is exclusive, so that no other logic lands between the bank
# rows. The tracker region is inclusive: its cells must stay inside, and
# buffers may pass through.
proc make_fence {name type box members} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "fence %s: %d instances in %.1f x %.1f um" $name [llength $members] \
        [expr {($x2 - $x1) / double($::dbu)}] [expr {($y2 - $y1) / double($::dbu)}]]
}

# Members
# The input ports, the buffer manager and the register file also keep to
# a strip beside their pins or memories, so that their own nets never cross
# a bank row. The input ports' message registers join the tracker,
# since the tracker's arbitration is the slice's longest path, and the read
# crossbar's address registers join the channel, since two of the address
# pins of every bank lie on its channel edge.
set crossbar {}
set tracker {}
set inputs {}
set registers {}
foreach inst [array names unit_of] {
    set unit $unit_of($inst)
    if {$unit eq "u_write_xbar" || [regexp {^u_read_xbar\.bank_rd_} [$inst getName]]} {
        lappend crossbar $inst
    } elseif {$unit eq "u_event_tracker"} {
        lappend tracker $inst
    } elseif {[string match {g_in*} $unit]} {
        lappend inputs $inst
    } elseif {$unit eq "u_buffer_manager"} {
        lappend inputs $inst
    } elseif {$unit eq "u_cfg_regs"} {
        lappend registers $inst
    }
}

set channel_box [list $field_west $south_top $field_east $north_bottom]
make_fence write_channel EXCLUSIVE $channel_box $crossbar

# The first 120 um above the banks are left to the capture registers and
# the read buses that run east to the outputs.
set tracker_depth [expr {round(400.0 * $dbu)}]
set strip_gap [expr {round(120.0 * $dbu)}]
set tracker_box [list $tracker_west [expr {$north_top + $strip_gap}] $tracker_east \
    [expr {$north_top + $strip_gap + $tracker_depth}]]
make_fence tracker_strip INCLUSIVE $tracker_box $tracker

# West strip, and the south strip under the east half of the field. The
# buffer manager, which grants the input ports their cells, shares the west
# strip with them, beside the free list and the link RAM. A region of its
# own in the lane above those two made global placement diverge (GPL-0307).
set margin [expr {round(20.0 * $dbu)}]
make_fence input_strip INCLUSIVE [list [$core xMin] [$core yMin] [expr {$field_west - $margin}] [$core yMax]] $inputs
lassign [macro_box $banks_by_number(6)] registers_west
make_fence register_strip INCLUSIVE [list $registers_west [$core yMin] $field_east [expr {$south_bottom - $margin}]] $registers
