# not yet run: netlist changes on the placed or routed engine, one round per call
source flow/view_engine/setup.tcl

read_db $build_dir/$::env(ECO_FROM).odb
read_timing SS
read_constraints $sdc
read_parasitic_model

# a round: the edits of ECO_SCRIPT, then legal places for new and resized cells alone
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect
check_placement -verbose

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
