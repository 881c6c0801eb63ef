# Held wire moved by 9 nm

# Shift the first point of the first held net with a wire
set listed [dict create]
foreach name [lines_of $work/nets.txt] {
  dict set listed $name 1
}
foreach net [$block getNets] {
  if { [dict exists $listed [$net getName]] || [$net getWire] == "NULL" } {
    continue
  }
  set ops [wire_ops [$net getWire]]
  set index [lsearch -regexp $ops {^point }]
  if { $index < 0 } {
    continue
  }
  lassign [lindex $ops $index] - x y
  puts "EDIT: held net [$net getName] moves its point $x $y by 9 in x"
  odb::dbWire_destroy [$net getWire]
  replay_wire $net [lreplace $ops $index $index [list point [expr { $x + 9 }] $y]]
  break
}
