source flow/view_engine/setup.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_FROM)
set view [dict get {SS slow TT typical FF fast} $corner]
file mkdir $build_dir/views

read_db $build_dir/$stage.odb
read_timing $corner

# the driving cell of the clock port would be counted into every arc of the
# model, so the views are written without the SDC's driving cells
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints $sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
# the top's constraints derate the block's arcs as they do any cell's
unset_timing_derate
read_parasitic_model
estimate_parasitics -placement

write_timing_model -library_name view_engine_$view $build_dir/views/view_engine_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/view_engine.lef
}
