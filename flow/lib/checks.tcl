# a command that matches nothing is only a warning in the timer; here it stops the flow
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $text]
  if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] lines of $sdc match nothing\n[join $unmatched \n]"
  }
}

proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set out [open $report w]
  puts $out $text
  close $out
  if {$text ne ""} { error "constraints: check_setup found gaps, see $report" }
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macros: $name is not fixed" }
    if {[$inst getOrient] ni $orientations} { error "macros: $name is [$inst getOrient], not one of $orientations" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macros: $name is off the manufacturing grid" }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {![llength $boxes]} { error "macros: none found" }
}

# check_power_grid also fails on an instance, macros included, whose supply pins no shape reaches
proc check_grid {nets args} {
  foreach net $nets {
    check_power_grid -net $net {*}$args
  }
}

proc write_settings {file settings} {
  set out [open $file w]
  dict for {key value} $settings { puts $out "$key=$value" }
  close $out
}
