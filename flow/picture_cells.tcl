# Cell boxes by unit, for the layout picture
source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $out/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Unit of every named register, then of the gates around them
proc unit_of_name {name} {
    if {[regexp {^(g_in|g_out)\\?\[(\d)\\?\]} $name -> group index]} { return ${group}$index }
    if {[regexp {^(u_[a-z_]+)} $name -> top]} { return $top }
    return ""
}
set unit [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set found [unit_of_name $name]
    if {[[$inst getMaster] isBlock]} { set found macro }
    if {$found ne ""} { dict set unit $name $found }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $unit $name]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[dict exists $unit $neighbour] && [dict get $unit $neighbour] ne "macro"} {
                    dict set unit $name [dict get $unit $neighbour]
                    break
                }
            }
            if {[dict exists $unit $name]} break
        }
    }
}

set file [open $out/reports/${stage}_cells.txt w]
puts $file "die 0 0 [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {tap|fill|decap} [$master getName]]} continue
    set name [$inst getName]
    set found [expr {[dict exists $unit $name] ? [dict get $unit $name] : "other"}]
    regsub {^u_(bank|free_ram|link_ram).*} $found u_memory found
    set box [$inst getBBox]
    puts $file "$found [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
