# Routed ECO timing session

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# Answer a request of flow/eco_routed.tcl
# The answer goes to the file ECO_ANSWER and the line "@eco answered" follows on stdout, because the timer's own
# messages would split a long answer on stdout.
proc answer { status value } {
  set file [open [required_env ECO_ANSWER] w]
  puts $file [list $status $value]
  close $file
  puts "\n@eco answered"
  flush stdout
}

# Extract the parasitics as the flow's final report does
if { [required_env ECO_TASK] == "extract" } {
  if { [catch {
    read_db [required_env ECO_DATABASE]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [required_env RCX_RULES]
    write_spef [required_env ECO_SPEF]
  } message] } {
    puts "Error: $message"
    exit 1
  }
  exit 0
}

# Read the corner's Liberty, the routed database, its parasitics and the mode's constraints
# The parasitics go in ahead of the constraints, because the constraints measure the mean clock arrival.
if { [catch {
  set corner [required_env ECO_CORNER]
  set mode [required_env ECO_MODE]
  set suppressions [file join [required_env PLATFORM_DIR] liberty_suppressions.tcl]
  if { [file exists $suppressions] } {
    source $suppressions
  }
  foreach library [required_env ECO_LIBERTY] {
    read_liberty $library
  }
  read_db [required_env ECO_DATABASE]
  read_spef [required_env ECO_SPEF]
  set ::clock_tree_built 1
  read_sdc [required_env ECO_SDC]
  suppress_message STA 1010
  sta::find_timing_cmd 1
} message] } {
  answer error $message
  exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]

# Set masters by instance name, keeping each cell's dont_touch
# A change on a forwarded clock's own path is followed by a full arrival update: the incremental update of a
# generated clock's source paths crashed this timer (Genclks::copyGenClkSrcPaths) after a few dozen such swaps.
proc assign { pairs { clock_path 0 } } {
  set changed 0
  foreach { name master_name } $pairs {
    set inst [$::block findInst $name]
    set master [$::db findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      error "cannot find $name or $master_name"
    }
    if { [[$inst getMaster] getName] == $master_name } {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set swapped [$inst swapMaster $master]
    $inst setDoNotTouch $kept
    if { !$swapped } {
      error "odb refused $master_name for $name"
    }
    incr changed
  }
  if { $changed && $clock_path } {
    sta::arrivals_invalid
  }
  return $changed
}

# Slack of each port in ps, by check, launching clock edge and pin transition
# Each key is {side edge transition}: side is setup or hold, edge the clk_core edge that launches the beat. Each
# comes from its own path end, because the slack of a path at the port vertex is wrong on tags that carry the
# state of an exception that does not end there.
proc port_slacks { port_name } {
  set port [get_ports $port_name]
  set clock [get_clocks clk_core]
  set found [dict create]
  foreach side {setup hold} path_delay {max min} {
    foreach edge {rise fall} {
      foreach transition {rise fall} {
        set ends [sta::find_timing_paths -path_delay $path_delay -${edge}_from $clock -${transition}_to $port \
          -endpoint_path_count 1 -group_path_count 1]
        if { [llength $ends] != 1 } {
          error "$port_name has no $side path from the clk_core $edge edge to a $transition transition"
        }
        dict set found [list $side $edge $transition] [expr { round([[lindex $ends 0] slack] * 1e15) / 1000.0 }]
      }
    }
  }
  return $found
}

# The same slacks as a list in a fixed order of checks
set check_order {}
foreach side {setup hold} {
  foreach edge {rise fall} {
    foreach transition {rise fall} {
      lappend check_order [list $side $edge $transition]
    }
  }
}

proc port_values { port } {
  set slacks [port_slacks $port]
  return [lmap key $::check_order { dict get $slacks $key }]
}

proc measure { ports } {
  return [lmap port $ports { list $port [port_values $port] }]
}

# Compare the path slacks with the timer's own worst slack of each port
proc check_ports { ports } {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach port $ports {
    set slacks [port_slacks $port]
    set setup [tcl::mathfunc::min {*}[lmap {key value} $slacks { expr { [lindex $key 0] == "setup" ? $value : 1e9 } }]]
    set hold [tcl::mathfunc::min {*}[lmap {key value} $slacks { expr { [lindex $key 0] == "hold" ? $value : 1e9 } }]]
    set timer_setup [expr { [get_property [get_ports $port] slack_max] * 1.0 }]
    set timer_hold [expr { [get_property [get_ports $port] slack_min] * 1.0 }]
    if { abs($setup - $timer_setup) > 0.01 || abs($hold - $timer_hold) > 0.01 } {
      error "$port: path slacks $setup and $hold ps, the timer's $timer_setup and $timer_hold ps"
    }
    set worst_setup [expr { min($worst_setup, $setup) }]
    set worst_hold [expr { min($worst_hold, $hold) }]
  }
  return [list $worst_setup $worst_hold]
}

# Worst setup and hold slack of every other endpoint, in ps
proc other_endpoints { ports } {
  set result {}
  foreach side {max min} {
    set worst 1e9
    foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack] {
      set name [get_full_name [[$path_end path] pin]]
      if { [lsearch -exact $ports $name] >= 0 } {
        continue
      }
      set worst [expr { min($worst, [$path_end slack] * 1e12) }]
    }
    lappend result [expr { round($worst * 1000) / 1000.0 }]
  }
  return $result
}

# Time a lane's forwarded-clock tile and pin stages
# Each tile configuration after the first is timed over the lane's pins, and then each pin under each of its own
# configurations with the tile as found. The first configuration of each list is the one as found.
proc sweep_lane { tile_configs pins } {
  set tiles {}
  foreach tile [lrange $tile_configs 1 end] {
    assign $tile 1
    lappend tiles [lmap entry $pins { port_values [lindex $entry 0] }]
  }
  assign [lindex $tile_configs 0] 1
  set ports {}
  foreach entry $pins {
    lassign $entry port configs
    set values {}
    foreach config $configs {
      assign $config
      lappend values [port_values $port]
    }
    assign [lindex $configs 0]
    lappend ports $port $values
  }
  return [list $tiles $ports]
}

answer ready "$corner $mode"

# Serve requests until the driver closes the pipe
while { [gets stdin line] >= 0 } {
  set command [lindex $line 0]
  if { [lsearch {assign measure check_ports other_endpoints sweep_lane} $command] < 0 } {
    answer error "unknown request $command"
    continue
  }
  if { [catch { {*}$line } result] } {
    answer error $result
  } else {
    answer ok $result
  }
}
exit 0
