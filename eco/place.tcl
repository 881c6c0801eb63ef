# Functional ECO: netlist edits and placement

read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Read the edits
set registers {}
set cells {}
set new_nets {}
set connections {}
set reconnections {}
set removals {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    register { lappend registers [lindex $fields 1] }
    cell { lappend cells [lrange $fields 1 2] }
    net { lappend new_nets [lindex $fields 1] }
    connect { lappend connections [lrange $fields 1 3] }
    reconnect { lappend reconnections [lrange $fields 1 3] }
    remove { lappend removals [lindex $fields 1] }
    default { error "ECO: unparsed edit line: $line" }
  }
}
close $file
puts "ECO: [llength $registers] registers, [llength $cells] cells to add, [llength $removals] to remove"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: the database has no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: the database has no net $name"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Check that every register and removed cell exists before any edit
foreach name [concat $registers $removals] {
  find_inst $name
}

# Record the nets whose pins change
set touched [dict create]
foreach edit $connections {
  lassign $edit inst pin net
  if {[lsearch -exact $new_nets $net] < 0} {
    find_net $net
    dict set touched $net 1
  }
}
foreach edit $reconnections {
  lassign $edit name pin net
  set old [[find_pin [find_inst $name] $pin] getNet]
  dict set touched [$old getName] 1
}
foreach name $removals {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# Add the cells and nets
foreach cell $cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  odb::dbInst_create $block $master $name
}
foreach name $new_nets {
  odb::dbNet_create $block $name
  dict set touched $name 1
}
foreach edit $connections {
  lassign $edit inst pin net
  [find_pin [find_inst $inst] $pin] connect [find_net $net]
}

# Move the register inputs to the new cones
foreach edit $reconnections {
  lassign $edit name pin net
  set iterm [find_pin [find_inst $name] $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

# Remove the dead gates and the nets left without pins
# Each removed gate's footprint is kept, so that what the new cells leave of it gets fill cells of the gate's
# threshold voltage: an empty site there can leave a lone filler of another threshold voltage narrower than the
# implant's minimum width.
set removed_sites {}
foreach name $removals {
  set inst [find_inst $name]
  set box [$inst getBBox]
  lappend removed_sites [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
set route_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "ECO: removing net $name, which has no pins left"
    odb::dbNet_destroy $net
    continue
  }
  lappend route_nets $name
}
global_connect

# Start each new cell at the centre of the placed cells that it connects to
set new_insts {}
foreach cell $cells {
  lappend new_insts [find_inst [lindex $cell 0]]
}
set unplaced $new_insts
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          set box [$peer getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "ECO: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# Lift the filler cells and lock every other cell
set fillers {}
set statuses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  } elseif {[lsearch -exact $new_insts $inst] < 0} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
puts "ECO: lifted [llength $fillers] filler cells, locked [llength $statuses] cells"

# Legalize the new cells only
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

# Put back every filler cell that no new cell overlaps
set restored 0
set gaps {}
foreach filler $fillers {
  lassign $filler name master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set spans {}
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        lappend spans $span
      }
    }
  }
  if {[llength $spans] > 0} {
    lappend gaps [list $x $right $y $orient $master_name $spans]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
puts "ECO: restored $restored of [llength $fillers] filler cells"
foreach site $removed_sites {
  lassign $site x right y orient master_name
  set spans {}
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        lappend spans $span
      }
    }
  }
  lappend gaps [list $x $right $y $orient $master_name $spans]
}

# Fill what the new cells left of each displaced filler and each removed gate
# Each gap gets the platform's fill cells of the displaced or removed cell's threshold voltage, widest first.
set fill_masters [dict create]
foreach master_name $::env(FILL_CELLS) {
  set master [$db findMaster $master_name]
  dict lappend fill_masters [lindex [split $master_name _] end] [list [$master getWidth] $master]
}
set added 0
foreach gap $gaps {
  lassign $gap left right y orient master_name spans
  set vt [lindex [split $master_name _] end]
  set free [list [list $left $right]]
  foreach span $spans {
    set next {}
    foreach piece $free {
      lassign $piece a b
      lassign $span c d
      if {$d <= $a || $c >= $b} {
        lappend next $piece
        continue
      }
      if {$c > $a} {
        lappend next [list $a $c]
      }
      if {$d < $b} {
        lappend next [list $d $b]
      }
    }
    set free $next
  }
  foreach piece $free {
    lassign $piece a b
    set x $a
    while {$x < $b} {
      set master NULL
      foreach entry [lsort -integer -decreasing -index 0 [dict get $fill_masters $vt]] {
        if {[lindex $entry 0] <= $b - $x} {
          set master [lindex $entry 1]
          break
        }
      }
      if {$master eq "NULL"} {
        error "ECO: no fill cell fits the gap at $x $y"
      }
      set inst [odb::dbInst_create $block $master "ECO_FILLER_$added"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
      set x [expr {$x + [$master getWidth]}]
    }
  }
}
puts "ECO: [expr {[llength $gaps] - [llength $removed_sites]}] filler cells displaced and [llength $removed_sites] gates removed, $added filler cells added in their gaps"
global_connect
check_placement -verbose

# Free the pin access of the new cells
# A held wire on M1 or M2, or a via from them, over a new cell can leave one of its pins without a free
# track, and the router cannot move a held wire. Such nets are routed again with the changed ones.
source [file dirname [file normalize [info script]]]/route_wires.tcl
set tech [ord::get_db_tech]
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set routed [dict create]
foreach name $route_nets {
  dict set routed $name 1
}
set margin 4000
set neighbours {}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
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
  set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set near 0
  foreach box $new_boxes {
    lassign $box x1 y1 x2 y2
    if {$left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }

  # Look for a low shape over a new cell
  set wire [$net getWire]
  set over 0
  foreach shape [wire_shapes $wire [wire_ops $wire]] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape - layer sx1 sy1 sx2 sy2
      if {$layer ni {M1 M2}} {
        continue
      }
    } else {
      lassign $shape - via vx vy
      if {[[$via getBottomLayer] getName] ni {M1 M2}} {
        continue
      }
      set via_box [$via getBBox]
      set sx1 [expr {$vx + [$via_box xMin]}]
      set sx2 [expr {$vx + [$via_box xMax]}]
      set sy1 [expr {$vy + [$via_box yMin]}]
      set sy2 [expr {$vy + [$via_box yMax]}]
    }
    foreach box $new_boxes {
      lassign $box x1 y1 x2 y2
      if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
        set over 1
        break
      }
    }
    if {$over} {
      break
    }
  }
  if {$over} {
    lappend neighbours [$net getName]
  }
}
puts "ECO: [llength $neighbours] held nets run on M1 or M2 over a new cell and are routed again"

# Write the database and the nets to route
set file [open $::env(ECO_NETS) w]
foreach name [concat $route_nets $neighbours] {
  puts $file $name
}
close $file
puts "ECO: [llength $route_nets] nets with changed pins and [llength $neighbours] over new cells to route"
write_db $::env(ECO_OUTPUT)
