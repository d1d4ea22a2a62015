source flow/dibr/setup.tcl
set corner $::env(CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set out $::env(OUT_DIR)
file mkdir $out

read_physical
read_lef $engine_lef
read_db $::env(TOP_DB)
read_timing $corner
read_liberty [regsub {_slow\.lib$} $engine_lib _$view.lib]

# the driving cell of the clock port would be counted into every arc of the
# model, so the views are written without the SDC's driving cells
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints $sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# the chip's constraints derate the block's arcs as they do any cell's
unset_timing_derate
read_parasitic_model
read_spef $::env(TOP_SPEF)

write_timing_model -library_name dibr_$view $out/dibr_$view.lib
puts "handoff: dibr $view view, [file size $out/dibr_$view.lib] bytes"
