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

# With the tree builder's balance against the engines' timing views alone, the
# engines' registers came out about 35 ps ahead of the top's (flat timing at SS),
# which took the time of the paths into the engines. The
# engine's layout states the mean arrival at its registers for each transition
# at its clock pin; buffers ahead of the pin bring that mean to the top's own.
proc engine_clock_table {path} {
  if {![file readable $path]} { error "clock: no engine clock arrivals in $path" }
  set table {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> transition mean]} { error "clock: unparsed line '$line' in $path" }
    lappend table [list $transition $mean]
  }
  close $file
  if {[llength $table] < 2} { error "clock: fewer than two arrivals in $path" }
  return $table
}
proc table_value {table x} {
  set first [lindex $table 0]
  foreach point [lrange $table 1 end] {
    lassign $first x0 y0
    lassign $point x1 y1
    if {$x <= $x1 || $point eq [lindex $table end]} {
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
    }
    set first $point
  }
}
proc top_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set rise [get_property $pin arrival_max_rise]
    if {$rise ne "" && abs($rise) < 1e20} { lappend arrivals $rise }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc engine_register_arrival {engine table} {
  set pin [get_pins $engine/clk]
  set arrival [get_property $pin arrival_max_rise]
  set transition [get_property $pin slew_max_rise]
  return [expr {$arrival + [table_value $table $transition]}]
}
set engine_clocks [engine_clock_table [regsub {\.lib$} $engine_lib .clock]]
set delay_cell [lindex $clock_buffers 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} continue
  set engine [$inst getName]
  set before [expr {[top_register_arrival] - [engine_register_arrival $engine $engine_clocks]}]
  set added 0
  while {$added < 8} {
    set behind [expr {[top_register_arrival] - [engine_register_arrival $engine $engine_clocks]}]
    if {$behind < $clock_balance} break
    insert_buffer -buffer_cell $delay_cell -load_pins [list $engine/clk] \
      -buffer_name ${engine}_clock_delay -net_name ${engine}_clock_delay
    estimate_parasitics -placement
    incr added
  }
  # the last buffer takes the size and threshold that bring the two means closest
  set after [expr {[top_register_arrival] - [engine_register_arrival $engine $engine_clocks]}]
  if {$added} {
    set last [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $engine/clk]] -filter "direction == output"]]]]
    set best [list [expr {abs($after)}] [[$last getMaster] getName]]
    foreach vt $vts {
      foreach size {2 3 4 5 6f 8 10 12f} {
        set cell BUFx${size}_ASAP7_75t_[dict get $vt_suffix $vt]
        replace_cell [$last getName] $cell
        estimate_parasitics -placement
        set gap [expr {abs([top_register_arrival] - [engine_register_arrival $engine $engine_clocks])}]
        if {$gap < [lindex $best 0]} { set best [list $gap $cell] }
      }
    }
    replace_cell [$last getName] [lindex $best 1]
    estimate_parasitics -placement
    set after [expr {[top_register_arrival] - [engine_register_arrival $engine $engine_clocks]}]
  }
  puts [format "clock: %s registers %.1f ps ahead of the top's, %.1f ps after %d buffers" $engine $before $after $added]
}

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
  clock_skew $clock_skew clock_balance $clock_balance setup_margin $setup_margin hold_margin $hold_margin \
  minutes [expr {([clock seconds] - $start) / 60.0}]]
write_db $build_dir/clocked.odb
write_def $build_dir/clocked.def
