# Shift-mode reset delays

# Size the chains here, with the shift constraints loaded. The ECO ahead of detailed routing inserts them with the same procedure.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In shift mode test_mode bypasses the reset synchronizers, so rx_rst_n<i> reaches the clk_core registers of the
# elastic buffer's read side as data. The port launches against the early lane clock and those registers sit at the
# end of the clk_core tree, so each lane gets a delay chain on its read-side branch until removal and hold are met.
# mgmt_rst_n reaches the management registers through its own bypass in the same way and gets a chain as well.
set target 25.0
set delay_cell BUFx2_ASAP7_75t_R
set corners {slow fast}

proc lane_slack {lane corner} {
  set paths [find_timing_paths -from [get_ports [reset_port $lane]] -to [get_clocks [reset_clock $lane]] \
    -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no shift-mode path from [reset_port $lane] to [reset_clock $lane]"
  }
  return [get_property [lindex $paths 0] slack]
}

# Find the read-side input pin that the port reaches first
# mgmt_rst_n has no read side: its chain goes after the port buffer, ahead of every load, so the port buffer's
# output pin stands for it.
proc branch_pin {lane} {
  if {$lane eq "mgmt"} {
    set bterm [[ord::get_db_block] findBTerm mgmt_rst_n]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
        if {![string match BUF* [[$port_buffer getMaster] getName]]} {
          error "mgmt_rst_n has no port buffer"
        }
        return [get_pins [get_full_name [get_cells [$port_buffer getName]]]/Y]
      }
    }
    error "mgmt_rst_n drives no cell"
  }
  set path [lindex [find_timing_paths -from [get_ports [reset_port $lane]] -to [get_clocks [reset_clock $lane]] \
    -path_delay min -corner slow -group_path_count 1 -endpoint_path_count 1] 0]
  set port_buffer ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {$port_buffer eq ""} {
      set port_buffer [get_cells -of_objects $pin]
      continue
    }
    return $pin
  }
  error "no branch found for [reset_port $lane]"
}

proc add_delays {lane pin count first} {
  source $::env(ECO_DELAY_PROC)
  if {$lane eq "mgmt"} {
    add_net_delays $lane [get_full_name $pin] $count $first
  } else {
    add_reset_delays $lane [get_full_name $pin] $count $first
  }
}

proc reset_port {lane} {
  return [expr {$lane eq "mgmt" ? "mgmt_rst_n" : "rx_rst_n$lane"}]
}

proc reset_clock {lane} {
  return [expr {$lane eq "mgmt" ? "clk_mgmt" : "clk_core"}]
}

# Measure one stage on lane 0 at each corner
set lanes {0 1 2 3 4 5 6 7 mgmt}
set pins [dict create]
set before [dict create]
foreach lane $lanes {
  dict set pins $lane [branch_pin $lane]
  foreach corner $corners {
    dict set before $lane $corner [lane_slack $lane $corner]
    puts [format "%s %s: slack %.1f ps at %s" [reset_port $lane] $corner [dict get $before $lane $corner] \
      [get_full_name [dict get $pins $lane]]]
  }
}
add_delays 0 [dict get $pins 0] 1 0
estimate_parasitics -placement
set stage [dict create]
foreach corner $corners {
  dict set stage $corner [expr {[lane_slack 0 $corner] - [dict get $before 0 $corner]}]
  puts [format "one %s adds %.1f ps at %s" $delay_cell [dict get $stage $corner] $corner]
  if {[dict get $stage $corner] <= 1.0} {
    error "the delay stage adds no delay at $corner"
  }
}

# Size each chain from the worst corner, then top up once
set added [dict create 0 1]
foreach lane $lanes {
  if {![dict exists $added $lane]} {
    dict set added $lane 0
  }
  set need 0
  foreach corner $corners {
    set short [expr {$target - [dict get $before $lane $corner]}]
    set count [expr {int(ceil($short / [dict get $stage $corner]))}]
    set need [expr {max($need, $count)}]
  }
  set more [expr {$need - [dict get $added $lane]}]
  if {$more > 0} {
    add_delays $lane [dict get $pins $lane] $more [dict get $added $lane]
    dict set added $lane $need
  }
}
estimate_parasitics -placement
foreach lane $lanes {
  set worst 1e9
  foreach corner $corners {
    set worst [expr {min($worst, [lane_slack $lane $corner])}]
  }
  if {$worst < $target} {
    set more [expr {int(ceil(($target - $worst) / [dict get $stage slow])) + 1}]
    add_delays $lane [dict get $pins $lane] $more [dict get $added $lane]
    dict incr added $lane $more
  }
}
estimate_parasitics -placement
foreach lane $lanes {
  foreach corner $corners {
    set slack [lane_slack $lane $corner]
    puts [format "%s %s: %d stages, slack %.1f ps" [reset_port $lane] $corner [dict get $added $lane] $slack]
    if {$slack < 0} {
      error "[reset_port $lane] still misses removal or hold at $corner"
    }
  }
}

# Write the chains for the ECO ahead of detailed routing
set plan [open $::env(RESULTS_DIR)/5_1_eco_shift.tcl w]
foreach lane $lanes {
  set command [expr {$lane eq "mgmt" ? "add_net_delays" : "add_reset_delays"}]
  puts $plan [list $command $lane [get_full_name [dict get $pins $lane]] [dict get $added $lane]]
}
close $plan
