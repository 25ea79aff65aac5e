# Wire ends that stop the detailed router of a later session
# A routed block read back in a new session cannot always be routed
# incrementally (DRT-1231, a pin without access point). In the block of
# r23's ECO, 15 nets (core_rst_n and the din0[2] and web0 pins of the ten
# SRAMs) had a wire end without extension on a gcell line strictly inside
# one of the net's own pins: the router reads the pin through that end from
# the worker beyond the line, which holds none of the pin's access points.
# With those wires removed, the router of a new session routed the
# unchanged block to 0 markers in two rounds.

# Nets whose routing has a zero-extension wire end on a gcell line strictly
# inside one of the net's own pins
proc boundary_stub_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x0 [lindex $xs 0]
    set y0 [lindex $ys 0]
    set step_x [expr {[lindex $xs 1] - $x0}]
    set step_y [expr {[lindex $ys 1] - $y0}]
    set nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        $decoder begin $wire
        set hit 0
        # 5 is a point, 12 the end of the wire
        while {!$hit && [set op [$decoder next]] != 12} {
            if {$op != 5} continue
            lassign [$decoder getPoint_ext] x y ext
            if {$ext != 0} continue
            set on_x [expr {($x - $x0) % $step_x == 0}]
            set on_y [expr {($y - $y0) % $step_y == 0}]
            if {!$on_x && !$on_y} continue
            foreach box $boxes {
                lassign $box xl yl xh yh
                if {$x < $xl || $x > $xh || $y < $yl || $y > $yh} continue
                if {($on_x && $xl < $x && $x < $xh) || ($on_y && $yl < $y && $y < $yh)} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} { lappend nets $net }
    }
    return $nets
}

# Incremental detailed route of every net without wires, after the stub
# wires are taken off. Markers left stay for the sign-off routing check.
proc route_incremental {name} {
    set stubs [boundary_stub_nets]
    foreach net $stubs { odb::dbWire_destroy [$net getWire] }
    puts "$name: boundary stub wires removed: [llength $stubs]"
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    }
    puts "$name: nets without wires before the route: $unrouted"
    detailed_route -output_drc $::reports/${name}_drc.rpt -drc_report_iter_step 1 -verbose 1
    set markers [drt::detailed_route_num_drvs]
    puts "$name: router markers after the route: $markers"
}
