# Scan flops in place of every flop

source [file join [file dirname [info script]] setup.tcl]

read_db $out/floorplan.odb
read_constraints $sdc_func
check_constraints

# Each flop becomes its scan twin of the same drive (dfrtp_1 to sdfrtp_1),
# keeping its name and connections. OpenROAD's scan_replace picks the twins
# with a second output, which are larger. The scan enable goes to scan_en
# now, and the scan inputs are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df\w+)$} $master -> flop]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} { error "[$inst getName]: $master has no scan twin" }
    set name [$inst getName]
    set pins {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && ![$pin isSpecial]} {
            lappend pins [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
}

# Scan enable tree. Leaving 16,000 scan enable pins on the port net made
# every later repair step recompute that one net's parasitics, which stalled
# repair_design for over an hour. The flops take the enable from leaf
# buffers of 48 pins each, grouped in name order so that each group stays
# within one unit, and the leaves from a level of buffers on the port.
# A net never takes its driver's name, since Yosys cannot read a netlist in
# which a net and an instance share one.
set enable_pins {}
foreach pin [$scan_enable getITerms] {
    set inst [$pin getInst]
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        lappend enable_pins [list [$inst getName] $pin]
    }
}
set enable_pins [lsort -index 0 $enable_pins]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [$db findMaster sky130_fd_sc_hd__buf_8]
set leaves {}
for {set first 0} {$first < [llength $enable_pins]} {incr first 48} {
    set index [llength $leaves]
    set leaf [odb::dbInst_create $block $leaf_master scan_en_leaf_$index]
    set net [odb::dbNet_create $block scan_en_leaf_net_$index]
    [$leaf findITerm X] connect $net
    foreach item [lrange $enable_pins $first [expr {$first + 47}]] {
        set pin [lindex $item 1]
        $pin disconnect
        $pin connect $net
    }
    lappend leaves $leaf
}
for {set first 0} {$first < [llength $leaves]} {incr first 24} {
    set index [expr {$first / 24}]
    set trunk [odb::dbInst_create $block $trunk_master scan_en_trunk_$index]
    set net [odb::dbNet_create $block scan_en_trunk_net_$index]
    [$trunk findITerm A] connect $scan_enable
    [$trunk findITerm X] connect $net
    foreach leaf [lrange $leaves $first [expr {$first + 23}]] {
        [$leaf findITerm A] connect $net
    }
}
puts "scan enable: [llength $enable_pins] flops behind [llength $leaves] leaf buffers"

# Every register must now be a scan flop, latches and clock gates aside
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
        incr scan
    } elseif {[regexp {^sky130_fd_sc_hd__(df|dl[rx])} $master]} {
        incr plain
        puts "not replaced: [$inst getName] ($master)"
    }
}
puts "replaced $replaced flops; scan flops: $scan, other registers: $plain"
if {$plain} { error "$plain registers are not scan flops" }

write_db $out/scan.odb
stage_done scan
