source flow/dibr/setup.tcl
set start [clock seconds]

read_physical
read_lef $engine_lef
read_db $build_dir/clocked.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_parasitic_model

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
# the limits of the Liberty files again, on the global routes (see place.tcl); the
# tool's crosstalk cures, which went beyond them, are off (tools/)
repair_design
repair_timing -setup -setup_margin $setup_margin

# hold on the placement's wire estimate: on the global routes' estimate the gated
# branches of the aligners and the view output read far more skew than extraction
# finds (6,285 hold buffers there, where 37 ends missed hold once extracted); the
# ECO round repairs what is left on the extracted wires
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -global_routing
detailed_placement
check_placement -verbose

# routes again after the repairs; the layout stops here with any overflow left
if {[catch {global_route -congestion_report_file $build_dir/congestion.rpt} message]} {
  write_db $build_dir/grouted.odb
  error "route: global routing overflows ($message), see $build_dir/congestion.rpt"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build_dir/grouted_wns.txt
report_worst_slack -min -digits 1 > $build_dir/grouted_hold.txt
report_tns -digits 1 > $build_dir/grouted_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/grouted_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/grouted_hold_paths.txt
puts "route: global [exec cat $build_dir/grouted_wns.txt] [exec cat $build_dir/grouted_tns.txt] [exec cat $build_dir/grouted_hold.txt]"
write_db $build_dir/grouted.odb

# detailed routing only with setup nearly met; the last misses go to the ECO
set wns [sta::worst_slack_cmd max]
if {[sta::time_sta_ui $wns] < -$route_wns_limit} {
  error "route: setup misses by [format %.1f [sta::time_sta_ui $wns]] ps at global route, over the $route_wns_limit ps that the ECO may take"
}
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# rows take the filler of the threshold beside them, so every threshold in use offers its own
filler_placement [concat {*}[lmap vt $vts { lmap name {FILLERxp5 FILLER} { format "%s_ASAP7_75t_%s" $name [dict get $vt_suffix $vt] } }]]
global_connect
check_placement -verbose
check_grid {VDD VSS}
write_db $build_dir/routed.odb
write_def $build_dir/routed.def

# extracted timing at both corners, after the database is written (extraction drops the router's patches)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_worst_slack -max -digits 1 > $build_dir/routed_wns.txt
report_worst_slack -min -digits 1 > $build_dir/routed_hold.txt
report_tns -digits 1 > $build_dir/routed_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/routed_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/routed_hold_paths.txt
report_design_area > $build_dir/routed_area.txt
puts "route: extracted [exec cat $build_dir/routed_wns.txt] [exec cat $build_dir/routed_tns.txt] [exec cat $build_dir/routed_hold.txt]"

write_settings $build_dir/routed.settings [dict create \
  signal_layers $signal_layers clock_layers $clock_layers layer_adjustment $layer_adjustment \
  route_wns_limit $route_wns_limit minutes [expr {([clock seconds] - $start) / 60.0}]]
