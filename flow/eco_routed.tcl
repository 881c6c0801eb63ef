# Threshold-voltage swaps on the routed database

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set results [setting RESULTS_DIR .]
set input [setting ECO_ROUTED_INPUT $results/5_route.odb]
set output [setting ECO_ROUTED_OUTPUT $input]
set work [setting ECO_ROUTED_WORK [setting OBJECTS_DIR $results]/eco_routed]
set corner_script [setting ECO_ROUTED_SESSION [file join [file dirname [file dirname [file normalize [info script]]]] \
  scripts eco_routed_corner.tcl]]
set openroad_exe [setting OPENROAD_EXE [info nameofexecutable]]
set slvt_allowance [setting ECO_ROUTED_SLVT_PER_LANE 1]
set flavours {SL L R}
set corners {SS TT FF}
set corner_liberty [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
set modes [dict create func [setting SDC_FILE ""] shift [setting ECO_SHIFT_SDC ""]]
file mkdir $work

set failures 0
proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

set start_time [clock seconds]
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
puts "Routed database $input"

# Find the output stage of every TX pin
# A data or frame pin is driven by its XNOR and port inverter, the forwarded clock by its XNOR, delay buffer and
# port inverter.
proc driver_of { net } {
  set iterm [$net getFirstOutput]
  if { $iterm == "NULL" || $iterm == "" } {
    error "net [$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc family_of { inst } {
  if { ![regexp {^(XNOR2x2|INVx6|BUFx4f)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> family flavour] } {
    error "[$inst getName] is [[$inst getMaster] getName], not a TX stage cell"
  }
  return [list $family $flavour]
}

set lanes [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if { ![regexp {^tx_(data|frame|fclk)([0-7])} [$bterm getName] -> kind lane] } {
    continue
  }
  set inverter [driver_of [$bterm getNet]]
  set stage_cells [list $inverter]
  set source [driver_of [[$inverter findITerm A] getNet]]
  if { $kind == "fclk" } {
    set stage_cells [linsert $stage_cells 0 $source]
    set source [driver_of [[$source findITerm A] getNet]]
  }
  set stage_cells [linsert $stage_cells 0 $source]
  set expected [expr { $kind == "fclk" ? {XNOR2x2 BUFx4f INVx6} : {XNOR2x2 INVx6} }]
  if { [lmap inst $stage_cells { lindex [family_of $inst] 0 }] != $expected } {
    error "[$bterm getName] has the stage [lmap inst $stage_cells { [$inst getMaster] getName }]"
  }
  set names [lmap inst $stage_cells { $inst getName }]
  if { $kind == "fclk" } {
    dict set lanes $lane tile $names
  } else {
    dict set lanes $lane pins [$bterm getName] $names
  }
}
set stage_count 0
foreach lane [dict keys $lanes] {
  if { ![dict exists $lanes $lane tile] || [dict size [dict get $lanes $lane pins]] != 34 } {
    error "lane $lane has no forwarded-clock tile or not 34 data and frame pins"
  }
  incr stage_count [expr { 3 + 2 * 34 }]
}
set tx_ports [concat {*}[lmap lane [dict keys $lanes] { dict keys [dict get $lanes $lane pins] }]]
puts "TX output stages: [dict size $lanes] lanes, [llength $tx_ports] data and frame pins, $stage_count cells"

# Check that the three flavours of each cell share one footprint
foreach family {XNOR2x2 INVx6 BUFx4f} {
  set shapes {}
  foreach flavour $flavours {
    set master [$db findMaster ${family}_ASAP7_75t_$flavour]
    if { $master == "NULL" } {
      error "no master ${family}_ASAP7_75t_$flavour"
    }
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    lappend shapes $shape
  }
  if { [llength [lsort -unique $shapes]] != 1 } {
    error "the flavours of $family differ in size or pins"
  }
}
puts "Flavours SL, L and R of XNOR2x2, INVx6 and BUFx4f have the same size and pin shapes"

# Record the wiring of every net of the stages and the totals of the design
proc wire_print { net } {
  set wire [$net getWire]
  if { $wire == "NULL" || $wire == "" } {
    return none
  }
  set print [list [$wire count]]
  for { set index 0 } { $index < [$wire count] } { incr index } {
    lappend print [$wire getOpcode $index] [$wire getData $index]
  }
  return $print
}

proc stage_nets {} {
  set nets [dict create]
  foreach lane [dict keys $::lanes] {
    foreach name [concat [dict get $::lanes $lane tile] {*}[dict values [dict get $::lanes $lane pins]]] {
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

proc wiring {} {
  set prints [dict create]
  dict for {name net} [stage_nets] {
    dict set prints $name [wire_print $net]
  }
  set wires 0
  set length 0
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" && $wire != "" } {
      incr wires
      incr length [$wire length]
    }
  }
  return [list $prints $wires $length]
}

proc pin_boxes {} {
  set boxes {}
  foreach lane [dict keys $::lanes] {
    foreach name [concat [dict get $::lanes $lane tile] {*}[dict values [dict get $::lanes $lane pins]]] {
      set inst [$::block findInst $name]
      foreach iterm [$inst getITerms] {
        set box [$iterm getBBox]
        lappend boxes $name [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      lappend boxes [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]
    }
  }
  return $boxes
}

proc slvt_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] == "CORE" && [string match *_SL [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

set wiring_before [wiring]
set boxes_before [pin_boxes]
set slvt_before [slvt_count]
puts "Stage nets recorded: [dict size [lindex $wiring_before 0]]; design: [lindex $wiring_before 1] routed nets,\
  [lindex $wiring_before 2] dbu of wire; SLVT cells: $slvt_before"

# Extract the parasitics once, as the flow's final report does
# A given SPEF is read instead, which serves when the final report's own extraction of the same wires is at hand.
set spef [setting ECO_ROUTED_SPEF ""]
if { $spef == "" } {
  set spef $work/eco_routed.spef
  set ::env(ECO_TASK) extract
  set ::env(ECO_DATABASE) $input
  set ::env(ECO_SPEF) $spef
  puts "Extracting parasitics with [setting RCX_RULES {no rules}]"
  if { [catch { exec $openroad_exe -exit -no_init -no_splash -threads 1 $corner_script > $work/extract.log 2>@1 } message] } {
    error "extraction failed, see $work/extract.log"
  }
}
puts "Parasitics $spef"

# Start one timing session for each corner of a mode
# Each session (scripts/eco_routed_corner.tcl) loads one corner, because with several corners loaded a forwarded
# clock's latency mixes them.
proc start_sessions { mode } {
  set sessions [dict create]
  foreach corner $::corners {
    set liberty [concat [setting [dict get $::corner_liberty $corner] ""] [setting ADDITIONAL_LIBS ""]]
    if { $liberty == "" } {
      error "no Liberty files for $corner"
    }
    set ::env(ECO_TASK) time
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_MODE) $mode
    set ::env(ECO_LIBERTY) $liberty
    set ::env(ECO_DATABASE) $::input
    set ::env(ECO_SPEF) $::spef
    set ::env(ECO_SDC) [dict get $::modes $mode]
    set ::env(ECO_ANSWER) $::work/answer_${mode}_$corner.txt
    set channel [open "|[list $::openroad_exe -exit -no_init -no_splash -threads 1 $::corner_script] 2>@1" r+]
    fconfigure $channel -buffering line
    set log [open $::work/session_${mode}_$corner.log w]
    fconfigure $log -buffering line
    dict set sessions $corner [list $channel $log $::env(ECO_ANSWER)]
  }
  foreach corner $::corners {
    puts "Session $corner $mode: [answer_of [dict get $sessions $corner]]"
  }
  return $sessions
}

proc answer_of { session } {
  lassign $session channel log answer
  while { [gets $channel line] >= 0 } {
    if { $line == "@eco answered" } {
      set file [open $answer]
      lassign [read $file] status value
      close $file
      if { $status != "ok" && $status != "ready" } {
        error "timing session: $value"
      }
      return $value
    }
    puts $log $line
  }
  catch { close $channel } status
  error "a timing session ended early ($status), see the session logs in $::work"
}

# Send one request to every corner and collect the answers
proc ask { sessions request } {
  dict for {corner session} $sessions {
    puts [lindex $session 0] $request
  }
  set answers [dict create]
  dict for {corner session} $sessions {
    dict set answers $corner [answer_of $session]
  }
  return $answers
}

proc stop_sessions { sessions } {
  dict for {corner session} $sessions {
    lassign $session channel log answer
    close $channel
    close $log
  }
}

# Worst of a list of values by side
# The values follow the sessions' order of checks: four setup, then four hold.
proc side_worst { values } {
  return [list [tcl::mathfunc::min {*}[lrange $values 0 3]] [tcl::mathfunc::min {*}[lrange $values 4 7]]]
}

proc measure_all { sessions } {
  set result [dict create]
  dict for {corner answer} [ask $sessions [list measure $::tx_ports]] {
    foreach entry $answer {
      dict set result $corner {*}$entry
    }
  }
  return $result
}

# Measure the shift mode as found
# Its TX checks count from clk_core, so a pin's stage moves them as it moves the functional ones, and the forwarded
# clock's tile does not move them.
set sessions [start_sessions shift]
dict for {corner worst} [ask $sessions [list check_ports $tx_ports]] {
  puts [format "shift %s as found: TX setup %.2f ps, hold %.2f ps (path slacks equal the timer's)" $corner {*}$worst]
}
set shift_before [measure_all $sessions]
set shift_others_before [ask $sessions [list other_endpoints $tx_ports]]
stop_sessions $sessions

# Measure the functional mode as found
set sessions [start_sessions func]
dict for {corner worst} [ask $sessions [list check_ports $tx_ports]] {
  puts [format "func %s as found: TX setup %.2f ps, hold %.2f ps (path slacks equal the timer's)" $corner {*}$worst]
}
set func_before [measure_all $sessions]
set func_others_before [ask $sessions [list other_endpoints $tx_ports]]

# Note the masters as found
set masters [dict create]
foreach lane [dict keys $lanes] {
  foreach name [concat [dict get $lanes $lane tile] {*}[dict values [dict get $lanes $lane pins]]] {
    dict set masters $name [[[$block findInst $name] getMaster] getName]
  }
}
set masters_before $masters
set func_now $func_before
set shift_now $shift_before

proc flavour_of { master } {
  regexp {_(SL|L|R)$} $master -> flavour
  return $flavour
}

proc with_flavour { master flavour } {
  regsub {_(SL|L|R)$} $master _$flavour
}

# Configurations of a group of cells: the one as found first, then every other mix of flavours
proc configurations { names } {
  set mixes {{}}
  foreach name $names {
    set grown {}
    foreach mix $mixes {
      foreach flavour $::flavours {
        lappend grown [concat $mix [list $name [with_flavour [dict get $::masters $name] $flavour]]]
      }
    }
    set mixes $grown
  }
  set current [concat {*}[lmap name $names { list $name [dict get $::masters $name] }]]
  return [concat [list $current] [lsearch -all -inline -exact -not $mixes $current]]
}

proc changed_cells { config } {
  set count 0
  foreach {name master} $config {
    if { [dict get $::masters $name] != $master } {
      incr count
    }
  }
  return $count
}

proc slvt_cells { config } {
  set count 0
  foreach {name master} $config {
    if { [string match *_SL $master] } {
      incr count
    }
  }
  return $count
}

proc list_min { values } {
  return [tcl::mathfunc::min {*}$values]
}

# Worst TX slack of each corner over both modes, from the values now
proc corner_worst { func shift } {
  set worst [dict create]
  foreach corner $::corners {
    set values {}
    foreach port $::tx_ports {
      lappend values [list_min [dict get $func $corner $port]] [list_min [dict get $shift $corner $port]]
    }
    dict set worst $corner [list_min $values]
  }
  return $worst
}

proc lane_worst { func shift lane } {
  set worst [dict create]
  foreach corner $::corners {
    set setup 1e9
    set hold 1e9
    foreach port [dict keys [dict get $::lanes $lane pins]] {
      foreach values [list [dict get $func $corner $port] [dict get $shift $corner $port]] {
        lassign [side_worst $values] port_setup port_hold
        set setup [expr { min($setup, $port_setup) }]
        set hold [expr { min($hold, $port_hold) }]
      }
    }
    dict set worst $corner [list $setup $hold]
  }
  return $worst
}

proc floor_of { worst } {
  return [list_min [concat {*}[dict values $worst]]]
}

# Per-swap changes of the worst setup and hold slack of a pin, for the record
set swap_deltas [dict create]
proc note_delta { kind corner before after } {
  lassign [side_worst $before] setup_before hold_before
  lassign [side_worst $after] setup_after hold_after
  dict lappend ::swap_deltas [list $kind $corner] [list [expr { $setup_after - $setup_before }] \
    [expr { $hold_after - $hold_before }]]
}

proc single_swap { config } {
  set kind ""
  foreach {name master} $config {
    set found [dict get $::masters $name]
    if { $found != $master } {
      if { $kind != "" } {
        return ""
      }
      regexp {^([^_]+)_} $master -> family
      set kind "$family [flavour_of $found]->[flavour_of $master]"
    }
  }
  return $kind
}

# Cheapest allowed mix of a pin on or above a floor: fewest SLVT cells, then fewest changes, then highest value
proc pin_option { allowed floor } {
  set options {}
  foreach option $allowed {
    if { [lindex $option 1] >= $floor - 1e-9 } {
      lappend options $option
    }
  }
  set options [lsort -integer -index 0 $options]
  set options [lsort -real -decreasing -index 1 $options]
  set options [lsort -integer -index 3 $options]
  return [lindex [lsort -integer -index 2 $options] 0]
}

# SLVT change of a lane's pins at a floor, or a large number where a pin cannot reach it
proc slvt_cost { pin_options floor } {
  set cost 0
  dict for {port allowed} $pin_options {
    set option [pin_option $allowed $floor]
    if { $option == {} } {
      return 1000000
    }
    incr cost [lindex $option 2]
  }
  return $cost
}

# Choose the forwarded-clock tile and pin stages of one lane
# Each single swap in the tile is timed over the lane's pins, and each mix of each pin's own flavours under the tile
# as found, in each corner. A tile mix moves every pin by the sum of its single swaps' changes, which is checked by
# measurement once the lane's choice is applied. The tile mix that gives the lane the highest floor (its worst
# slack over corners, modes and sides) wins, the cheaper one within 0.05 ps, and each pin then takes the cheapest
# mix that keeps it on or above that floor. Each lane may add at most ECO_ROUTED_SLVT_PER_LANE SLVT cells in all
# (default 1), and no choice may lower the worst slack of any corner below its value now.
proc choose_lane { lane sessions corner_floor record } {
  set tile_names [dict get $::lanes $lane tile]
  set found_tile [concat {*}[lmap name $tile_names { list $name [dict get $::masters $name] }]]
  set singles {}
  set single_configs [list $found_tile]
  foreach name $tile_names {
    foreach flavour $::flavours {
      set master [with_flavour [dict get $::masters $name] $flavour]
      if { $master != [dict get $::masters $name] } {
        lappend singles [list $name $master]
        set config $found_tile
        lset config [expr { [lsearch -exact $config $name] + 1 }] $master
        lappend single_configs $config
      }
    }
  }
  set tile_configs [configurations $tile_names]
  set pins [dict get $::lanes $lane pins]
  set pin_configs [dict create]
  set request {}
  dict for {port names} $pins {
    dict set pin_configs $port [configurations $names]
    lappend request [list $port [dict get $pin_configs $port]]
  }
  set sweep [ask $sessions [list sweep_lane $single_configs $request]]

  # Slack of each pin under each tile and pin mix, with the shift mode predicted from the pin's own change
  set pin_floor [dict create]
  set shift_values [dict create]
  foreach corner $::corners {
    lassign [dict get $sweep $corner] tile_answers port_answers
    set port_index 0
    foreach {port values} $port_answers {
      set found [lindex $values 0]

      # Change of each single tile swap
      set single_delta [dict create]
      foreach single $singles tile_answer $tile_answers {
        set moved [lindex $tile_answer $port_index]
        dict set single_delta $single [lmap new $moved old $found { expr { $new - $old } }]
        if { $record } {
          note_delta "clock [single_swap [concat $found_tile $single]]" $corner $found $moved
        }
      }

      # Sum of the single changes of each tile mix
      set tile_index 0
      foreach tile $tile_configs {
        set delta [lrepeat 8 0.0]
        foreach {name master} $tile {
          if { $master != [dict get $::masters $name] } {
            set delta [lmap sum $delta part [dict get $single_delta [list $name $master]] { expr { $sum + $part } }]
          }
        }
        set pin_index 0
        foreach config_values $values {
          set predicted [lmap value $config_values part $delta { expr { $value + $part } }]
          dict set pin_floor func $corner $tile_index $port $pin_index [list_min $predicted]
          incr pin_index
        }
        incr tile_index
      }

      # Shift mode and the record of single pin swaps
      set pin_index 0
      foreach config_values $values {
        set predicted [lmap base [dict get $::shift_now $corner $port] old $found new $config_values {
          expr { $base + $new - $old }
        }]
        dict set shift_values $corner $port $pin_index $predicted
        dict set pin_floor shift $corner $port $pin_index [list_min $predicted]
        if { $record && $pin_index > 0 } {
          set kind [single_swap [lindex [dict get $pin_configs $port] $pin_index]]
          if { $kind != "" } {
            note_delta "pin $kind" $corner $found $config_values
          }
        }
        incr pin_index
      }
      incr port_index
    }
  }

  # Allowed mixes of each pin under each tile mix, with their floor, SLVT change and changed cells
  set options [dict create]
  set tile_index 0
  foreach tile $tile_configs {
    dict for {port configs} $pin_configs {
      set allowed {}
      set pin_index 0
      foreach config $configs {
        set value 1e9
        set inside 1
        foreach corner $::corners {
          set corner_value [expr { min([dict get $pin_floor func $corner $tile_index $port $pin_index],
            [dict get $pin_floor shift $corner $port $pin_index]) }]
          if { $corner_value < [dict get $corner_floor $corner] } {
            set inside 0
          }
          set value [expr { min($value, $corner_value) }]
        }
        if { $inside } {
          lappend allowed [list $pin_index $value [expr { [slvt_cells $config] - [slvt_cells [lindex $configs 0]] }] \
            [changed_cells $config]]
        }
        incr pin_index
      }
      dict set options $tile_index $port $allowed
    }
    incr tile_index
  }

  # Highest floor of each tile mix within the lane's SLVT allowance
  # A floor is reached at the least SLVT cost when each pin takes its allowed mix with the fewest SLVT cells that
  # stays on or above it. The cost grows with the floor, so the highest floor within the allowance is found by
  # bisection over the pins' own values.
  set used 0
  foreach name [concat $tile_names {*}[dict values $pins]] {
    incr used [expr { [string match *_SL [dict get $::masters $name]] - [string match *_SL [dict get $::masters_before $name]] }]
  }
  set candidates {}
  set tile_index 0
  foreach tile $tile_configs {
    set tile_slvt [expr { $used + [slvt_cells $tile] - [slvt_cells [lindex $tile_configs 0]] }]
    set values {}
    dict for {port allowed} [dict get $options $tile_index] {
      lappend values {*}[lmap option $allowed { lindex $option 1 }]
    }
    set values [lsort -real -unique $values]
    set low -1
    set high [llength $values]
    while { $high - $low > 1 } {
      set middle [expr { ($low + $high) / 2 }]
      if { [slvt_cost [dict get $options $tile_index] [lindex $values $middle]] + $tile_slvt <= $::slvt_allowance } {
        set low $middle
      } else {
        set high $middle
      }
    }
    if { $low >= 0 } {
      set floor [lindex $values $low]
      lappend candidates [list $tile_index $floor \
        [expr { [slvt_cost [dict get $options $tile_index] $floor] + $tile_slvt }] [changed_cells $tile]]
    }
    incr tile_index
  }
  if { $candidates == {} } {
    error "lane $lane has no tile mix within its SLVT allowance"
  }
  set best_floor [tcl::mathfunc::max {*}[lmap candidate $candidates { lindex $candidate 1 }]]
  set near {}
  foreach candidate $candidates {
    if { [lindex $candidate 1] >= $best_floor - 0.05 } {
      lappend near $candidate
    }
  }
  set near [lsort -integer -index 0 $near]
  set near [lsort -integer -index 3 $near]
  set near [lsort -integer -index 2 $near]
  lassign [lindex $near 0] tile_index floor

  # Take each pin's mix with the fewest SLVT cells, then the fewest changes, that stays on or above the floor
  set plan [lindex $tile_configs $tile_index]
  set predicted 1e9
  set shift_plan [dict create]
  dict for {port configs} $pin_configs {
    lassign [pin_option [dict get $options $tile_index $port] $floor] pin_index value
    set predicted [expr { min($predicted, $value) }]
    lappend plan {*}[lindex $configs $pin_index]
    foreach corner $::corners {
      dict set shift_plan $corner $port [dict get $shift_values $corner $port $pin_index]
    }
  }
  return [list $plan $predicted $shift_plan]
}

# Apply, measure and keep what holds
# Each round times every mix again from the masters now, applies each lane's choice and measures it. A lane whose
# measured floor is not above its floor before, or that lowers any corner's worst slack, is put back.
set rounds [setting ECO_ROUTED_ROUNDS 3]
for { set round 1 } { $round <= $rounds } { incr round } {
  set corner_floor [corner_worst $func_now $shift_now]
  puts "\n== Round $round: worst TX slack by corner [join [lmap {corner value} $corner_floor { format "%s %.2f" $corner $value }] {, }]\
    ps ([expr { [clock seconds] - $start_time }] s into the stage)"
  set plans [dict create]
  foreach lane [dict keys $lanes] {
    set old_floor [floor_of [lane_worst $func_now $shift_now $lane]]
    lassign [choose_lane $lane $sessions $corner_floor [expr { $round == 1 }]] plan predicted shift_plan
    set changes [changed_cells $plan]
    if { $changes == 0 || $predicted <= $old_floor + 0.01 } {
      puts [format "lane %d: floor %.2f ps, no better mix" $lane $old_floor]
      continue
    }
    puts [format "lane %d: floor %.2f ps, %d cells to change for %.2f ps" $lane $old_floor $changes $predicted]
    dict set plans $lane [list $plan $predicted $old_floor $shift_plan]
  }
  if { [dict size $plans] == 0 } {
    break
  }

  # Apply every lane's plan and measure
  set old_masters $masters
  set pairs {}
  dict for {lane entry} $plans {
    lappend pairs {*}[lindex $entry 0]
  }
  ask $sessions [list assign $pairs 1]
  set func_trial [measure_all $sessions]
  foreach {name master} $pairs {
    dict set masters $name $master
  }

  # Take the shift mode of each changed lane as predicted from its pins
  set shift_trial $shift_now
  dict for {lane entry} $plans {
    dict for {corner ports} [lindex $entry 3] {
      dict for {port values} $ports {
        dict set shift_trial $corner $port $values
      }
    }
  }
  set kept 0
  set put_back {}
  dict for {lane entry} $plans {
    lassign $entry plan predicted old_floor shift_plan
    set worst [lane_worst $func_trial $shift_trial $lane]
    set floor [floor_of $worst]
    set lowers {}
    foreach corner $corners {
      if { [list_min [dict get $worst $corner]] < [dict get $corner_floor $corner] } {
        lappend lowers $corner
      }
    }
    if { $floor <= $old_floor || $lowers != {} } {
      puts [format "lane %d: measured floor %.2f ps against %.2f predicted%s, put back" $lane $floor $predicted \
        [expr { $lowers != {} ? ", lowers $lowers" : "" }]]
      foreach corner $corners {
        foreach port [dict keys [dict get $lanes $lane pins]] {
          dict set shift_trial $corner $port [dict get $shift_now $corner $port]
        }
      }
      foreach {name master} $plan {
        lappend put_back $name [dict get $old_masters $name]
        dict set masters $name [dict get $old_masters $name]
      }
    } else {
      puts [format "lane %d: measured floor %.2f ps, predicted %.2f ps, kept" $lane $floor $predicted]
      incr kept
    }
  }
  if { $put_back != {} } {
    ask $sessions [list assign $put_back 1]
    set func_now [measure_all $sessions]
  } else {
    set func_now $func_trial
  }
  set shift_now $shift_trial
  if { $kept == 0 } {
    break
  }
}

# Apply a test edit to the chosen masters
# A case under tests/cases can force a swap here, which the checks below must then catch.
set edit [setting ECO_ROUTED_EDIT ""]
if { $edit != "" } {
  set forced {}
  source $edit
  puts "EDIT: $edit forces [expr { [llength $forced] / 2 }] swaps"
  ask $sessions [list assign $forced 1]
  foreach {name master} $forced {
    dict set masters $name $master
  }
}

# Measure the functional mode with the final masters
set func_after [measure_all $sessions]
set func_others_after [ask $sessions [list other_endpoints $tx_ports]]
stop_sessions $sessions

# Measure the shift mode with the final masters
set swaps {}
foreach lane [dict keys $lanes] {
  foreach name [concat [dict get $lanes $lane tile] {*}[dict values [dict get $lanes $lane pins]]] {
    if { [dict get $masters $name] != [dict get $masters_before $name] } {
      lappend swaps $name [dict get $masters $name]
    }
  }
}
set sessions [start_sessions shift]
ask $sessions [list assign $swaps 1]
set shift_after [measure_all $sessions]
set shift_others_after [ask $sessions [list other_endpoints $tx_ports]]
stop_sessions $sessions

# Print the lane table
# Each figure is the worst slack of the lane's data and frame pins over both modes, in ps.
puts "\n== TX lanes before and after, worst slack over both modes (ps)"
set layout "%-5s %-6s %9s %9s %9s %9s"
foreach lane [dict keys $lanes] {
  set before [lane_worst $func_before $shift_before $lane]
  set after [lane_worst $func_after $shift_after $lane]
  puts [format $layout lane corner "setup" "->" "hold" "->"]
  foreach corner $corners {
    lassign [dict get $before $corner] setup_before hold_before
    lassign [dict get $after $corner] setup_after hold_after
    puts [format "%-5s %-6s %9.2f %9.2f %9.2f %9.2f" $lane $corner $setup_before $setup_after $hold_before $hold_after]
  }
  set lane_swaps {}
  dict for {port names} [dict merge [dict create tx_fclk$lane [dict get $lanes $lane tile]] [dict get $lanes $lane pins]] {
    foreach name $names {
      if { [dict get $masters $name] != [dict get $masters_before $name] } {
        lappend lane_swaps [format "%s %s %s->%s" $port $name [flavour_of [dict get $masters_before $name]] \
          [flavour_of [dict get $masters $name]]]
      }
    }
  }
  if { $lane_swaps == {} } {
    puts "      no swaps"
  }
  foreach line $lane_swaps {
    puts "      swap $line"
  }
}

# Print the measured change of each single swap
# Each entry is the median change of a pin's worst setup and hold slack over the pins, or over the lane's pins for
# a swap in the forwarded-clock tile.
proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count % 2 } {
    return [lindex $sorted [expr { $count / 2 }]]
  }
  return [expr { ([lindex $sorted [expr { $count / 2 - 1 }]] + [lindex $sorted [expr { $count / 2 }]]) / 2.0 }]
}
puts "\n== Measured change per swap, median setup and hold slack change (ps)"
puts [format "%-28s %15s %15s %15s" swap SS TT FF]
foreach kind [lsort -unique [lmap key [dict keys $swap_deltas] { lindex $key 0 }]] {
  set row [list $kind]
  foreach corner $corners {
    set entries [dict get $swap_deltas [list $kind $corner]]
    lappend row [format "%+.1f %+.1f" [median [lmap entry $entries { lindex $entry 0 }]] \
      [median [lmap entry $entries { lindex $entry 1 }]]]
  }
  puts [format "%-28s %15s %15s %15s" {*}$row]
}

# Check the table: no corner, lane or other endpoint may be worse than before
puts "\n== Checks"
set worst_before [corner_worst $func_before $shift_before]
set worst_after [corner_worst $func_after $shift_after]
foreach corner $corners {
  set before [dict get $worst_before $corner]
  set after [dict get $worst_after $corner]
  set text [format "worst TX slack at %s %.2f ps, before %.2f ps" $corner $after $before]
  if { $after < $before - 0.005 } {
    fail $text
  } else {
    puts "PASS $text"
  }
}
foreach lane [dict keys $lanes] {
  set before [floor_of [lane_worst $func_before $shift_before $lane]]
  set after [floor_of [lane_worst $func_after $shift_after $lane]]
  if { $after < $before - 0.005 } {
    fail [format "lane %d worst slack %.2f ps, before %.2f ps" $lane $after $before]
  }
}
foreach {mode others_before others_after} [list func $func_others_before $func_others_after \
    shift $shift_others_before $shift_others_after] {
  foreach corner $corners {
    lassign [dict get $others_before $corner] setup_before hold_before
    lassign [dict get $others_after $corner] setup_after hold_after
    set text [format "other endpoints %s %s: setup %.2f ps (before %.2f), hold %.2f ps (before %.2f)" $mode $corner \
      $setup_after $setup_before $hold_after $hold_before]
    if { $setup_after < min($setup_before, 0) - 0.005 || $hold_after < min($hold_before, 0) - 0.005 ||
         $setup_after < $setup_before - 0.1 || $hold_after < $hold_before - 0.1 } {
      fail $text
    } else {
      puts "PASS $text"
    }
  }
}

# Swap the masters in the database, keeping each cell's dont_touch
foreach {name master_name} $swaps {
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { ![$inst swapMaster [$db findMaster $master_name]] } {
    error "odb refused $master_name for $name"
  }
  $inst setDoNotTouch $kept
}
puts "Swapped [expr { [llength $swaps] / 2 }] cells"
set file [open $work/swaps.txt w]
foreach {name master_name} $swaps {
  puts $file [list $name $master_name]
}
close $file

# Check that no wire and no pin moved
set wiring_after [wiring]
set changed_nets {}
dict for {name print} [lindex $wiring_before 0] {
  if { [dict get [lindex $wiring_after 0] $name] != $print } {
    lappend changed_nets $name
  }
}
set swapped_nets 0
foreach {name master} $swaps {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      incr swapped_nets
    }
  }
}
set text "wires of [dict size [lindex $wiring_before 0]] stage nets ($swapped_nets pins of swapped cells)\
  unchanged, design [lindex $wiring_after 1] routed nets and [lindex $wiring_after 2] dbu as before"
if { $changed_nets != {} || [lrange $wiring_after 1 2] != [lrange $wiring_before 1 2] } {
  fail "wires changed on [llength $changed_nets] stage nets: [lrange $changed_nets 0 4]"
} else {
  puts "PASS $text"
}
# Print a few swapped and unswapped nets as examples
set examples {}
foreach {name master} [lrange $swaps 0 3] {
  lappend examples [[[$block findInst $name] findITerm Y] getNet]
}
foreach lane [lrange [dict keys $lanes] 0 1] {
  dict for {port names} [dict get $lanes $lane pins] {
    if { [lsearch -exact $swaps [lindex $names 1]] < 0 && [lsearch -exact $swaps [lindex $names 0]] < 0 } {
      lappend examples [[$block findBTerm $port] getNet]
      break
    }
  }
}
foreach net $examples {
  set before [dict get [lindex $wiring_before 0] [$net getName]]
  set after [wire_print $net]
  puts [format "net %-40s %4d wire entries before, %4d after, %s" [$net getName] [lindex $before 0] [lindex $after 0] \
    [expr { $before == $after ? "identical" : "different" }]]
}
if { [pin_boxes] != $boxes_before } {
  fail "a pin, location, orientation, status or dont_touch of a stage cell changed"
} else {
  puts "PASS pins, locations and dont_touch of all $stage_count stage cells unchanged"
}
set slvt_after [slvt_count]
set slvt_limit [expr { $slvt_allowance * [dict size $lanes] }]
set text "SLVT cells $slvt_after, before $slvt_before, limit +$slvt_limit"
if { $slvt_after - $slvt_before > $slvt_limit } {
  fail $text
} else {
  puts "PASS $text"
}

if { $failures } {
  puts "\n$failures checks failed, $output not written"
  exit 1
}

# Write the database for the finish step
write_db $output
puts "\nWrote $output"
