# first version, not yet run: a timing round on the routed top, from the sign-off parasitics
source flow/dibr/setup.tcl

read_physical
read_lef $engine_lef
read_db $build_dir/routed.odb
read_timing SS
read_liberty $engine_lib
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/parasitics/slow.spef

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold

# cells that were there and kept their size stay where they are; new and resized ones move
set kept {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
filler_placement [lmap name {FILLERxp5 FILLER} { format "%s_ASAP7_75t_%s" $name [dict get $vt_suffix [lindex $vts 0]] }]

# the nets of those cells lose their wires and are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route
global_connect

puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
