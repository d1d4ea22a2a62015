source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/spares.tcl

set design view_engine
set build_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/view_engine"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/view_engine/netlist.v"}]
set sdc constraints/view_engine_func.sdc

# floorplan: the core that 54% of the scan netlist filled at the RTL freeze, kept
# since as the engine's outline
set utilization 0.54
set core_width 120.042
set core_height 116.640
set core_margin 1.08
set macro_halo 1.08

set tap_distance 25
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6

# routing tracks per um of channel width, M3 and M5 together, at 90% use
set channel_tracks_per_um [expr {0.9 * (1 / 0.036 + 1 / 0.048)}]

# scan
set scan_chains 4
set scan_columns 8

# placement; 30 spare clusters of 22 cells are about 2% of the placed cells
set placement_density 0.62
set spare_grid {6 5}

# clock tree: cells of the first threshold, which also gives the flops
set first_vt [dict get $vt_suffix [lindex $vts 0]]
set clock_buffers [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_ $first_vt }]
set clock_max_skew 30

# Sign-off allows 60 ps of clock slew at TT, and release 1.3's tree reached 27 ps with
# 579 buffers, a third of them BUFx12. Aiming at 60 ps at SS, with a BUFx8 root,
# gives longer leaves of smaller buffers: on the trial layout the tree's power at
# sign-off fell from 3.56 to 3.17 mW and hold buffers from 820 to 739
# (runs: release_1.4).
set clock_root_buffer BUFx8_ASAP7_75t_$first_vt
set clock_max_slew 60

# each SRAM's clock pins take 25 fF, so their own buffer is the largest
set macro_clock_buffer BUFx12_ASAP7_75t_$first_vt

# repair, in ps; a block's hold reads a few ps worse in flat timing at the top
set setup_margin 5
set hold_margin 8

# corners in a session: SS for setup, FF for hold
set corners {SS FF}

# routing; the strip in front of the SRAM pins is in um
set macro_pin_strip 0.24
set macro_pin_strip_layers {M3 M5}
set layer_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.2 M6 0.2}

# fill of each threshold, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# timing behind the clock tree: port budgets count from the tree's mean arrival.
# For repair, scan_en is freed so that the shift paths into SI get hold repair too;
# its setup belongs to the shift mode, at a tenth of the speed, and is left out.
proc read_tree_timing {{free_scan_enable 1} {margin 1}} {
  global corners sdc
  read_corner_libraries $corners
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  if {$margin} { tighten_inputs }
  if {$free_scan_enable} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
  read_parasitic_model
}

# Flat timing at the top charges an input's inside share with the variation of
# both clock paths, which the engine's own timing leaves out by counting from the
# ideal mean arrival: on b0528e7's layout in_data[24] read 207.1 ps inside at the
# engine and 233.8 ps in flat timing, over its share of 216.8 (runs: release_1.5).
# Repair after the tree therefore aims at each input's budget less input_margin ps
# of its inside share. Sign-off, the timing views and the reports of the final
# layout read the constraints as written.
set input_margin 30

proc tighten_inputs {} {
  global sdc input_margin
  source scripts/port_budgets.tcl
  set inputs [lmap port [all_inputs -no_clocks] { get_name $port }]
  set outputs [lmap port [all_outputs] { get_name $port }]
  set budgets [engine_port_budgets $sdc $inputs $outputs {clk}]
  set reference [at_mean_arrival clk]
  set count 0
  foreach port $inputs {
    if {$port eq "scan_en"} continue
    set_input_delay {*}$reference -max [expr {[dict get $budgets $port max] + $input_margin}] [get_ports $port]
    incr count
  }
  puts "timing: $count inputs aim at their inside share less $input_margin ps"
}
