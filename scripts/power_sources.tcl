# Bump feed points for the IR check

# Read the database with the power grid
read_db $::env(SOURCES_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Feed each bump over its pad, or at one point with SOURCES_FEED=point
set feed pad
if { [info exists ::env(SOURCES_FEED)] } {
  set feed $::env(SOURCES_FEED)
}
if { $feed ni {pad point} } {
  error "SOURCES_FEED is $feed, not pad or point"
}

# Collect the centre and half width of each M9 strap of a net
proc straps { net_name } {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
        [ord::dbu_to_microns [expr { [$box getDX] / 2 }]]]
    }
  }
  if { $straps == {} } {
    error "no M9 strap on $net_name"
  }
  return [lsort -unique $straps]
}

# Lay out the bump array
# Each rail has a bump every 50 um in both directions, VSS 25 um above VDD. The
# array is centred on the die with every 16 um pad inside it.
set pitch 50.0
set pad 16.0
set step 2.0
set columns [expr { int(($die_width - $pad) / $pitch) + 1 }]
set rows [expr { int(($die_height - $pad - $pitch / 2) / $pitch) + 1 }]
set origin_x [expr { ($die_width - ($columns - 1) * $pitch) / 2 }]
set origin_y [expr { ($die_height - ($rows - 1) * $pitch - $pitch / 2) / 2 }]
puts [format "power_sources: %d x %d bumps a rail from (%.2f, %.2f) um, %s feed" \
  $columns $rows $origin_x $origin_y $feed]

# Write the sources lines to a file
# OpenROAD's console mangles lines of several thousand characters.
set output [open $::env(SOURCES_OUTPUT) w]
foreach net_name {VDD VSS} shift_y [list 0.0 [expr { $pitch / 2 }]] {
  set straps [straps $net_name]
  set points {}
  for { set row 0 } { $row < $rows } { incr row } {
    set y [expr { $origin_y + $shift_y + $row * $pitch }]
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $origin_x + $column * $pitch }]

      # Feed the nearest strap at the bump's centre
      if { $feed eq "point" } {
        set nearest [lindex $straps 0 0]
        foreach strap $straps {
          set centre [lindex $strap 0]
          if { abs($centre - $x) < abs($nearest - $x) } {
            set nearest $centre
          }
        }
        lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
        continue
      }

      # Feed every strap that lies wholly under the pad, along the pad's length
      set under 0
      foreach strap $straps {
        lassign $strap centre half_width
        if { abs($centre - $x) + $half_width > $pad / 2 } {
          continue
        }
        incr under
        for { set point_y [expr { $y - ($pad - $step) / 2 }] } { $point_y < $y + $pad / 2 } \
          { set point_y [expr { $point_y + $step }] } {
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
      }
      if { $under == 0 } {
        error [format "no %s strap under the pad at (%.2f, %.2f)" $net_name $x $y]
      }
    }
  }
  puts "power_sources: $net_name [llength $points] points"
  puts $output "sources.$net_name = \[[join $points {, }]\]"
}
close $output
puts "power_sources: wrote $::env(SOURCES_OUTPUT)"
