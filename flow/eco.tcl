# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_routed.odb 5_route.sdc
source $::env(ECO_DELAY_PROC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires for each corner
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Note the cells before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Size up clock leaves whose sinks see slow edges
# The clock slew limit of 60 ps stands at TT. These edges read about a tenth slower at SS, so a leaf is sized up
# where a sink sees more than 60 ps at the slow corner.
set larger {BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set resize {}
foreach pattern {clk_core_tx_buffer_* rx_fclk*_leaf_buffer_*} {
  foreach inst [get_cells $pattern] {
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set worst 0
    foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      foreach edge {rise fall} {
        set slew [get_property $sink slew_max_$edge]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    set master [get_property $inst ref_name]
    if {$worst > 60.0 && [dict exists $larger $master]} {
      puts [format "%s: %s to %s, sink slew %.1f ps" [get_full_name $inst] $master [dict get $larger $master] $worst]
      lappend resize [list [get_full_name $inst] [dict get $larger $master]]
    }
  }
}

# Find the endpoints that come within 3 ps of a hold miss
# The resizer would judge hold on its own wire estimates here, which read tens of picoseconds away from the routed
# wires, so each endpoint gets one delay stage by hand where setup leaves room for it.
set hold_pins {}
set near {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 3.0] {
  set endpoint [get_property $path endpoint]
  lappend near [list [get_full_name $endpoint] [get_property $endpoint is_port] [get_property $path slack]]
}
foreach endpoint $near {
  lassign $endpoint name is_port slack
  if {$is_port} {
    puts "$name: hold $slack ps at a port, left"
    continue
  }
  set setup [get_property [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0] slack]
  if {$setup ne "" && $setup < 60.0} {
    puts "$name: hold $slack ps, setup $setup ps leaves no room, left"
    continue
  }
  puts "$name: hold $slack ps, one delay stage"
  lappend hold_pins $name
}

# Make the changes once every decision is taken
# A changed net loses its extracted wires, so no timing is read from here until the wire estimate.
global_route -start_incremental
source $::env(RESULTS_DIR)/5_5_eco_shift.tcl
foreach change $resize {
  replace_cell [get_cells [lindex $change 0]] [lindex $change 1]
}
set micron [$block getDbUnitsPerMicron]
foreach name $hold_pins {
  set pin [get_pins $name]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set x [expr {double([lindex $location 0]) / $micron}]
  set y [expr {double([lindex $location 1]) / $micron}]
  set index [llength [get_cells -quiet eco_hold_delay_*]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list $x $y] -buffer_name eco_hold_delay_$index -net_name eco_hold_$index
}

# Buffer scan inputs that reach a flip-flop directly
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [get_nets [[$bterm getNet] getName]]
  set direct 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
      set direct 1
    }
  }
  if {$direct} {
    set box [$bterm getBBox]
    set micron [$block getDbUnitsPerMicron]
    set x [expr {double([$box xCenter]) / $micron}]
    set y [expr {double([$box yCenter]) / $micron}]
    set name [string map {[ _ ] ""} [get_full_name $port]]
    puts "[get_full_name $port]: port buffer at $x $y"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -location [list $x $y] \
      -buffer_name eco_${name}_buffer -net_name eco_$name
  }
}

# Repair slew and capacitance on wire estimates
# Most misses are long wires from a weak driver, such as the scan-out port buffers, which the estimate shows as well.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalize the new and changed cells only
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[dict size $changed] cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Reroute every net of a changed cell
set nets [dict create]
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $nets] nets to reroute"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$arguments
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$arguments
}
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
  error "the ECO leaves $violations routing violations"
}
if {![design_is_routed]} {
  error "the ECO leaves unrouted nets"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
