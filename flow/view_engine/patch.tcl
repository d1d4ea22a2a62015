source flow/view_engine/setup.tcl
set start [clock seconds]
set base_dir $::env(BASE_DIR)
set patch_file $::env(PATCH)
file mkdir $build_dir

read_db $base_dir/final.odb
read_tree_timing
read_extraction $build_dir/patch_start.spef
report_stage patch_start

set block [ord::get_db_block]
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "patch: no instance $name" }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "patch: $inst has no pin $pin" }
  return $iterm
}

# what the patch names, before any edit: a missing instance, pin or net stops here
set actions {}
set declared {}
proc check_pin {declared inst pin} {
  if {[dict exists $declared $inst]} {
    if {[[dict get $declared $inst] findMTerm $pin] eq "NULL"} { error "patch: $inst has no pin $pin" }
  } else {
    find_iterm $inst $pin
  }
}
set file [open $patch_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    net {
      if {[llength $line] != 2} { error "patch: unread line: $line" }
    }
    connect {
      if {[llength $line] != 4} { error "patch: unread line: $line" }
      check_pin $declared [lindex $line 1] [lindex $line 2]
    }
    disconnect {
      if {[llength $line] != 3} { error "patch: unread line: $line" }
      find_iterm [lindex $line 1] [lindex $line 2]
    }
    cell {
      if {[llength $line] != 5} { error "patch: unread line: $line" }
      if {[[ord::get_db] findMaster [lindex $line 2]] eq "NULL"} { error "patch: no master [lindex $line 2]" }
      if {[$block findInst [lindex $line 1]] ne "NULL"} { error "patch: instance [lindex $line 1] exists already" }
      dict set declared [lindex $line 1] [[ord::get_db] findMaster [lindex $line 2]]
    }
    default { error "patch: unread line: $line" }
  }
  lappend actions $line
}
close $file

# The nets that an edit touches lose their wires and are routed again. Base cells
# stay where they are; new cells, where the patch has them, take the fill's sites
# near their loads, and the fill is placed again around them.
set new_cells [lsearch -all -inline -index 0 $actions cell]
if {[llength $new_cells]} { remove_fillers }
global_route -start_incremental
set touched {}
set created 0
set moved 0
set added {}
set dbu [$block getDbUnitsPerMicron]
foreach line $actions {
  lassign $line verb first second third fourth
  switch -- $verb {
    cell {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $second] $first]
      $inst setLocation [expr {round($third * $dbu)}] [expr {round($fourth * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    net {
      if {[$block findNet $first] ne "NULL"} { error "patch: net $first exists already" }
      odb::dbNet_create $block $first
      incr created
    }
    connect {
      set iterm [find_iterm $first $second]
      set net [$block findNet $third]
      if {$net eq "NULL"} { error "patch: no net $third" }
      set old [$iterm getNet]
      [$iterm getInst] setDoNotTouch 0
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched [$net getName] $net
      incr moved
    }
    disconnect {
      set iterm [find_iterm $first $second]
      set old [$iterm getNet]
      if {$old eq "NULL"} { error "patch: $first/$second is not connected" }
      [$iterm getInst] setDoNotTouch 0
      $old setDoNotTouch 0
      dict set touched [$old getName] $old
      $iterm disconnect
      incr moved
    }
  }
}

if {[llength $added]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  global_connect
  puts "patch: [llength $added] cells added"
}

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "patch: $created nets created, $moved pins moved, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/patch_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type} [read [open $build_dir/patch_drc.rpt]]]
puts "patch: $violations violations after detailed routing"

global_connect
check_placement -verbose
read_extraction $build_dir/patch.spef
report_stage patch
puts [format "patch: %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

write_db $build_dir/eco.odb
