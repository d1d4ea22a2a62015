# the kit's scan flops have QN only, so each one inverts the chain
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: the design has no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# replace each plain flop by its scan twin under the same name, shift enable on scan_en
proc swap_scan_flops {{exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "scan: no master $twin" }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# Scan order at both levels: the flops of each clock net (the clock port's, or a
# clock gate's output) follow one another, the nets in the order of their flops' mean
# place, and within a net a snake through columns of the core, down the first and up
# the next. The tree gives each gate's flops a subtree of its own, and the clocks of
# two subtrees arrive up to about 35 ps apart at the fast corner; a chain that goes
# from one to the other at every flop needs a hold buffer at about every second link
# (runs: release_1.3).
proc scan_order {flops columns} {
  set core [[ord::get_db_block] getCoreArea]
  set left [$core xMin]
  set column_width [expr {double([$core dx]) / $columns}]
  set places [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan: [$inst getName] has no clock net" }
    lassign [$inst getLocation] x y
    dict lappend places [$net getName] [list $x $y]
  }
  set centres {}
  dict for {name points} $places {
    set n [llength $points]
    set cx [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double($n)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double($n)}]
    lappend centres [list [expr {min($columns - 1, int(($cx - $left) / $column_width))}] $cy $name]
  }
  set rank [dict create]
  set next 0
  foreach centre [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $centres]]] {
    dict set rank [lindex $centre 2] $next
    incr next
  }
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - $left) / $column_width))}]
    set height [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list [dict get $rank [[[$inst findITerm CLK] getNet] getName]] $column $height [$inst getName] $inst]
  }
  puts "scan: [dict size $places] clock nets in the order"
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer [lsort -index 3 $keyed]]]] { lindex $item 4 }]
}

# connect SI of each scan flop to the QN of the one before, cut the order into
# chains, take the first input from scan_in[c] and the last QN to scan_out[c]
proc stitch_scan_chains {chains columns buffer_master report {first 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "scan: [$inst getName] is stitched already" }
    lappend flops $inst
  }
  if {[llength $flops] < $chains} { error "scan: [llength $flops] scan flops for $chains chains" }
  set order [scan_order $flops $columns]
  set buffer [$db findMaster $buffer_master]
  set out [open $report w]
  puts $out "chain\tlength\tinversions\tfirst\tlast"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * [llength $order] / $chains}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    set previous [port_net $block scan_in\[[expr {$first + $chain}]\]]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq "NULL"} {
        set qn [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $qn
      }
      set previous $qn
    }

    # the RTL ties scan_out low; placement may have shared that tie with other
    # constant pins, so the port moves to a net of its own and the tie stays for them
    set port [$block findBTerm scan_out\[[expr {$first + $chain}]\]]
    set tied [$port getNet]
    set name [$tied getName]
    $port disconnect
    set readers [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $readers]} {
      $tied rename ${name}_tie
    } else {
      foreach iterm [$tied getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          error "scan: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
    set out_net [odb::dbNet_create $block $name]
    $port connect $out_net
    set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    $driver setLocation {*}[[lindex $members end] getLocation]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    puts $out "$chain\t[llength $members]\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
  }
  close $out
  return [llength $order]
}
