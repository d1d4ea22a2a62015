source flow/lib/setup.tcl
set level $::env(LEVEL)
set out $::env(OUT_DIR)
file mkdir $out

# the top's database names the engine's abstract
if {$level eq "dibr"} {
  read_physical
  read_lef $::env(ENGINE_LEF)
}
read_db $::env(DB)

write_verilog -include_pwr_gnd $out/${level}_supply.v
if {$level eq "dibr"} {
  write_abstract_lef -bloat_occupied_layers $out/dibr.lef
}
puts "handoff: $level netlist with supplies[expr {$level eq "dibr" ? " and abstract" : ""}] written"
