set options [dict create -vt {LVT RVT} -threads 8 -blackbox {} -block_libs {} -rtl_dir rtl -package rtl/dibr_pkg.sv -effort high]
foreach {name value} $argv {
  if {![dict exists $options $name] && $name ni {-top -sdc -out}} {
    error "synthesis.tcl: unknown option $name"
  }
  dict set options $name $value
}
foreach name {-top -sdc -out} {
  if {![dict exists $options $name]} { error "synthesis.tcl: $name is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
set rtl_dir [dict get $options -rtl_dir]
file mkdir $out

set_thread_count [dict get $options -threads]

# libraries: slow corner, then the macros, whose Liberty is in ns
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set cell_libs {}
foreach vt [dict get $options -vt] {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# timing views of hardened blocks that stay black boxes here
foreach block_lib [dict get $options -block_libs] {
  read_liberty $block_lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set vt_lef [dict create LVT L RVT R SLVT SL]
foreach vt [dict get $options -vt] {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_lef $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# the platform's bars, plus DFFHQx4 and the falling-edge flops, which have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*}
set_tie_cells -per_port

# registers stay as written, so that the checks that pair them by name can follow
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top -library_dir $rtl_dir]
foreach module [dict get $options -blackbox] {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options [dict get $options -package] $rtl_dir/$top.sv

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# instantiated clock gates stay, also one that is never shut
foreach cell [get_cells -hierarchical -quiet *u_icg] {
  set_dont_touch $cell
}

synthesize -effort [dict get $options -effort] -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/netlist.v
