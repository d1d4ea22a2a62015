source flow/dibr/setup.tcl
source flow/lib/report.tcl

# Hold as sign-off's timer reads it, with its own extraction and one corner and one
# mode a session: every end with less than near_ps of slack, and the ends of the
# input ports' paths. The layout tool reads some of these otherwise (runs:
# dibr_closure), so its ECO round takes its hold margins from these lists.
set def $::env(DEF)
set out $::env(OUT)
set mode_sdc $::env(MODE_SDC)

read_physical
read_lef $engine_lef
read_def $def
read_timing FF
read_liberty [regsub {_slow\.lib$} $engine_lib _fast.lib]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

set starts [lmap port [all_inputs -no_clocks] { if {[get_name $port] eq "scan_en"} continue; set port }]
set file [open $out w]
puts $file "startpoint\tendpoint\tslack_ps"
set count 0
foreach end [find_timing_paths -from $starts -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  puts $file [format "%s\t%s\t%.1f" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [expr {[get_property $end slack]}]]
  incr count
}
close $file
if {!$count} { error "hold_reading: no hold path from an input port" }
puts "hold_reading: $count ends of input-port paths in $out"

set near_ps $::env(NEAR_PS)
set file [open $out.near w]
puts $file "startpoint\tendpoint\tslack_ps"
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near_ps] {
  puts $file [format "%s\t%s\t%.1f" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [expr {[get_property $end slack]}]]
  incr count
}
close $file
puts "hold_reading: $count ends with less than $near_ps ps of hold slack in $out.near"
