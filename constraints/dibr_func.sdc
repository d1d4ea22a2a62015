create_clock -name clk -period 841.75 [get_ports clk]

# clk_axi is clk through the clock gate that s_axi_aclken opens for every other
# cycle: it rises with one clk edge in two and falls half a clk period later
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
  [get_pins -hierarchical *axi_clock*/GCLK]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival clk_axi]

# pixel source, south edge
set_input_delay {*}$core -max 340 [get_ports {src_valid src_data*}]
set_input_delay {*}$core -min 0 [get_ports {src_valid src_data*}]
set_output_delay {*}$core -max 340 [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# view interleaver, north edge
set_input_delay {*}$core -max 300 [get_ports view_ready]
set_input_delay {*}$core -min 0 [get_ports view_ready]
set_output_delay {*}$core -max 300 [get_ports {view_valid view_data* view_marker*}]
set_output_delay {*}$core -min 0 [get_ports {view_valid view_data* view_marker*}]

# AXI4-Lite clock phase from the chip's divider
set_input_delay {*}$core -max 420 [get_ports s_axi_aclken]
set_input_delay {*}$core -min 0 [get_ports s_axi_aclken]

# AXI4-Lite channels, on clk_axi
set axi_inputs [get_ports -filter "direction == input && name != s_axi_aclken" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 840 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 840 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# memory fabric, west to east
set_input_delay {*}$core -max 420 [get_ports {fab_in_valid fab_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {fab_in_valid fab_in_data*}]
set_output_delay {*}$core -max 420 [get_ports {fab_out_valid fab_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {fab_out_valid fab_out_data*}]

# the chains carry nothing in this mode, so the scan ports take a small share
# of the cycle outside; the delays mainly keep their paths timed
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# resets, timed by their bound alone
set_input_delay {*}$core 0 [get_ports {rst_n axi_rst_n}]
source constraints/dibr_resets.sdc
