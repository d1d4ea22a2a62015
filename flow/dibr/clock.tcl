source flow/dibr/setup.tcl
set start [clock seconds]

read_physical
read_lef $engine_lef
read_db $build_dir/placed.odb
read_corners
read_constraints $sdc
read_parasitic_model

# clock tree: from the pin below the middle of the spine to the flops, the clk_axi
# gate and the engines' clock pins; the engines' own insertion delay, from their
# timing views, has the tree reach their pins that much earlier
set clock_buffers [lmap size {4 8 12f} { format "BUFx%s_ASAP7_75t_%s" $size [dict get $vt_suffix [lindex $vts 0]] }]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -max_skew $clock_skew
set_propagated_clock [all_clocks]

# port delays that count from the clock's arrival are read again now that the tree
# stands; scan_en is freed so that the shift paths get hold repair too
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/clocked_skew.txt
report_clock_latency -digits 1 > $build_dir/clocked_latency.txt
report_worst_slack -max -digits 1 > $build_dir/clocked_wns.txt
report_worst_slack -min -digits 1 > $build_dir/clocked_hold.txt
report_tns -digits 1 > $build_dir/clocked_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/clocked_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/clocked_hold_paths.txt
report_design_area > $build_dir/clocked_area.txt
puts "clock: [exec cat $build_dir/clocked_wns.txt] [exec cat $build_dir/clocked_tns.txt] [exec cat $build_dir/clocked_hold.txt]"

check_macros {R0 MX}
check_grid {VDD VSS}
write_settings $build_dir/clocked.settings [dict create \
  clock_skew $clock_skew setup_margin $setup_margin hold_margin $hold_margin \
  minutes [expr {([clock seconds] - $start) / 60.0}]]
write_db $build_dir/clocked.odb
write_def $build_dir/clocked.def
