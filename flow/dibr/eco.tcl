source flow/dibr/setup.tcl
source flow/lib/report.tcl
set start [clock seconds]

# A timing round on the routed top, from its own extraction: the routed layout's
# hold buffers were placed on estimates of the wires, and where extracted wires
# leave them unneeded, sizing on the setup paths through them wins back the time.
read_physical
read_lef $engine_lef
read_db $build_dir/routed.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
read_extraction $build_dir/eco_start.spef
set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_hold_margin}] [port_hold_ends]
report_stage eco_start

set failing 0
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} { incr failing }
  }
}

# what each signal net joins, and where, so that the nets that an edit touches
# can be found and routed again
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set joined {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend joined [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $joined]
  }
  return $pins
}

# repairs on the extracted parasitics; cells that stay and keep their size are held
# in place, new and resized ones are legalized, and the nets whose pins changed are
# routed again. Pins are not swapped: a swap changes no cell, and its nets would keep
# stale wires.
if {$failing} {
  set before [net_pins]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set held [$inst getName] [$inst getMaster] }
  }

  remove_fillers
  global_route -start_incremental
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $eco_margin -skip_pin_swap
  }
  if {[sta::worst_slack_cmd min] < 0} {
    # only the ends that miss the margin get buffers: padding every end that meets
    # it narrowly took 1,600 buffers for 37 missing ends
    repair_timing -hold -hold_margin $eco_margin -hold_missed_only
  }

  dict for {name master} $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] eq $master} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  filler_placement [concat {*}[lmap vt $vts { lmap name {FILLERxp5 FILLER} { format "%s_ASAP7_75t_%s" $name [dict get $vt_suffix $vt] } }]]
  global_connect
  check_placement -verbose

  set after [net_pins]
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  set violations [regexp -all -line {^violation type} [read [open $build_dir/eco_drc.rpt]]]
  puts "eco: $violations violations after detailed routing"
  check_grid {VDD VSS}
  write_db $build_dir/eco.odb
  read_extraction $build_dir/eco.spef
} else {
  write_db $build_dir/eco.odb
}
report_stage eco

# the port paths' hold without the margin, to compare with sign-off's
set_clock_uncertainty -hold $hold_uncertainty [port_hold_ends]
report_port_hold $build_dir/eco_port_hold.tsv
puts [format "eco: %d failing checks at the start, %.1f minutes" $failing [expr {([clock seconds] - $start) / 60.0}]]
write_def $build_dir/eco.def
write_settings $build_dir/eco.settings [dict create eco_margin $eco_margin \
  minutes [expr {([clock seconds] - $start) / 60.0}]]
