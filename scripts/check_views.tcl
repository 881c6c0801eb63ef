# Hand-off view check

source [file join [file dirname [file normalize [info script]]] targets_session.tcl]

set database [required_env CHECK_VIEWS_DATABASE]
set folder [required_env CHECK_VIEWS_FOLDER]
set work [required_env CHECK_VIEWS_WORK]
set modes {func shift}
set corners {SS TT FF}
set supply_layers {M8 M9}
file mkdir $work

# Name the views
set views [dict create \
  gds $folder/cell_switch.gds \
  lef $folder/cell_switch.lef \
  netlist $folder/cell_switch.v \
  spef $folder/cell_switch.spef]
foreach mode $modes {
  dict set views sdc_$mode $folder/cell_switch_$mode.sdc
  foreach corner $corners {
    dict set views liberty_${mode}_$corner $folder/cell_switch_${mode}_$corner.lib
  }
}

# Replace one view by an edited copy
proc edit_view { kind pattern replacement } {
  set path [dict get $::views $kind]
  set file [open $path]
  set text [read $file]
  close $file
  if { [regsub $pattern $text $replacement text] != 1 } {
    error "the edit of $kind matches nothing in $path"
  }
  set copy [file join $::work [file tail $path]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  dict set ::views $kind $copy
  puts "EDIT: $kind is now $copy"
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Report a few names of a list
proc some { names } {
  if { $names == {} } {
    return ""
  }
  set shown [lrange $names 0 4]
  if { [llength $names] > 5 } {
    lappend shown "and [expr { [llength $names] - 5 }] more"
  }
  return ": [join $shown {, }]"
}

# Compare two sets of names, each a sorted list
proc compare_sets { name what design view } {
  set missing {}
  set extra {}
  foreach item $design {
    if { [lsearch -sorted $view $item] < 0 } {
      lappend missing $item
    }
  }
  foreach item $view {
    if { [lsearch -sorted $design $item] < 0 } {
      lappend extra $item
    }
  }
  if { $missing == {} && $extra == {} } {
    pass $name "[llength $view] $what match the design"
  } else {
    fail $name "[llength $view] $what against [llength $design] in the design, [llength $missing] missing[some \
      $missing], [llength $extra] extra[some $extra]"
  }
}

# Edge of the outline that a pin shape touches
proc side { box width height } {
  lassign $box layer x0 y0 x1 y1
  set sides {}
  if { $x0 == 0 } { lappend sides west }
  if { $x1 == $width } { lappend sides east }
  if { $y0 == 0 } { lappend sides south }
  if { $y1 == $height } { lappend sides north }
  return [join $sides ,]
}

proc box_of { shape } {
  return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Read the design
read_db $database
puts "Database $database"
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# Collect the design's ports, pin shapes and supply straps
set design_ports [dict create]
set design_shapes [dict create]
foreach bterm [$block getBTerms] {
  if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [$bterm getName]
  dict set design_ports $name [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend design_shapes $name [box_of $box]
    }
  }
}
set design_straps [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [lsearch $supply_layers [[$box getTechLayer] getName]] >= 0 } {
        dict lappend design_straps $net [box_of $box]
      }
    }
  }
}
set design_masters [dict create]
foreach inst [$block getInsts] {
  dict incr design_masters [[$inst getMaster] getName]
}
set design_count [llength [$block getInsts]]
puts "Design: [dict size $design_ports] signal ports, $design_count instances"

# Apply a test edit to copies of the views
if { [info exists env(CHECK_VIEWS_EDIT)] && $env(CHECK_VIEWS_EDIT) != "" } {
  puts "EDIT: applying $env(CHECK_VIEWS_EDIT)"
  source $env(CHECK_VIEWS_EDIT)
}

# Find every view
foreach {kind path} $views {
  expect {[file readable $path] && [file size $path] > 0} view_present "$kind at $path"
}

# Check the abstract against the placed pins
puts "\n== Abstract"
if { [catch {
  read_lef -library [dict get $views lef]
  set master [$db findMaster cell_switch]
  if { $master == "NULL" } {
    error "the abstract has no macro cell_switch"
  }
  expect {[$master getWidth] == $width && [$master getHeight] == $height} lef_size [format \
    "%.3f by %.3f um against the outline's %.3f by %.3f um" [um [$master getWidth]] [um [$master getHeight]] \
    [um $width] [um $height]]

  # Collect the abstract's pins
  set view_ports [dict create]
  set view_shapes [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [box_of $box]
      }
    }
    dict set view_shapes $name $shapes
    dict set view_ports $name [list [$mterm getSigType] [string tolower [$mterm getIoType]]]
  }

  # Compare names, directions, layers, sides and shapes of the signal pins
  set signal_names {}
  dict for {name value} $view_ports {
    if { [lindex $value 0] == "SIGNAL" } {
      lappend signal_names $name
    }
  }
  set signal_names [lsort $signal_names]
  compare_sets lef_pins "signal pins" [lsort [dict keys $design_ports]] $signal_names
  set wrong_direction {}
  set wrong_layer {}
  set wrong_side {}
  set wrong_shape {}
  foreach name $signal_names {
    if { ![dict exists $design_ports $name] } {
      continue
    }
    if { [lindex [dict get $view_ports $name] 1] != [dict get $design_ports $name] } {
      lappend wrong_direction $name
    }
    set placed [lsort [dict get $design_shapes $name]]
    set drawn [lsort [dict get $view_shapes $name]]
    if { [lsort -unique [lmap box $placed { lindex $box 0 }]] != [lsort -unique [lmap box $drawn { lindex $box 0 }]] } {
      lappend wrong_layer "$name ([lindex $drawn 0 0] for [lindex $placed 0 0])"
    }
    if { [lsort -unique [lmap box $placed { side $box $width $height }]] != \
         [lsort -unique [lmap box $drawn { side $box $width $height }]] } {
      lappend wrong_side "$name ([side [lindex $drawn 0] $width $height] for [side [lindex $placed 0] $width $height])"
    }
    if { $placed != $drawn } {
      lappend wrong_shape $name
    }
  }
  expect {$wrong_direction == {}} lef_directions \
    "[llength $wrong_direction] pins with another direction[some $wrong_direction]"
  expect {$wrong_layer == {}} lef_layers "[llength $wrong_layer] pins on another layer[some $wrong_layer]"
  expect {$wrong_side == {}} lef_sides "[llength $wrong_side] pins on another edge[some $wrong_side]"
  expect {$wrong_shape == {}} lef_shapes "[llength $wrong_shape] pins with other shapes[some $wrong_shape]"
  set counts [dict create]
  foreach name $signal_names {
    dict incr counts [side [lindex [dict get $view_shapes $name] 0] $width $height]
  }
  info_line "signal pins by edge: $counts"

  # Compare the supply pins with the straps
  foreach {net type} {VDD POWER VSS GROUND} {
    if { ![dict exists $view_ports $net] } {
      fail lef_supply "no $net pin"
      continue
    }
    set drawn [lsort [dict get $view_shapes $net]]
    set layers [lsort -unique [lmap box $drawn { lindex $box 0 }]]
    expect {[lindex [dict get $view_ports $net] 0] == $type && $layers == $supply_layers && \
      $drawn == [lsort [dict get $design_straps $net]]} lef_supply \
      "$net is [lindex [dict get $view_ports $net] 0] with [llength $drawn] shapes on $layers, the design has\
      [llength [dict get $design_straps $net]] straps on $supply_layers"
  }

  # Check that every signal layer is obstructed over the outline
  set lowest_supply [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel]
  set covered {}
  foreach box [$master getObstructions] {
    lassign [box_of $box] layer x0 y0 x1 y1
    if { $x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height } {
      lappend covered $layer
    }
  }
  set open_layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] < $lowest_supply && \
         [lsearch $covered [$layer getName]] < 0 } {
      lappend open_layers [$layer getName]
    }
  }
  expect {$open_layers == {}} lef_obstructions "obstructed over the outline: [lsort -unique $covered],\
    [llength $open_layers] signal layers left open[some $open_layers]"
} message] } {
  fail lef_unchecked $message
}

# Check the netlist against the design
puts "\n== Netlist"
set netlist_ports [dict create]
if { [catch {
  set text [read_text [dict get $views netlist]]
  if { ![regexp {(?n)^module cell_switch\M} $text] } {
    error "no module cell_switch"
  }

  # Expand the port declarations into bits
  foreach {line direction range name} [regexp -all -inline -line {^ (input|output|inout) +(\[\d+:\d+\] +)?([^ ;]+);} \
    $text] {
    if { $range == "" } {
      dict set netlist_ports $name $direction
      continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for { set bit [expr { min($high, $low) }] } { $bit <= max($high, $low) } { incr bit } {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  }
  compare_sets netlist_ports "ports" [lsort [dict keys $design_ports]] [lsort [dict keys $netlist_ports]]
  set wrong_direction {}
  dict for {name direction} $netlist_ports {
    if { [dict exists $design_ports $name] && [dict get $design_ports $name] != $direction } {
      lappend wrong_direction $name
    }
  }
  expect {$wrong_direction == {}} netlist_directions \
    "[llength $wrong_direction] ports with another direction[some $wrong_direction]"

  # Count the instances by master
  set netlist_masters [dict create]
  set count 0
  foreach {line master} [regexp -all -inline -line {^ ([A-Za-z_][A-Za-z0-9_]*) +\S+ *\(} $text] {
    if { [lsearch {input output inout wire assign module} $master] >= 0 } {
      continue
    }
    dict incr netlist_masters $master
    incr count
  }
  set differing {}
  foreach master [lsort -unique [concat [dict keys $design_masters] [dict keys $netlist_masters]]] {
    set in_design [expr { [dict exists $design_masters $master] ? [dict get $design_masters $master] : 0 }]
    set in_netlist [expr { [dict exists $netlist_masters $master] ? [dict get $netlist_masters $master] : 0 }]
    if { $in_design != $in_netlist } {
      lappend differing "$master $in_netlist for $in_design"
    }
  }
  expect {$count == $design_count && $differing == {}} netlist_cells "$count instances against $design_count in the\
    database, [llength $differing] masters differ[some $differing]"
} message] } {
  fail netlist_unchecked $message
}

# Check each timing model against the netlist
# Every model holds a cell of the same name, and the reader warns where a later one has other arcs than an earlier
# one. The modes differ on purpose, so that warning is left out.
puts "\n== Timing models"
suppress_message STA 1111
foreach mode $modes {
  set means {}
  foreach corner $corners {
    set library cell_switch_${mode}_$corner
    if { [catch {
      set path [dict get $views liberty_${mode}_$corner]
      read_liberty $path
      set cell [get_lib_cells -quiet $library/cell_switch]
      if { $cell == "" } {
        error "$path has no cell $library/cell_switch"
      }

      # Compare the ports bit by bit
      set model_ports [dict create]
      foreach pin [get_lib_pins -of_objects $cell] {
        if { ![$pin is_bus] } {
          dict set model_ports [get_name $pin] [get_property $pin direction]
        }
      }
      compare_sets liberty_ports "ports of $library" [lsort [dict keys $netlist_ports]] [lsort [dict keys $model_ports]]
      set wrong_direction {}
      dict for {name direction} $model_ports {
        if { [dict exists $netlist_ports $name] && [dict get $netlist_ports $name] != $direction } {
          lappend wrong_direction $name
        }
      }
      expect {$wrong_direction == {}} liberty_directions "$library: [llength $wrong_direction] ports with another\
        direction[some $wrong_direction]"

      # Check that every output has an arc from an input
      set text [read_text $path]
      set outputs [dict keys [dict filter $model_ports value output]]
      set timed {}
      set looped {}
      foreach {group name related} [regexp -all -inline \
        {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : [0-9.]+;\s*timing\(\) \{\s*related_pin : "([^"]+)"} \
        $text] {
        lappend timed $name
        if { $related == $name || [dict exists $model_ports $related] && [dict get $model_ports $related] != "input" } {
          lappend looped $name
        }
      }
      expect {[llength $timed] == [llength $outputs] && $looped == {}} liberty_arcs "$library: [llength $timed] of [llength $outputs] outputs have arcs,\
        [llength $looped] relate to an output[some $looped]"

      # Take the mean clock-to-output for the corner order
      set delays [lmap {group value} [regexp -all -inline {cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.]+)} \
        $text] { set value }]
      if { $delays == {} } {
        error "$path has no clock-to-output arc"
      }
      lappend means [expr { [tcl::mathop::+ {*}$delays] / [llength $delays] }]
    } message] } {
      fail liberty_unchecked "$library: $message"
      lappend means ""
    }
  }
  if { [lsearch $means ""] < 0 } {
    lassign $means slow typical fast
    expect {$slow > $typical && $typical > $fast} liberty_corners [format \
      "%s: mean clock-to-output at the smallest load %s ps at SS, %s at TT, %s at FF" $mode [ps $slow] \
      [ps $typical] [ps $fast]]
  }
}

# Check that each mode's constraints stand alone and name only objects of the design
puts "\n== Constraints"
foreach mode $modes {
  if { [catch {
    set path [dict get $views sdc_$mode]
    set text [read_text $path]
    set outside [regexp -all -inline -line {^\s*source\s.*$} $text]
    expect {$outside == {}} sdc_standalone "$mode: [llength $outside] lines source another file[some $outside]"

    # Look up every port, pin and instance by name
    set unknown {}
    set names 0
    foreach {match kind list} [regexp -all -inline {\[get_(ports|pins|cells) \{([^\}]*)\}\]} $text] {
      foreach name $list {
        incr names
        if { [get_$kind -quiet $name] == "" } {
          lappend unknown $name
        }
      }
    }
    set unknown [lsort -unique $unknown]
    expect {$names > 0 && $unknown == {}} sdc_objects \
      "$mode: $names names, [llength $unknown] not in the design[some $unknown]"

    # Compare the clocks with the clock ports
    set clocks [lsort [lmap {match name} [regexp -all -inline -line {create_(?:generated_)?clock -name (\S+)} $text] \
      { set name }]]
    set clock_ports [lsort [lsearch -all -inline -regexp [dict keys $design_ports] {^(clk_core|clk_mgmt|[rt]x_fclk\d+)$}]]
    expect {$clocks == $clock_ports} sdc_clocks "$mode: [llength $clocks] clocks on [llength $clock_ports] clock\
      ports"

    # Check the test controls of the mode
    set level [expr { $mode == "func" ? 0 : 1 }]
    set held {}
    foreach port {test_mode scan_en} {
      if { [regexp "set_case_analysis $level \\\[get_ports \\{$port\\}\\\]" $text] } {
        lappend held $port
      }
    }
    expect {$held == {test_mode scan_en}} sdc_mode "$mode: held at $level: $held"
  } message] } {
    fail sdc_unchecked "$mode: $message"
  }
}

# Check the parasitics' design and net count
puts "\n== Parasitics"
if { [catch {
  set path [dict get $views spef]
  set header [exec head -c 4096 $path]
  if { ![regexp {\*DESIGN\s+"([^"]+)"} $header -> design] } {
    error "$path has no *DESIGN line"
  }
  set spef_nets [exec grep -c {^\*D_NET } $path]
  set wired 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      incr wired
    }
  }
  expect {$design == [$block getName] && $spef_nets == $wired} spef_nets \
    "design $design, $spef_nets nets against $wired routed signal nets in the database"
} message] } {
  fail spef_unchecked $message
}

# Check the layout's top cell and outline
puts "\n== Layout"
if { [catch {
  set python [expr { [info exists env(PYTHON_EXE)] ? $env(PYTHON_EXE) : "python3" }]
  catch { exec $python [file join $script_dir check_views.py] [dict get $views gds] [$block getName] \
    [um $width] [um $height] 2>@1 } result
  set verdicts 0
  foreach line [split $result "\n"] {
    if { [regexp {^(PASS|FAIL) (\S+): (.*)$} $line -> verdict name detail] } {
      [string tolower $verdict] $name $detail
      incr verdicts
    }
  }
  if { $verdicts == 0 } {
    error "check_views.py gave no verdict: $result"
  }
} message] } {
  fail gds_unchecked $message
}

finish
