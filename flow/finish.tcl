# Before the final report

source [file join [file dirname [info script]] supply_rc.tcl]

# Give the spare clusters' tie nets names of their own
# flow/spares.tcl names each tie net like its tie cell (spare_c00_tielo), and a SPEF reader then takes the net's
# internal nodes (spare_c00_tielo:12) for pins of that cell and leaves the net without parasitics; sign-off's
# parasitics check failed on the 52 tie nets in run 22's first sign-off. The final database and its extraction take
# the names with _net added.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![regexp {^spare_c[0-9]+_tie(lo|hi)$} $name] } {
    continue
  }
  if { [$block findInst $name] == "NULL" } {
    continue
  }
  if { [$block findNet ${name}_net] != "NULL" } {
    error "net ${name}_net exists already"
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $net rename ${name}_net
  $net setDoNotTouch $kept
  incr renamed
}
puts "Spare tie nets renamed: $renamed"
