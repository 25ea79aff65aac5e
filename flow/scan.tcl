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
