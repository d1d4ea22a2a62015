source flow/dibr/setup.tcl
set start [clock seconds]
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "routed"}]
set engine_gds [expr {[info exists ::env(ENGINE_GDS)] ? $::env(ENGINE_GDS) : "build/view_engine/final/view_engine.gds"}]

read_physical
read_lef $engine_lef
read_db $build_dir/$from.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

check_placement -verbose
check_macros {R0 MX}
check_grid {VDD VSS}

set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/dibr.def
write_verilog $final_dir/dibr.v
write_db $final_dir/dibr.odb

# layout: the kit's cells and the engine's own GDS merged under the top's DEF; the
# fakeregfiles have no drawn layout in the kit
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
foreach sram $srams {
  lappend lefs $platform/lef/$sram.lef
}
lappend lefs [file normalize $engine_lef]
set cell_gds [lmap vt $vts { format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform [dict get $vt_suffix $vt] }]
if {![file exists $engine_gds]} {
  error "finish: no engine layout $engine_gds"
}
puts [exec klayout -zz -r flow/dibr/stream.py \
  -rd tech=$platform/KLayout/asap7.lyt -rd lefs=[join $lefs] -rd def_file=$final_dir/dibr.def \
  -rd cell_gds=[join $cell_gds] -rd block_gds=$engine_gds -rd top=$design \
  -rd allow_empty=fakeregfile_.* -rd out=$final_dir/dibr.gds 2>@1]

# figures of the final database, at both corners on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/final_hold_paths.txt
report_design_area > $build_dir/final_area.txt
puts [format "finish: setup %.1f ps, tns %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "finish: [exec cat $build_dir/final_area.txt], [llength [[ord::get_db_block] getInsts]] instances"

# supply drop as the flow sees it, fed at the sign-off bumps, each engine drawing
# the power of its own sign-off run; M8 and M9 get the extraction rules'
# resistance, which the platform leaves at 0
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set engine_report [expr {[info exists ::env(ENGINE_REPORT)] ? $::env(ENGINE_REPORT) : "build/signoff/view_engine/report.json"}]
if {[file exists $engine_report]} {
  set file [open $engine_report]
  set text [read $file]
  close $file
  if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $text -> engine_mw]} {
    error "finish: no power_mw in $engine_report"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $engine_master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw / 1000.0}] -corner slow
    }
  }
  puts "finish: each engine at $engine_mw mW"
} else {
  puts "finish: no engine power, $engine_report is missing"
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps_$net.loc
}

write_settings $build_dir/final.settings [dict create from $from engine_gds $engine_gds \
  minutes [expr {([clock seconds] - $start) / 60.0}]]
