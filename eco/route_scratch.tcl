# Scratch session of the ECO routing

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $eco_dir/route_wires.tcl
set work $::env(ECO_ROUTE_WORK)
set start [clock seconds]

proc elapsed {} {
  return "[expr { [clock seconds] - $::start }] s"
}

proc lines_of { path } {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

# Read the timing libraries when a clock net is to be routed
# The global router tells leaf clock nets from the clock tree's upper nets by their register clock
# pins, which only the Liberty files mark. Without them every clock net would go to the clock layers.
if { $::env(ECO_ROUTE_LIBERTY) != "" } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach liberty $::env(ECO_ROUTE_LIBERTY) {
  read_liberty $liberty
}

# Read the technology, the cells and the scratch DEF
# The session is built from the DEF, not from the database, so that it carries no access points,
# guides or routing settings from the flow.
foreach lef $::env(ECO_ROUTE_LEFS) {
  read_lef $lef
}
read_def $work/scratch.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set listed [dict create]
foreach name [lines_of $work/nets.txt] {
  dict set listed $name [$block findNet $name]
}
puts "eco_route scratch: [dict size $listed] nets to route, [llength [$block getNets]] nets in the DEF ([elapsed])"

# Make every held net special, with its shapes as special wires
# The detailed router reads only the special wires of a special net and never routes it. The global
# router skips special nets but takes obstructions only from the regular wires of signal nets, so the
# regular wires stay in place as well.
set before [dict create]
foreach line [lines_of $work/held_before.txt] {
  dict set before {*}$line
}
set differ {}
set converted 0
set boxes 0
set obstructions 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $listed $name] } {
    continue
  }

  # Check the net against its digest from the input, so that the DEF is known to keep it
  set record [net_record $net]
  if { ![dict exists $before $name] || [record_digest $record] != [dict get $before $name] } {
    lappend differ $name
    continue
  }
  if { [$net isSpecial] } {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }

  # Copy the shapes as COREWIRE boxes
  # The detailed router extends a box of type NONE by half its width at both ends. A box that is odd
  # in both directions stops it (DRT-0102), so such a box is laid as two overlapping boxes.
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire $record] {
    if { [lindex $shape 0] == "via" } {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
      incr boxes
      continue
    }
    lassign $shape - layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if { ($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1 } {
      odb::dbSBox_create $swire $layer $x1 $y1 [expr { $x2 - 1 }] $y2 COREWIRE
      odb::dbSBox_create $swire $layer [expr { $x1 + 1 }] $y1 $x2 $y2 COREWIRE
      incr boxes 2
    } else {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
      incr boxes
    }
  }
  incr converted

  # Keep new wires clear of a held clock wire by its rule's spacing
  # The detailed router applies a non-default spacing only to shapes that it routes, never to fixed
  # ones, so each non-default shape of a held net gets an obstruction widened by the extra spacing.
  if { [$net getNonDefaultRule] != "NULL" } {
    foreach shape [ndr_shapes $record] {
      lassign $shape layer_name x1 y1 x2 y2 spacing
      set layer [$tech findLayer $layer_name]
      set extra [expr { $spacing - [$layer getSpacing] }]
      if { $extra > 0 } {
        odb::dbObstruction_create $block $layer [expr { $x1 - $extra }] [expr { $y1 - $extra }] \
          [expr { $x2 + $extra }] [expr { $y2 + $extra }]
        incr obstructions
      }
    }
  }
}
if { [llength $differ] > 0 } {
  error "[llength $differ] held nets differ after the DEF round trip: [lrange $differ 0 9]"
}
set special 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    incr special
  }
}
puts "eco_route scratch: the wiring of [dict size $before] held nets came through the DEF unchanged"
puts "eco_route scratch: $special special nets, $boxes special boxes from $converted routed held nets"
puts "eco_route scratch: $obstructions obstructions keep the non-default spacing of held clock wires ([elapsed])"

# Apply the flow's global routing settings
source $::env(PLATFORM_DIR)/fastroute.tcl
source $flow_dir/global_route.tcl
set settings [list signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
  clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend settings [$layer getName] [format %.3f [$layer getLayerAdjustment]]
  }
}
set flow_settings [lindex [lines_of $work/route_settings.txt] 0]
if { $settings != $flow_settings } {
  error "routing settings $settings differ from the input's $flow_settings"
}
puts "eco_route scratch: routing settings match the input: $settings"

# Find pin access and route globally
pin_access
global_route -congestion_report_file $work/congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -verbose
set unguided {}
dict for {name net} $listed {
  if { [$net getTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    lappend unguided $name
  }
}
if { [llength $unguided] > 0 } {
  error "[llength $unguided] listed nets have no route guide: [lrange $unguided 0 9]"
}
puts "eco_route scratch: global routing done ([elapsed])"

# Route in detail with the flow's options
detailed_route -output_drc $work/route_drc.rpt -output_maze $work/maze.log -droute_end_iter 64 \
  -verbose 1 -drc_report_iter_step 5

# Count the violations that the detailed router reports
set violations 0
foreach line [lines_of $work/route_drc.rpt] {
  if { [string match "violation type:*" $line] } {
    incr violations
  }
}
puts "eco_route scratch: detailed router reports $violations violations ([elapsed])"
if { $violations > 0 } {
  error "$violations routing violations, see $work/route_drc.rpt"
}

# Record the routed wires and the block vias that they use
set file [open $work/routed_wires.txt w]
set routes [dict create]
set used_vias [dict create]
set routed 0
dict for {name net} $listed {
  if { [$net getWire] == "NULL" } {
    continue
  }
  set record [net_record $net]
  foreach op $record {
    if { [lindex $op 0] == "via" } {
      dict set used_vias [lindex $op 1] 1
    }
  }
  dict set routes $name $record
  incr routed
}
foreach name [dict keys $used_vias] {
  set boxes {}
  foreach box [[$block findVia $name] getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $file [list blockvia $name {*}$boxes]
}
dict for {name record} $routes {
  puts $file [list net $name [record_digest $record]]
  foreach op $record {
    puts $file $op
  }
}
close $file
puts "eco_route scratch: recorded $routed routed wires and [dict size $used_vias] block vias"
