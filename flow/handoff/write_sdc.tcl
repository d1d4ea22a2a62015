source flow/handoff/timing.tcl
set mode $::env(MODE)
set out $::env(OUT)

# behind the tree the budgets count from the mean clock arrival at the registers;
# without parasitics the session writes the budgets alone
set ::clock_tree_built [expr {$spef ne ""}]
read_quietly [list source constraints/${level}_$mode.sdc]
write_sdc -no_timestamp $out.written

# worst slack of each kind, for the read-back to compare
proc slacks {} {
  set found {}
  foreach side {max min} {
    foreach {name objects} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set ends [find_timing_paths {*}$objects -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set value [expr {[llength $ends] ? [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
      lappend found "$side $name $value"
    }
  }
  return $found
}
if {$spef ne ""} {
  set file [open $out.slack w]
  puts $file [join [slacks] \n]
  close $file
}

# A reference pin names a register inside the block, which a chip that reads the
# block as a model cannot find. Each delay becomes a number from the clock edge,
# with the latency that the timer gives the reference pin taken from a port's own
# path: the arrival at an input, the capture clock's delay at an output. Ports of a
# generated clock get its source latency from the timer again, so that is taken off.
set lines {}
set file [open $out.written]
while {[gets $file line] >= 0} { lappend lines $line }
close $file

proc source_latency {clock side} {
  if {[get_property [get_clocks $clock] is_generated] == 0} { return 0.0 }
  set text [read_quietly [list report_clock_latency -clock $clock -digits 4]]
  if {![regexp {rise -> rise\s+min\s+max\s+(\S+)\s+(\S+)\s+source latency} $text -> early late]} {
    stop "no source latency of $clock in report_clock_latency"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

set pattern {^(set_(input|output)_delay) (\S+) (.*)-clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{([^\}]+)\}\])$}
set latency {}
foreach line $lines {
  if {![regexp $pattern $line -> command direction delay before clock after objects port]} continue
  set sides [expr {[regexp -- {-max} $after] ? "max" : [regexp -- {-min} $after] ? "min" : "max min"}]
  foreach side $sides {
    set key $direction,$clock,$side
    if {[dict exists $latency $key]} continue
    if {$direction eq "input"} {
      set value [get_property [sta::find_pin $port] arrival_${side}_rise]
      if {$value eq "" || abs($value) > 1e20} continue
      set value [expr {$value - $delay}]
      # the launch edge takes the late source latency for setup, the early one for hold
      set generated [source_latency $clock $side]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
      if {![llength $ends]} continue
      set value [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
      set generated [source_latency $clock [expr {$side eq "max" ? "min" : "max"}]]
    }
    dict set latency $key [expr {$value - $generated}]
  }
}

set output [open $out w]
puts $output "# $level $mode at $corner, written by flow/handoff/write_sdc.tcl from constraints/${level}_$mode.sdc"
if {$::clock_tree_built} {
  puts $output "# port delays count from the clock edge and hold this corner's clock latency at the block's registers"
}
puts $output "set_units -time ps -capacitance fF"
set resolved 0
foreach line $lines {
  if {[regexp {^###|^# Created by} $line]} continue
  if {![regexp {reference_pin} $line]} {
    puts $output $line
    continue
  }
  if {![regexp $pattern $line -> command direction delay before clock after objects port]} {
    stop "unparsed line of write_sdc: $line"
  }
  set sides [expr {[regexp -- {-max} $after] ? "max" : [regexp -- {-min} $after] ? "min" : "max min"}]
  regsub -all { -(max|min)} $after {} after
  foreach side $sides {
    if {![dict exists $latency $direction,$clock,$side]} {
      stop "no timed port gives the $side latency of $direction delays on $clock"
    }
    set value [dict get $latency $direction,$clock,$side]
    set number [expr {$direction eq "input" ? $delay + $value : $delay - $value}]
    puts $output [format "%s %.4f %s-clock \[get_clocks {%s}\]%s -%s %s" $command $number $before $clock $after $side $objects]
  }
  incr resolved
}
close $output
file delete $out.written
puts "handoff: $level $mode $corner: $out, $resolved delays resolved"
dict for {key value} $latency {
  puts [format "handoff: %s latency %.2f ps" [string map {, " "} $key] $value]
}
