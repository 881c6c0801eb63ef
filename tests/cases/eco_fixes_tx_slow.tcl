# Slow one TX pin's XNOR to its RVT twin
# The swap takes about 28 ps of output setup slack at SS, so the ECO's final timing check must fail.
set port_net [[[ord::get_db_block] findBTerm tx_data0[0]] getNet]
set inverter [[$port_net getFirstOutput] getInst]
set xnor [[[$inverter findITerm A] getNet] getFirstOutput]
set xnor [$xnor getInst]
$xnor setDoNotTouch 0
if { ![$xnor swapMaster [[ord::get_db] findMaster XNOR2x2_ASAP7_75t_R]] } {
  error "cannot swap [$xnor getName]"
}
puts "EDIT: [$xnor getName] is now XNOR2x2_ASAP7_75t_R"
