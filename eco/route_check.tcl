# Check of the ECO-routed database

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $eco_dir/route_wires.tcl
set work $::env(ECO_ROUTE_WORK)
set failures {}

proc lines_of { path } {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

# Read the routed database and the records of the stage
read_db $::env(ECO_ROUTE_CHECK)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Apply a test edit to the loaded copy
if { [info exists ::env(ECO_ROUTE_EDIT)] && $::env(ECO_ROUTE_EDIT) != "" } {
  puts "EDIT: applying $::env(ECO_ROUTE_EDIT) to the loaded copy"
  source $::env(ECO_ROUTE_EDIT)
}
set listed [lines_of $work/nets.txt]
set listed_set [dict create]
foreach name $listed {
  dict set listed_set $name 1
}
set routed_digests [dict create]
foreach line [lines_of $work/routed_wires.txt] {
  if { [lindex $line 0] == "net" } {
    dict set routed_digests [lindex $line 1] [lindex $line 2]
  }
}

# Compare every held net with its record from the input
set before [dict create]
foreach line [lines_of $work/held_before.txt] {
  dict set before {*}$line
}
set unchanged 0
set changed {}
set present [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  dict set present $name 1
  if { [dict exists $listed_set $name] } {
    continue
  }
  if { ![dict exists $before $name] } {
    lappend changed "$name (new)"
  } elseif { [record_digest [net_record $net]] == [dict get $before $name] } {
    incr unchanged
  } else {
    lappend changed $name
  }
}
set missing {}
foreach name [dict keys $before] {
  if { ![dict exists $present $name] } {
    lappend missing $name
  }
}
puts "eco_route check: held nets: [dict size $before] in the input, $unchanged unchanged,\
  [llength $changed] changed, [llength $missing] missing"
if { [llength $changed] + [llength $missing] > 0 } {
  lappend failures "held nets changed: [lrange [concat $changed $missing] 0 9]"
}

# Compare the cells with the input
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
lassign [lindex [lines_of $work/cells_before.txt] 0] cell_count cell_digest
if { [llength $cells] == $cell_count && [record_digest [lsort $cells]] == $cell_digest } {
  puts "eco_route check: cells: $cell_count, names, masters and placement unchanged"
} else {
  puts "eco_route check: cells: $cell_count in the input, [llength $cells] now, placement differs"
  lappend failures "cells changed"
}

# Compare the routed nets with their routes in the scratch session
set equal 0
foreach name $listed {
  set net [$block findNet $name]
  if { [dict exists $routed_digests $name]
       && [record_digest [net_record $net]] == [dict get $routed_digests $name] } {
    incr equal
  }
}
puts "eco_route check: routed nets: [llength $listed] listed, [dict size $routed_digests] routed in the\
  scratch session, $equal equal to their scratch routes"
if { $equal != [dict size $routed_digests] } {
  lappend failures "routed nets differ from the scratch routes"
}

# Check that every routed net connects its pins
# Shapes of the net on one layer that overlap or touch are joined, a via joins its own layers, and a
# pin joins the shapes that overlap its geometry. A net is open when its pins fall into more than one
# group.
proc find_root { node } {
  upvar parent parent
  while { $parent($node) != $node } {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

set opens {}
set open_pins 0
set floating 0
set checked 0
foreach name $listed {
  set net [$block findNet $name]
  set boxes {}
  set pin_nodes {}
  set node 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pin_nodes $node
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pin_nodes $node
    incr node
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [wire_shapes $wire [wire_ops $wire]] {
      if { [lindex $shape 0] == "rect" } {
        lappend boxes [list $node {*}[lrange $shape 1 end]]
      } else {
        lassign $shape - via x y
        foreach box [$via getBoxes] {
          lappend boxes [list $node [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] \
            [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
        }
      }
      incr node
    }
  }
  if { [llength $pin_nodes] < 2 } {
    continue
  }
  incr checked

  array unset parent
  for { set index 0 } { $index < $node } { incr index } {
    set parent($index) $index
  }
  set by_layer [dict create]
  foreach box $boxes {
    dict lappend by_layer [lindex $box 1] $box
  }
  dict for {layer layer_boxes} $by_layer {
    set count [llength $layer_boxes]
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $layer_boxes $i] node_a - ax1 ay1 ax2 ay2
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $layer_boxes $j] node_b - bx1 by1 bx2 by2
        if { $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 } {
          set parent([find_root $node_a]) [find_root $node_b]
        }
      }
    }
  }

  set pin_groups [lsort -unique [lmap pin $pin_nodes { find_root $pin }]]
  if { [llength $pin_groups] > 1 } {
    lappend opens $name
    incr open_pins [expr { [llength $pin_groups] - 1 }]
  }
  set groups [lsort -unique [lmap index [array names parent] { find_root $index }]]
  incr floating [expr { [llength $groups] - [llength $pin_groups] }]
}
puts "eco_route check: connectivity: $checked nets with two or more pins, [llength $opens] open\
  ($open_pins missing joins), $floating floating wire pieces"
if { [llength $opens] > 0 } {
  lappend failures "open nets: [lrange $opens 0 9]"
}

# Check the spacing of the routed nets to held non-default wires
set held_ndr [dict create]
set held_ndr_count 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" || [dict exists $listed_set [$net getName]] || [$net getWire] == "NULL" } {
    continue
  }
  foreach shape [ndr_shapes [wire_ops [$net getWire]]] {
    dict lappend held_ndr [lindex $shape 0] [list [$net getName] {*}[lrange $shape 1 end]]
    incr held_ndr_count
  }
}
set too_close {}
foreach name $listed {
  set wire [[$block findNet $name] getWire]
  if { $wire == "NULL" } {
    continue
  }
  set metal {}
  foreach shape [wire_shapes $wire [wire_ops $wire]] {
    if { [lindex $shape 0] == "rect" } {
      lappend metal [lrange $shape 1 end]
      continue
    }
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      if { [[$box getTechLayer] getType] == "ROUTING" } {
        lappend metal [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
          [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
      }
    }
  }
  foreach box $metal {
    lassign $box layer ax1 ay1 ax2 ay2
    if { ![dict exists $held_ndr $layer] } {
      continue
    }
    foreach held_shape [dict get $held_ndr $layer] {
      lassign $held_shape held_net bx1 by1 bx2 by2 spacing
      set dx [expr { max(0, max($ax1, $bx1) - min($ax2, $bx2)) }]
      set dy [expr { max(0, max($ay1, $by1) - min($ay2, $by2)) }]
      if { $dx * $dx + $dy * $dy < $spacing * $spacing } {
        lappend too_close "$name to $held_net on $layer"
      }
    }
  }
}
puts "eco_route check: non-default spacing: $held_ndr_count held non-default shapes,\
  [llength $too_close] routed shapes closer than the rule"
if { [llength $too_close] > 0 } {
  lappend failures "routed wires inside the non-default spacing of held wires: [lrange $too_close 0 9]"
}

# Check antennas on the routed nets
set rule_layers 0
foreach layer [$tech getLayers] {
  if { [$layer hasDefaultAntennaRule] } {
    incr rule_layers
  }
}
set antenna_nets 0
foreach name $listed {
  incr antenna_nets [check_antennas -net $name]
}
puts "eco_route check: antennas: $antenna_nets of [llength $listed] routed nets violate,\
  $rule_layers layers of the technology carry antenna rules"
if { $antenna_nets > 0 } {
  lappend failures "$antenna_nets nets break antenna rules"
}
if { $rule_layers == 0 } {
  puts "eco_route check: antennas NOT VERIFIED, because the technology defines no antenna rules"
}

if { [llength $failures] > 0 } {
  error "check failed: [join $failures {; }]"
}
puts "eco_route check: passed"
