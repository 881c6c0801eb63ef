# expect: count_nand2
# One NAND2 spare is deleted from the loaded copy.
set victim [[ord::get_db_block] findInst spare_c00_nand2_0]
if { $victim == "NULL" } {
  error "case: spare_c00_nand2_0 not found"
}
$victim setDoNotTouch 0
foreach iterm [$victim getITerms] {
  if { [$iterm getNet] != "NULL" } {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $victim
puts "EDIT: deleted spare_c00_nand2_0"
