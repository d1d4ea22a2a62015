set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$sram.lef
}
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# placed cells and the supply straps by default; signal layers would hide the cells
set hidden [expr {[info exists ::env(HIDE_LAYERS)] ? $::env(HIDE_LAYERS) : {M1 M2 M3 M4 M7 M8 M9 Pad}}]
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 640}] {*}$options $::env(IMAGE)
