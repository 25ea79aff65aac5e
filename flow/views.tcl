# LEF abstract and netlists of the routed block

set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

read_db $out/final.odb
file mkdir $out/views

# Each layer that the block uses is blocked over its whole area
write_abstract_lef -bloat_occupied_layers $out/views/evb_slice.lef

# Cells without a signal pin stay out of the plain netlist. The one with
# supplies is for layout checks at the chip, so it keeps taps and decaps and
# leaves out only the fill, which holds no device.
set physical {}
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
        if {[string match *__fill_* [$master getName]]} { lappend fill [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/views/evb_slice.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/views/evb_slice.pg.v
stage_done views
