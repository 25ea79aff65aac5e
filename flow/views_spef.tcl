# Parasitics of the routed block at one corner

set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

read_db $out/final.odb
file mkdir $out/views
set spef $out/views/evb_slice_$corner.spef
file delete $spef

# The kit's rules, maximum RC at the slow corner and minimum at the fast one
set rc_rules [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre

# write_spef only logs a note when nothing was extracted, as on a database
# without detailed routes, so the missing file stops the stage.
write_spef $spef
if {![file exists $spef]} { error "no parasitics extracted from $out/final.odb" }
stage_done views_spef_$corner
