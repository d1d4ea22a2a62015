# not yet run: the clock tree stage as planned, kept with the flow until it is tried
source flow/view_engine/setup.tcl

read_db $build_dir/placed.odb
read_timing SS
read_constraints $sdc
read_parasitic_model

# the tree builder puts SRAMs on a macro tree of their own, clocked early:
# take their clock pins off now and hang them on the register tree afterwards
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]] \
  -buf_list [list BUFx4_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]] BUFx12_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]]]

foreach iterm $sram_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set distance inf
  foreach buffer [$block getInsts] {
    if {![string match clkbuf* [$buffer getName]]} continue
    lassign [$buffer getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} { set distance $d; set nearest $buffer }
  }
  $iterm connect [[$nearest findITerm Y] getNet]
}

# port budgets follow the tree from here on; scan_en is freed so that shift paths get hold repair
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

write_db $build_dir/clock.odb
write_def $build_dir/clock.def
