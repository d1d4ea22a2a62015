source flow/view_engine/setup.tcl
read_db $build_dir/placed.odb
read_timing SS

proc expect_failure {name script pattern} {
  if {![catch {uplevel 1 $script} message]} {
    error "flow checks: $name passed on a bad input"
  }
  if {![regexp -- $pattern $message]} {
    error "flow checks: $name failed for another reason: $message"
  }
  puts "flow checks: $name fails as it should: [lindex [split $message \n] 0]"
}

# a constraint that names no port
expect_failure read_constraints {read_constraints tests/cases/flow_checks/unmatched.sdc} {match nothing}

# outputs without a delay
read_constraints $sdc
unset_output_delay -clock clk [get_ports out_valid]
expect_failure check_constraints {check_constraints $build_dir/tests/check_setup.txt} {check_setup found gaps}

# a macro turned on its side
set macro [lindex [lmap inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
expect_failure check_macros {check_macros {R0 MY}} {not one of}

# a macro whose M4 supply pins lost their vias
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM
set outline [$macro getBBox]
foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    if {[[$via getBottomLayer] getName] eq "M4" && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
      odb::dbSBox_destroy $box
    }
  }
}
expect_failure check_grid {check_grid {VDD VSS}} {PSM-0069}
