# After the clock tree

# Tap the memory clocks from their ribs
# The tap buffers stand evenly between the rib driver and the memory clock pin. A clock gate takes one tap and a
# register file's read clock four, so that each SRAM is clocked a little ahead of the register leaves around it and
# the register files' read clocks stay within the skew target of the latest leaves (with two taps they came 121 ps
# ahead in run 8, with three 85 ps in run 9; their read paths keep over 600 ps of setup slack).
set db [ord::get_db]
set tap_master BUFx12f_ASAP7_75t_SL
foreach tap $::memory_taps {
  lassign $tap iterm rib
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set rib_box [[[ord::get_db_block] findInst clk_core_rib_buffer_$rib] getBBox]
  set rib_x [ord::dbu_to_microns [$rib_box xMin]]
  set rib_y [ord::dbu_to_microns [$rib_box yMin]]
  set depth [expr { [[$inst getMaster] getType] == "BLOCK" ? 4 : 1 }]
  set input_net [[ord::get_db_block] findNet clk_core_rib_$rib]
  set name [string map {\\ {} / _ . _ [ _ ] _} [$inst getName]]
  for { set level 0 } { $level < $depth } { incr level } {
    set share [expr { ($level + 1.0) / ($depth + 1.0) }]
    set tap_net [add_clock_net clk_core_tap_${name}_$level]
    add_clock_buffer clk_core_tap_buffer_${name}_$level $tap_master [expr { $rib_x + ($x - $rib_x) * $share }] \
      [expr { $rib_y + ($y - $rib_y) * $share }] $input_net $tap_net
    set input_net $tap_net
  }
  $iterm connect $input_net
}
global_connect

# Time with the built tree
# Port budgets then count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# Leave the TX pins out of the flow's timing
# The flow loads both corners in one session, where a forwarded clock's latency takes the other corner's delays
# (slow data against a fast clock edge), and repair would chase that. The TX pins are judged one corner at a time
# by sign-off and by the TX skew script, and the launch pairs and forwarded clock share one lane root by construction.
set_false_path -to [get_ports {tx_data* tx_frame* tx_fclk*}]
estimate_parasitics -placement

# Buffer the scan enable and test mode nets
# Functional mode holds both at 0 by case analysis, and the resizer leaves a constant net alone, which would leave
# the 12,870 SE pins on the port itself. The case analysis is lifted while repair_design builds their trees.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Report the tree before repair
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold against the built tree
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose

# Report the repaired timing
report_worst_slack -max
report_worst_slack -min
report_tns
