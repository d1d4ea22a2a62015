source flow/view_engine/setup.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_FROM)
set view [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build_dir/views

read_db $build_dir/$stage.odb
read_timing $corner

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# behind the tree the ports' budgets count from its mean arrival, and the
# clock's latency goes into the model
set ::clock_tree_built [expr {$stage ni {floorplan placed}}]

# the driving cell of the clock port would be counted into every arc of the
# model, so the views are written without the SDC's driving cells
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints $sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# the top's constraints derate the block's arcs as they do any cell's
unset_timing_derate
read_parasitic_model
if {$routed} {
  read_extraction $build_dir/abstract_$view.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name view_engine_$view $build_dir/views/view_engine_$view.lib

# the mean clock arrival at the registers behind the clock pin, for a range of
# transitions at that pin, which the top's tree takes to clock the engines'
# registers with its own
if {$::clock_tree_built} {
  set file [open $build_dir/views/view_engine_$view.clock w]
  foreach transition {0 10 20 40 80} {
    set_input_transition $transition [get_ports clk]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set rise [get_property $pin arrival_max_rise]
      if {$rise ne "" && abs($rise) < 1e20} { lappend arrivals $rise }
    }
    if {![llength $arrivals]} { error "abstract: no register with a clock arrival" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $file [format "%d %.1f" $transition $mean]
    puts [format "abstract: mean clock arrival %.1f ps at %d registers, %d ps at the clock pin" $mean [llength $arrivals] $transition]
  }
  close $file
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/view_engine.lef
}
puts "abstract: $view view from $stage, [expr {$routed ? {extracted} : {estimated}}] parasitics"
