set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_suffix [dict create LVT L RVT R SLVT SL]

set srams {fakeregfile_128x64 fakeregfile_64x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* SDFL*}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# the thresholds that synthesis used; repair must not bring in others
set vts [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : {LVT RVT}}]
set tap_cell TAPCELL_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]]
set buffer_cell BUFx2_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]]

proc read_physical {} {
  global platform vts vt_suffix srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
}

# corner is SS (setup), TT or FF (hold); the SRAMs have one typical view for all
proc liberty_files {corner} {
  global lib_dir vts srams
  set files {}
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach sram $srams {
    lappend files $lib_dir/$sram.lib
  }
  return $files
}

proc read_timing {corner} {
  global dont_use_cells
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  set_dont_use $dont_use_cells
}

# several corners in one session, named as the libraries' corners
proc read_corner_libraries {corners} {
  global dont_use_cells
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  set_dont_use $dont_use_cells
}

proc read_parasitic_model {} {
  global platform
  source $platform/setRC.tcl
  # clock nets run on M5, whose resistance is far below the platform's estimate
  set_wire_rc -clock -layer M5
}

# parasitics of the routed wires, read for each corner on its own
proc read_extraction {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
