# The final database with scan chain 0 ending on the first stage of a write
# pointer synchronizer, which the crossings check must reject

set out build/evb_slice
if {[info exists ::env(EVB_BUILD)]} { set out $::env(EVB_BUILD) }
read_db $out/final.odb
set block [ord::get_db_block]

set stage ""
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq "g_in\[0\].u_in_port.u_fifo.u_wptr_sync.stage1_q\[0\]"} { set stage $inst }
}
if {$stage eq ""} { error "no first stage of the input 0 write pointer synchronizer" }

set port [$block findBTerm "scan_out\[0\]"]
$port disconnect
$port connect [[$stage findITerm Q] getNet]
write_db $out/final.odb
