# Constraints of one mode as read on the routed block with its tree built

set mode $::env(VIEW_MODE)
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(VIEW_THREADS)

read_db $out/final.odb
foreach corner $corners {
    read_spef -corner $corner $out/views/evb_slice_$corner.spef
}

# The port delays count from the register nearest the mean clock arrival at
# every corner, so the written file names that register as the reference pin.
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
set sdc $out/views/evb_slice_$mode.sdc
write_sdc -no_timestamp $sdc

# write_sdc names the SRAM by our run-time library copies, which the chip
# does not read. The derates name it in any library, as our SDC does.
set file [open $sdc]
set text [read $file]
close $file
set pattern {\{[^ /{}]+/}
append pattern $sram_master {\}}
regsub -all $pattern $text "*/$sram_master" text
set file [open $sdc w]
puts -nonewline $file $text
close $file
stage_done views_sdc_$mode
