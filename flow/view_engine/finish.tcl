source flow/view_engine/setup.tcl

read_db $build_dir/eco.odb
read_tree_timing 0
check_placement -verbose

# written ahead of extraction, which drops the router's patches
file mkdir $build_dir/final
write_db $build_dir/final.odb
write_def $build_dir/final/view_engine.def
write_verilog $build_dir/final/view_engine.v

read_extraction $build_dir/final/view_engine.spef
report_stage final

# The top feeds each supply where its M7 straps cross the engine's M6 pins.
# Sign-off's drop analysis takes these crossings as its sources.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lines {}
foreach net {VDD VSS} {
  set points {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      for {set x [dict get $top_strap_x $net]} {$x < double([$box xMax]) / $dbu} {set x [expr {$x + $top_strap_pitch}]} {
        if {$x > double([$box xMin]) / $dbu} { lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y] }
      }
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "final: [llength $points] $net sources at the top's strap crossings"
}
set out [open $build_dir/final/power_sources.toml w]
puts $out [join $lines \n]
close $out
