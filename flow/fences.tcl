# Placement regions of the units

# The SRAMs block met1 to met4 completely, so a net between the central
# channel and a read strip must go round the whole bank field. Global
# placement sees only wire length and spreads such logic over both sides.
# The channel is therefore fenced for the write crossbar alone, and the
# tracker, the register file and the input ports each keep to one strip.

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
lassign [macro_box $banks_by_number(3)] - - field_east
lassign [macro_box $banks_by_number(4)] - south_bottom - south_top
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

# The write crossbar's bank multiplexers take the inputs' words on one side
# and their own phase on the other, so the neighbour vote put most of them
# in the west strip, and each of the 256 multiplexed bits then crossed the
# channel's west mouth instead of the 168 input bits. The gates within two
# levels of a crossbar register's D pin, whose every load is the crossbar,
# join it first.
proc driver_of {pin} {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} { return NULL }
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [$term getInst] } }
    return NULL
}
proc loads_inside {inst members} {
    upvar $members member
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            if {![info exists member([$load getInst])]} { return 0 }
        }
    }
    return 1
}
array set crossbar_gate {}
set level {}
foreach inst [$block getInsts] {
    if {![string match {u_write_xbar.*} [$inst getName]]} continue
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} continue
    set crossbar_gate($inst) 1
    set driver [driver_of $pin]
    if {$driver ne "NULL" && ![info exists unit_of($driver)]} { lappend level $driver }
}
for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach inst [lsort -unique $level] {
        if {[info exists unit_of($inst)] || ![loads_inside $inst crossbar_gate]} continue
        if {[string match {*df*} [[$inst getMaster] getName]]} continue
        set unit_of($inst) u_write_xbar
        set crossbar_gate($inst) 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
            set driver [driver_of $term]
            if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} { lappend next $driver }
        }
    }
    set level $next
}
set unlabelled [lmap inst $unlabelled { expr {[info exists unit_of($inst)] ? [continue] : $inst} }]
puts "fences: [array size crossbar_gate] crossbar registers and gates before the vote"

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
# The input ports and the buffer manager also keep to the strip beside
# their pins and memories, so that their own nets never cross a bank row.
# The read crossbar's address registers join the channel, since two of the
# address pins of every bank lie on its channel edge.
set crossbar {}
set tracker {}
set inputs {}
foreach inst [array names unit_of] {
    set unit $unit_of($inst)
    if {$unit eq "u_write_xbar" || [regexp {^u_read_xbar\.bank_rd_} [$inst getName]]} {
        lappend crossbar $inst
    } elseif {$unit eq "u_event_tracker"} {
        lappend tracker $inst
    } elseif {[string match {g_in*} $unit] || $unit eq "u_buffer_manager"} {
        lappend inputs $inst
    }
}

set channel_box [list $field_west $south_top $field_east $north_bottom]
make_fence write_channel EXCLUSIVE $channel_box $crossbar

# Tracker
# The tracker shares about 630 nets with the input ports and 830 with the
# output ports (r19), so it sits in the south strip between them, under the
# two west columns, and the output ports take the south strip under the east
# half, nearest the clk_core pin. It keeps 120 um from the banks for the capture
# registers and the read buses. In the north strip (r15) its configuration
# and counter nets to the register file crossed both bank rows.
# The strip reaches down to the core's south edge. At 380 um deep (r32) the
# tracker of the port mends filled it at 30% of its area, its global route
# put 21 to 28 guides a gcell on met1 in the band 200 to 300 um up, against
# 16 to 20 in r31, and the detailed router needed 31 iterations, with the
# last markers in that band, while the 88 um below it was nearly empty.
set strip_gap [expr {round(120.0 * $dbu)}]
set margin [expr {round(20.0 * $dbu)}]
set columns [expr {[info exists ::env(TRACKER_COLUMNS)] ? $::env(TRACKER_COLUMNS) : {4 5}}]
set tracker_west [lindex [macro_box $banks_by_number([lindex $columns 0])] 0]
set tracker_east [lindex [macro_box $banks_by_number([lindex $columns 1])] 2]
set tracker_top [expr {$south_bottom - $strip_gap}]
set tracker_bottom [$core yMin]
make_fence tracker_strip INCLUSIVE [list $tracker_west $tracker_bottom $tracker_east $tracker_top] $tracker

# Band under the corner of bank 4
# Every net between the west strip and the south strip turns the south-west
# corner of bank 4. Output port 1's registers settled in the band under that
# corner, and the first global route left 660 overflow there in r35 and 620
# in p2. A soft blockage keeps placed cells out of the band's west end, from
# 48 um inside the west strip to 172 um along the bank, so that its routing
# cells carry the turning nets (p4: no overflow).
set corner_reach [expr {[info exists ::env(CORNER_REACH)] ? $::env(CORNER_REACH) : 172.0}]
set corner_box [list [expr {$field_west - round(48.0 * $dbu)}] [expr {$south_bottom - $strip_gap}] \
    [expr {$field_west + round($corner_reach * $dbu)}] $south_bottom]
set corner_blockage [odb::dbBlockage_create $block {*}$corner_box]
$corner_blockage setSoft

# West strip
# The buffer manager, which grants the input ports their cells, shares the
# west strip with them, beside the free list and the link RAM. A region of
# its own in the lane above those two made global placement diverge
# (GPL-0307).
make_fence input_strip INCLUSIVE [list [$core xMin] [$core yMin] [expr {$field_west - $margin}] [$core yMax]] $inputs
