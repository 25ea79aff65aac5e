# Libraries, corners and parasitics shared by every OpenROAD stage

set root [file normalize [file join [file dirname [info script]] ..]]
set out [file normalize $::env(EVB_BUILD)]
set reports $out/reports
file mkdir $reports

set_thread_count 6

# Kit
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Run-time copies made by flow.mk. The LEF copy carries antenna gate areas
# on the inputs. The Liberty copies drop the 0.04 ns input transition limit
# that no driver meets at the slow corner, and there is one for each corner
# under its own library name, since OpenSTA reads a library name only once.
set sram_lef $out/lib/$sram_master.lef

# Corners, slow first. The SRAM has only its typical view, which is read at
# every corner and derated by the SDC.
# A stage that only repairs at the slow corner names it alone in
# stage_corners before it sources this file, which takes a third of the time.
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
if {[info exists stage_corners]} { set corners $stage_corners }
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $out/lib/${sram_master}_$corner.lib
}

# Wire parasitics for placement estimates. The typical values are the
# correlated ones of the sky130hd platform. The slow and fast corners scale
# them by the ratio of the kit's max and min calibre extraction rules to its
# nominal ones, for a minimum-width wire at minimum spacing.
set layer_rc {
    li1  7.176e-02 1.499e-04
    met1 8.929e-04 1.72375e-04
    met2 8.929e-04 1.36233e-04
    met3 1.567e-04 2.14962e-04
    met4 1.567e-04 1.48128e-04
    met5 1.781e-05 1.54087e-04
}
set via_r {mcon 9.249146e-3 via 4.5e-3 via2 3.368786e-3 via3 0.376635e-3 via4 0.00580e-3}
set rc_scale {
    ss_100C_1v60 {1.34 1.08}
    ff_n40C_1v95 {0.75 0.91}
    tt_025C_1v80 {1.00 1.00}
}

proc set_corner_rc {} {
    foreach corner $::corners {
        lassign [dict get $::rc_scale $corner] r_scale c_scale
        foreach {layer r c} $::layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
        }
        foreach {via r} $::via_r {
            set_layer_rc -corner $corner -via $via -resistance [expr {$r * $r_scale}]
        }
        set_wire_rc -corner $corner -signal -layer met2
        set_wire_rc -corner $corner -clock -layer met3
    }
}

# Routing layers: signals on met1 to met4, the grid on met4 and met5
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set supply_layers {met1 met4 met5}
set power_net VPWR
set ground_net VGND

# Constraints of the main mode, read by every stage
set sdc_func $root/constraints/evb_slice_func.sdc
set sdc_shift $root/constraints/evb_slice_shift.sdc

# Read the SDC and stop on any object that it names and that does not
# exist. check_constraints stops on any check_setup finding.
proc read_constraints {sdc} {
    utl::teeStringBegin
    try { read_sdc $sdc } finally { set text [utl::teeStringEnd] }
    set misses [regexp -all -line {^\[WARNING STA-\d+\].*not found} $text]
    if {$misses} { error "$sdc: $misses objects match nothing" }
}

proc check_constraints {} {
    utl::teeStringBegin
    try { check_setup -verbose } finally { set text [utl::teeStringEnd] }
    if {[string trim $text] ne ""} { error "check_setup reports unconstrained or unclocked pins" }
}

# Cells that synthesis and repair leave alone
set dont_use {*lpflow* *probe* *clkbuf_16 *dlygate* *clkdlybuf* *buf_16 *inv_16}

# The nitride poly cut of conb_1 and and2_0 breaks npc.2 where they abut some
# cells (o21ai_0, nand2_1), so each keeps a site free on both sides.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

set stage_start [clock seconds]
proc stage_done {stage} {
    puts [format "stage %s: %d s" $stage [expr {[clock seconds] - $::stage_start}]]
}

# Repair and clock buffers join no placement group. Before each legal
# placement, every such cell that lies in a fence joins its group, since the
# legalizer keeps other cells out of a region.
proc fence_strays {} {
    set block [ord::get_db_block]
    array set joined {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {![$inst isPlaced] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
                [lindex [$region getGroups] 0] addInst $inst
                incr joined([$region getName])
            }
        }
    }
    foreach name [array names joined] { puts "fence $name: $joined($name) placed cells joined" }
}

# Global placement and the tree builder leave some cells over a macro or in
# its 10 um keep-out, where the legalizer can fail (DPL-0017) rather than
# move them. Each goes straight out of the nearer long edge first.
proc clear_macros {} {
    set block [ord::get_db_block]
    set halo [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x < [$box xMin] || $x >= [$box xMax]} continue
            if {$y < [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
            if {[$box yMax] - $y < $y - [$box yMin]} {
                set y [expr {[$box yMax] + $halo}]
            } else {
                set y [expr {[$box yMin] - $halo - [[$inst getMaster] getHeight]}]
            }
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    puts "cells moved off macros: $moved"
}

# Legal placement with fences. A cell that a repair moves can be far from a
# free row of its own region, beyond the legalizer's default reach of 100
# rows.
proc legalize {} {
    clear_macros
    fence_strays
    detailed_placement -max_displacement {1500 300}
}
