source flow/handoff/timing.tcl
set sdc $::env(SDC)
set file [open $sdc]
set text [read $file]
close $file

# the file stands alone
foreach {pattern what} {{(?n)^\s*source\M} "sources a file" {/opt/signoff} "names the sign-off installation"
    {reference_pin} "keeps a reference pin" {at_mean_arrival|mean_clock_arrival} "calls the sign-off helper"} {
  if {[regexp $pattern $text]} { stop "$sdc $what" }
}

# every object matches
set messages [read_quietly [list read_sdc $sdc]]
set unmatched [regexp -all -line {^.*(Warning|Error).*$} $messages]
if {$unmatched} {
  puts $messages
  stop "$sdc: $unmatched warnings or errors on reading"
}

# every endpoint is constrained and every register clocked
set report [read_quietly {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}]
if {[string trim $report] ne ""} {
  puts $report
  stop "$sdc: check_setup found [llength [split [string trim $report] \n]] lines of faults"
}
# with the parasitics, the slack of ports and registers as with the sign-off constraints
set compared ""
if {$spef ne ""} {
  if {![file exists $sdc.slack]} { stop "no slack of the sign-off constraints beside $sdc" }
  set file [open $sdc.slack]
  set before [split [string trim [read $file]] \n]
  close $file
  foreach line $before {
    lassign $line side name value
    set objects [dict get [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] $name]
    set ends [find_timing_paths {*}$objects -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set now [expr {[llength $ends] ? [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    if {$now ne $value && ($now eq "none" || $value eq "none" || abs($now - $value) > 0.5)} {
      stop "$sdc: worst [dict get {max setup min hold} $side] slack of $name paths $now ps, $value ps with the sign-off constraints"
    }
    if {$name eq "all"} {
      append compared ", worst [dict get {max setup min hold} $side] slack $now ps"
    }
  }
  append compared " (as with the sign-off constraints, to 0.5 ps)"
}
puts "handoff: $level $corner: $sdc reads back, every object matched, no unconstrained endpoint$compared"
