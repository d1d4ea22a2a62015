source flow/view_engine/setup.tcl

read_db $build_dir/eco.odb
read_tree_timing 0 0
check_placement -verbose

# written ahead of extraction, which drops the router's patches
file mkdir $build_dir/final
write_db $build_dir/final.odb
write_def $build_dir/final/view_engine.def
write_verilog $build_dir/final/view_engine.v

read_extraction $build_dir/final/view_engine.spef
report_stage final
