# the slow corner judges setup and the fast one hold
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set engines {u_view0 u_view1 u_view2 u_view3 u_view4 u_view5 u_view6 u_view7}
set period [dict get {func 841.75 shift 10000.0} $mode]
set uncertainty 25.0
set side [dict get {slow max fast min} $corner]
file mkdir $out
set stem $out/${mode}_$corner
set faults {}
set began [clock seconds]
proc step {text} {
  puts "flat_timing: [expr {[clock seconds] - $::began}] s, $text"
}
proc fault {text} {
  global faults
  lappend faults $text
  puts "fault: $text"
}

# a session that cannot read its inputs in full stops here
proc stop {text} {
  global stem
  set file [open $stem.summary w]
  puts $file "flat_timing $::mode $::corner: FAIL, $text"
  close $file
  puts "flat_timing $::mode $::corner: FAIL, $text"
  exit 1
}
proc read_quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { stop "[lindex $command 0] [lindex $command end]: $message" }
  return $text
}
foreach name {TOP_NETLIST ENGINE_NETLIST TOP_SPEF ENGINE_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "$name is missing or empty"
  }
}

step "inputs found"

# libraries of the corner, the SRAM macros by their one typical view. The kit's
# clock gates hold their falling arc to a condition that a scan enable at 1 meets,
# so held open they would pass no rising edge and clk_axi would lose its latency
# in the shift mode: a copy of the library drops that condition.
proc mended {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} { stop "no clock gate condition found in $path" }
  file mkdir $::stem.liberty
  set copy $::stem.liberty/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_2*.lib.gz]] 0]
  }
  read_liberty [mended $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib]
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$sram.lib
}

# both levels' netlists; tap and filler cells have no timing view and stay black boxes
read_quietly [list read_verilog $::env(ENGINE_NETLIST)]
read_quietly [list read_verilog $::env(TOP_NETLIST)]
set text [read_quietly {link_design dibr}]
foreach line [split $text \n] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    stop "link: $line"
  }
}
foreach engine $engines {
  if {[get_cells -quiet $engine] eq "" || [get_property [get_cells $engine] ref_name] ne "view_engine"} {
    stop "link: no engine $engine"
  }
}

step "linked"

# each engine port's outside share, as the engine's constraints give it
source scripts/port_budgets.tcl
set engine_inputs {}
set engine_outputs {}
foreach pin [get_pins u_view0/*] {
  set port [file tail [get_full_name $pin]]
  if {$port eq "clk"} continue
  if {[get_property $pin direction] eq "input"} { lappend engine_inputs $port } else { lappend engine_outputs $port }
}
if {[catch {engine_port_budgets constraints/view_engine_$mode.sdc $engine_inputs $engine_outputs clk} budgets]} {
  stop $budgets
}

# parasitics of each level, the engine's once for each instance
foreach {file path} [concat [list $::env(TOP_SPEF) ""] [concat {*}[lmap engine $engines { list $::env(ENGINE_SPEF) $engine }]]] {
  set command [expr {$path eq "" ? [list read_spef $file] : [list read_spef -path $path $file]}]
  set text [read_quietly $command]
  if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
    stop "[join $command]: $line"
  }
}

step "parasitics read"

# the top's constraints as written, with port budgets from the mean arrival at the
# registers; the engine's SRAM arcs take its derate for typical-only views
set ::clock_tree_built 1
read_quietly [list source constraints/dibr_$mode.sdc]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

set text [read_quietly {report_parasitic_annotation -report_unannotated}]
set file [open $stem.unannotated.txt w]
puts $file $text
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "report_parasitic_annotation: no count of unannotated drivers"
}
if {$partial > 0} {
  fault "$partial nets with partial parasitics, see $stem.unannotated.txt"
}

# a driver without load (a spare SRAM output, a tie cell's unused side, an unread
# port) needs no parasitics; loads inside an engine are found through its pins
proc has_load {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      if {[get_property $pin direction] eq "input"} { return 1 }
    } elseif {[get_property $pin direction] eq "input"} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne "" && [has_load $inner]} { return 1 }
    }
  }
  return 0
}
set loaded 0
set section ""
foreach line [split [string trim $text] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  if {$section ne "none"} continue
  set name [string trim $line]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "report_parasitic_annotation: unparsed line $line"
  }
  if {$net ne "" && [has_load $net]} {
    incr loaded
  }
}
if {$loaded > 0} {
  fault "$loaded loaded nets without parasitics, see $stem.unannotated.txt"
}

step "constraints read"

# slack of the whole design, for this corner's kind of check
set report $stem.txt
set file [open $report w]
close $file
report_checks -path_delay $side -group_path_count 5 -format end >> $report
report_checks -path_delay $side -fields {slew cap} -digits 1 >> $report
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {$worst < 0} {
  fault [format "worst %s slack %.1f ps" [dict get {max setup min hold} $side] $worst]
}

step "slack reported"

# clock arrival: the mean at each level's registers, clock gates and SRAMs left out
set sums [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [sta::get_full_name [$pin instance]]
  set level [expr {[regexp {^(u_view\d)/} $cell -> engine] ? $engine : "top"}]
  set rise_max [get_property $pin arrival_max_rise]
  set rise_min [get_property $pin arrival_min_rise]
  if {$rise_max eq "" || $rise_min eq "" || abs($rise_max) > 1e20 || abs($rise_min) > 1e20} continue
  dict lappend sums $level [expr {($rise_max + $rise_min) / 2.0}]
}
set arrivals [dict create]
foreach level [concat top $engines] {
  if {![dict exists $sums $level]} { stop "no clocked register in $level" }
  set values [dict get $sums $level]
  dict set arrivals $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_mean [dict get $arrivals top]
set engine_mean [expr {[tcl::mathop::+ {*}[lmap engine $engines { dict get $arrivals $engine }]] / [llength $engines]}]

step "clock arrivals measured"

# engine ports: the wire across the boundary counts outside in both directions, so
# an input's outside share ends at the engine's first cell and an output's inside
# share at the engine's driver
set shares [open $stem.shares.tsv w]
puts $shares "instance\tport\tdirection\toutside_ps\tinside_ps\tslack_ps\tbudget_outside_ps\tbudget_inside_ps\tstatus"
set over 0
set timed 0
foreach engine $engines {
  set mean [dict get $arrivals $engine]
  foreach pin [lsort -dictionary [lmap pin [get_pins $engine/*] { get_full_name $pin }]] {
    set port [file tail $pin]
    if {$port eq "clk"} continue
    set direction [get_property [get_pins $pin] direction]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $engine/$port]] {
      if {[get_property $leaf is_hierarchical]} continue
      set leaf_direction [get_property $leaf direction]
      if {($direction eq "input" && $leaf_direction eq "input") || ($direction eq "output" && $leaf_direction eq "output")} {
        lappend leaves $leaf
      }
    }
    if {![llength $leaves]} {
      puts $shares "$engine\t$port\t$direction\t\t\t\t\t\tunconnected"
      continue
    }
    set arrival ""
    set slack ""
    foreach leaf $leaves {
      foreach edge {rise fall} {
        set value [get_property $leaf arrival_${side}_$edge]
        if {$value eq "" || abs($value) > 1e20} continue
        if {$arrival eq ""} {
          set arrival $value
        } elseif {$side eq "max"} {
          set arrival [expr {max($arrival, $value)}]
        } else {
          set arrival [expr {min($arrival, $value)}]
        }
      }
      set value [get_property $leaf slack_$side]
      if {$value ne "" && abs($value) < 1e20} {
        set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
      }
    }
    if {$arrival eq "" || $slack eq ""} {
      puts $shares "$engine\t$port\t$direction\t\t\t\t\t\tuntimed"
      continue
    }
    incr timed
    set status ok
    if {$side eq "max"} {
      if {$direction eq "input"} {
        set outside [expr {$arrival - $mean}]
        set inside [expr {$period - $uncertainty - $outside - $slack}]
      } else {
        set inside [expr {$arrival - $mean}]
        set outside [expr {$period - $uncertainty - $inside - $slack}]
      }
      set budget_outside [dict get $budgets $port max]
      set budget_inside [expr {$period - $uncertainty - $budget_outside}]
      if {$outside > $budget_outside || $inside > $budget_inside} { set status over }
    } else {
      # hold: each side keeps to the minimum of 0 that the budget gives the other
      if {$direction eq "input"} {
        set outside [expr {$arrival - $mean}]
        set inside ""
        if {$outside < [dict get $budgets $port min]} { set status over }
      } else {
        set inside [expr {$arrival - $mean}]
        set outside ""
        if {$inside < [dict get $budgets $port min]} { set status over }
      }
      set budget_outside [dict get $budgets $port min]
      set budget_inside [dict get $budgets $port min]
    }
    if {$slack < 0} { set status negative }
    if {$status ne "ok"} { incr over }
    puts $shares [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s" $engine $port $direction \
      [expr {$outside eq "" ? "" : [format %.1f $outside]}] [expr {$inside eq "" ? "" : [format %.1f $inside]}] \
      $slack $budget_outside $budget_inside $status]
  }
}
close $shares
if {!$timed} { stop "no engine port is timed" }
if {$over} {
  fault "$over engine ports over their share or with negative slack, see $stem.shares.tsv"
}

step "engine ports measured"

# fabric crossing, fab_in to stage 0, stage 0 to stage 1, stage 1 to fab_out
set fabric {}
if {$mode eq "func"} {
  set stages {}
  foreach stage {0 1} {
    dict set stages $stage [get_cells -quiet -filter {ref_name =~ *DF*} u_fabric_stage$stage.*]
  }
  foreach {leg from to} [list \
      "fab_in to stage0" [get_ports {fab_in_valid fab_in_data*}] [dict get $stages 0] \
      "stage0 to stage1" [dict get $stages 0] [dict get $stages 1] \
      "stage1 to fab_out" [dict get $stages 1] [get_ports {fab_out_valid fab_out_data*}]] {
    if {![llength $from] || ![llength $to]} { stop "fabric: $leg has no ends" }
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { stop "fabric: $leg has no timed path" }
    set leg_slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    lappend fabric $leg $leg_slack
    set file [open $report a]
    puts $file "\nfabric crossing, $leg"
    close $file
    report_checks -from $from -to $to -path_delay $side -digits 1 >> $report
    if {$leg_slack < 0} { fault [format "fabric %s slack %.1f ps" $leg $leg_slack] }
  }
}

# summary
set file [open $stem.summary w]
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $file [format "flat_timing %s %s: %s, worst %s slack %.1f ps, TNS %.1f ps" $mode $corner $verdict \
  [dict get {max setup min hold} $side] $worst $total]
puts $file [format "clock arrival: top registers %.1f ps, engines %.1f ps (%s)" $top_mean $engine_mean \
  [join [lmap engine $engines { format "%s %.1f" $engine [dict get $arrivals $engine] }] ", "]]
puts $file "engine ports: $timed timed, $over over their share or negative"
foreach {leg value} $fabric {
  puts $file [format "fabric %s: %.1f ps" $leg $value]
}
foreach text $faults {
  puts $file "fault: $text"
}
close $file
puts [exec cat $stem.summary]
exit [expr {[llength $faults] ? 1 : 0}]
