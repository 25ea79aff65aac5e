# Placed timing at the slow and fast corners

source [file join [file dirname [info script]] setup.tcl]

read_db $out/place.odb
read_constraints $sdc_func
set_corner_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage place
