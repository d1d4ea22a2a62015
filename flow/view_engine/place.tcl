source flow/view_engine/setup.tcl
set start [clock seconds]

read_db $build_dir/floorplan.odb
read_timing SS
read_constraints $sdc
read_parasitic_model

# timing weights the nets, and the placer's own repair is left out, as at the top
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density

# spares over the logic region above the SRAM row, in the chains like any flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] yMax
}]]
set spare_box [list [$core xMin] [expr {$macro_top + round($macro_halo * $dbu)}] [$core xMax] [$core yMax]]
set spares [insert_spares $spare_box {*}$spare_grid $first_vt [[$block findBTerm clk] getNet] \
  [port_net $block scan_en] $build_dir/spares.tsv]
puts "place: $spares spare cells"

set stitched [stitch_scan_chains $scan_chains $scan_columns $buffer_cell $build_dir/scan_chains.tsv]
puts "place: $stitched scan flops in $scan_chains chains"
global_connect

buffer_ports
# buffer_ports passes over inputs under case analysis, and scan_en switches in shift mode
insert_buffer -buffer_cell $buffer_cell -net scan_en -buffer_name scan_en_input -net_name scan_en_buffered
global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $placement_density

estimate_parasitics -placement
# scan_en stays at 0 for timing here but still needs its buffer tree
repair_design -case_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build_dir/placed_wns.txt
report_tns -digits 1 > $build_dir/placed_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/placed_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build_dir/placed_worst.txt
report_design_area > $build_dir/placed_area.txt
puts "place: [exec cat $build_dir/placed_wns.txt] [exec cat $build_dir/placed_tns.txt]"

check_constraints $build_dir/placed_check_setup.txt
check_macros {R0 MY}
check_grid {VDD VSS}

write_settings $build_dir/placed.settings [dict create \
  signal_layers $signal_layers clock_layers $clock_layers \
  min_routing_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMinRoutingLayer]] getName] \
  max_routing_layer [[[ord::get_db_tech] findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName] \
  placement_density $placement_density minutes [expr {([clock seconds] - $start) / 60.0}]]
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
