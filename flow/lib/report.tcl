# figures of a stage: one line for the log, the worst paths and areas for reading
proc report_stage {stage} {
  global build_dir
  set figures {}
  foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      lappend figures [format "%s %s wns %.1f tns %.1f" $check [$scene name] $worst $total]
    }
  }

  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend figures "slew [sta::max_slew_violation_count]" "capacitance [sta::max_capacitance_violation_count]" \
    "fanout [sta::max_fanout_violation_count]" "cells $cells" [format "cell area %.1f um2" $area]
  puts "$stage: [join $figures {, }]"

  report_checks -path_delay max -group_path_count 20 -format end > $build_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -format end > $build_dir/${stage}_hold.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build_dir/${stage}_worst.txt
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $build_dir/${stage}_worst.txt
  report_clock_skew > $build_dir/${stage}_skew.txt
  report_clock_skew -hold >> $build_dir/${stage}_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_electrical.txt
  report_design_area > $build_dir/${stage}_area.txt
}

# registers at the ends of the hold paths that start at an input port, by their clock
# pins. scan_en is left out, since every mode holds it constant, and so are the
# engines, whose inputs the top's registers feed.
proc port_hold_ends {} {
  set starts [lmap port [all_inputs -no_clocks] { if {[get_name $port] eq "scan_en"} continue; set port }]
  set clock_pins {}
  foreach end [find_timing_paths -from $starts -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  if {![dict size $clock_pins]} { error "port_hold_ends: no register behind an input port" }
  puts "port_hold_ends: [dict size $clock_pins] registers behind input ports"
  return [dict keys $clock_pins]
}

# worst hold at each end of a path from an input port, as the fast corner reads it
proc report_port_hold {file} {
  set out [open $file w]
  puts $out "startpoint\tendpoint\tslack_ps"
  set starts [lmap port [all_inputs -no_clocks] { if {[get_name $port] eq "scan_en"} continue; set port }]
  foreach end [find_timing_paths -from $starts -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -corner fast] {
    puts $out [format "%s\t%s\t%.1f" [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  close $out
}
