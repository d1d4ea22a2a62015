source flow/dibr/setup.tcl
source flow/lib/report.tcl
set start [clock seconds]

# hold from sign-off's timer on the layout written to STEM.def: each end of an input
# port's path, and each end with little slack. The functional mode alone, as the
# layout tool times it: in the shift mode the timer takes clk_axi's latency off at
# the clock gate that scan_en holds open, which sign-off puts back.
proc hold_reading {stem table} {
  global engine_lef engine_lib build_dir near_ps
  set ports {}
  set near {}
  foreach mode {func} {
    exec env BLOCK_DIR=$build_dir ENGINE_LEF=$engine_lef ENGINE_LIB=$engine_lib DEF=$stem.def \
      OUT=$stem.$mode.hold.tsv MODE_SDC=constraints/dibr_$mode.sdc NEAR_PS=$near_ps \
      openroad -no_splash -threads 4 -exit flow/dibr/hold_reading.tcl > $stem.$mode.hold.log 2>@1
    foreach {file name} [list $stem.$mode.hold.tsv ports $stem.$mode.hold.tsv.near near] {
      set in [open $file]
      gets $in
      while {[gets $in line] >= 0} {
        lassign [split $line \t] from end slack
        if {![dict exists [set $name] $end] || $slack < [lindex [dict get [set $name] $end] 1]} {
          dict set $name $end [list $from $slack $mode]
        }
      }
      close $in
    }
  }
  if {![dict size $ports]} { error "hold_reading: no end of an input port's path read from $stem" }
  set out [open $table w]
  puts $out "startpoint\tendpoint\tslack_ps\tmode"
  set worst ""
  dict for {end entry} $ports {
    lassign $entry from slack mode
    puts $out "$from\t$end\t$slack\t$mode"
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  close $out
  puts [format "hold_reading: worst hold %.1f ps over %d ends of input-port paths, see %s" $worst [dict size $ports] $table]
  set ::port_hold_ends $ports
  return [dict merge $ports $near]
}

# the margin of each register with an end read: how much better the layout tool
# reads its hold than sign-off's timer, at least 0, and at the ends of input-port
# paths flat_hold_margin more
proc hold_margins {stem} {
  set reading [hold_reading $stem $stem.port_hold.tsv]
  set margins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -corner fast] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {![dict exists $reading $name]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin eq ""} continue
    set margin [expr {max(0.0, [get_property $end slack] - [lindex [dict get $reading $name] 1])}]
    if {[dict exists $::port_hold_ends $name]} { set margin [expr {$margin + $::flat_hold_margin}] }
    set clock_name [get_full_name $clock_pin]
    if {![dict exists $margins $clock_name] || $margin > [dict get $margins $clock_name]} {
      dict set margins $clock_name $margin
    }
  }
  if {![dict size $margins]} { error "hold_margins: no register among the ends read" }
  set out [open $stem.hold_margins.tsv w]
  puts $out "clock_pin\tmargin_ps"
  dict for {clock_pin margin} $margins { puts $out [format "%s\t%.1f" $clock_pin $margin] }
  close $out
  return $margins
}

read_physical
read_lef $engine_lef
read_db $build_dir/routed.odb
read_corners
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
read_extraction $build_dir/eco_start.spef

# hold as sign-off's timer reads it: each register that it reads with little slack,
# or behind an input port, gets the difference to the layout tool's reading as hold
# uncertainty
write_def $build_dir/eco_start.def
set margins [hold_margins $build_dir/eco_start]
dict for {clock_pin margin} $margins {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin}] [get_pins $clock_pin]
}
puts [format "eco: %d registers read, %d of them with a hold margin, the largest %.1f ps" \
  [dict size $margins] [llength [lmap margin [dict values $margins] { if {$margin <= 0} continue; set margin }]] \
  [tcl::mathfunc::max 0 {*}[dict values $margins]]]
report_stage eco_start

set failing 0
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} { incr failing }
  }
}

# what each signal net joins, and where, so that the nets that an edit touches
# can be found and routed again
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set joined {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend joined [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $joined]
  }
  return $pins
}

# repairs on the extracted parasitics; cells that stay and keep their size are held
# in place, new and resized ones are legalized, and the nets whose pins changed are
# routed again. Pins are not swapped: a swap changes no cell, and its nets would keep
# stale wires.
if {$failing} {
  set before [net_pins]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set held [$inst getName] [$inst getMaster] }
  }

  remove_fillers
  global_route -start_incremental
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $eco_margin -skip_pin_swap
  }
  if {[sta::worst_slack_cmd min] < 0} {
    # only the ends that miss the margin get buffers: padding every end that meets
    # it narrowly took 1,600 buffers for 37 missing ends
    repair_timing -hold -hold_margin $eco_margin -hold_missed_only
  }

  dict for {name master} $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] eq $master} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  filler_placement [concat {*}[lmap vt $vts { lmap name {FILLERxp5 FILLER} { format "%s_ASAP7_75t_%s" $name [dict get $vt_suffix $vt] } }]]
  global_connect
  check_placement -verbose

  set after [net_pins]
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1
  set violations [regexp -all -line {^violation type} [read [open $build_dir/eco_drc.rpt]]]
  puts "eco: $violations violations after detailed routing"
  check_grid {VDD VSS}
  write_db $build_dir/eco.odb
  read_extraction $build_dir/eco.spef
} else {
  write_db $build_dir/eco.odb
}
report_stage eco
write_def $build_dir/eco.def

# the input ports' paths as sign-off's timer reads them on the result
hold_reading $build_dir/eco $build_dir/eco_port_hold.tsv
puts [format "eco: %d failing checks at the start, %.1f minutes" $failing [expr {([clock seconds] - $start) / 60.0}]]
write_settings $build_dir/eco.settings [dict create eco_margin $eco_margin \
  minutes [expr {([clock seconds] - $start) / 60.0}]]
