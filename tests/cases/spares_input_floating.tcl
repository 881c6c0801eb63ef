# expect: inputs_tied
# One input of an XOR spare is cut from its tie.
set xor [[ord::get_db_block] findInst spare_c02_xor2_0]
if { $xor == "NULL" } {
  error "case: spare_c02_xor2_0 not found"
}
$xor setDoNotTouch 0
[[$xor findITerm B] getNet] setDoNotTouch 0
[$xor findITerm B] disconnect
puts "EDIT: spare_c02_xor2_0/B left open"
