# ----------------------------------------------------------------------
# damage.tcl    Delay chain ahead of one SRAM clock pin
# ----------------------------------------------------------------------

# Six buffers put about 95 ps (fast) to 170 ps (slow) between the leaf
# and u_bank_3, well beyond the SRAM limit at both corners
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set iterm  [[$block findInst u_bank_3.u_macro] findITerm clk]
set net    [$iterm getNet]
if {$net eq "NULL"} {
    error "u_bank_3.u_macro/clk is on no net, so there is nothing to delay"
}

set pin [$iterm getBBox]
set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
$iterm disconnect

for {set stage 0} {$stage < 6} {incr stage} {
    set buffer [odb::dbInst_create $block $master clock_bad_delay_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_bad_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$iterm connect $net
