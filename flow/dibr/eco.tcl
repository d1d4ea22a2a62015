source flow/dibr/setup.tcl
set start [clock seconds]
set parasitics $::env(ECO_PARASITICS)

read_physical
read_lef $engine_lef
read_db $build_dir/routed.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_parasitic_model
read_spef -corner slow $parasitics/SS.spef
read_spef -corner fast $parasitics/FF.spef
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# only the checks that sign-off failed are repaired, so that few cells move
remove_fillers
global_route -start_incremental
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $eco_margin
}
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin $eco_margin
}

# cells that were there and kept their size stay where they are; new and resized ones move
set kept {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
filler_placement [concat {*}[lmap vt $vts { lmap name {FILLERxp5 FILLER} { format "%s_ASAP7_75t_%s" $name [dict get $vt_suffix $vt] } }]]

# the nets of those cells lose their wires and are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route
global_connect

check_placement -verbose
check_grid {VDD VSS}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_worst_slack -max -digits 1 > $build_dir/eco_wns.txt
report_worst_slack -min -digits 1 > $build_dir/eco_hold.txt
report_tns -digits 1 > $build_dir/eco_tns.txt
puts "eco: [exec cat $build_dir/eco_wns.txt] [exec cat $build_dir/eco_tns.txt] [exec cat $build_dir/eco_hold.txt]"
write_settings $build_dir/eco.settings [dict create parasitics $parasitics \
  minutes [expr {([clock seconds] - $start) / 60.0}]]
