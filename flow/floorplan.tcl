# Outline, macros, keep-outs, pins and taps

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $out/synth.v
link_design evb_slice
read_constraints $sdc_func
check_constraints

# Outline
# The core is sized for 45% utilization of the placed and tapped block of
# the frozen RTL, at 1.6:1 with the long side east-west (derived in the
# plan's floorplan section): 7,890 sites by 834 rows.
set core_width [expr {[info exists ::env(CORE_WIDTH)] ? $::env(CORE_WIDTH) : 3629.40}]
set core_height [expr {[info exists ::env(CORE_HEIGHT)] ? $::env(CORE_HEIGHT) : 2268.48}]
# The die is 1.6:1 as well, with 10 um north and south of the core and
# 16.085 um east and west, on the 5 nm grid.
set margin 10.0
set side_margin [expr {round((1.6 * ($core_height + 2 * $margin) - $core_width) / 2 / 0.005) * 0.005}]
set site_width 0.46
set row_height 2.72
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_width + 2 * $side_margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $side_margin $margin [expr {$core_width + $side_margin}] [expr {$core_height + $margin}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# Macro origins sit on the site and row grid of the core.
proc on_grid {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# The global router's cells are 6.9 um square (15 met2 pitches) from the die
# origin. A macro edge that lies just inside a routing cell leaves that cell
# almost no capacity, and the pins along the edge then overflow. Each macro
# row is therefore placed so that its top edge is about 1 um above a cell
# boundary, which leaves its bottom edge about 1.5 um below one, and each
# column so that its side edges cut their cells in half.
set gcell 6.9
proc gcell_aligned {target origin pitch extent phase {lowest -8} {highest 8}} {
    set base [expr {round(($target - $origin) / $pitch)}]
    set best ""
    for {set step $lowest} {$step <= $highest} {incr step} {
        set value [expr {$origin + ($base + $step) * $pitch}]
        set edge [expr {$value + $extent}]
        set miss [expr {abs($edge - $::gcell * floor($edge / $::gcell) - $phase) + 0.01 * abs($value - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $value] }
    }
    return [lindex $best 1]
}

# Data banks: two rows of four around a central write channel of about
# 220 um, whose west mouth takes the input ports' write buses. The columns are 62.1 um apart, nine routing cells, so that every
# column has the same alignment. The north row is R0 and the south row MX,
# so that both turn their port 0 edge (din0, wmask0, addr0[1:0]) to the
# channel and their dout1 edge outwards to the read channels.
set column_gap 62.1
set write_channel [expr {[info exists ::env(WRITE_CHANNEL)] ? $::env(WRITE_CHANNEL) : 220.0}]
set field_width [expr {4 * $sram_width + 3 * $column_gap}]
# The field sits east of the middle, so that the input ports west of it get
# the width that their cell area needs (the plan's floorplan section), and
# the east strip keeps room for the output pins and the read buses.
set east_strip [expr {[info exists ::env(EAST_STRIP)] ? $::env(EAST_STRIP) : 200.0}]
set field_x [gcell_aligned [expr {$core_x + $core_width - $east_strip - $field_width}] $core_x $site_width 0.0 3.45]
set middle [expr {$core_y + $core_height / 2}]
set north_y [gcell_aligned [expr {$middle + $write_channel / 2}] $core_y $row_height $sram_height 1.0]
set south_y [gcell_aligned [expr {$middle - $write_channel / 2 - $sram_height}] $core_y $row_height $sram_height 1.0]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [on_grid [expr {$field_x + $column * ($sram_width + $column_gap)}] $core_x $site_width]
}

# The link RAM and the free list sit side by side in the north strip over
# the west half of the field, in MX so that dout1 faces the read channel.
# Each keeps a strip of rows to the core edge for the write pins on its
# outer edge. The south strip is then free for the tracker and the register
# file by the AXI pins, and for the input ports' messages to the tracker.
set edge_strip 40.0
set link_y [gcell_aligned [expr {$core_top - $edge_strip - $sram_height}] $core_y $row_height $sram_height 1.0 -8 0]
set free_y $link_y
set link_x [lindex $column_x 1]
set free_x [lindex $column_x 0]

set macros [get_cells -filter "ref_name == $sram_master"]
if {[llength $macros] != 10} { error "expected 10 SRAMs, found [llength $macros]" }
foreach macro $macros {
    set name [get_full_name $macro]
    if {[regexp {^u_bank(\d)\.u_macro$} $name -> bank]} {
        set x [lindex $column_x [expr {$bank % 4}]]
        if {$bank < 4} {
            set location [list $x $north_y R0]
        } else {
            set location [list $x $south_y MX]
        }
    } elseif {$name eq "u_link_ram.u_macro"} {
        set location [list $link_x $link_y MX]
    } elseif {$name eq "u_free_ram.u_macro"} {
        set location [list $free_x $free_y MX]
    } else {
        error "unexpected SRAM $name"
    }
    lassign $location x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "macro %-20s %9.3f %9.3f %s" $name $x $y $orientation]
}

# Keep-outs
# Rows are cut 10 um around every macro, so that no cell or tap lands next
# to an SRAM pin edge.
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The gaps between bank columns carry the pins of both ports on the short
# sides. Soft blockages keep global placement out of them while leaving
# room for buffers.
foreach row_y [list $north_y $south_y] {
    for {set column 0} {$column < 3} {incr column} {
        set x1 [expr {[lindex $column_x $column] + $sram_width}]
        set x2 [lindex $column_x [expr {$column + 1}]]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x1 * $dbu)}] [expr {round($row_y * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round(($row_y + $sram_height) * $dbu)}]]
        $blockage setSoft
    }
}

# Pins
# West and east pins are on met3, south pins on met2, spread evenly along
# their edge in the order of the pin table.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] { lappend found [get_full_name $port] }
        set found [lsort -dictionary $found]
        if {![llength $found]} { error "no port matches $pattern" }
        lappend names {*}$found
    }
    return $names
}

set west [ports_matching {in0_* clk_rxa rxa_lock in1_* in2_* clk_rxb rxb_lock in3_*}]
set east [ports_matching {out0_* clk_tx tx_lock out1_*}]
set south_west [ports_matching {scan_in* scan_en test_mode rst_n scan_clk}]
set south_east [ports_matching {clk_cfg_out s_axi_* scan_out*}]
set placed [expr {[llength $west] + [llength $east] + [llength $south_west] + [llength $south_east] + 1}]
if {$placed != [llength [get_ports *]]} {
    error "pin table places $placed of [llength [get_ports *]] ports"
}

set die_width [expr {$core_width + 2 * $side_margin}]
set pitch [expr {floor($core_height / ([llength $west] + 1) / 0.68) * 0.68}]
set y [expr {$core_top - $pitch}]
foreach name $west {
    place_pin -pin_name $name -layer met3 -location [list 0 [on_grid $y 0.34 0.68]] -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
set pitch [expr {floor($core_height / ([llength $east] + 1) / 0.68) * 0.68}]
set y [expr {$core_top - $pitch}]
foreach name $east {
    place_pin -pin_name $name -layer met3 -location [list $die_width [on_grid $y 0.34 0.68]] -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# clk_core enters at the middle of the south edge, with scan_clk beside it.
set pitch 9.66
set die_middle [on_grid [expr {$die_width / 2}] 0.23 0.46]
place_pin -pin_name clk_core -layer met2 -location [list $die_middle 0] -pin_size {0.3 1.0} -force_to_die_boundary
set x [expr {$die_middle - [llength $south_west] * $pitch}]
foreach name $south_west {
    place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set x [expr {$die_middle + $pitch}]
foreach name $south_east {
    place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# Clock ports are marked as clocks in the abstract
foreach name {clk_core clk_rxa clk_rxb clk_tx scan_clk clk_cfg_out} {
    [$block findBTerm $name] setSigType CLOCK
}

# Taps, checkerboard at 14 um so every cell is within the kit's 15 um
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_db $out/floorplan.odb
stage_done floorplan
