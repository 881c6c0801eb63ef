# Floorplan geometry for the spare-cell plan
# Writes the core, the rows, the macros with their halos and the placement blockages of a floorplan database as JSON,
# for scripts/spare_plan.py. Usage: SPARE_DATABASE=... SPARE_GEOMETRY=out.json openroad -exit -no_init spare_geometry.tcl

read_db $env(SPARE_DATABASE)
set block [ord::get_db_block]
proc um { value } { return [format %.3f [ord::dbu_to_microns $value]] }
proc box { b } { return "\[[um [$b xMin]], [um [$b yMin]], [um [$b xMax]], [um [$b yMax]]\]" }

set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set b [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo != "NULL" } {
    lappend macros "\[[um [expr { [$b xMin] - [$halo xMin] }]], [um [expr { [$b yMin] - [$halo yMin] }]],\
      [um [expr { [$b xMax] + [$halo xMax] }]], [um [expr { [$b yMax] + [$halo yMax] }]]\]"
  } else {
    lappend macros [box $b]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box [$blockage getBBox]]
}
set clock [$block findBTerm clk_core]
set file [open $env(SPARE_GEOMETRY) w]
puts $file "\{\"core\": [box $core], \"clk_core\": [box [$clock getBBox]],"
puts $file "\"rows\": \[[join $rows {, }]\],"
puts $file "\"macros\": \[[join $macros {, }]\],"
puts $file "\"blockages\": \[[join $blockages {, }]\]\}"
close $file
puts "spare geometry: [llength $rows] rows, [llength $macros] macros, [llength $blockages] blockages"
