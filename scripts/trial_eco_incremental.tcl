# Trial: one buffer inserted on a routed database, then incremental global route and detailed route
# Not part of the flow. Usage: TRIAL_DATABASE=build/.../5_route.odb TRIAL_OUTPUT=trial.odb openroad -threads 3 -exit scripts/trial_eco_incremental.tcl
# Its result on run 12 is in the specification (Routed ECO): the detailed route took every net.
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach tag {SL L R} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_${release}.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib]
}
foreach m {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$m.lib }
read_db $::env(TRIAL_DATABASE)
set block [ord::get_db_block]

set count 0
foreach net [$block getNets] { if {[llength [$net getGuides]] > 0} { incr count } }
puts "nets with guides: $count of [llength [$block getNets]]"
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
# insert one buffer on a plain signal net
set target ""
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [$net isDoNotTouch]} continue
  set loads 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} { incr loads } }
  if {$loads >= 2 && $loads <= 4 && [$net getFirstOutput] != "NULL" && [llength [$net getBTerms]] == 0} { set target $net; break }
}
puts "ECO net [$target getName]"
set drv [$target getFirstOutput]
lassign [[$drv getInst] getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buf [odb::dbInst_create $block $master eco_test_buffer]
set newnet [odb::dbNet_create $block eco_test_net]
foreach it [$target getITerms] { if {[$it isInputSignal]} { $it disconnect; $it connect $newnet } }
[$buf findITerm A] connect $target
[$buf findITerm Y] connect $newnet
$buf setLocation $x $y
$buf setPlacementStatus PLACED
global_connect
remove_fillers
detailed_placement
global_route -end_incremental
set t [clock seconds]
detailed_route -verbose 1 -droute_end_iter 64
puts "detailed_route took [expr {[clock seconds]-$t}] s"
filler_placement [list *FILLER*]
check_placement
write_db $::env(TRIAL_OUTPUT)
