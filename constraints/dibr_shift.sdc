create_clock -name clk -period 10000 [get_ports clk]

# scan_en holds the clock gate open, so clk_axi follows clk
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 3} \
  [get_pins -hierarchical *axi_clock*/GCLK]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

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

set axi_inputs [get_ports -filter "direction == input && name != s_axi_aclken" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set core_inputs [get_ports -filter "direction == input && name !~ s_axi_* && name != clk && name != rst_n && name != axi_rst_n" *]
lappend core_inputs [get_ports s_axi_aclken]
set core_outputs [get_ports -filter "direction == output && name !~ s_axi_*" *]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 3000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets, timed by their bound alone
set_input_delay {*}$core 0 [get_ports {rst_n axi_rst_n}]
source constraints/dibr_resets.sdc
