# Floorplan and scan check

set failures 0
set checks 0

proc pass { name detail } {
  incr ::checks
  puts "PASS $name: $detail"
}

proc fail { name detail } {
  incr ::checks
  incr ::failures
  puts "FAIL $name: $detail"
}

proc expect { condition name detail } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $name $detail
  } else {
    fail $name $detail
  }
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Read one setting of the flow's configuration
proc setting { name } {
  set file [open $::env(CHECK_CONFIG)]
  set text [read $file]
  close $file
  if { ![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value] } {
    error "$name is not set in $::env(CHECK_CONFIG)"
  }
  return [string trim $value]
}

# Follow a clock pin back to its port, counting inversions
proc clock_origin { iterm } {
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 100 } { incr depth } {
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
    } elseif { [regexp {^(BUF|HB|CKINV|INV)} $cell] } {
      set inverted [expr { $inverted ^ [regexp {INV} $cell] }]
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list unknown 0]
}

# Find the scan pins that a net reaches through buffers and inverters
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while { $pending != {} } {
    set pending [lassign $pending net]
    if { $net == "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [regexp {^SDF} $cell] && [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|HB|INV)} $cell] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if { [catch {
  # Load the placed database
  read_db $env(CHECK_DATABASE)
  set block [ord::get_db_block]
  puts "Checking $env(CHECK_DATABASE)"

  # Apply a test edit to the loaded copy
  if { [info exists env(CHECK_EDIT)] && $env(CHECK_EDIT) != "" } {
    puts "EDIT: applying $env(CHECK_EDIT) to the loaded copy"
    source $env(CHECK_EDIT)
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_x1 [um [$core xMax]]
  set core_y0 [um [$core yMin]]
  set core_y1 [um [$core yMax]]
  set core_width [expr { $core_x1 - $core_x0 }]
  set core_height [expr { $core_y1 - $core_y0 }]

  # Outline against the configuration
  puts "\n== Outline"
  set die_setting [setting DIE_AREA]
  set core_setting [setting CORE_AREA]
  set die_db [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set core_db [list $core_x0 $core_y0 $core_x1 $core_y1]
  set same 1
  foreach a $die_setting b $die_db c $core_setting d $core_db {
    if { abs($a - $b) > 0.001 || abs($c - $d) > 0.27 } {
      set same 0
    }
  }
  expect {$same} outline "die {$die_db} and core {$core_db} as DIE_AREA {$die_setting}, CORE_AREA {$core_setting}"
  set aspect [expr { $core_width / $core_height }]
  expect {abs($aspect - 2.0) < 0.02} aspect [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

  # Utilization at the floorplan: synthesized cells and macros over the core
  puts "\n== Utilization"
  set macro_area 0.0
  set placed_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master getType] == "BLOCK" } {
      set macro_area [expr { $macro_area + $area }]
      lappend macros $inst
    } else {
      set placed_area [expr { $placed_area + $area }]
    }
  }
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $env(CHECK_SYNTH_DATABASE)
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      set synth_area [expr { $synth_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  set core_area [expr { $core_width * $core_height }]
  set utilization [expr { 100.0 * ($synth_area + $macro_area) / $core_area }]
  expect {abs($utilization - 53.0) <= 1.5} utilization [format \
    "%.1f%% at the floorplan (%.0f um2 cells from synthesis, %.0f um2 macros, %.0f um2 core)" \
    $utilization $synth_area $macro_area $core_area]
  puts [format "INFO utilization now %.1f%% (%.0f um2 of cells and taps)" \
    [expr { 100.0 * ($placed_area + $macro_area) / $core_area }] $placed_area]

  # Macros: orientation, grid, fixed
  puts "\n== Macros"
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    expect {[lsearch {R0 MY} $orient] >= 0} orientation "$name stands in $orient"
    expect {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} grid \
      [format "%s at %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]]]
    expect {[$inst getPlacementStatus] == "FIRM"} fixed "$name is [$inst getPlacementStatus]"
  }

  # Sort the macros by role
  set lane_files [dict create]
  set schedules [dict create]
  set column {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if { $master == "fakeregfile_64x64" && [regexp {g_lane_rx\[([0-9]+)\]} $name -> lane] } {
      dict set lane_files $lane $inst
    } elseif { $master == "fakeram_256x64" && [regexp {g_schedule\[([0-9]+)\]} $name -> output] } {
      dict set schedules $output $inst
    } elseif { $master == "fakeram_256x128" } {
      lappend column $inst
    } else {
      fail macros "$name ($master) has no place in the floorplan"
    }
  }
  expect {[dict size $lane_files] == 8 && [dict size $schedules] == 9 && [llength $column] == 2} \
    macro_count "[dict size $lane_files] lane register files, [dict size $schedules] schedule SRAMs,\
    [llength $column] local SRAMs"

  # The pin side of a macro: west for R0, east for MY
  proc pin_side { inst } {
    return [expr { [$inst getOrient] == "MY" ? "east" : "west" }]
  }
  proc box_um { inst } {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # West column: face to face, flush with the north and west edges
  puts "\n== West column"
  set column [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} $column]
  lassign $column west east
  lassign [box_um $west] wx0 wy0 wx1 wy1
  lassign [box_um $east] ex0 ey0 ex1 ey1
  expect {[$west getOrient] == "MY" && [$east getOrient] == "R0"} column_orientation \
    "west [$west getOrient], east [$east getOrient]"
  expect {abs($wy1 - $core_y1) < 0.05 && abs($ey1 - $core_y1) < 0.05} column_north \
    [format "tops at %.3f and %.3f, core top %.3f" $wy1 $ey1 $core_y1]
  expect {abs($wx0 - $core_x0) < 0.05} column_west [format "west SRAM at x %.3f, core at %.3f" $wx0 $core_x0]
  set column_channel [expr { $ex0 - $wx1 }]
  expect {$column_channel >= 13.0 && $column_channel <= 17.0} column_channel \
    [format "%.2f um between the local SRAMs" $column_channel]

  # North row: output 8 westmost, then 0 to 7, flush with the north edge
  puts "\n== North row"
  set row [lsort -command {apply {{a b} {expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}}} \
    [dict values $schedules]]
  set order {}
  foreach inst $row {
    regexp {g_schedule\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> output
    lappend order $output
  }
  expect {$order == {8 0 1 2 3 4 5 6 7}} row_order "west to east: $order"
  set low {}
  foreach inst $row {
    lassign [box_um $inst] x0 y0 x1 y1
    if { abs($y1 - $core_y1) > 0.05 } {
      lappend low [format "%s top at %.2f" [$inst getName] $y1]
    }
  }
  expect {$low == {}} row_north [expr { $low == {} ? "all nine tops at the core's north edge" : [join $low "; "] }]
  lassign [box_um [lindex $row 0]] x0
  expect {$x0 >= $ex1} row_east_of_column [format "row starts at x %.2f, column ends at %.2f" $x0 $ex1]
  for { set pair 0 } { $pair < 4 } { incr pair } {
    set left [lindex $row [expr { 1 + 2 * $pair }]]
    set right [lindex $row [expr { 2 + 2 * $pair }]]
    lassign [box_um $left] lx0 ly0 lx1
    lassign [box_um $right] rx0
    set channel [expr { $rx0 - $lx1 }]
    expect {[$left getOrient] == "MY" && [$right getOrient] == "R0" && $channel >= 12.0 && $channel <= 16.0} \
      row_pair [format "outputs %s and %s: %s and %s around %.2f um" [lindex $order [expr { 1 + 2 * $pair }]] \
      [lindex $order [expr { 2 + 2 * $pair }]] [$left getOrient] [$right getOrient] $channel]
  }

  # Every macro's pins face at least 12 um of free space
  set blocked {}
  foreach inst $macros {
    lassign [box_um $inst] x0 y0 x1 y1
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      lassign [box_um $other] ox0 oy0 ox1 oy1
      if { $oy0 >= $y1 || $oy1 <= $y0 } {
        continue
      }
      if { [pin_side $inst] == "west" && $ox1 <= $x0 + 0.01 && $x0 - $ox1 < 12.0 } {
        lappend blocked "[$inst getName] faces [$other getName]"
      }
      if { [pin_side $inst] == "east" && $ox0 >= $x1 - 0.01 && $ox0 - $x1 < 12.0 } {
        lappend blocked "[$inst getName] faces [$other getName]"
      }
    }
    if { [pin_side $inst] == "east" && $core_x1 - $x1 < 12.0 } {
      lappend blocked "[$inst getName] faces the core's east edge"
    }
    if { [pin_side $inst] == "west" && $x0 - $core_x0 < 12.0 } {
      lappend blocked "[$inst getName] faces the core's west edge"
    }
  }
  expect {$blocked == {}} pin_access [expr { $blocked == {} ? "every macro faces a channel" : [join $blocked "; "] }]

  # South band: one register file per lane slot
  puts "\n== South band"
  set slot_width [expr { $core_width / 8.0 }]
  dict for {lane inst} $lane_files {
    lassign [box_um $inst] x0 y0 x1 y1
    set center [expr { ($x0 + $x1) / 2.0 }]
    set slot_x0 [expr { $core_x0 + $lane * $slot_width }]
    set above [expr { $y0 - $core_y0 }]
    expect {$center > $slot_x0 && $center < $slot_x0 + $slot_width && ($above >= 14.0 || abs($above) < 0.01)
      && $y1 <= $core_y0 + 50.0} lane_macro [format "lane %d: x %.2f to %.2f in slot %.2f to %.2f, %.2f um above the edge" \
      $lane $x0 $x1 $slot_x0 [expr { $slot_x0 + $slot_width }] $above]
  }
  set tall_low {}
  foreach inst [concat $row $column] {
    lassign [box_um $inst] x0 y0
    if { $y0 < $core_y0 + 50.0 } {
      lappend tall_low [$inst getName]
    }
  }
  expect {$tall_low == {}} south_band_clear [expr { $tall_low == {} ? "no tall SRAM in the south band" : "tall SRAMs in the south band: $tall_low" }]

  # Keep-outs: a halo on every macro and a soft blockage over every channel
  puts "\n== Keep-outs"
  set no_halo {}
  foreach inst $macros {
    set halo [$inst getHalo]
    if { $halo == "NULL" || [um [$halo xMax]] < 1.0 } {
      lappend no_halo [$inst getName]
    }
  }
  expect {$no_halo == {}} halos "[expr { [llength $macros] - [llength $no_halo] }] of [llength $macros] macros have a halo $no_halo"
  set channels [list [list $wx1 $wy0 $ex0 $wy1]]
  lassign [box_um [lindex $row 0]] sx0 sy0 sx1 sy1
  lappend channels [list $ex1 $sy0 $sx0 $sy1]
  for { set pair 0 } { $pair < 4 } { incr pair } {
    lassign [box_um [lindex $row [expr { 1 + 2 * $pair }]]] lx0 ly0 lx1 ly1
    lassign [box_um [lindex $row [expr { 2 + 2 * $pair }]]] rx0
    lappend channels [list $lx1 $ly0 $rx0 $ly1]
  }
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    set covered 0.0
    foreach blockage [$block getBlockages] {
      if { ![$blockage isSoft] } {
        continue
      }
      set box [$blockage getBBox]
      set ox [expr { min($cx1, [um [$box xMax]]) - max($cx0, [um [$box xMin]]) }]
      set oy [expr { min($cy1, [um [$box yMax]]) - max($cy0, [um [$box yMin]]) }]
      if { $ox > 0 && $oy > 0 } {
        set covered [expr { $covered + $ox * $oy }]
      }
    }
    set share [expr { $covered / (($cx1 - $cx0) * ($cy1 - $cy0)) }]
    expect {$share >= 0.9} channel_blockage [format "channel %.2f %.2f %.2f %.2f, %.0f%% under soft blockage" \
      $cx0 $cy0 $cx1 $cy1 [expr { 100 * $share }]]
  }

  # Pins by interface and edge
  puts "\n== Pins"
  set pins [dict create]
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          lappend supply_pins "$name [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    if { $bpins == {} } {
      fail pin_placed "$name has no pin"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set layer [[$box getTechLayer] getName]
    if { [$box yMin] == [$die yMin] } {
      set side south
    } elseif { [$box yMax] == [$die yMax] } {
      set side north
    } elseif { [$box xMin] == [$die xMin] } {
      set side west
    } elseif { [$box xMax] == [$die xMax] } {
      set side east
    } else {
      set side inside
    }
    dict set pins $name [list $side $x $y $layer]
  }
  set sides {
    south {^(rx_data|rx_frame|rx_fclk|tx_data|tx_frame|tx_fclk)}
    west {^(loc_|interval_start$)}
    north {^(reg_|clk_mgmt$|clk_core$|core_rst_n$|mgmt_rst_n$|rx_rst_n|test_mode$|scan_)}
  }
  set layers {south M5 north M5 west M4}
  dict for {side pattern} $sides {
    set wrong {}
    set count 0
    dict for {name pin} $pins {
      if { [regexp $pattern $name] } {
        incr count
        if { [lindex $pin 0] != $side || [lindex $pin 3] != [dict get $layers $side] } {
          lappend wrong "$name ([lindex $pin 0] [lindex $pin 3])"
        }
      }
    }
    expect {$wrong == {} && $count > 0} pin_side "$count pins on the $side edge on [dict get $layers $side] [lrange $wrong 0 9]"
  }
  set unassigned {}
  dict for {name pin} $pins {
    set known 0
    dict for {side pattern} $sides {
      if { [regexp $pattern $name] } {
        set known 1
      }
    }
    if { !$known } {
      lappend unassigned $name
    }
  }
  expect {$unassigned == {}} pin_interface "every port belongs to an interface $unassigned"

  # Lanes west to east, RX group then TX group, forwarded clock in the middle
  set previous_end -1
  for { set lane 0 } { $lane < 8 } { incr lane } {
    set groups {}
    foreach direction {rx tx} {
      set xs {}
      dict for {name pin} $pins {
        if { [regexp "^${direction}_(data|frame|fclk)$lane\(\\\[|$\)" $name] } {
          lappend xs [lindex $pin 1]
        }
      }
      set xs [lsort -real $xs]
      set clock_x [lindex [dict get $pins ${direction}_fclk$lane] 1]
      set middle [lindex $xs [expr { [llength $xs] / 2 }]]
      set pitch [expr { ([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1) }]
      expect {[llength $xs] == 35 && $clock_x == $middle && abs($pitch - 0.48) < 0.05} lane_group \
        [format "lane %d %s: %d pins at %.2f to %.2f, pitch %.3f, %s_fclk%d at %.2f" $lane $direction \
        [llength $xs] [lindex $xs 0] [lindex $xs end] $pitch $direction $lane $clock_x]
      lappend groups [lindex $xs 0] [lindex $xs end]
    }
    lassign $groups rx_start rx_end tx_start tx_end
    expect {$rx_start > $previous_end && $tx_start > $rx_end} lane_order \
      [format "lane %d after lane %d, TX group east of RX group" $lane [expr { $lane - 1 }]]
    set previous_end $tx_end
  }

  # North edge: clk_core at the east end, test ports on the west half
  set clock_x [lindex [dict get $pins clk_core] 1]
  set easternmost 1
  dict for {name pin} $pins {
    if { [lindex $pin 0] == "north" && [lindex $pin 1] > $clock_x } {
      set easternmost 0
    }
  }
  expect {$easternmost && $core_x1 - $clock_x < 5.0} clk_core_corner [format "clk_core at x %.2f, core ends at %.2f" $clock_x $core_x1]
  set die_middle [expr { [um [$die xMax]] / 2.0 }]
  set east_test {}
  dict for {name pin} $pins {
    if { [regexp {^(test_mode|scan_)} $name] && [lindex $pin 1] >= $die_middle } {
      lappend east_test $name
    }
  }
  expect {$east_test == {}} test_ports_west "test ports west of x $die_middle $east_test"

  # Scan chains traced through the netlist
  puts "\n== Scan chains"
  set max_length 1500
  set scan_flops [dict create]
  set plain_flops {}
  # Spare flip-flops stay out of the chains by plan; scripts/check_spares.tcl holds them to it
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if { [string match spare_* [$inst getName]] } {
      continue
    }
    if { [regexp {^SDF([HL])x} $cell -> edge] } {
      lassign [clock_origin [$inst findITerm CLK]] clock inverted
      set rising [expr { ($edge == "H") != $inverted }]
      dict set scan_flops [$inst getId] [list $clock [expr { $rising ? "rise" : "fall" }]]
    } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $cell] && ![regexp {^DFFASRHQN} $cell] } {
      lappend plain_flops [$inst getName]
    }
  }
  expect {$plain_flops == {}} scan_replaced "[dict size $scan_flops] scan flip-flops, [llength $plain_flops] plain flip-flops or latches\
    outside the reset synchronizers [lrange $plain_flops 0 4]"

  set chained [dict create]
  set chains {}
  for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] != "NULL" } { incr index } {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end ""
    while { 1 } {
      set loads [scan_loads $net]
      set next [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      if { [llength $next] == 1 } {
        set inst [lindex $next 0 1]
        if { [dict exists $chained [$inst getId]] } {
          set end "a loop at [$inst getName]"
          break
        }
        dict set chained [$inst getId] $index
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      } elseif { $next == {} && [lsearch -exact -index 1 $ports "scan_out\[$index\]"] >= 0 } {
        set end "scan_out\[$index\]"
        break
      } else {
        set end "[llength $next] scan inputs and [llength $ports] ports"
        break
      }
    }
    if { $flops == {} } {
      puts "INFO chain $index: unused, ends on $end"
      continue
    }
    set kinds [lsort -unique [lmap inst $flops { dict get $scan_flops [$inst getId] }]]
    set last [lindex $flops end]
    set first_stage [regexp {(^|/)stage1[^/]*$} [$last getName]]
    expect {$end == "scan_out\[$index\]" && [llength $flops] <= $max_length && [llength $kinds] == 1 && !$first_stage} \
      chain [format "chain %d: %d flip-flops on %s, ends on %s via %s" $index [llength $flops] \
      [join $kinds ", "] [$last getName] $end]
    lappend chains [list $index [lindex $kinds 0] [llength $flops] [[lindex $flops 0] getName] [$last getName]]
  }
  set unchained [expr { [dict size $scan_flops] - [dict size $chained] }]
  expect {$unchained == 0 && [llength $chains] > 0} chain_cover \
    "[dict size $chained] of [dict size $scan_flops] scan flip-flops in [llength $chains] chains"
  set domains [lsort -unique [dict values $scan_flops]]
  set missing {}
  foreach domain $domains {
    if { [lsearch -index 1 $chains $domain] < 0 } {
      lappend missing $domain
    }
    if { [lindex $domain 0] == "unknown" } {
      lappend missing "flip-flops whose clock reaches no port"
    }
  }
  expect {$missing == {}} chain_domains "[llength $domains] clock domains and edges: [join $domains {, }] $missing"

  # The chain record against the traced chains
  set file [open $env(CHECK_CHAINS)]
  set recorded {}
  foreach line [split [read $file] "\n"] {
    if { [regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line -> index clock edge length] } {
      lappend recorded [list $index [list $clock $edge] $length]
    }
  }
  close $file
  set traced [lmap chain $chains { lrange $chain 0 2 }]
  expect {$recorded == $traced} chain_record "$env(CHECK_CHAINS) lists [llength $recorded] chains as traced"

  # Routing layers: signals up to M7, M8 and M9 for power only
  puts "\n== Layers"
  set max_layer [setting MAX_ROUTING_LAYER]
  expect {$max_layer == "M7"} max_routing_layer "MAX_ROUTING_LAYER is $max_layer"
  set high_signals {}
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [lsearch {M8 M9} [[$wire getTechLayer] getName]] >= 0 } {
          lappend high_signals [$net getName]
        }
      }
    }
  }
  dict for {name pin} $pins {
    if { [lsearch {M8 M9} [lindex $pin 3]] >= 0 } {
      lappend high_signals $name
    }
  }
  expect {$high_signals == {}} power_only_layers "no signal on M8 or M9 [lrange [lsort -unique $high_signals] 0 9]"
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] } {
          lappend layers [[$wire getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    set missing_layers {}
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
      if { [lsearch $layers $layer] < 0 } {
        lappend missing_layers $layer
      }
    }
    expect {$missing_layers == {}} supply_layers "$name has straps on $layers"
  }
  set supply_layers [lsort -unique [lmap pin $supply_pins { lindex $pin 1 }]]
  expect {$supply_layers == "M9"} supply_pins "[llength $supply_pins] supply pin shapes on $supply_layers"
} message] } {
  puts "FAIL unreadable: $message"
  incr failures
}

puts "\n$checks checks, $failures failed"
if { $failures } {
  exit 1
}
exit 0
