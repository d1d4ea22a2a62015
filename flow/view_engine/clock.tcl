source flow/view_engine/setup.tcl

read_db $build_dir/placed.odb
read_corner_libraries $corners
read_constraints $sdc
read_parasitic_model

# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers, so their clock pins come off now and are hung on the
# register tree once it is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins [$inst getName]/*] {
    if {![sta::is_clock $pin]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    lappend macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the tree"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# leaves of the tree below a net, reached through buffers alone, so never behind a clock gate
proc buffer_master {master} {
  global buffer_masters
  if {![dict exists $buffer_masters $master]} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    dict set buffer_masters $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  dict get $buffer_masters $master
}
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[buffer_master [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "clock: [$net getName] has no driver"
}

# Each macro gets a buffer of its own beside its clock pins, fed from the net that
# feeds the nearest leaf buffer, so that it sits at the leaves' depth in the tree.
# The pins take 25 fF each, more than a leaf buffer can drive on top of its registers.
# The buffer draws the SRAM clock's current from rails that, in a channel row
# beside the macros, meet the grid only at the M5 columns. At the end of a row
# that stops short of a column it drew 4.4 mV of drop, so it is centred on the
# nearest VDD column that crosses its row with room on both sides.
set supply_columns {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend supply_columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {![llength $supply_columns]} { error "clock: no M5 column of VDD" }
set supply_columns [lsort -integer -unique $supply_columns]

set buffer_masters {}
set leaves_of {}
set macro_nets {}
foreach {iterm root} $macro_clock_pins {
  set inst [$iterm getInst]
  if {[dict exists $macro_nets $inst]} {
    $iterm connect [dict get $macro_nets $inst]
    continue
  }
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [tree_leaves $root]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set distance inf
  foreach net [dict get $leaves_of $root] {
    lassign [[driver $net] getLocation] driver_x driver_y
    set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest [driver $net]
    }
  }
  if {$nearest eq ""} { error "clock: no register leaf below [$root getName]" }
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal]} { set feed [$input getNet] }
  }

  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set width [[$buffer getMaster] getWidth]
  set column ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    foreach candidate $supply_columns {
      if {$candidate - $width < [$box xMin] || $candidate + $width > [$box xMax]} continue
      if {$column eq "" || abs($candidate - $x) < abs($column - $x)} {
        set column $candidate
        set row_y [$box yMin]
      }
    }
  }
  if {$column eq ""} { error "clock: no row with a VDD column near [$inst getName]" }
  $buffer setLocation [expr {$column - $width / 2}] $row_y
  $buffer setPlacementStatus PLACED
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} { $buffer_pin connect $feed }
    if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
  }
  $iterm connect $net
  dict set macro_nets $inst $net
}
global_connect
puts "clock: [dict size $macro_nets] macro clock buffers at the leaves' depth"
repair_clock_nets

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
tighten_inputs

# shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
report_stage clock_unrepaired
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock

write_db $build_dir/clock.odb
