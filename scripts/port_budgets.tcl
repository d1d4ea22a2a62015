# The engine's port budgets as its constraints give them: the SDC runs in an
# interpreter of its own, where the port queries answer from the list given and
# the port delays are recorded. Other commands do nothing there.

proc engine_port_budgets {sdc inputs outputs clocks} {
  set sandbox [interp create]
  set budgets [dict create]
  interp alias $sandbox all_inputs {} ::port_budgets::ports $inputs $clocks
  interp alias $sandbox all_outputs {} ::port_budgets::ports $outputs {}
  interp alias $sandbox get_ports {} ::port_budgets::get_ports [concat $inputs $outputs $clocks]
  interp alias $sandbox set_input_delay {} ::port_budgets::delay $sandbox input
  interp alias $sandbox set_output_delay {} ::port_budgets::delay $sandbox output
  $sandbox eval {
    proc source {args} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    proc unknown {args} {}
    set ::port_budgets {}
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[catch {$sandbox eval $text} message]} {
    interp delete $sandbox
    error "port budgets: $sdc: $message"
  }
  set budgets [$sandbox eval {set ::port_budgets}]
  interp delete $sandbox
  foreach port [concat $inputs $outputs] {
    if {![dict exists $budgets $port max] || ![dict exists $budgets $port min]} {
      error "port budgets: $sdc gives $port no -max and -min delay"
    }
  }
  return $budgets
}

namespace eval ::port_budgets {
  proc ports {names excluded args} {
    if {"-no_clocks" in $args} {
      return [lmap name $names { if {$name in $excluded} continue; set name }]
    }
    return [concat $names $excluded]
  }

  # SDC patterns take brackets as part of a bus name, not as a set of characters
  proc get_ports {names args} {
    set patterns [lindex [lmap word $args { if {[string match -* $word]} continue; set word }] end]
    set found {}
    foreach pattern $patterns {
      set glob [string map {[ \\[ ] \\]} $pattern]
      set matched [lsearch -all -inline -glob $names $glob]
      if {![llength $matched]} { error "get_ports: $pattern matches no port" }
      lappend found {*}$matched
    }
    return $found
  }

  # set_input_delay and set_output_delay: the delay of each side, for each port
  proc delay {sandbox direction args} {
    set sides {}
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock - -reference_pin { incr index }
        -max - -min { lappend sides [string range $word 1 end] }
        -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
        default { lappend words $word }
      }
    }
    if {[llength $words] != 2} { error "set_${direction}_delay: no delay and port list in $args" }
    lassign $words value ports
    if {![llength $sides]} { set sides {max min} }
    set budgets [$sandbox eval {set ::port_budgets}]
    foreach port $ports {
      foreach side $sides {
        dict set budgets $port $side $value
      }
      dict set budgets $port direction $direction
    }
    $sandbox eval [list set ::port_budgets $budgets]
  }
}
