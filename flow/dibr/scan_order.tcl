# The top's scan order: the flops of each clock net (the clock port's, or a clock
# gate's output) follow one another, the nets in the order of their flops' mean place,
# and within a net the columns of scan_order in flow/lib/scan.tcl. The tree gives
# each gate's flops a subtree of its own, and the clocks of two subtrees arrive up to
# about 35 ps apart at the fast corner; a chain that goes from one to the other at
# every flop needs a hold buffer at about every second link (runs: release_1.3).
# This replaces scan_order for the top alone; the engine keeps its order.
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
