source flow/view_engine/setup.tcl

read_db $build_dir/clock.odb
read_tree_timing

set_routing_layers -signal $signal_layers -clock $clock_layers

# Wires must reach the SRAMs' M4 pins straight along M4. Where the router drops
# a via onto a pin instead, its stubs break end-of-line spacing to the macro's M4
# supply bars just inside the edge, so M3 and M5 are kept out of a strip in
# front of the pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strip [expr {round($macro_pin_strip * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west {}
  set east {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { lappend west [$pin yMin] [$pin yMax] }
    if {[$pin xMax] == [$box xMax]} { lappend east [$pin yMin] [$pin yMax] }
  }
  foreach layer $macro_pin_strip_layers {
    set layer [$tech findLayer $layer]
    if {[llength $west]} {
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $strip}] [tcl::mathfunc::min {*}$west] \
        [$box xMin] [tcl::mathfunc::max {*}$west]
    }
    if {[llength $east]} {
      odb::dbObstruction_create $block $layer [$box xMax] [tcl::mathfunc::min {*}$east] \
        [expr {[$box xMax] + $strip}] [tcl::mathfunc::max {*}$east]
    }
  }
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/global_route_congestion.rpt

estimate_parasitics -global_routing
report_stage global_route_unrepaired

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route

write_db $build_dir/global_route.odb
