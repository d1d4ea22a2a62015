source flow/dibr/setup.tcl

# Setup at the slow corner as sign-off's timer reads a stage's layout, to set beside
# the layout tool's own reading of that stage (runs: release_1.3). A placed stage is
# read on the flow's wire estimate with ideal clocks, a stage behind the tree with
# propagated clocks, and a routed stage on the timer's own extraction. Writes the
# worst slack, the total negative slack and each end's slack.
set def $::env(DEF)
set out $::env(OUT)
set wires $::env(WIRES)

read_physical
read_lef $engine_lef
read_def $def
read_timing SS
read_liberty $engine_lib
source $platform/setRC.tcl
set ::clock_tree_built [expr {$wires ne "placement"}]
read_constraints $sdc
switch $wires {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  tree {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  extracted {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out.spef
    read_spef $out.spef
  }
  default { error "setup_reading: WIRES is placement, tree or extracted, not $wires" }
}

set file [open $out w]
puts $file "endpoint\tslack_ps"
set count 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
  puts $file [format "%s\t%.1f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  incr count
}
close $file
if {!$count} { error "setup_reading: no end with less than 200 ps of setup slack in $def" }
puts [format "setup_reading: worst %.1f ps, total negative %.1f ps, %d ends under 200 ps, see %s" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] $count $out]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out.worst.txt
