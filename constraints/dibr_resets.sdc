# rst_n and axi_rst_n are asynchronous at the pins: each is bounded by one core
# period into its three-stage synchronizer, and has no hold check
set_max_delay 841.75 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# s_axi_bvalid and s_axi_rvalid fall with the axi_rst_n pin through a gate; the
# AXI4-Lite master resets on the same pin and does not sample them meanwhile, and
# at its rise the registers behind the gate are already clear, so these two paths
# carry no timed event
set_false_path -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]
