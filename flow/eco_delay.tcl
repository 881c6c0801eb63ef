# Reset delay chain

# Insert count delay stages ahead of one input pin, at the pin's cell
proc add_reset_delays {lane pin_name count {first 0}} {
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [$inst getLocation]
  set x [expr {double([lindex $location 0]) / $micron}]
  set y [expr {double([lindex $location 1]) / $micron}]
  for {set index $first} {$index < $first + $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name eco_reset_delay_${lane}_$index -net_name eco_reset_${lane}_$index
  }
}

# Insert count delay stages after one driver pin, ahead of all its loads, at the driver's cell
proc add_net_delays {name pin_name count {first 0}} {
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [$inst getLocation]
  set x [expr {double([lindex $location 0]) / $micron}]
  set y [expr {double([lindex $location 1]) / $micron}]
  for {set index $first} {$index < $first + $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name eco_reset_delay_${name}_$index -net_name eco_reset_${name}_$index
  }
}
