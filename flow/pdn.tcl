# Power grid

source [file join [file dirname [info script]] setup.tcl]

read_db $out/scan.odb

# Supply connections, SRAMs on vccd1 and vssd1
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -inst_pattern {.*u_macro} -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -inst_pattern {.*u_macro} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# met1 rails, met4 straps north-south and met5 straps east-west. The met5
# straps run to the east and west die edges and cross every SRAM.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The met5 straps join the met4 rings of each SRAM. Core met4 straps stop
# at the SRAM halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Block supply pins at the met5 strap ends on the east and west edges, where
# the chip grid and the neighbouring slice join the block
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length 3200
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { set port [odb::dbBTerm_create $net $name] }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set pins 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            foreach {edge x1 x2} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                   east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$wire xMin] > $x1 || [$wire xMax] < $x2} continue
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [$wire getTechLayer] $x1 [$wire yMin] $x2 [$wire yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    puts "$name: $pins block pins"
    if {!$pins} { error "$name has no block pin" }
}

# Every supply pin on a net, every grid node connected
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr unconnected
            puts "unconnected supply pin [$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
puts "unconnected supply pins: $unconnected"
if {$unconnected} { error "$unconnected supply pins are not connected" }
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $out/pdn.odb
stage_done pdn
