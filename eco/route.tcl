# Routing of the changed nets after an ECO

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $eco_dir/route_wires.tcl

foreach name {ECO_ROUTE_INPUT ECO_ROUTE_NETS ECO_ROUTE_OUTPUT ECO_ROUTE_WORK} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
}
set input [file normalize $::env(ECO_ROUTE_INPUT)]
set output [file normalize $::env(ECO_ROUTE_OUTPUT)]
set work [file normalize $::env(ECO_ROUTE_WORK)]
file mkdir $work
set start [clock seconds]

proc elapsed {} {
  return "[expr { [clock seconds] - $::start }] s"
}

proc file_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Read the database and the nets to route
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set listed [dict create]
set file [open $::env(ECO_ROUTE_NETS)]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if { $name == "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "net $name is not in $input"
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    error "net $name is a special or supply net"
  }
  dict set listed $name $net
}
close $file
if { [dict size $listed] == 0 } {
  error "no nets listed in $::env(ECO_ROUTE_NETS)"
}
set file [open $work/nets.txt w]
puts $file [join [dict keys $listed] "\n"]
close $file
puts "eco_route: [dict size $listed] nets to route in $input ([llength [$block getNets]] nets)"

# Record the wiring of every held net
set held 0
set file [open $work/held_before.txt w]
foreach net [$block getNets] {
  if { ![dict exists $listed [$net getName]] } {
    puts $file [list [$net getName] [record_digest [net_record $net]]]
    incr held
  }
}
close $file
puts "eco_route: recorded the wiring of $held held nets ([elapsed])"

# Record the cells
set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set file [open $work/cells_before.txt w]
puts $file [list [llength $cells] [record_digest [lsort $cells]]]
close $file

# Record the routing settings that the flow stored
# The scratch session rebuilds them from the flow's scripts and must arrive at the same values.
set settings [list signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
  clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend settings [$layer getName] [format %.3f [$layer getLayerAdjustment]]
  }
}
set file [open $work/route_settings.txt w]
puts $file $settings
close $file
puts "eco_route: routing settings of the input: $settings"

# Remove the old wires of the listed nets
set removed 0
dict for {name net} $listed {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco_route: removed the old wires of $removed listed nets"

# Write the scratch DEF
write_def $work/scratch.def
puts "eco_route: wrote $work/scratch.def ([elapsed])"

# Find the LEF files that the database was built from
# The database keeps each library under the name of its LEF file.
if { ![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) == "" } {
  error "PLATFORM_DIR is not set"
}
set platform_dir $::env(PLATFORM_DIR)
set lefs {}
foreach name [concat [$tech getName] [lmap lib [[ord::get_db] getLibs] { $lib getName }]] {
  set lef $platform_dir/lef/$name.lef
  if { ![file exists $lef] } {
    error "no LEF file $lef for library $name"
  }
  lappend lefs $lef
}

# Take the routing layers from the flow settings
set config [file_text $flow_dir/config.mk]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![regexp -line "^export $name = (\\S+)" $config -> value] } {
    error "$name is not set in $flow_dir/config.mk"
  }
  set ::env($name) $value
}
if { ![regexp -line {^export MIN_CLK_ROUTING_LAYER\s*\?=\s*(\S+)} [file_text $platform_dir/config.mk] -> value] } {
  error "MIN_CLK_ROUTING_LAYER is not set in $platform_dir/config.mk"
}
set ::env(MIN_CLK_ROUTING_LAYER) $value

# Find the slow-corner Liberty files when a clock net is listed
set liberty {}
set clock_nets 0
dict for {name net} $listed {
  if { [$net getSigType] == "CLOCK" } {
    incr clock_nets
  }
}
if { $clock_nets > 0 } {
  puts "eco_route: $clock_nets listed clock nets, so the scratch session reads the Liberty files"
  foreach lib [[ord::get_db] getLibs] {
    if { [regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> flavour] } {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*]
      }
    } else {
      lappend liberty $platform_dir/lib/NLDM/[$lib getName].lib
    }
  }
}
set ::env(ECO_ROUTE_LIBERTY) $liberty
set ::env(PLATFORM_DIR) $platform_dir
set ::env(ECO_ROUTE_LEFS) $lefs
set ::env(ECO_ROUTE_WORK) $work

# Run a step in a session of its own under /usr/bin/time
# Every session runs with four threads, because detailed routing gives a different result for
# another thread count.
if { [info exists ::env(OPENROAD_EXE)] } {
  set openroad $::env(OPENROAD_EXE)
} else {
  set openroad [info nameofexecutable]
}
proc run_session { step script } {
  set log $::work/$step.log
  puts "eco_route: $step session, log $log"
  if { [catch { exec /usr/bin/time -v -o $::work/$step.time $::openroad -exit -no_init -no_splash -threads 4 \
    $script |& tee $log >@ stdout } message] } {
    error "$step session failed, see $log"
  }
  set usage [file_text $::work/$step.time]
  regexp {Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)} $usage -> wall
  regexp {Maximum resident set size \(kbytes\): (\d+)} $usage -> peak
  puts [format "eco_route: %s session took %s, peak memory %.2f GiB" $step $wall [expr { $peak / 1048576.0 }]]
}

# Route in a scratch session
run_session scratch $eco_dir/route_scratch.tcl

# Read the routed wires
set file [open $work/routed_wires.txt]
set routes [dict create]
set vias [dict create]
while { [gets $file line] >= 0 } {
  switch [lindex $line 0] {
    blockvia {
      dict set vias [lindex $line 1] [lrange $line 2 end]
    }
    net {
      set name [lindex $line 1]
      dict set routes $name digest [lindex $line 2]
      dict set routes $name ops {}
    }
    default {
      dict with routes $name {
        lappend ops $line
      }
    }
  }
}
close $file

# Create the block vias that the input lacks
dict for {name boxes} $vias {
  if { [$block findVia $name] != "NULL" } {
    continue
  }
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "eco_route: created block via $name"
}

# Splice the routed wires into the listed nets
# Each spliced wire is recorded again and must give the digest that the scratch session gave.
set spliced 0
dict for {name route} $routes {
  set net [dict get $listed $name]
  replay_wire $net [dict get $route ops]
  set digest [record_digest [net_record $net]]
  if { $digest != [dict get $route digest] } {
    error "the spliced wire of $name differs from its route in the scratch session"
  }
  incr spliced
}
puts "eco_route: spliced $spliced routed wires, each equal to its scratch route"

# Write the routed database and check it in a fresh session
write_db $work/routed.odb
set ::env(ECO_ROUTE_CHECK) $work/routed.odb
run_session check $eco_dir/route_check.tcl
file rename -force $work/routed.odb $output
puts "eco_route: wrote $output ([elapsed])"
