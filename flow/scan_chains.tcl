# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set max_length 1500
set band [ord::microns_to_dbu 5.4]

# Follow a clock pin back to its port, counting inversions on the way
proc clock_origin { iterm } {
  set inverted 0
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set cell [[$driver getMaster] getName]
    if { [regexp {^ICG} $cell] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $cell] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $cell] } {
      set net [[$driver findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      error "clock of [[$iterm getInst] getName] passes through $cell"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# Remove a net left without loads, and the buffers and ties that drove it
proc prune { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if { ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
}

# Sort the scan flip-flops by clock and edge
# Reset synchronizer flip-flops have an asynchronous reset and no scan twin,
# so they stay out of every chain.
set groups [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge] } {
    continue
  }
  lassign [clock_origin [$inst findITerm CLK]] clock inverted
  set rising [expr { ($edge == "H") != $inverted }]
  dict lappend groups [list $clock [expr { $rising ? "rise" : "fall" }]] $inst
}

# Count the chain ports
set ports 0
while { [$block findBTerm "scan_in\[$ports\]"] != "NULL" } {
  incr ports
}

# Give each group enough chains for max_length, then spend the spare ports on
# the groups with the longest chains to shorten the shift
set keys [lsort -dictionary [dict keys $groups]]
set counts [dict create]
set used 0
foreach key $keys {
  set size [llength [dict get $groups $key]]
  dict set counts $key [expr { ($size + $max_length - 1) / $max_length }]
  incr used [dict get $counts $key]
}
if { $used > $ports } {
  error "$used scan chains needed, only $ports scan ports"
}
for { } { $used < $ports } { incr used } {
  set longest {}
  set longest_length 0
  foreach key $keys {
    set length [expr { double([llength [dict get $groups $key]]) / [dict get $counts $key] }]
    if { $length > $longest_length } {
      set longest $key
      set longest_length $length
    }
  }
  dict incr counts $longest
}

# Order each group along a serpentine of horizontal bands and cut it into
# its chains
set chains {}
foreach key $keys {
  set placed {}
  foreach inst [dict get $groups $key] {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    lappend placed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $entry 2 }]
  set total [llength $ordered]
  set count [dict get $counts $key]
  for { set part 0 } { $part < $count } { incr part } {
    set first [expr { $total * $part / $count }]
    set last [expr { $total * ($part + 1) / $count - 1 }]
    lappend chains [list $key [lrange $ordered $first $last]]
  }
}

# Keep a synchronizer's first stage off the end of a chain
proc first_stage { inst } {
  return [regexp {(^|/)stage1[^/]*$} [$inst getName]]
}

# Stitch the chains in port order and record them
set index 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain key flops
  lassign $key clock edge
  set end [expr { [llength $flops] - 1 }]
  if { [first_stage [lindex $flops $end]] } {
    for { set other [expr { $end - 1 }] } { $other >= 0 } { incr other -1 } {
      if { ![first_stage [lindex $flops $other]] } {
        set swap [lindex $flops $other]
        lset flops $other [lindex $flops $end]
        lset flops $end $swap
        break
      }
    }
    if { $other < 0 } {
      error "chain $index holds only synchronizer first stages"
    }
  }

  # Drive the first SI from scan_in, through its port buffer if there is one
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$in_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      set net [[$inst findITerm Y] getNet]
    }
  }

  # Link each QN to the next SI
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
      $output connect $net
    }
  }

  # Drive scan_out from the last QN through a new buffer
  # The buffer stands at the last flip-flop and drives the wire to the pin and its 10 fF load. A BUFx2 there left
  # 362 ps edges at SS on the longest chain (run 8), so it is a BUFx6f.
  set last [lindex $flops end]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  prune $old_net
  regexp {_ASAP7_75t_([A-Z]+)$} [[$last getMaster] getName] -> vt
  set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_$vt] scan_chain${index}_out_buffer]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block scan_chain${index}_out]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net

  puts [format "Scan chain %2d: %-9s %-4s %5d flip-flops, ends on %s" $index $clock $edge \
    [llength $flops] [$last getName]]
  puts $record "chain $index $clock $edge [llength $flops]"
  foreach inst $flops {
    puts $record "  [$inst getName]"
  }
  incr index
}
close $record

# Connect the supplies of the new buffers
global_connect
