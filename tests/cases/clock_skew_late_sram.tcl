# A built tree with four delay buffers in front of the port 0 clock of
# bank 0, which the skew check must name as the latest clk_core sink
set block [ord::get_db_block]
set pin [$block findITerm u_bank0.u_macro/clk0]
set net [$pin getNet]
$pin disconnect
lassign [[$pin getInst] getLocation] x y
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

for {set stage 0} {$stage < 4} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_clock_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm X] connect $net
}
$pin connect $net
