source flow/view_engine/setup.tcl
set start [clock seconds]

read_db $build_dir/routed.odb
read_tree_timing
read_extraction $build_dir/eco_start.spef
report_stage eco_start

set failing 0
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} { incr failing }
  }
}
incr failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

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

# A round on the routed design: repairs on extracted parasitics, legal places for
# the new and resized cells alone, then the touched nets routed again. Pins are
# not swapped, since a swap changes no cell and its nets would keep stale wires.
if {$failing} {
  set before [net_pins]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set held [$inst getName] [$inst getMaster] }
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin

  dict for {name master} $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] eq $master} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  filler_placement $fill_cells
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
  read_extraction $build_dir/eco.spef
}
report_stage eco
puts [format "eco: %d failing checks at the start, %.1f minutes" $failing [expr {([clock seconds] - $start) / 60.0}]]

write_db $build_dir/eco.odb
