create_clock -name clk -period 841.75 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in the functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered inside the engine. The ports that the spine's center
# serves (broadcast, configuration and status) run up to half the die's width on
# the top's side and take 600 ps of the cycle outside; those served beside each
# column take 520 ps. The credit return also passes the top's credit count after
# that wire and takes 640 ps. The engine keeps the rest for its input buffer or
# output driver.
set spine_inputs [get_ports {in_valid in_data[*] cfg_*}]
set spine_outputs [get_ports {stat_*}]
set credit_output [get_ports in_pop]
set column_inputs [get_ports {rst_n out_ready scan_in[*] scan_en}]
set column_outputs [get_ports {out_valid out_data[*] out_marker[*] scan_out[*]}]

set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

set_output_delay {*}$outside -max 640 $credit_output
set_output_delay {*}$outside -min 0 $credit_output

set_input_delay {*}$outside -max 520 $column_inputs
set_input_delay {*}$outside -min 0 $column_inputs
set_output_delay {*}$outside -max 520 $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs
