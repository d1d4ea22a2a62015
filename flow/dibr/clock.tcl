# first version, run only with stand-in engine views; hold is left to a session at the fast corner
source flow/dibr/setup.tcl

read_physical
read_lef $engine_lef
read_db $build_dir/placed.odb
read_timing SS
read_liberty $engine_lib
read_constraints $sdc
read_parasitic_model

# clock tree: from the pin below the middle of the spine to the flops and the
# engines' clock pins, which face the spine
set clock_buffers [lmap size {4 8 12f} { format "BUFx%s_ASAP7_75t_%s" $size [dict get $vt_suffix [lindex $vts 0]] }]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -balance_levels
set_propagated_clock [all_clocks]

# port delays that count from the clock's arrival are read again now that the tree stands
set ::clock_tree_built 1
read_constraints $sdc

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build_dir/clocked_skew.txt
report_worst_slack -max -digits 1 > $build_dir/clocked_wns.txt
report_tns -digits 1 > $build_dir/clocked_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/clocked_paths.txt
puts "clock: [exec cat $build_dir/clocked_wns.txt] [exec cat $build_dir/clocked_tns.txt]"

check_macros {R0 MX}
check_grid {VDD VSS}
write_db $build_dir/clocked.odb
write_def $build_dir/clocked.def
