# Hold buffers on the routed database
# For each hold miss that no flip-flop swap mends (flow/eco_routed_fixes.tcl writes them to ECO_BUFFERS: a macro's
# input, or a scan input whose flip-flop has no twin that meets the margin), BUFx2 RVT buffers go in ahead of the
# endpoint pin, one for each 5 ps that the pin needs to reach the margin with 4 ps to spare, at most six. They are
# placed on free sites beside the pin with every other cell locked; the fill cells that they overlap are lifted and
# what is left of each gap is filled again with fill cells of the lifted cell's threshold voltage, as eco/place.tcl
# does. The nets whose pins changed are written to ECO_BUFFER_NETS for eco/route.tcl, which routes them alone and
# holds every other wire.
# A BUFx2 RVT gave 11.6 to 14.5 ps at FF as a hold buffer in run 19, but one buffer at a register-file pin of run 20
# gained only 4.8 ps, since it also took the pin's load off the gate before it; hence 5 ps a buffer.

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

set hold_margin 1.0
set spare_ps 4.0
set per_buffer_ps 5.0
set most_buffers 6
set buffer_cell BUFx2_ASAP7_75t_R

set suppressions [file join [required_env PLATFORM_DIR] liberty_suppressions.tcl]
if { [file exists $suppressions] } {
  source $suppressions
}
foreach library [concat [required_env BC_NLDM_LIB_FILES] [required_env ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db [required_env ECO_BUFFER_INPUT]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read the misses
set misses {}
set file [open [required_env ECO_BUFFERS]]
foreach line [split [read $file] "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  if { [llength $line] != 2 || ![string is double [lindex $line 1]] } {
    error "unreadable line in $::env(ECO_BUFFERS): $line"
  }
  lappend misses $line
}
close $file
if { $misses == {} } {
  error "no hold miss in $::env(ECO_BUFFERS)"
}

# Note the cells before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Insert the buffers ahead of each pin, at the pin
set index 0
foreach miss [lsort -unique -index 0 $misses] {
  lassign $miss name slack
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    error "hold miss at $name: no such pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr { double([$box xCenter]) / $micron }]
  set y [expr { double([$box yCenter]) / $micron }]
  set count [expr { int(ceil(($hold_margin + $spare_ps - $slack) / $per_buffer_ps)) }]
  set count [expr { max(1, min($most_buffers, $count)) }]
  for { set k 0 } { $k < $count } { incr k } {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name eco_hold_buffer_${index}_$k -net_name eco_hold_${index}_$k
  }
  puts [format "Hold buffers: %d ahead of %s (%.2f ps at FF) at %.2f %.2f" $count $name $slack $x $y]
  incr index
}

# Lift the fill cells and lock every other cell, then legalize the new cells only
set db [ord::get_db]
set fillers {}
set statuses {}
set new_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  } elseif { ![dict exists $before [$inst getName]] } {
    lappend new_insts $inst
  } else {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}
puts "Hold buffers: lifted [llength $fillers] fill cells, locked [llength $statuses] cells"
detailed_placement
check_placement -verbose
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
set rows [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back every fill cell that no new cell overlaps, and fill what the new cells leave of the others with fill cells
# of the same threshold voltage, widest first
set fill_masters [dict create]
foreach master_name [required_env FILL_CELLS] {
  set master [$db findMaster $master_name]
  dict lappend fill_masters [lindex [split $master_name _] end] [list [$master getWidth] $master]
}
set restored 0
set added 0
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr { $x + [$master getWidth] }]
  set spans {}
  if { [dict exists $rows $y] } {
    foreach span [dict get $rows $y] {
      if { $x < [lindex $span 1] && $right > [lindex $span 0] } {
        lappend spans $span
      }
    }
  }
  if { $spans == {} } {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
    continue
  }
  set free [list [list $x $right]]
  foreach span $spans {
    set next {}
    foreach piece $free {
      lassign $piece a b
      lassign $span c d
      if { $d <= $a || $c >= $b } {
        lappend next $piece
        continue
      }
      if { $c > $a } {
        lappend next [list $a $c]
      }
      if { $d < $b } {
        lappend next [list $d $b]
      }
    }
    set free $next
  }
  set vt [lindex [split $master_name _] end]
  foreach piece $free {
    lassign $piece a b
    set fx $a
    while { $fx < $b } {
      set fill NULL
      foreach entry [lsort -integer -decreasing -index 0 [dict get $fill_masters $vt]] {
        if { [lindex $entry 0] <= $b - $fx } {
          set fill [lindex $entry 1]
          break
        }
      }
      if { $fill eq "NULL" } {
        error "no fill cell fits the gap at $fx $y"
      }
      set inst [odb::dbInst_create $block $fill "ECO_HOLD_FILLER_$added"]
      $inst setOrient $orient
      $inst setLocation $fx $y
      $inst setPlacementStatus PLACED
      incr added
      set fx [expr { $fx + [$fill getWidth] }]
    }
  }
}
puts "Hold buffers: restored $restored of [llength $fillers] fill cells, added $added in the gaps"
global_connect
check_placement -verbose

# The nets whose pins changed, for the route of the changed nets: every signal net of a new buffer, which holds the
# endpoint's old net and the new ones (insert_buffer may add a number to a net name that it is given)
set route_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend route_nets [$net getName]
    }
  }
}
set route_nets [lsort -unique $route_nets]

# Free the pin access of the new cells, as eco/place.tcl does
# A held wire on M1 or M2, or a via from them, over a new cell can leave one of its pins without a free track, and the
# router cannot move a held wire (in run 20, three shorts on M2 over the reset synchronizer's buffers). Such nets are
# routed again with the changed ones.
source [file join [file dirname [file dirname [file normalize [info script]]]] eco route_wires.tcl]
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set listed [dict create]
foreach name $route_nets {
  dict set listed $name 1
}
set margin 4000
set neighbours {}
foreach net [$block getNets] {
  if { [dict exists $listed [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  # Skip nets whose pins lie far from every new cell
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { $xs == {} } {
    continue
  }
  set left [expr { [tcl::mathfunc::min {*}$xs] - $margin }]
  set right [expr { [tcl::mathfunc::max {*}$xs] + $margin }]
  set bottom [expr { [tcl::mathfunc::min {*}$ys] - $margin }]
  set top [expr { [tcl::mathfunc::max {*}$ys] + $margin }]
  set near 0
  foreach box $new_boxes {
    lassign $box x1 y1 x2 y2
    if { $left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1 } {
      set near 1
      break
    }
  }
  if { !$near } {
    continue
  }
  # Look for a low shape over a new cell
  set wire [$net getWire]
  set over 0
  foreach shape [wire_shapes $wire [wire_ops $wire]] {
    if { [lindex $shape 0] eq "rect" } {
      lassign $shape - layer sx1 sy1 sx2 sy2
      if { $layer ni {M1 M2} } {
        continue
      }
    } else {
      lassign $shape - via vx vy
      if { [[$via getBottomLayer] getName] ni {M1 M2} } {
        continue
      }
      set via_box [$via getBBox]
      set sx1 [expr { $vx + [$via_box xMin] }]
      set sx2 [expr { $vx + [$via_box xMax] }]
      set sy1 [expr { $vy + [$via_box yMin] }]
      set sy2 [expr { $vy + [$via_box yMax] }]
    }
    foreach box $new_boxes {
      lassign $box x1 y1 x2 y2
      if { $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1 } {
        set over 1
        break
      }
    }
    if { $over } {
      break
    }
  }
  if { $over } {
    lappend neighbours [$net getName]
  }
}

set file [open [required_env ECO_BUFFER_NETS] w]
puts $file [join [concat $route_nets $neighbours] "\n"]
close $file
puts "Hold buffers: [llength $new_insts] cells, [llength $route_nets] nets with changed pins and [llength $neighbours]\
  held nets on M1 or M2 over a new cell to route, written to $::env(ECO_BUFFER_NETS)"
write_db [required_env ECO_BUFFER_OUTPUT]
