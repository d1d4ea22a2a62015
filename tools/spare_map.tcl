# argv: Liberty files, then the patch logic and the mapped netlist to write
set liberty [lrange $argv 0 end-2]
set logic [lindex $argv end-1]
set mapped [lindex $argv end]

read_liberty {*}$liberty

# the spare types only, and tie-low cells for constants, which the patch turns into spare tie nets
set spares {INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1}
# the patch script narrows this where a type's spares run out
if {[info exists ::env(SPARE_TYPES)]} {
  set spares $::env(SPARE_TYPES)
}
set_dont_use *
unset_dont_use [lmap cell [concat $spares TIELOx1] { string cat $cell _ASAP7_75t_L }]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

read_rtl -top eco_logic $logic
synthesize -effort high -goal area
write_netlist -noattr $mapped
