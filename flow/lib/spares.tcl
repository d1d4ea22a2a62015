# spare cells for metal-only changes: one cluster of gates and scan flops at each
# point of a regular grid, inputs on the cluster's own tie cells

set spare_cluster {
  INVx1 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 XOR2x1 2 XNOR2x1 2
  AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 SDFHx1 4
}
set spare_ties 2
set spare_row_width 4.32

proc spare_master {name vt} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
  if {$master eq "NULL"} { error "spares: no master ${name}_ASAP7_75t_$vt" }
  return $master
}

# site intervals of a row taken by fixed cells (taps, macros, earlier clusters)
proc row_blocked {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set bbox [$inst getBBox]
    if {[$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} continue
    lappend taken [list [$bbox xMin] [$bbox xMax]]
  }
  return $taken
}

proc spare_fits {x width taken} {
  foreach span $taken {
    lassign $span low high
    if {$x < $high && $x + $width > $low} { return 0 }
  }
  return 1
}

# place cells left to right from x in the rows nearest y, each row up to a width
proc place_cluster {insts x y row_width} {
  set block [ord::get_db_block]
  set rows [lsort -real -index 0 [lmap row [$block getRows] {
    list [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0 - $y)}] $row
  }]]
  set queue $insts
  foreach item $rows {
    if {![llength $queue]} break
    set row [lindex $item 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set taken [row_blocked $row]
    set cursor [expr {[$box xMin] + int(($x - $row_width / 2 - [$box xMin]) / $site) * $site}]
    set cursor [expr {max($cursor, [$box xMin])}]
    set stop [expr {min($cursor + $row_width, [$box xMax])}]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > $stop} break
      if {![spare_fits $cursor $width $taken]} {
        set cursor [expr {$cursor + $site}]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width}]
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} { error "spares: no room for [llength $queue] cells near $x $y" }
}

# a cluster at the middle of each of columns x rows cells of the box (dbu)
proc insert_spares {box columns rows vt clock_net scan_enable report} {
  global spare_cluster spare_ties spare_row_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set tie_master [spare_master TIELOx1 $vt]
  set out [open $report w]
  puts $out "instance\tmaster\tcluster\tx_um\ty_um"
  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
      set prefix spare_${column}_${row}

      set ties {}
      set members {}
      for {set k 0} {$k < $spare_ties} {incr k} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$k]
        set net [odb::dbNet_create $block ${prefix}_low$k]
        [$tie findITerm L] connect $net
        $tie setDoNotTouch 1
        lappend ties $net
        lappend members $tie
      }

      set index 0
      set inputs 0
      foreach {name copies} $spare_cluster {
        set master [spare_master $name $vt]
        for {set k 0} {$k < $copies} {incr k} {
          set inst [odb::dbInst_create $block $master ${prefix}_$index]
          incr index
          lappend members $inst
          foreach term [$master getMTerms] {
            if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} continue
            set pin [$term getName]
            switch -- $pin {
              CLK { [$inst findITerm CLK] connect $clock_net }
              SE { [$inst findITerm SE] connect $scan_enable }
              SI {}
              default {
                [$inst findITerm $pin] connect [lindex $ties [expr {$inputs % $spare_ties}]]
                incr inputs
              }
            }
          }
          # flops stay free: the tree builder will not take a dont_touch sink
          if {![string match SDFH* $name]} { $inst setDoNotTouch 1 }
        }
      }

      foreach net $ties { $net setDoNotTouch 1 }
      place_cluster $members $x $y [expr {round($spare_row_width * $dbu)}]
      foreach inst $members {
        lassign [$inst getLocation] ix iy
        puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
          $prefix [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]]
        incr count
      }
    }
  }
  close $out
  return $count
}
