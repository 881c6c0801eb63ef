# Wire records for the ECO routing

set ::wire_decoder [odb::dbWireDecoder]
set ::wire_encoder [odb::dbWireEncoder]
set ::path_iterator [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::wire_path_shape [odb::dbWirePathShape]
set ::opcode_names [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set ::opcode_names [set ::odb::dbWireDecoder_$name] $name
}

# Record a wire as a list of operations that name every object
# Junctions are kept as the ordinal of the point or via that they branch from, so a record can be
# replayed into another database. A patch (RECT) is read from the raw wire, because the decoder's
# getRect cannot be called from Tcl.
proc wire_ops { wire } {
  set decoder $::wire_decoder
  $decoder begin $wire
  set ops {}
  set junctions [dict create]
  set ordinal 0
  while { 1 } {
    set name [dict get $::opcode_names [$decoder next]]
    switch $name {
      PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      JUNCTION {
        set from [dict get $junctions [$decoder getJunctionValue]]
        lappend ops [list junction $from [$decoder getWireType]]
      }
      SHORT - VWIRE {
        set from [dict get $junctions [$decoder getJunctionValue]]
        lappend ops [list [string tolower $name] $from [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      POINT {
        lappend ops [list point {*}[$decoder getPoint]]
        dict set junctions [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      POINT_EXT {
        lappend ops [list point {*}[$decoder getPoint_ext]]
        dict set junctions [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      VIA {
        lappend ops [list via [[$decoder getVia] getName]]
        dict set junctions [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      TECH_VIA {
        lappend ops [list techvia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] $ordinal
        incr ordinal
      }
      RECT {
        set index [$decoder getJunctionId]
        set deltas {}
        for { set offset 0 } { $offset < 4 } { incr offset } {
          lappend deltas [$wire getData [expr { $index + $offset }]]
        }
        lappend ops [list rect {*}$deltas]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      RULE {
        set rule [$decoder getRule]
        lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
      END_DECODE {
        return $ops
      }
    }
  }
}

# Record every wire shape and via of a net, special wires included
proc net_record { net } {
  set record {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set record [wire_ops $wire]
  }
  foreach swire [$net getSWires] {
    lappend record [list swire [$swire getWireType]]
    foreach box [$swire getWires] {
      set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lappend record [list svia [$via getName] {*}$item]
      } else {
        lappend record [list sbox [[$box getTechLayer] getName] {*}$item]
      }
    }
  }
  return $record
}

# Reduce a record to a digest (CRC-32, Adler-32 and length)
proc record_digest { record } {
  set text [join $record "\n"]
  return [format "%08x%08x-%d" [zlib crc32 $text] [zlib adler32 $text] [string length $text]]
}

# List the shapes of a wire: segments as rectangles, patches and vias at their points
# Segments come from the path iterator, which gives their exact extent. It skips patches, so those
# and the vias are placed from the recorded operations.
proc wire_shapes { wire ops } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set shapes {}

  set iterator $::path_iterator
  $iterator begin $wire
  while { [$iterator getNextPath $::wire_path] } {
    while { [$iterator getNextShape $::wire_path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $::wire_path_shape]
      if { ![$shape isVia] } {
        lappend shapes [list rect [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set points {}
  set layer ""
  set x ""
  set y ""
  foreach op $ops {
    switch [lindex $op 0] {
      path - short - vwire {
        set layer [lindex $op end-1]
        set x ""
      }
      junction {
        lassign [lindex $points [lindex $op 1]] x y layer
      }
      point {
        lassign $op - x y
        lappend points [list $x $y $layer]
      }
      via - techvia {
        if { [lindex $op 0] == "via" } {
          set via [$block findVia [lindex $op 1]]
        } else {
          set via [$tech findVia [lindex $op 1]]
        }
        lappend shapes [list via $via $x $y]
        if { [[$via getBottomLayer] getName] == $layer } {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
        lappend points [list $x $y $layer]
      }
      rect {
        lassign $op - x1 y1 x2 y2
        lappend shapes [list rect $layer [expr { $x + $x1 }] [expr { $y + $y1 }] \
          [expr { $x + $x2 }] [expr { $y + $y2 }]]
      }
    }
  }
  return $shapes
}

# List the metal of a wire's non-default paths with the spacing that their rule asks for
# A segment is taken with half its width as extension at both ends, which is the default and never
# smaller than the shape itself. Paths without a rule (tapered near pins) are left out.
proc ndr_shapes { ops } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set shapes {}
  set ndr ""
  set rule ""
  set last ""
  foreach op $ops {
    switch [lindex $op 0] {
      path - short - vwire - junction {
        set rule ""
        set last ""
      }
      rule {
        set ndr [$block findNonDefaultRule [lindex $op 1]]
        if { $ndr == "NULL" } {
          set ndr [$tech findNonDefaultRule [lindex $op 1]]
        }
        set rule [$ndr getLayerRule [$tech findLayer [lindex $op 2]]]
        set layer_name [lindex $op 2]
      }
      point {
        lassign $op - x y
        if { $rule != "" && $last != "" } {
          set half [expr { [$rule getWidth] / 2 }]
          lassign $last last_x last_y
          lappend shapes [list $layer_name [expr { min($x, $last_x) - $half }] [expr { min($y, $last_y) - $half }] \
            [expr { max($x, $last_x) + $half }] [expr { max($y, $last_y) + $half }] [$rule getSpacing]]
        }
        set last [list $x $y]
      }
      via - techvia {
        if { $rule != "" && $last != "" } {
          if { [lindex $op 0] == "via" } {
            set via [$block findVia [lindex $op 1]]
          } else {
            set via [$tech findVia [lindex $op 1]]
          }
          lassign $last x y
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            set layer_rule [$ndr getLayerRule $layer]
            if { [$layer getType] == "ROUTING" && $layer_rule != "NULL" } {
              lappend shapes [list [$layer getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
                [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }] [$layer_rule getSpacing]]
            }
          }
          if { [[$via getBottomLayer] getName] == $layer_name } {
            set layer_name [[$via getTopLayer] getName]
          } else {
            set layer_name [[$via getBottomLayer] getName]
          }
          set rule [$ndr getLayerRule [$tech findLayer $layer_name]]
          if { $rule == "NULL" } {
            set rule ""
          }
        }
      }
    }
  }
  return $shapes
}

# Write a recorded wire into a net of this database
proc replay_wire { net ops } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder $::wire_encoder
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  set junctions {}
  set count [llength $ops]
  for { set index 0 } { $index < $count } { incr index } {
    set op [lindex $ops $index]
    set rule {}
    if { [lindex $ops [expr { $index + 1 }] 0] == "rule" } {
      incr index
      lassign [lindex $ops $index] - rule_name layer_name
      set ndr [$block findNonDefaultRule $rule_name]
      if { $ndr == "NULL" } {
        set ndr [$tech findNonDefaultRule $rule_name]
      }
      set rule [list [$ndr getLayerRule [$tech findLayer $layer_name]]]
    }
    switch [lindex $op 0] {
      path {
        lassign $op - layer_name type
        $encoder newPath [$tech findLayer $layer_name] $type {*}$rule
      }
      junction {
        lassign $op - from type
        $encoder newPath [lindex $junctions $from] $type {*}$rule
      }
      short {
        lassign $op - from layer_name type
        $encoder newPathShort [lindex $junctions $from] [$tech findLayer $layer_name] $type {*}$rule
      }
      vwire {
        lassign $op - from layer_name type
        $encoder newPathVirtualWire [lindex $junctions $from] [$tech findLayer $layer_name] $type {*}$rule
      }
      point {
        lappend junctions [$encoder addPoint {*}[lrange $op 1 end]]
      }
      via {
        lappend junctions [$encoder addVia [$block findVia [lindex $op 1]]]
      }
      techvia {
        lappend junctions [$encoder addTechVia [$tech findVia [lindex $op 1]]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
      default {
        error "unknown wire operation [lindex $op 0]"
      }
    }
  }
  $encoder end
  return $wire
}
