source flow/view_engine/setup.tcl
set start [clock seconds]

read_db $build_dir/global_route.odb
read_tree_timing

# decap and filler cells close every row before routing: decap's M1 blockages
# placed after routing could break spacing to the wires
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [open $build_dir/route_drc.rpt]]]
puts [format "route: %d violations after detailed routing, %.1f minutes" $violations [expr {([clock seconds] - $start) / 60.0}]]

write_db $build_dir/routed.odb
