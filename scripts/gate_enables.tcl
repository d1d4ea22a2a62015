# setup slack at every clock gate's enable in the engine, at SS in the functional
# mode, with sign-off's parasitics. A gate's clock arrives ahead of its registers',
# so its enable has less of the cycle than a register's data.
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set out $::env(OUT)

proc stop {text} {
  puts "gate_enables: FAIL, $text"
  exit 1
}
foreach file [list $netlist $spef] {
  if {![file isfile $file] || [file size $file] == 0} { stop "$file is missing or empty" }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$sram.lib
}
# taps and fillers have no timing view; any other cell missing from the libraries stops it
sta::redirect_string_begin
read_verilog $netlist
link_design view_engine
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    stop "link: $line"
  }
}
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set text [sta::redirect_string_end]
if {$failed || [regexp -line {^.*(Warning|Error).*$} $text line]} { stop "read_spef: $message $text" }

set ::clock_tree_built 1
source constraints/view_engine_func.sdc
set_propagated_clock [all_clocks]

# worst slack at each gate's enable, by unit
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} { stop "no clock gates in $netlist" }
set worst [dict create]
set count [dict create]
set file [open $out w]
puts $file "gate\tenable_slack_ps\tclock_arrival_ps"
foreach gate $gates {
  set name [get_full_name $gate]
  set pin [get_pins $name/ENA]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e5} { stop "$name/ENA has no timed path" }
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  puts $file [format "%s\t%.1f\t%.1f" $name $slack $arrival]
  set unit [lindex [split $name .] 0]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}
close $file

set failing 0
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack name
  puts [format "gate_enables: %-14s %3d gates, worst %7.1f ps at %s" $unit [dict get $count $unit] $slack $name]
  if {$slack < 0} { incr failing }
}
if {$failing} { stop "$failing units have a gate whose enable misses setup" }
puts "gate_enables: PASS, [llength $gates] gates"
