# Net crossings and tracks of the floorplan's channels, for the plan's
# floorplan section

source [file join [file dirname [info script]] setup.tcl]
set database [expr {[info exists ::env(CHANNEL_DB)] ? $::env(CHANNEL_DB) : "$out/place.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]; set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]; set core_y2 [um [$core yMax]]
lassign [box_of u_bank0.u_macro] field_west north_bottom - north_top
lassign [box_of u_bank3.u_macro] - - field_east
lassign [box_of u_bank4.u_macro] - south_bottom - south_top
lassign [box_of u_bank1.u_macro] bank1_west - bank1_east
lassign [box_of u_bank2.u_macro] bank2_west
lassign [box_of u_link_ram.u_macro] - link_bottom link_east
set middle [expr {($south_top + $north_bottom) / 2}]

# Pin boxes of every signal net
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set x1 1e9; set y1 1e9; set x2 -1e9; set y2 -1e9
    set pins 0
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} { set box [[$term getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
        set x [um $x]; set y [um $y]
        set x1 [expr {min($x1, $x)}]; set x2 [expr {max($x2, $x)}]
        set y1 [expr {min($y1, $y)}]; set y2 [expr {max($y2, $y)}]
        incr pins
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        set x [um [$box xCenter]]; set y [um [$box yCenter]]
        set x1 [expr {min($x1, $x)}]; set x2 [expr {max($x2, $x)}]
        set y1 [expr {min($y1, $y)}]; set y2 [expr {max($y2, $y)}]
        incr pins
    }
    if {$pins > 1} { lappend nets [list $x1 $y1 $x2 $y2] }
}

# A cut is a line across a channel. A net crosses it when its pin box
# straddles the line and overlaps the channel's span.
proc crossings {axis at from to} {
    set count 0
    foreach box $::nets {
        lassign $box x1 y1 x2 y2
        if {$axis eq "x"} {
            if {$x1 < $at && $x2 > $at && $y2 > $from && $y1 < $to} { incr count }
        } else {
            if {$y1 < $at && $y2 > $at && $x2 > $from && $x1 < $to} { incr count }
        }
    }
    return $count
}

# Tracks across a cut, after the global router's adjustments and the met4
# straps (1.6 um every 54.4 um). A cut at fixed x is crossed by horizontal
# layers (met1, met3), one at fixed y by vertical ones (met2, met4).
proc tracks {axis from to} {
    set span [expr {$to - $from}]
    if {$axis eq "x"} {
        return [expr {int($span / 0.34 * 0.4 + $span / 0.68 * 0.8)}]
    }
    set met4 [expr {$span / 0.92 * 0.85 * (1.0 - 1.6 / 54.4)}]
    return [expr {int($span / 0.46 * 0.55 + $met4)}]
}

set cuts [list \
    "write channel, west mouth" x $field_west $south_top $north_bottom \
    "input strip, across at the channel" y $middle $core_x1 [expr {$field_west - 10}] \
    "input strip, at the south strip" y $south_bottom $core_x1 [expr {$field_west - 10}] \
    "column gap 1-2, across" y [expr {($north_bottom + $north_top) / 2}] $bank1_east $bank2_west \
    "south strip, under the middle gap" x [expr {($bank1_east + $bank2_west) / 2}] $core_y1 [expr {$south_bottom - 10}] \
    "north read strip, east of the link RAM" x [expr {$link_east + 31}] [expr {$north_top + 10}] [expr {$link_bottom - 10}] \
    "east strip, at the middle" y $middle [expr {$field_east + 10}] $core_x2 \
    "north-east corner, at the link RAM" x [expr {$link_east + 31}] [expr {$link_bottom - 10}] $core_y2 \
]
puts [format "%-40s %6s %6s %6s" channel nets tracks use]
foreach {name axis at from to} $cuts {
    set count [crossings $axis $at $from $to]
    set capacity [tracks $axis $from $to]
    puts [format "%-40s %6d %6d %5.0f%%" $name $count $capacity [expr {100.0 * $count / max($capacity, 1)}]]
}
