set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$sram.lef
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# signal wires on M2 to M7 over the cells; the M8 and M9 straps would cover them
set options {}
foreach layer {M1 M8 M9 Pad V8 V9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}
save_image -width 1600 {*}$options $::env(IMAGE)
