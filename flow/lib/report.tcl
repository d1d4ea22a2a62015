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

