# expect: outputs_open
# The output of one inverter spare is joined to the net of another spare's input, as if a fix had used it.
set block [ord::get_db_block]
set inverter [$block findInst spare_c01_inv_0]
set buffer [$block findInst spare_c01_buf_0]
if { $inverter == "NULL" || $buffer == "NULL" } {
  error "case: spare_c01_inv_0 or spare_c01_buf_0 not found"
}
$inverter setDoNotTouch 0
$buffer setDoNotTouch 0
[[$buffer findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block case_spare_used]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
[$inverter findITerm Y] connect $net
puts "EDIT: spare_c01_inv_0/Y drives spare_c01_buf_0/A"
