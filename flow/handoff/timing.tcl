# one level in one timer session: LEVEL, CORNER and NETLIST, with ENGINE_LIB for the
# top's engines and SPEF where the session times the routed wires. A session that
# cannot read its inputs in full stops with exit 1.
set level $::env(LEVEL)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

proc stop {text} {
  puts "handoff: $::level $::corner: FAIL, $text"
  exit 1
}

proc read_quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { stop "[lindex $command 0] [lindex $command end]: $message" }
  return $text
}

foreach name [concat NETLIST [expr {$level eq "dibr" ? "ENGINE_LIB" : ""}] [expr {$spef ne "" ? "SPEF" : ""}]] {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "$name is missing or empty"
  }
}

# The kit's clock gates hold their falling arc to a condition that a scan enable at
# 1 meets, so held open in the shift mode they would pass no rising edge and
# clk_axi would lose its latency. A copy of the library drops that condition, as
# the sign-off command and the flat timing do.
proc mended {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    stop "no clock gate condition found in $path"
  }
  set copy $::env(WORK)/[file tail $path]
  file mkdir $::env(WORK)
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# libraries of the corner, the SRAM macros by their one typical view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_quietly [list read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]]
  }
  read_quietly [list read_liberty [mended $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]]
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_quietly [list read_liberty $lib_dir/$sram.lib]
}
if {$level eq "dibr"} {
  read_quietly [list read_liberty $::env(ENGINE_LIB)]
}

# tap and filler cells have no timing view and stay black boxes
read_quietly [list read_verilog $::env(NETLIST)]
set text [read_quietly [list link_design $level]]
foreach line [split $text \n] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    stop "link: $line"
  }
}

if {$spef ne ""} {
  set text [read_quietly [list read_spef $spef]]
  if {[regexp -line {^.*(Warning|Error).*$} $text line]} { stop "read_spef: $line" }
}
