# Changes ahead of detailed routing

# Detailed routing of a routed database reroutes every net here, so the changes go in after global routing, on wire
# estimates, and detailed routing then runs once.
source $::env(ECO_DELAY_PROC)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Note the cells before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance on the global routes
# Placement estimates left a few crossbar and circuit-table nets over the limit once routed, so repair reads the
# global routes and keeps a wider margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15

# Insert the shift-mode reset delays
source $::env(RESULTS_DIR)/5_1_eco_shift.tcl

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
    set x [expr {double([$box xCenter]) / $micron}]
    set y [expr {double([$box yCenter]) / $micron}]
    set name [string map {[ _ ] ""} [get_full_name $port]]
    puts "[get_full_name $port]: port buffer at $x $y"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -location [list $x $y] \
      -buffer_name eco_${name}_buffer -net_name eco_$name
  }
}

# Legalize the new and changed cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $changed] cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental

# Check that every net of a changed cell has route guides
set unguided 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0} {
      incr unguided
      puts "no route guide: [$net getName]"
    }
  }
}
if {$unguided > 0} {
  error "$unguided nets of changed cells have no route guide"
}
