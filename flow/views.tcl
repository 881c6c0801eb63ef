# Hand-off views

set task $::env(VIEW_TASK)
set results $::env(VIEW_RESULTS)
set output $::env(VIEW_OUTPUT)
set platform $::env(PLATFORM_DIR)
set work $::env(VIEW_WORK)
file mkdir $work

read_db $results/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Abstract and netlist
if { $task == "abstract" } {
  write_verilog $output/cell_switch.v
  puts "Wrote $output/cell_switch.v"

  # Take the signal pins from the tool's abstract
  write_abstract_lef -bloat_occupied_layers $work/abstract.lef
  set file [open $work/abstract.lef]
  set lines [split [read $file] "\n"]
  close $file

  # Collect the supply straps on M8 and M9
  # The grid pins only its top layer, and the chip can join the block on either.
  set supply_layers {M8 M9}
  set dbu [$block getDbUnitsPerMicron]
  set straps [dict create]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { [lsearch $supply_layers $layer] < 0 } {
          continue
        }
        dict lappend straps "$net $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach layer $supply_layers {
      if { ![dict exists $straps "$net $layer"] } {
        error "$net has no strap on $layer"
      }
    }
  }

  # Obstruct every signal layer over the whole outline
  # The block routes on M1 to M7 everywhere, and M8 and M9 hold only its supply pins, so the chip may run its own
  # grid there.
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    { expr { double($value) / $dbu } }]]
  set lowest_supply [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel]
  set obstructed {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] < $lowest_supply } {
      lappend obstructed [$layer getName]
    }
  }

  # Rewrite the supply pins and the obstructions
  set lef [open $output/cell_switch.lef w]
  set skip 0
  set replaced {}
  foreach line $lines {
    if { [regexp {^  PIN (VDD|VSS)$} $line -> net] } {
      set skip 1
      lappend replaced $net
      puts $lef "  PIN $net"
      puts $lef "    DIRECTION INOUT ;"
      puts $lef "    USE [expr { $net == "VDD" ? "POWER" : "GROUND" }] ;"
      puts $lef "    PORT"
      foreach layer $supply_layers {
        puts $lef "      LAYER $layer ;"
        foreach rect [dict get $straps "$net $layer"] {
          puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect { expr { double($value) / $dbu } }]]
        }
      }
      puts $lef "    END"
      puts $lef "  END $net"
      continue
    }
    if { $line == "  OBS" } {
      set skip 1
      lappend replaced OBS
      puts $lef "  OBS"
      foreach layer $obstructed {
        puts $lef "    LAYER $layer ;"
        puts $lef "      RECT $outline ;"
      }
      puts $lef "  END"
      continue
    }
    if { $skip } {
      if { [regexp {^  END( |$)} $line] } {
        set skip 0
      }
      continue
    }
    puts $lef $line
  }
  close $lef
  if { [lsort $replaced] != {OBS VDD VSS} } {
    error "the tool's abstract has sections {$replaced}, expected the VDD and VSS pins and one OBS"
  }
  puts "Wrote $output/cell_switch.lef: supply pins on $supply_layers, obstructions on $obstructed"
  exit
}

# Read the corner's libraries, in the releases that the platform uses
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
source $platform/liberty_suppressions.tcl
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $releases {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if { [llength $files] != 1 } {
      error "expected one $group $vt library at $corner, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the parasitics
source $platform/setRC.tcl
read_spef $results/6_final.spef
set ::clock_tree_built 1

# Write the mode's constraints as read, with every object and port budget resolved
# The committed constraints source a script of the sign-off installation, which the chip team does not have.
if { $task == "constraints" } {
  source $::env(VIEW_SDC)
  write_sdc -no_timestamp -digits 3 $output/cell_switch_$mode.sdc
  puts "Wrote $output/cell_switch_$mode.sdc at $corner"
  exit
}

# Time the mode without the ports' driving cells
# A driving cell on the clock port would be counted into every arc of the timing model.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if { [string match "set_driving_cell*" [string trim $line]] } {
    incr dropped
  } else {
    lappend kept $line
  }
}
if { $dropped == 0 } {
  error "$::env(VIEW_SDC) sets no driving cell, expected one to leave out"
}
set constraints [open $work/${mode}_$corner.sdc w]
puts $constraints [join $kept "\n"]
close $constraints
source $work/${mode}_$corner.sdc

# Leave the forwarded clocks to the chip
# A model relates a clock defined on an output to that output itself, which the reader drops. Without the generated
# clocks each forwarded clock pin gets its clock-to-output from clk_core, as its data pins do.
delete_generated_clock [get_clocks tx_fclk*]

# Write the timing model
set library $output/cell_switch_${mode}_$corner.lib
write_timing_model -library_name cell_switch_${mode}_$corner $library

# Declare the supply pins
# The model lists VDD and VSS as plain inputs, so they become power and ground pins at the corner's voltage.
set file [open $library]
set text [read $file]
close $file
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] } {
  error "$library has no nominal voltage"
}
set count [regsub {(\n *nom_voltage[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  incr count [regsub $pattern $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" text]
}
if { $count != 3 } {
  error "$library: expected the nominal voltage and the VDD and VSS pins, changed $count"
}
set file [open $library w]
puts -nonewline $file $text
close $file
puts "Wrote $library"
