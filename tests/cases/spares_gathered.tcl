# expect: reach_xnor2
# Every XNOR spare is moved onto the first one's place, so most of the rows lose their reach to that kind.
set block [ord::get_db_block]
set first [$block findInst spare_c00_xnor2_0]
if { $first == "NULL" } {
  error "case: spare_c00_xnor2_0 not found"
}
lassign [$first getLocation] x y
set moved 0
foreach inst [$block getInsts] {
  if { [string match spare_c*_xnor2_* [$inst getName]] } {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr moved
  }
}
puts "EDIT: $moved XNOR spares moved to [$first getName]"
