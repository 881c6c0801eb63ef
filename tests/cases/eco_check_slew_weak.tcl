# Drive the signal net of the most loads that a buffer drives from a BUFx2
# That net (a 145-load net of the local injection port behind a BUFx24 in run 23, a 101-load net of the register port
# behind a BUFx10 in run 28) then has far slower edges than any Liberty limit allows, so the ECO's final check must
# fail on the slew limit.
set block [ord::get_db_block]
set best ""
set best_loads 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { $loads > $best_loads } {
    set best $driver
    set best_loads $loads
  }
}
if { $best == "" } {
  error "no signal net is driven by a buffer"
}
set inst [$best getInst]
$inst setDoNotTouch 0
if { ![$inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]] } {
  error "cannot swap [$inst getName]"
}
puts "EDIT: [$inst getName] ($best_loads loads) is now BUFx2_ASAP7_75t_R"
